"""Static IR drop of a lane and of the top added on each rail, from the two levels' sign-off reports.

python3 scripts/check_ir_sum.py --lane build/signoff/cclm_lane/report.json --top build/signoff/sefton_cclm/report.json
"""
import argparse
import json
import pathlib
import re

import checking

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([-+0-9.eE]+) % \(at most ")
# The top's drop counts the lanes' current only where its power check took each lane's power from the lane's own
# run; without that run it counts none, and the top read 0.56% on VDD where the lanes' 4 x 99.4 mW belong.
LANE_POWER = re.compile(r"each cclm_lane counts with the ([0-9.]+) mW of its own run")

root = pathlib.Path(__file__).resolve().parent.parent


def drops(path, level):
    """Drop of each rail in percent of the supply, as the level's ir check gave it, or the reason that there is none."""
    if not pathlib.Path(path).is_file():
        return None, f"no sign-off report {path} for {level}; run signoff on the routed {level} first"
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        return None, f"{path} has no ir check (verdict {report.get('verdict')})"
    figures = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or match is None:
            return None, f"{level} {item['name']} was not measured: {item.get('status')}, {item.get('text', '')!r}"
        figures[item["name"].split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in figures]
    if missing:
        return None, f"{path} gives no drop for {missing} (ir check {check.get('status')})"
    if level == "sefton_cclm":
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
        lanes = [match.group(1) for match in map(LANE_POWER.search, notes) if match]
        if not lanes:
            return None, f"{path}: its power check did not count the lanes' own power, so its drop leaves them out"
        return figures, f"{path}, verdict {report.get('verdict')}, each lane at {lanes[0]} mW"
    return figures, f"{path}, verdict {report.get('verdict')}"


def doctor(lane_path, top_path):
    # a bad input: copies of the reports with the top's VDD drop raised by 2%, or made-up reports where there are none
    folder = root / "build" / "checks" / "ir_doctored"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path, level, share in ((lane_path, "cclm_lane", 1.0), (top_path, "sefton_cclm", 2.0)):
        if pathlib.Path(path).is_file():
            report = json.loads(pathlib.Path(path).read_text())
        else:
            report = {"name": level, "verdict": "DOCTORED", "not_run": [], "checks": {"ir": {"status": "pass", "items": [
                {"name": f"drop/{rail}", "status": "pass", "text": f"{share * 0.9:.5g} % (at most {share:g})"}
                for rail in RAILS]}, "power": {"status": "pass", "notes": [
                "each cclm_lane counts with the 99.39 mW of its own run"]}}}
        if level == "sefton_cclm":
            for item in report["checks"]["ir"]["items"]:
                match = DROP.match(item["text"]) if item["name"] == "drop/VDD" else None
                if match:
                    item["text"] = f"{float(match.group(1)) + 2.0:.5g} % (at most {share:g}), doctored"
        copy = folder / f"{level}.json"
        copy.write_text(json.dumps(report, indent=1))
        copies.append(str(copy))
    print(f"doctored: {copies[0]} and {copies[1]}, the top's VDD drop raised by 2%")
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/cclm_lane/report.json")
    parser.add_argument("--top", default="build/signoff/sefton_cclm/report.json")
    parser.add_argument("--doctor", action="store_true")
    arguments = parser.parse_args()
    lane_path, top_path = arguments.lane, arguments.top
    if arguments.doctor:
        lane_path, top_path = doctor(lane_path, top_path)

    lane, lane_source = drops(lane_path, "cclm_lane")
    top, top_source = drops(top_path, "sefton_cclm")
    print(f"lane: {lane_source}")
    print(f"top: {top_source}")
    if lane is None or top is None:
        checking.verdict("ir_sum", False, "cannot be added up without both levels' drops")

    failed = 0
    for rail in RAILS:
        total = lane[rail] + top[rail]
        passed = total <= LIMIT_PCT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {rail:4s} {total:.3f}% = lane {lane[rail]:.3f}% + top {top[rail]:.3f}% "
              f"(at most {LIMIT_PCT:g}%)")
    checking.verdict("ir_sum", not failed)


main()

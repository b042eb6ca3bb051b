import argparse
import csv
import fnmatch
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder with one subfolder per corner and mode")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
parser.add_argument("--lane-config", default="signoff/cclm_lane.toml")
parser.add_argument("--parasitics", default="unknown", help="where the parasitics come from")
parser.add_argument("--tighten-ps", type=float, default=0.0,
                    help="narrow every outside budget by this much at both ends, to see the check fail")
args = parser.parse_args()

reports = pathlib.Path(args.reports)
config = tomllib.loads(pathlib.Path(args.lane_config).read_text())
limits = tomllib.loads((pathlib.Path(args.lane_config).parent / pathlib.Path(config["include"]).name).read_text())
failures = []


def read_table(path):
    if not path.is_file():
        failures.append(f"{path} is missing, so its session did not finish")
        return []
    with path.open() as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


# the lane's clock in a mode, which its budgets were written against
def lane_clock(mode):
    for entry in limits["timing"]["clock"]:
        if fnmatch.fnmatch("clk", entry["name"]) and mode in entry.get("modes", [mode]):
            hold, setup = entry["uncertainty_ns"]
            return entry["period_ns"] * 1000, setup * 1000, hold * 1000
    raise SystemExit(f"no clock of the lane in mode {mode}")


# A later entry that matches can only tighten an earlier one.
def budget(port, direction, mode):
    bare = re.sub(r"\[\d+\]$", "", port)
    low, high = None, None
    for entry in config["timing"]["port"]:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode not in entry.get("modes", [mode]):
            continue
        if not any(fnmatch.fnmatch(port, name) or fnmatch.fnmatch(bare, name) for name in names):
            continue
        entry_low, entry_high = entry["input_ns" if direction == "input" else "output_ns"]
        low = entry_low * 1000 if low is None else max(low, entry_low * 1000)
        high = entry_high * 1000 if high is None else min(high, entry_high * 1000)
    if high is None:
        return None
    return low + args.tighten_ps, high - args.tighten_ps


def group(port, direction):
    bare = re.sub(r"\[\d+\]$", "", port)
    words = bare.split("_")
    name = "_".join(words[:2]) if words[0] in {"luma", "chroma", "coeff", "recon", "result", "above"} else bare
    return f"{name} ({'in' if direction == 'input' else 'out'})"


sessions = {}
for corner in args.corners:
    for mode in args.modes:
        folder = reports / corner / mode
        for row in read_table(folder / "slack.tsv"):
            figures = {key: float(row[key]) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")}
            figures["clocks"] = row["clocks"]
            sessions[f"{corner} {mode}"] = figures
            for check in ("setup", "hold"):
                if figures[f"{check}_wns_ps"] < 0:
                    failures.append(f"{check} at {corner} in {mode}: WNS {figures[f'{check}_wns_ps']:.1f} ps")

paths = {}
for corner in args.corners:
    for mode in args.modes:
        for row in read_table(reports / corner / mode / "paths.tsv"):
            check = "setup" if row["check"] == "max" else "hold"
            paths.setdefault(f"{corner} {mode}", []).append({
                "lane": row["lane"], "way": row["way"], "check": check, "slack_ps": float(row["slack_ps"]),
                "startpoint": row["startpoint"], "endpoint": row["endpoint"]})

# Outside and inside parts at the lane's edge, counted from the copy's mean clock arrival as the lane's own
# constraints count them: outside + inside + slack = period - setup uncertainty.
groups = {}
misses = []
untimed = set()
for corner in args.corners:
    for mode in args.modes:
        period, setup_uncertainty, hold_uncertainty = lane_clock(mode)
        for row in read_table(reports / corner / mode / "ports.tsv"):
            port, direction, lane = row["port"], row["direction"], row["lane"]
            limit = budget(port, direction, mode)
            if limit is None:
                failures.append(f"{lane}/{port} has no budget in mode {mode}")
                continue
            if row["arrival_ps"] == "-":
                untimed.add((mode, port, lane))
                continue
            mean, arrival, slack = (float(row[key]) for key in ("clock_mean_ps", "arrival_ps", "slack_ps"))
            required = arrival + slack if row["check"] == "max" else arrival - slack
            if row["check"] == "max":
                outside = arrival - mean if direction == "input" else period - setup_uncertainty + mean - required
                margin = limit[1] - outside
            else:
                outside = arrival - mean if direction == "input" else mean + hold_uncertainty - required
                margin = outside - limit[0]
            key = (corner, mode, group(port, direction), lane)
            entry = groups.setdefault(key, {"setup": None, "hold": None})
            check = "setup" if row["check"] == "max" else "hold"
            figure = {"port": port, "outside_ps": round(outside, 1), "budget_ps": round(limit[1] if check == "setup" else limit[0], 1),
                      "slack_ps": round(margin, 1), "flat_slack_ps": float(row["slack_ps"])}
            if entry[check] is None or margin < entry[check]["slack_ps"]:
                entry[check] = figure
            if margin < 0:
                misses.append({"corner": corner, "mode": mode, "lane": lane, "check": check, **figure})

if misses:
    failures.append(f"{len(misses)} port figures miss their budget")

lines = [f"parasitics: {args.parasitics}", ""]
for corner in args.corners:
    for mode in args.modes:
        keys = sorted(key for key in groups if key[:2] == (corner, mode))
        if not keys:
            continue
        lines.append(f"{corner} corner, {mode}: outside part at the lane edge against the budget (ps)")
        lines.append(f"{'port group':<22}{'copy':<9}{'setup outside':>14}{'budget':>8}{'slack':>8}"
                     f"{'hold outside':>14}{'budget':>8}{'slack':>8}")
        for key in keys:
            setup, hold = groups[key]["setup"], groups[key]["hold"]
            cells = []
            for figure in (setup, hold):
                cells += ["-", "-", "-"] if figure is None else [f"{figure['outside_ps']:.1f}", f"{figure['budget_ps']:.1f}",
                                                               f"{figure['slack_ps']:.1f}"]
            lines.append(f"{key[2]:<22}{key[3]:<9}{cells[0]:>14}{cells[1]:>8}{cells[2]:>8}{cells[3]:>14}{cells[4]:>8}{cells[5]:>8}")
        lines.append("")
for name, rows in paths.items():
    lines.append(f"{name}: worst slack of the paths across each lane edge and inside each copy (ps)")
    lines.append(f"{'copy':<9}{'way':<8}{'setup':>9}{'hold':>9}")
    table = {}
    for row in rows:
        slacks = table.setdefault((row["lane"], row["way"]), {})
        slacks[row["check"]] = min(row["slack_ps"], slacks.get(row["check"], row["slack_ps"]))
    for (lane, way), slacks in table.items():
        setup, hold = (f"{slacks[check]:.1f}" if check in slacks else "-" for check in ("setup", "hold"))
        lines.append(f"{lane:<9}{way:<8}{setup:>9}{hold:>9}")
    lines.append("")
for mode in args.modes:
    ports = {}
    for untimed_mode, port, lane in sorted(untimed):
        if untimed_mode == mode:
            ports.setdefault(port, set()).add(lane[-1])
    if ports:
        lines.append(f"ports without a timed path in {mode} (copies): "
                     + ", ".join(f"{port} ({','.join(sorted(copies))})" for port, copies in ports.items()))
lines.append(f"port figures that miss their budget: {len(misses)}")
lines.append("")
for name, figures in sessions.items():
    lines.append(f"{name}: setup WNS {figures['setup_wns_ps']:.1f} ps, TNS {figures['setup_tns_ps']:.1f} ps, "
                 f"hold WNS {figures['hold_wns_ps']:.1f} ps, TNS {figures['hold_tns_ps']:.1f} ps, {figures['clocks']} clocks")
lines.append("")
lines += ["FLAT TIMING FAIL: " + failure for failure in failures] or ["FLAT TIMING PASS"]
(reports / "verdict.rpt").write_text("\n".join(lines) + "\n")

result = {"pass": not failures, "parasitics": args.parasitics, "failures": failures, "sessions": sessions, "paths": paths,
          "tighten_ps": args.tighten_ps, "port_misses": misses,
          "untimed_ports": sorted(f"{mode} {lane}/{port}" for mode, port, lane in untimed),
          "ports": [{"corner": key[0], "mode": key[1], "group": key[2], "lane": key[3], **value} for key, value in sorted(groups.items())]}
(reports / "result.json").write_text(json.dumps(result, indent=1) + "\n")
print("\n".join(lines[-len(failures) - 1:] if failures else lines[-1:]))
sys.exit(0 if not failures else 1)

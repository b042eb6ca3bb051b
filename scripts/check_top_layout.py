"""Channels between the lanes, or the pin order, of the routed top, as the top floorplan check measures them.

openroad -python -no_splash -exit scripts/check_top_layout.py --odb build/sefton_cclm/final.odb --item channels
"""
import argparse
import pathlib
import re
import subprocess

import odb

import checking

root = pathlib.Path(__file__).resolve().parent.parent

# lines of scripts/check_top_floorplan.py that each item stands on
ITEMS = {
    "channels": ["channel 0-1", "channel 2-3"],
    "pins": ["pin names", "pin sides", "pin order"],
}


def doctor(path, item, copy):
    block = checking.read_block(path)
    unit = block.getDbUnitsPerMicron()
    if item == "channels":
        lane = block.findInst("u_lane1")
        x, y = lane.getLocation()
        status = lane.getPlacementStatus()
        lane.setPlacementStatus("PLACED")
        lane.setLocation(x, y + 5 * unit)
        lane.setPlacementStatus(status)
        print("doctored: u_lane1 moved 5 um north")
    else:
        # the first two pins of the list trade places along the edge and keep their layers
        first, second = (block.findBTerm(name) for name in ("luma_in_data[0]", "luma_in_data[10]"))
        boxes = {}
        for term in (first, second):
            pin = term.getBPins()[0]
            shape = pin.getBoxes()[0]
            boxes[term.getName()] = (pin, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        for term, other in ((first, second), (second, first)):
            pin, layer, x1, y1, x2, y2 = boxes[term.getName()]
            offset = (boxes[other.getName()][2] + boxes[other.getName()][4]) // 2 - (x1 + x2) // 2
            status = pin.getPlacementStatus()
            odb.dbBPin.destroy(pin)
            moved = odb.dbBPin.create(term)
            odb.dbBox.create(moved, layer, x1 + offset, y1, x2 + offset, y2)
            moved.setPlacementStatus(status)
        print("doctored: luma_in_data[0] and luma_in_data[10] trade places")
    odb.write_db(block.getDataBase(), copy)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--item", choices=sorted(ITEMS), required=True)
    parser.add_argument("--doctor", action="store_true")
    arguments = parser.parse_args()
    name = f"top_{arguments.item}"
    block = checking.open_block(arguments.odb, name)
    routed = sum(1 for net in block.getNets()
                 if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    stage = f"routed, {routed} signal nets carry wires" if routed else "not routed"

    path = arguments.odb
    if arguments.doctor:
        folder = root / "build" / "checks"
        folder.mkdir(parents=True, exist_ok=True)
        path = doctor(arguments.odb, arguments.item, str(folder / f"doctored_{arguments.item}.odb"))

    command = ["openroad", "-python", "-no_splash", "-exit", str(root / "scripts" / "check_top_floorplan.py"),
               "--odb", path, "--stage", "routed"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800, cwd=root)
    except subprocess.TimeoutExpired:
        checking.verdict(name, False, "the top floorplan check took over 30 minutes")
    lines = {}
    for line in run.stdout.splitlines():
        match = re.match(r"(PASS|FAIL)  (.{15}) (.*)$", line)
        if match:
            lines[match.group(2).strip()] = (match.group(1), match.group(3))
    details = [line.strip() for line in run.stdout.splitlines() if line.startswith("  ")]

    print(f"database {path} ({stage}), through scripts/check_top_floorplan.py (exit {run.returncode})")
    failed = 0
    for label in ITEMS[arguments.item]:
        verdict, figure = lines.get(label, ("FAIL", "no such line in the floorplan check's output"))
        failed += verdict != "PASS"
        print(f"{verdict}  {label:15s} {figure}")
        for detail in details:
            if detail.startswith(f"{label}:"):
                print(f"  {detail}")
    if not lines:
        print(run.stdout[-2000:] + run.stderr[-2000:])
    checking.verdict(name, not failed)


main()

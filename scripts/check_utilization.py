"""Utilization of the lane, against the 54% that fixes its outline.

openroad -python -no_splash -exit scripts/check_utilization.py --odb build/cclm_lane/final.odb
"""
import re

import odb

import checking

# The outline is sized for 54% at RTL freeze, and a lane within two points of it is taken as on target, the band
# that the lane floorplan check allows a routed lane.
TARGET_PCT = 54.0
TOLERANCE_PCT = 2.0


def physical_only(master):
    return re.match(r"(FILLER|DECAP)", master.getName()) or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL")


def main():
    arguments = checking.odb_arguments()
    block = checking.open_block(arguments.odb, "utilization")
    unit = block.getDbUnitsPerMicron()

    # a bad input: every third standard cell is removed in memory
    if arguments.doctor:
        cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
        for inst in cells[::3]:
            odb.dbInst.destroy(inst)
        print(f"doctored: {len(cells[::3])} cells removed in memory")

    # stage: routed once signal nets carry wires
    signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    routed = sum(1 for net in signal_nets if net.getWire() is not None)
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    if routed:
        stage = f"routed ({routed} of {len(signal_nets)} signal nets carry wires)"
    else:
        stage = "placed, not routed, so the tree and the repair after placement are missing"
    print(f"database {arguments.odb}: design {block.getName()}, {stage}")
    if unplaced:
        checking.verdict("utilization", False, f"{unplaced} instances are not placed")

    # cells with taps and ties, plus macros, without fill or decap
    cell_area = macro_area = left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif physical_only(master):
            left_out += area
        else:
            cell_area += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        checking.verdict("utilization", False, "the database has no core area")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    square = unit * unit
    print(f"  cells {cell_area / square:.1f} um2, macros {macro_area / square:.1f} um2, "
          f"core {core.dx() / unit:.3f} x {core.dy() / unit:.3f} um, fill and decap {left_out / square:.1f} um2 left out")
    low, high = TARGET_PCT - TOLERANCE_PCT, TARGET_PCT + TOLERANCE_PCT
    checking.verdict("utilization", low <= utilization <= high,
                     f"{utilization:.1f}% (target {TARGET_PCT:g}%, {low:g} to {high:g}% accepted)")


main()

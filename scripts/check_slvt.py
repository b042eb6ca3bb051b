"""Share of SLVT cells in one level, against the leakage budget.

openroad -python -no_splash -exit scripts/check_slvt.py --odb build/cclm_lane/final.odb
"""
import collections
import re

import checking

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def counted(master):
    # physical cells hold no logic and are left out, and so are macros and hardened lanes
    if master.isBlock() or re.match(r"(FILLER|DECAP|TAPCELL)", master.getName()):
        return False
    return master.getType().startswith("CORE") and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER",
                                                                          "CORE_ANTENNACELL")


def doctor(block, flavours):
    # a bad input: every low-Vt twin that exists is swapped in until the share is over the limit
    database = block.getDataBase()
    swapped = 0
    cells = [inst for inst in block.getInsts() if counted(inst.getMaster())]
    for inst in cells:
        if 100.0 * (flavours["SL"] + swapped) / len(cells) > LIMIT_PCT + 5:
            break
        name = inst.getMaster().getName()
        if not name.endswith("_L") and not name.endswith("_R"):
            continue
        twin = database.findMaster(FLAVOUR.sub("_ASAP7_75t_SL", name))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"doctored: {swapped} cells swapped to SLVT in memory")


def main():
    arguments = checking.odb_arguments()
    block = checking.open_block(arguments.odb, "slvt")

    flavours = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not counted(master):
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            unknown.append(master.getName())
            continue
        flavours[match.group(1)] += 1
    if unknown:
        checking.verdict("slvt", False,
                         f"{len(unknown)} cells of no known threshold flavour, such as {sorted(set(unknown))[:3]}")
    if arguments.doctor:
        doctor(block, flavours)
        flavours = collections.Counter(FLAVOUR.search(inst.getMaster().getName()).group(1)
                                       for inst in block.getInsts() if counted(inst.getMaster()))

    total = sum(flavours.values())
    lanes = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "cclm_lane")
    print(f"database {arguments.odb}: design {block.getName()}, {total} cells counted"
          + (f", {lanes} lanes left out" if lanes else ""))
    print("  " + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("SL", "L", "R", "SRAM") if flavours[flavour]))
    if total == 0:
        checking.verdict("slvt", False, "no standard cells found")
    share = 100.0 * flavours["SL"] / total
    checking.verdict("slvt", share <= LIMIT_PCT, f"{share:.1f}% of {total} cells (at most {LIMIT_PCT:g}%)")


main()

"""Hold a placed or routed level and the flow's settings to the floorplan targets.

openroad -python -no_splash -exit scripts/check_floorplan.py --level cclm_lane --odb build/cclm_lane/placed.odb
"""
import argparse
import os
import pathlib
import re
import subprocess

import odb

import checking
from checking import box_of, overlaps

root = pathlib.Path(__file__).resolve().parent.parent

# targets of each level: utilization, the memory floorplan, ports, layers and chains
TARGETS = {
    "cclm_lane": {
        "utilization_pct": 54.0,
        "routed_tolerance_pct": 2.0,
        "halo_um": 2.0,
        "min_row_um": 14.0,
        "memories": {
            "cb": ("MY", "west"),
            "luma_ping": ("MY", "west"),
            "luma_pong": ("MY", "west"),
            "cr": ("MY", "west"),
            "transpose_a": ("MY", "west"),
            "transpose_b": ("MY", "north"),
            "neighbour": ("MY", "south"),
        },
        "port_edge": "east",
        "port_layers": {"M4"},
        "supply_pin_layer": "M6",
        "routing_layers": ("M2", "M6"),
        "chains": 4,
        "slvt_pct": 32.0,
    },
}


def tcl_setup(level):
    """Roles and port groups as the level's setup file states them, read by Tcl itself."""
    script = (
        f"source {root}/flow/{level}/setup.tcl\n"
        "foreach {role spec} $::macro_roles { puts \"role $role [lindex $spec 0] [lindex $spec 1]\" }\n"
        "set index 0\n"
        "foreach group $::port_groups { foreach pattern $group { puts \"ports $index $pattern\" }; incr index }\n"
    )
    environment = dict(os.environ, FLOW_LIB=str(root / "flow" / "lib"))
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, check=True).stdout
    roles, groups = {}, []
    for line in output.splitlines():
        fields = line.split()
        if fields[0] == "role" and len(fields) == 4:
            roles[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "ports" and len(fields) == 3:
            index = int(fields[1])
            while len(groups) <= index:
                groups.append([])
            groups[index].append(fields[2])
        else:
            raise SystemExit(f"check_floorplan: unread line from the setup: {line}")
    return roles, groups


def flow_settings(level, names):
    """The values that the flow uses, as its make files resolve them."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={root}/flow/{level}/config.mk"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True, cwd=root).stdout
    values = {}
    for line in output.splitlines():
        match = re.fullmatch(r"(\w+): ?(.*)", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"check_floorplan: the flow does not give {missing}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    arguments = parser.parse_args()
    if arguments.level not in TARGETS:
        raise SystemExit(f"check_floorplan: no floorplan targets for {arguments.level} yet")
    target = TARGETS[arguments.level]
    roles, groups = tcl_setup(arguments.level)

    if not os.path.isfile(arguments.odb):
        raise SystemExit(f"check_floorplan: no database {arguments.odb}")
    block = checking.read_block(arguments.odb)
    unit = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    results = checking.Results()
    check = results.check

    # utilization: cells, taps and macros over the core, without fill or decap
    cell_area, macro_area = checking.placed_area(block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if arguments.stage == "placed":
        check("utilization", utilization <= target["utilization_pct"], f"{utilization:.1f}%",
              f"{utilization:.1f}% before the tree and repair, over the {target['utilization_pct']}% of the routed lane")
    else:
        low = target["utilization_pct"] - target["routed_tolerance_pct"]
        high = target["utilization_pct"] + target["routed_tolerance_pct"]
        check("utilization", low <= utilization <= high, f"{utilization:.1f}%", f"{utilization:.1f}%, not {low} to {high}%")

    # slvt share of the logic cells
    slvt = logic = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or re.match(r"(FILLER|DECAP|TAPCELL)", master.getName()):
            continue
        if not master.getType().startswith(("CORE_WELLTAP", "ENDCAP")):
            logic += 1
            slvt += master.getName().endswith("_SL")
    share = 100.0 * slvt / logic if logic else 100.0
    check("slvt share", logic > 0 and share <= target["slvt_pct"], f"{share:.1f}% of {logic} cells")

    # memories: one per role, turned and set against their edges as planned
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    claimed = set()
    halo = target["halo_um"] * unit

    # placing a memory moves it by less than an M4 pitch to put its pins on tracks, so that gap still touches
    pitch = block.getDataBase().getTech().findLayer("M4").getPitch()
    for role, (orientation, edge) in target["memories"].items():
        master, pattern = roles[role]
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        found = [inst for name, inst in macros.items() if inst.getMaster().getName() == master and regex.match(name)]
        if len(found) != 1:
            check(f"memory {role}", False, "", f"{len(found)} macros match {master} {pattern}")
            continue
        inst = found[0]
        claimed.add(inst.getName())
        box = box_of(inst.getBBox())
        touches = {
            "west": box[0] - core[0] < pitch, "east": core[2] - box[2] < pitch,
            "south": box[1] - core[1] < pitch, "north": core[3] - box[3] < pitch,
        }
        placed_right = inst.getOrient() == orientation and (edge is None or touches[edge])
        check(f"memory {role}", placed_right, f"{inst.getOrient()} at ({box[0] / unit:.2f}, {box[1] / unit:.2f})",
              f"{inst.getName()} is {inst.getOrient()} at ({box[0] / unit:.2f}, {box[1] / unit:.2f}), "
              f"planned {orientation}{' on the ' + edge + ' edge' if edge else ''}")
    for name in sorted(set(macros) - claimed):
        check(f"memory {name}", False, "", f"{name} has no role")

    # keep-outs: no cell inside a halo, and no row beside a macro that is too short for taps
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (box_of(m.getBBox()) for m in macros.values())]
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(box_of(inst.getBBox()), zone) for zone in zones)]
    check("halo", not intruders, f"{len(intruders)} cells", f"{len(intruders)} cells in macro halos, such as {intruders[:3]}")
    short = [row.getName() for row in block.getRows()
             if (row.getBBox().xMax() - row.getBBox().xMin()) < target["min_row_um"] * unit]
    check("rows", not short, f"{len(short)} short rows", f"{len(short)} rows under {target['min_row_um']} um")
    in_halo = [row.getName() for row in block.getRows() if any(overlaps(box_of(row.getBBox()), zone) for zone in zones)]
    check("row halo", not in_halo, f"{len(in_halo)} rows", f"{len(in_halo)} rows reach into a macro halo")

    # ports: signals on the planned edge and layers, in the order of their groups; supply pins on their layer
    edge_coordinate = {"east": die[2], "west": die[0], "north": die[3], "south": die[1]}[target["port_edge"]]
    along_y = target["port_edge"] in ("east", "west")
    positions = {}
    wrong = []
    for term in block.getBTerms():
        pins = term.getBPins()
        if not pins:
            wrong.append(f"{term.getName()} has no pin")
            continue
        shapes = [shape for pin in pins for shape in pin.getBoxes()]
        layers = {shape.getTechLayer().getName() for shape in shapes}
        if term.getSigType() in ("POWER", "GROUND"):
            if layers != {target["supply_pin_layer"]}:
                wrong.append(f"{term.getName()} on {sorted(layers)}")
            continue
        box = box_of(shapes[0])
        on_edge = (box[2] if target["port_edge"] == "east" else box[0]) == edge_coordinate if along_y else \
            (box[3] if target["port_edge"] == "north" else box[1]) == edge_coordinate
        if not on_edge or not layers <= target["port_layers"]:
            wrong.append(f"{term.getName()} on {sorted(layers)} at ({box[0] / unit:.2f}, {box[1] / unit:.2f})")
        positions[term.getName()] = (box[1] + box[3]) / 2 if along_y else (box[0] + box[2]) / 2
    check("port sides", not wrong, f"{len(positions)} signal ports", f"{len(wrong)} ports off the plan, such as {wrong[:3]}")

    group_of = {}
    for index, patterns in enumerate(groups):
        for name in positions:
            if any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns):
                group_of.setdefault(name, index)
    ungrouped = sorted(set(positions) - set(group_of))
    ranges = {}
    for name, index in group_of.items():
        low, high = ranges.get(index, (positions[name], positions[name]))
        ranges[index] = (min(low, positions[name]), max(high, positions[name]))
    ordered = [ranges[index] for index in sorted(ranges)]
    in_order = all(ordered[i][1] < ordered[i + 1][0] for i in range(len(ordered) - 1))
    check("port order", in_order and not ungrouped, f"{len(ordered)} groups",
          f"groups out of data-flow order or ports in none: {ungrouped[:3]}")

    # routing layers of the flow, and of the wires once routed
    settings = flow_settings(arguments.level, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
    layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    check("routing layers", layers == target["routing_layers"], f"{layers[0]} to {layers[1]}",
          f"the flow routes {layers[0]} to {layers[1]}, planned {target['routing_layers'][0]} to {target['routing_layers'][1]}")
    if arguments.stage == "routed":
        top = block.getTech().findLayer(target["routing_layers"][1]).getRoutingLevel()
        high_nets = []
        for net in block.getNets():
            wire = net.getWire()
            if net.getSigType() in ("POWER", "GROUND") or wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high_nets.append(net.getName())
                    break
        check("wire layers", not high_nets, f"{len(high_nets)} nets", f"{len(high_nets)} nets above the top layer")

    # scan chains: scan_in[k] to scan_out[k] through scan flops, every scan flop once, lengths within one
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    lengths = []
    visited = set()
    broken = []
    for chain in range(target["chains"]):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            broken.append(f"chain {chain} has no ports")
            continue
        net = start.getNet()
        length = 0
        while True:
            if end.getNet() is not None and net.getName() == end.getNet().getName():
                break
            follow = None
            # the next scan input on this net, or behind buffers and inverters that hold and repair added
            frontier = [net]
            finished = False
            for depth in range(24):
                passed = []
                for current in frontier:
                    if end.getNet() is not None and current.getName() == end.getNet().getName():
                        finished = True
                    for iterm in current.getITerms():
                        if not iterm.isInputSignal():
                            continue
                        inst = iterm.getInst()
                        if inst.getName() in flops:
                            if iterm.getMTerm().getName() == "SI" and follow is None:
                                follow = inst.findITerm("QN")
                            continue
                        outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
                        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
                        if len(outputs) == 1 and len(inputs) == 1 and outputs[0].getNet() is not None:
                            passed.append(outputs[0].getNet())
                if follow is not None or finished or not passed:
                    break
                frontier = passed
            if finished and follow is None:
                break
            if follow is not None:
                inst = follow.getInst()
                length += 1
                if inst.getName() in visited:
                    broken.append(f"{inst.getName()} is in two chains")
                visited.add(inst.getName())
            if follow is None or follow.getNet() is None:
                broken.append(f"chain {chain} stops at {net.getName()}")
                break
            net = follow.getNet()
            if length > len(flops):
                broken.append(f"chain {chain} loops")
                break
        lengths.append(length)
    missing = len(flops - visited)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    check("scan chains", not broken and not missing and balanced and len(lengths) == target["chains"],
          f"{lengths}", f"lengths {lengths}, {missing} scan flops in no chain, {broken[:3]}")

    results.finish("check_floorplan")


main()

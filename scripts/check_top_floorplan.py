"""Hold the placed or routed top and its flow settings to the floorplan targets.

openroad -python -no_splash -exit scripts/check_top_floorplan.py --odb build/sefton_cclm/placed.odb
"""
import argparse
import csv
import os
import pathlib
import re
import subprocess

import odb

import checking
from checking import box_of, overlaps

root = pathlib.Path(__file__).resolve().parent.parent

RATIO = (1.6, 1.8)
MAX_CHANNEL_UM = 12.0
HALO_UM = 2.0
MIN_ROW_UM = 14.0
LANES = {"u_lane0": ("R0", "west", "south"), "u_lane1": ("R0", "west", "north"),
         "u_lane2": ("MY", "east", "south"), "u_lane3": ("MY", "east", "north")}
MEMORY = ("fakeram7_2048x39", "MY")
STREAM_WINDOW_UM = 115.0
ROUTING_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = {"M8", "M9"}
LANE_CHAINS = 4
END_REACH_UM = 20.0
TOP_CHAINS = (4, 5)
SYNCHRONIZERS = ("u_core_reset_sync", "u_axi_reset_sync")


def flow_settings(names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={root}/flow/sefton_cclm/config.mk"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True, cwd=root).stdout
    values = dict(re.findall(r"^(\w+): ?(.*)$", output, re.M))
    return [values.get(name, "").strip() for name in names]


def read_pinlist(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def is_buffer(inst):
    if inst.getMaster().isBlock():
        return False
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def next_link(net, chain, lanes, end):
    # the nearest scan element or the chain's end behind this net, through buffers alone, since repair can hang a
    # buffer for other loads on the same net
    queue, seen = [net], set()
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if end.getNet() is not None and net.getName() == end.getNet().getName():
            return "end", None
        buffers = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getName() in lanes and pin == f"scan_in[{chain}]":
                return "lane", inst
            if inst.getMaster().getName().startswith("SDFH") and pin == "SI":
                return "flop", inst
            if inst.getMaster().getName().startswith("DLL") and pin == "D":
                return "latch", inst
            if inst.getMaster().getName().startswith("DFFHQN") and pin == "D":
                return "register", inst
            if iterm.isInputSignal() and is_buffer(inst):
                buffers.append(inst)
        for inst in buffers:
            output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
            if output is not None:
                queue.append(output)
    return None, net


def follow_chain(block, chain, lanes):
    # lanes, lockup latches, plain registers and scan flops from scan_in to scan_out, and where it stops
    start, end = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
    if start is None or end is None:
        return [], [], f"no port scan_in[{chain}] or scan_out[{chain}]"
    net = start.getNet()
    passed, flops = [], []
    limit = len(block.getInsts())
    while net is not None and len(flops) <= limit:
        kind, item = next_link(net, chain, lanes, end)
        if kind == "end":
            return passed, flops, None
        if kind is None:
            return passed, flops, item.getName()
        if kind == "lane":
            passed.append(item.getName())
            net = item.findITerm(f"scan_out[{chain}]").getNet()
        elif kind == "flop":
            flops.append(item.getName())
            net = item.findITerm("QN").getNet()
        elif kind == "register":
            passed.append(item)
            net = item.findITerm("QN").getNet()
        else:
            passed.append(item)
            net = item.findITerm("Q").getNet()
    return passed, flops, "an open output"


def clocked_by(inst, port):
    # the clock pin's net leads back to the port through buffers alone, so the latch opens while it is low
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return False
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "CLKBUF", "HB")):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pinlist", default=str(root / "doc" / "pinlist.csv"))
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    arguments = parser.parse_args()

    block = checking.open_block(arguments.odb, "check_top_floorplan")
    if block is None or block.getName() != "sefton_cclm":
        design = "no design" if block is None else f"the design {block.getName()}"
        checking.verdict("check_top_floorplan", False, f"{arguments.odb} holds {design}, not sefton_cclm")
    unit = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    results = checking.Results()
    check = results.check

    # outline
    width, height = (die[2] - die[0]) / unit, (die[3] - die[1]) / unit
    ratio = height / width
    check("outline", RATIO[0] <= ratio <= RATIO[1], f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1",
          f"ratio {ratio:.3f}, planned {RATIO[0]} to {RATIO[1]}")

    # utilization: cells, taps and macros over the core, without fill or decap
    cell_area, macro_area = checking.placed_area(block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    rows_area = sum((r.getBBox().xMax() - r.getBBox().xMin()) * (r.getBBox().yMax() - r.getBBox().yMin())
                    for r in block.getRows() if not any(overlaps(box_of(r.getBBox()), b) for b in blocked))
    check("utilization", True, f"{100.0 * (cell_area + macro_area) / core_area:.1f}% of the core, "
          f"{100.0 * cell_area / rows_area:.1f}% of the free rows")

    # lanes: two a side, the east pair mirrored, channels within the limit
    lanes = {}
    for name, (orientation, side, level) in LANES.items():
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != "cclm_lane":
            check(f"lane {name}", False, "", f"no cclm_lane instance {name}")
            continue
        box = box_of(inst.getBBox())
        lanes[name] = box
        on_side = box[0] == die[0] if side == "west" else box[2] == die[2]
        check(f"lane {name}", inst.getOrient() == orientation and on_side,
              f"{inst.getOrient()} at ({box[0] / unit:.3f}, {box[1] / unit:.3f})",
              f"{inst.getOrient()} at ({box[0] / unit:.3f}, {box[1] / unit:.3f}), planned {orientation} on the {side} edge")
    channels = []
    for south, north in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        if south in lanes and north in lanes:
            channel = (lanes[north][1] - lanes[south][3]) / unit
            check(f"channel {south[-1]}-{north[-1]}", 0 < channel <= MAX_CHANNEL_UM, f"{channel:.3f} um",
                  f"{channel:.3f} um between {south} and {north}, limit {MAX_CHANNEL_UM}")
            channels.append((lanes[south][0], lanes[south][3], lanes[south][2], lanes[north][1]))

    # above-line memory: in the spine, pins facing east, centred on the channel
    memories = [inst for inst in block.getInsts() if inst.getMaster().getName() == MEMORY[0]]
    if len(memories) == 1 and len(lanes) == 4:
        box = box_of(memories[0].getBBox())
        channel_middle = (lanes["u_lane0"][3] + lanes["u_lane1"][1]) / 2
        in_spine = lanes["u_lane0"][2] + HALO_UM * unit <= box[0] and box[2] + HALO_UM * unit <= lanes["u_lane2"][0]
        offset = abs((box[1] + box[3]) / 2 - channel_middle) / unit
        check("memory", memories[0].getOrient() == MEMORY[1] and in_spine and offset < 1.0,
              f"{memories[0].getOrient()} at ({box[0] / unit:.3f}, {box[1] / unit:.3f})",
              f"{memories[0].getOrient()}, {'in' if in_spine else 'outside'} the spine, {offset:.2f} um off the channel")
    else:
        check("memory", False, "", f"{len(memories)} {MEMORY[0]} instances and {len(lanes)} lanes")

    # strips beside the memory: rows of the tap rule's width over its height, less the channel's
    if len(memories) == 1 and len(lanes) == 4:
        box = box_of(memories[0].getBBox())
        gap = (lanes["u_lane1"][1] - lanes["u_lane0"][3]) + 2 * HALO_UM * unit
        row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else unit
        needed = (box[3] - box[1]) - gap - 2 * row_height
        covered = {}
        for side, (low, high) in (("west", (lanes["u_lane0"][2], box[0])), ("east", (box[2], lanes["u_lane2"][0]))):
            spans = [box_of(row.getBBox()) for row in block.getRows()]
            spans = [r for r in spans if low <= r[0] and r[2] <= high and box[1] <= r[1] and r[3] <= box[3]
                     and r[2] - r[0] >= MIN_ROW_UM * unit]
            covered[side] = sum(r[3] - r[1] for r in spans)
        check("strip rows", all(c >= needed for c in covered.values()),
              ", ".join(f"{side} {c / unit:.1f} um" for side, c in covered.items()),
              ", ".join(f"{side} {c / unit:.1f} um" for side, c in covered.items())
              + f" of rows at least {MIN_ROW_UM} um wide beside the memory, {needed / unit:.1f} um needed")

    # keep-outs: no row and no placed cell within a macro's halo
    halo = HALO_UM * unit - 1
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
             for b in (box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())]
    rows = [row.getName() for row in block.getRows() if any(overlaps(box_of(row.getBBox()), z) for z in zones)]
    check("row halo", not rows, f"{len(rows)} rows", f"{len(rows)} rows reach into a macro halo")
    cells = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
             and any(overlaps(box_of(inst.getBBox()), z) for z in zones)]
    check("cell halo", not cells, f"{len(cells)} cells", f"{len(cells)} cells in macro halos, such as {cells[:3]}")
    cells = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
             and not inst.getMaster().getType().startswith(("CORE_WELLTAP", "ENDCAP"))
             and any(overlaps(box_of(inst.getBBox()), c) for c in channels)]
    check("channel cells", not cells, f"{len(cells)} cells", f"{len(cells)} cells between the lanes, such as {cells[:3]}")

    # pins: the pin list's order, all on the south edge, on the listed layers, streams under the spine
    listed = read_pinlist(arguments.pinlist)
    names = [row["pin"] for row in listed]
    ports = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    extra = sorted(set(ports) - set(names))
    missing = sorted(set(names) - set(ports))
    check("pin names", not extra and not missing, f"{len(names)} pins",
          f"ports not listed {extra[:3]}, listed pins without a port {missing[:3]}")
    wrong, centres = [], {}
    for row in listed:
        term = ports.get(row["pin"])
        if term is None:
            continue
        shapes = [shape for pin in term.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            wrong.append(f"{row['pin']} unplaced")
            continue
        box = box_of(shapes[0])
        layers = {shape.getTechLayer().getName() for shape in shapes}
        if row["edge"] != "south" or box[1] != die[1] or layers != {row["layer"]}:
            wrong.append(f"{row['pin']} on {sorted(layers)} at ({box[0] / unit:.3f}, {box[1] / unit:.3f})")
        centres[row["pin"]] = (box[0] + box[2]) / 2
    check("pin sides", not wrong, f"{len(centres)} pins south", f"{len(wrong)} pins off the list, such as {wrong[:3]}")
    placed = [name for name in names if name in centres]
    reversed_pairs = [(a, b) for a, b in zip(placed, placed[1:]) if centres[a] >= centres[b]]
    check("pin order", not reversed_pairs, f"as {pathlib.Path(arguments.pinlist).name}",
          f"{len(reversed_pairs)} pins out of order, such as {reversed_pairs[:2]}")
    stream = [centres[row["pin"]] for row in listed if row["group"] != "control" and row["pin"] in centres]
    if stream:
        span = (max(stream) - min(stream)) / unit
        middle_offset = ((max(stream) + min(stream)) / 2 - (die[0] + die[2]) / 2) / unit
        check("stream window", span <= STREAM_WINDOW_UM and abs(middle_offset) < 1.0,
              f"{span:.1f} um, {middle_offset:+.2f} um off the spine's centre")

    # layers: signals routed on M2 to M7, supply alone on M8 and M9
    layers = tuple(flow_settings(["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]))
    check("routing layers", layers == ROUTING_LAYERS, f"{layers[0]} to {layers[1]}",
          f"the flow routes {layers[0]} to {layers[1]}, planned {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    top_level = block.getTech().findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    high = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if not supply and layer.getRoutingLevel() > top_level:
                    high.append(net.getName())
        wire = net.getWire()
        if supply or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.append(net.getName())
                break
    supply_layers = {shape.getTechLayer().getName() for net in block.getNets()
                     if net.getSigType() in ("POWER", "GROUND") for wire in net.getSWires() for shape in wire.getWires()
                     if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > top_level}
    check("wire layers", not high and supply_layers == SUPPLY_LAYERS,
          f"signals to {ROUTING_LAYERS[1]}, supply on {sorted(supply_layers)} above",
          f"{len(high)} signal nets above {ROUTING_LAYERS[1]}, supply above it on {sorted(supply_layers)}")

    # scan: chains 0 to 3 through the lanes in turn with a lockup latch between lanes and a plain register in
    # the south band beside scan_out at the end, 4 and 5 through every top scan flop, and no reset synchronizer
    # flop in a chain
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    lane_order = sorted(LANES)
    band_top = die[1] + float(flow_settings(["TOP_BAND"])[0]) * unit
    broken, lengths, seen, latches, ends, reach = [], [], set(), 0, set(), 0.0
    for chain in range(LANE_CHAINS):
        passed, chained, stop = follow_chain(block, chain, lane_order)
        names = [item if isinstance(item, str) else "latch" if item.getMaster().getName().startswith("DLL")
                 else "register" for item in passed]
        expected = [item for lane in lane_order for item in ("latch", lane)][1:] + ["register"]
        if names != expected or chained or stop:
            broken.append(f"chain {chain} passes {names} and {len(chained)} top flops, stops at {stop}")
        for item in passed:
            if isinstance(item, str):
                continue
            if item.getMaster().getName().startswith("DFFHQN"):
                ends.add(item.getName())
                box = box_of(item.getBBox())
                pin = box_of(block.findBTerm(f"scan_out[{chain}]").getBBox())
                distance = (abs((box[0] + box[2] - pin[0] - pin[2]) / 2) + abs((box[1] + box[3] - pin[1] - pin[3]) / 2)) / unit
                reach = max(reach, distance)
                if box[3] > band_top or distance > END_REACH_UM or not clocked_by(item, "clk"):
                    broken.append(f"end register {item.getName()} of chain {chain} at "
                                  f"({box[0] / unit:.3f}, {box[1] / unit:.3f}), {distance:.1f} um from scan_out[{chain}]")
                continue
            latches += 1
            if not clocked_by(item, "clk"):
                broken.append(f"lockup latch {item.getName()} of chain {chain} is not clocked by clk")
    if len(ends) != LANE_CHAINS:
        broken.append(f"{len(ends)} end registers on chains 0 to {LANE_CHAINS - 1}")
    for chain in TOP_CHAINS:
        passed, chained, stop = follow_chain(block, chain, lane_order)
        if passed or stop or seen & set(chained):
            broken.append(f"chain {chain} passes {[getattr(item, 'getName', lambda: item)() for item in passed]}, "
                          f"stops at {stop}")
        seen |= set(chained)
        lengths.append(len(chained))
    balanced = max(lengths) - min(lengths) <= 1
    synchronizers = sorted(name for name in flops if any(part in name for part in SYNCHRONIZERS))
    if synchronizers:
        broken.append(f"reset synchronizer flops scanned: {synchronizers[:2]}")
    check("scan chains", not broken and seen == flops and balanced,
          f"lanes on 0-3 with {latches} lockup latches and {len(ends)} end registers within {reach:.1f} um "
          f"of scan_out, {lengths} on 4-5",
          f"{broken[:2]}, {len(flops - seen)} scan flops in no chain, lengths {lengths}")

    results.finish("check_top_floorplan")


main()

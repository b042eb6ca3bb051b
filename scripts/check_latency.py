"""Register stages of the spine paths and of the recon-to-fit loop, counted on the netlists of both levels.

openroad -python -no_splash -exit scripts/check_latency.py --lane build/cclm_lane/final.odb --top build/sefton_cclm/final.odb
"""
import argparse
import collections
import re
import sys

import odb

import checking

SPINE_LIMIT = 5
LOOP_LIMIT = 13
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
STREAM_IN = re.compile(r"(luma|chroma)_in_(data\[\d+\]|first|last|valid)$")
STREAM_OUT = re.compile(r"(coeff|recon|result)_out_(data\[\d+\]|first|last|valid)$")

# The dispatcher makes the first and last flags of each lane from its own beat count, so they have no path from the
# south-edge flags and are left out of the spine count. Data and valid carry the beat.
INBOUND = re.compile(r"(luma|chroma)_in_(data\[\d+\]|valid)$")
OUTBOUND = re.compile(r"(coeff|recon|result)_out_(data\[\d+\]|valid)$")
LOOP_START = re.compile(r"u_recon/(out_samples|orig_write_data)\\?\[")
LOOP_END = {"slope": re.compile(r"u_fit/slope\\?\["), "shift": re.compile(r"u_fit/shift\\?\["),
            "offset": re.compile(r"u_fit/offset\\?\[")}

# The three models share one fit datapath and are issued on consecutive cycles, so the third model's a, k and b are
# registered two cycles after the first model's. The stage count sees one model only.
MODEL_ISSUE_CYCLES = 2


class Netlist:
    """Signal graph of one level: nets joined by cells, with a weight of one through each register."""

    def __init__(self, block):
        self.block = block
        self.kinds = {}

    def kind(self, master):
        name = master.getName()
        if name not in self.kinds:
            clocked = any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())
            if master.isBlock():
                self.kinds[name] = "block"
            elif name.startswith("ICG"):
                self.kinds[name] = "clock gate"
            elif clocked:
                self.kinds[name] = "register"
            else:
                self.kinds[name] = "logic"
        return self.kinds[name]

    def outputs(self, inst):
        return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]

    def forward(self, net):
        """(next net, weight) for every cell that the net feeds, and the block pins and ports that it reaches."""
        steps, ends = [], []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = self.kind(inst.getMaster())
            pin = iterm.getMTerm().getName()
            if kind == "logic":
                steps += [(following, 0) for following in self.outputs(inst)]
            elif kind == "register" and pin == "D":
                steps += [(following, 1) for following in self.outputs(inst)]
            elif kind in ("register", "block"):
                ends.append(iterm)
        ends += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        return steps, ends

    def stages(self, starts):
        """Fewest registers from the start nets to each net reached, and the pins where the search stopped."""
        depth = {net.getId(): 0 for net in starts}
        queue = collections.deque((net, 0) for net in starts)
        stops = {}
        while queue:
            net, here = queue.popleft()
            if depth.get(net.getId(), here) < here:
                continue
            steps, ends = self.forward(net)
            for following, weight in steps:
                there = here + weight
                if there < depth.get(following.getId(), there + 1):
                    depth[following.getId()] = there
                    if weight:
                        queue.append((following, there))
                    else:
                        queue.appendleft((following, there))
            for end in ends:
                key = end.getName() if isinstance(end, odb.dbBTerm) else (end.getInst().getName(), end.getMTerm().getName())
                stops[key] = min(stops.get(key, here), here)
        return depth, stops

    def feeds_registers_only(self, net):
        """True when the net reaches registers through logic alone, and no port or other block."""
        seen, queue, registers = {net.getId()}, [net], 0
        while queue:
            current = queue.pop()
            if any(bterm.getIoType() == "OUTPUT" for bterm in current.getBTerms()):
                return False
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                kind = self.kind(inst.getMaster())
                if kind == "register" and iterm.getMTerm().getName() == "D":
                    registers += 1
                elif kind == "logic":
                    for following in self.outputs(inst):
                        if following.getId() not in seen:
                            seen.add(following.getId())
                            queue.append(following)
                else:
                    return False
        return registers > 0

    def driven_by_register(self, net, seen=None):
        """True when every path into the net starts at a register or a constant, and at no port."""
        seen = set() if seen is None else seen
        if net.getId() in seen:
            return True
        seen.add(net.getId())
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return False
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return False
        for iterm in drivers:
            inst = iterm.getInst()
            kind = self.kind(inst.getMaster())
            if kind == "register":
                continue
            if kind != "logic":
                return False
            inputs = [other.getNet() for other in inst.getITerms() if other.isInputSignal() and other.getNet() is not None]
            if not all(self.driven_by_register(other, seen) for other in inputs):
                return False
        return True


def insert_register(block, iterm, name):
    """Doctoring: one more register between the pin and its net."""
    master = block.getDataBase().findMaster("DFFHQNx1_ASAP7_75t_L")
    register = odb.dbInst.create(block, master, name)
    net = iterm.getNet()
    added = odb.dbNet.create(block, f"{name}_net")
    iterm.disconnect()
    iterm.connect(added)
    if iterm.isInputSignal():
        register.findITerm("D").connect(net)
        register.findITerm("QN").connect(added)
    else:
        register.findITerm("D").connect(added)
        register.findITerm("QN").connect(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--doctor", action="store_true")
    arguments = parser.parse_args()
    lane_block = checking.open_block(arguments.lane, "latency")
    top_block = checking.open_block(arguments.top, "latency")
    print(f"lane {arguments.lane}, top {arguments.top}")
    results = []

    if arguments.doctor:
        insert_register(top_block, top_block.findInst("u_lane1").findITerm("luma_in_data[0]"), "doctor_inbound")
        insert_register(top_block, top_block.findInst("u_lane3").findITerm("coeff_out_data[0]"), "doctor_outbound")
        end = next(inst for inst in lane_block.getInsts() if LOOP_END["offset"].match(inst.getName()))
        insert_register(lane_block, end.findITerm("D"), "doctor_loop_a")
        insert_register(lane_block, end.findITerm("D"), "doctor_loop_b")
        print("doctored: one register more on lane 1 inbound and lane 3 outbound, two before the offset register")

    # lane ports: registered on both sides
    lane = Netlist(lane_block)
    ports = {bterm.getName(): bterm for bterm in lane_block.getBTerms()}
    unregistered, unread = [], []
    for name, bterm in sorted(ports.items()):
        net = bterm.getNet()
        if STREAM_IN.match(name):
            if net is None or not any(iterm.isInputSignal() for iterm in net.getITerms()):
                unread.append(name)
            elif not lane.feeds_registers_only(net):
                unregistered.append(name)
        elif STREAM_OUT.match(name):
            if net is None or not lane.driven_by_register(net):
                unregistered.append(name)
    judged = [name for name in ports if STREAM_IN.match(name) or STREAM_OUT.match(name)]
    results.append(("lane port registers", bool(judged) and not unregistered,
                    f"{len(judged) - len(unregistered) - len(unread)} of {len(judged)} stream ports registered"
                    + (f", {len(unread)} unread ({', '.join(unread[:3])})" if unread else "")
                    + (f", not {unregistered[:3]}" if unregistered else "")))

    # spine inbound: south-edge input register to the lane port register
    top = Netlist(top_block)
    sources = [bterm.getNet() for bterm in top_block.getBTerms()
               if bterm.getIoType() == "INPUT" and INBOUND.match(bterm.getName()) and bterm.getNet() is not None]
    _, stops = top.stages(sources)
    for lane_name in LANES:
        inst = top_block.findInst(lane_name)
        if inst is None:
            results.append((f"inbound {lane_name}", False, "no such instance"))
            continue
        pins = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                if iterm.isInputSignal() and INBOUND.match(iterm.getMTerm().getName())]
        counts = {pin: stops[(lane_name, pin)] + 1 for pin in pins if (lane_name, pin) in stops}
        missing = sorted(set(pins) - set(counts))
        worst = max(counts.values(), default=0)
        slowest = sorted(pin for pin, count in counts.items() if count == worst)
        results.append((f"inbound {lane_name}", bool(counts) and not missing and worst <= SPINE_LIMIT,
                        f"{worst} cycles over {len(counts)} pins (at most {SPINE_LIMIT}), "
                        f"at {len(slowest)} pins such as {slowest[:2]}"
                        + (f", {len(missing)} pins not reached from the south edge, such as {missing[:3]}" if missing else "")))

    # spine outbound: lane port register to the south-edge output register
    outputs = sorted(bterm.getName() for bterm in top_block.getBTerms()
                     if bterm.getIoType() == "OUTPUT" and OUTBOUND.match(bterm.getName()))
    for lane_name in LANES:
        inst = top_block.findInst(lane_name)
        if inst is None:
            results.append((f"outbound {lane_name}", False, "no such instance"))
            continue
        starts = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isOutputSignal() and OUTBOUND.match(iterm.getMTerm().getName()) and iterm.getNet() is not None]
        _, stops = top.stages(starts)
        counts = {port: stops[port] + 1 for port in outputs if port in stops}
        missing = sorted(set(outputs) - set(counts))
        worst = max(counts.values(), default=0)
        slowest = sorted(port for port, count in counts.items() if count == worst)
        results.append((f"outbound {lane_name}", bool(counts) and not missing and worst <= SPINE_LIMIT,
                        f"{worst} cycles to {len(counts)} ports (at most {SPINE_LIMIT}), "
                        f"at {len(slowest)} ports such as {slowest[:2]}"
                        + (f", {len(missing)} ports not reached, such as {missing[:3]}" if missing else "")))

    # recon to fit: from the register that leaves cclm_recon to the a, k and b registers
    registers = [inst for inst in lane_block.getInsts() if lane.kind(inst.getMaster()) == "register"]
    starts = [net for inst in registers if LOOP_START.match(inst.getName()) for net in lane.outputs(inst)]
    ends = {group: [inst for inst in registers if pattern.match(inst.getName())] for group, pattern in LOOP_END.items()}
    depth, _ = lane.stages(starts)
    counts = {}
    for group, found in ends.items():
        reached = [depth[inst.findITerm("D").getNet().getId()] + 1 for inst in found
                   if inst.findITerm("D").getNet() is not None and inst.findITerm("D").getNet().getId() in depth]
        if reached:
            counts[group] = max(reached)
    stages = max(counts.values(), default=0)
    missing = sorted(set(LOOP_END) - set(counts))
    loop = stages + MODEL_ISSUE_CYCLES
    results.append(("recon to fit", bool(starts) and not missing and loop <= LOOP_LIMIT,
                    f"{loop} cycles: {stages} register stages "
                    f"({', '.join(f'{group} {count}' for group, count in counts.items())}) "
                    f"and {MODEL_ISSUE_CYCLES} to issue the other models (at most {LOOP_LIMIT})"
                    + (f", no start register" if not starts else "")
                    + (f", {missing} not reached" if missing else "")))

    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:20s} {figure}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"check_latency: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()

#!/usr/bin/env python3
import re
import time

import scan_netlist
from scan_netlist import CheckError

MARGIN = 256


def connection(text, instance, pin, netlist):
    match = re.search(r"_ASAP7_75t_\w+\s+" + re.escape(instance) + r"\s*\([^;]*?\." + pin + r"\(([^)]*)\)", text)
    if not match:
        raise CheckError(f"no {pin} connection of {instance} in {netlist}")
    return match.start(1), match.end(1)


def break_copy(netlist, module, chains, cells, fault):
    text = netlist.read_text()
    instances = {name: (cell, pins) for cell, name, pins in module.instances}

    if fault == "gate":
        clocked = {net for cell, _, pins in module.instances if cell.startswith("SDFH") for net in pins.get("CLK", [])}
        for cell, name, pins in module.instances:
            if cells.get(cell, {}).get("gate") and set(pins.get("GCLK", [])) & clocked:
                start, end = connection(text, name, "SE", netlist)
                netlist.write_text(text[:start] + "1'b0" + text[end:])
                print(f"fault: SE of the clock gate {name} tied low")
                return
        raise CheckError("no clock gate drives a scan flop")

    own = []
    for record in chains:
        path = [name for name in record["path"] if "/chain" not in name and "SI" in instances[name][1]]
        if path:
            own.append((record, path))
    if len(own) < 2:
        raise CheckError("fewer than two chains hold scan flops of the level itself")
    flops = [path[len(path) // 2] for _, path in own[:2]]
    own = [record for record, _ in own]
    if fault == "broken":
        start, end = connection(text, flops[0], "SI", netlist)
        text = text[:start] + "1'b0" + text[end:]
        print(f"fault: SI of {flops[0]} (chain {own[0]['chain']}) tied low")
    else:
        first, second = connection(text, flops[0], "SI", netlist), connection(text, flops[1], "SI", netlist)
        if first[0] > second[0]:
            first, second = second, first
        a, b = text[first[0]:first[1]], text[second[0]:second[1]]
        text = text[:first[0]] + b + text[first[1]:second[0]] + a + text[second[1]:]
        print(f"fault: SI of {flops[0]} (chain {own[0]['chain']}) and {flops[1]} (chain {own[1]['chain']}) swapped")
    netlist.write_text(text)


def build(level, directory, sources, controls):
    if scan_netlist.up_to_date(directory / "obj/Vscan_shift_tb", sources):
        return

    # A hardened block is built once for all of its instances. The hierarchical build compiles a block from
    # two makes at once when given two jobs, so it gets one.
    blocks = scan_netlist.levels[level]["blocks"]
    hierarchy = []
    jobs = "2"
    if blocks:
        configuration = directory / "blocks.vlt"
        scan_netlist.write_if_changed(configuration, "`verilator_config\n" +
                                      "".join(f'hier_block -module "{block}"\n' for block in blocks))
        hierarchy = ["--hierarchical", str(configuration)]
        jobs = "1"

    # The C++ of a netlist this size takes most of the build, and the shift takes seconds at any level of
    # optimization, so the compiler does not optimize.
    command = ["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", str(directory / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               f"-GCHAINS={scan_netlist.levels[level]['chains']}", f"-GCONTROLS={controls}"] + hierarchy + sources
    scan_netlist.run(command, directory / "verilator.log", timeout=3600)


def shift(directory, cycles, seed):
    log = directory / "shift.log"
    command = [str(directory / "obj/Vscan_shift_tb"), f"+cycles={cycles}", f"+seed={seed}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+verilator+noassert"]
    scan_netlist.run(command, log, timeout=3600)
    rows = re.findall(r"^SHIFT (\d+) ([01]+) ([01xz]+)$", log.read_text(), re.M)
    if len(rows) != cycles or "SHIFT END" not in log.read_text():
        raise CheckError(f"the shift stopped after {len(rows)} of {cycles} cycles, see {log}")
    return rows


def as_integer(rows, column, chain, chains_count):
    value = 0
    for cycle, row in enumerate(rows):
        if row[column][chains_count - 1 - chain] == "1":
            value |= 1 << cycle
    return value


def mismatches(inputs, outputs, delay, inverting, cycles):
    window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
    expected = inputs << delay
    if inverting:
        expected = ~expected
    return ((expected ^ outputs) & window).bit_count()


def observed_delay(inputs, outputs, cycles):
    for delay in range(0, cycles - MARGIN // 2):
        for inverting in (False, True):
            if mismatches(inputs, outputs, delay, inverting, cycles) == 0:
                return delay, inverting
    return None


def check_shift(arguments, directory, netlists, started, failures):
    level = arguments.level
    chains_count = scan_netlist.levels[level]["chains"]
    cells, models, _ = scan_netlist.kit_models(False, arguments.work)
    if arguments.fault:
        modules, chains, _ = scan_netlist.trace(level, netlists, cells)
        break_copy(netlists[level], modules[level], chains[level], cells, arguments.fault)
    modules, chains, left_out = scan_netlist.trace(level, netlists, cells)

    # chains as the netlist stitches them
    for block in list(scan_netlist.levels[level]["blocks"]) + [level]:
        for record in chains[block]:
            if record["error"]:
                failures.append(f"{block} chain {record['chain']}: {record['error']}")
        if left_out[block]:
            failures.append(f"{block}: {len(left_out[block])} scan flops on no chain, first {left_out[block][0]}")
    chains = chains[level]

    # shift through every chain
    controls = scan_netlist.control_outputs(modules[level])
    sources = scan_netlist.bench_sources(directory, level, modules, netlists, cells, models, controls,
                                         "tb/scan_shift_tb.sv")
    build(level, directory, sources, len(controls))
    built = time.time()
    cycles = max(record["length"] for record in chains) + MARGIN
    rows = shift(directory, cycles, arguments.seed)
    shifted = time.time()

    print(f"{'chain':>5} {'flops':>6} {'plain':>5} {'lockups':>7} {'inverts':>7} {'observed':>9}  result")
    for record in chains:
        inputs = as_integer(rows, 1, record["chain"], chains_count)
        outputs = as_integer(rows, 2, record["chain"], chains_count)
        wrong = None
        if not record["error"]:
            wrong = mismatches(inputs, outputs, record["length"], record["inverting"], cycles)
        found = observed_delay(inputs, outputs, cycles)
        seen = "none" if found is None else f"{found[0]}{' inv' if found[1] else ''}"
        if record["error"]:
            result = "FAIL (netlist)"
        elif wrong:
            result = f"FAIL ({wrong} of {cycles - record['length']} bits wrong)"
            failures.append(f"chain {record['chain']}: {wrong} bits differ after {record['length']} cycles")
        else:
            result = "ok"
        print(f"{record['chain']:>5} {record['flops']:>6} {record['registers']:>5} {record['lockups']:>7} "
              f"{'yes' if record['inverting'] else 'no':>7} {seen:>9}  {result}")
    print(f"time: {built - started:.0f} s to build, {shifted - built:.0f} s for {cycles} shift cycles")


if __name__ == "__main__":
    scan_netlist.run_check("scan-sim", "shift", ("broken", "swap", "gate"), check_shift,
                           {"--seed": {"type": int, "default": 1}})

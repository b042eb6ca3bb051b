#!/usr/bin/env python3
import pathlib
import re
import shutil
import time

import scan_netlist
from scan_netlist import CheckError

CHECK_CYCLES = 32


# Icarus's pass that removes dangling events walks every pin of a clock net for each cell process on it,
# which took over half an hour on the top, so the compiler runs from a copy of its base folder without it.
def icarus_base(work):
    compiler = shutil.which("iverilog")
    if not compiler:
        raise CheckError("no iverilog on PATH")
    installed = pathlib.Path(compiler).resolve().parent.parent / "lib/ivl"
    if not (installed / "vvp.conf").exists():
        raise CheckError(f"no vvp.conf under {installed}")
    base = work / "icarus"
    base.mkdir(parents=True, exist_ok=True)
    for path in installed.iterdir():
        link = base / path.name
        if path.name != "vvp.conf" and not link.exists():
            link.symlink_to(path)
    configuration = [line for line in (installed / "vvp.conf").read_text().splitlines() if line != "functor:nodangle"]
    scan_netlist.write_if_changed(base / "vvp.conf", "\n".join(configuration) + "\n")
    return base


def lose_reset(netlist, module, cells, controls):
    connectivity = scan_netlist.Connectivity(module, cells, {})
    for control in controls:
        net = control
        for _ in range(16):
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                break
            instance, pin, _ = drivers[0]
            if instance == "assign":
                net = pin
                continue
            if instance == "port":
                break
            cell, pins = connectivity.instances[instance]
            if cells.get(cell, {}).get("ff") and "D" in pins:
                text = netlist.read_text()
                match = re.search(r"_ASAP7_75t_\w+\s+" + re.escape(instance) + r"\s*\([^;]*?\.D\(([^)]*)\)", text)
                if not match:
                    raise CheckError(f"no D connection of {instance} in {netlist}")
                output = pins[pin][0]
                netlist.write_text(text[:match.start(1)] + (output + " " if output.startswith("\\") else output) +
                                   text[match.end(1):])
                print(f"fault: D of {instance}, which drives {control}, fed from its own {pin}")
                return
            inputs = [name for name, (direction, _) in cells.get(cell, {"pins": {}})["pins"].items()
                      if direction == "input"]
            if len(inputs) != 1:
                break
            net = pins[inputs[0]][0]
    raise CheckError("no control output is driven by a flop through buffers alone")


def check_four_state(arguments, directory, netlists, started, failures):
    level = arguments.level
    cells, models, unconverted = scan_netlist.kit_models(True, arguments.work)
    modules = {}
    for block in list(scan_netlist.levels[level]["blocks"]) + [level]:
        modules[block] = scan_netlist.read_netlist(netlists[block])[block]
    for module in modules.values():
        for cell, instance, _ in module.instances:
            if cell in unconverted:
                raise CheckError(f"no four-state model of {cell} ({instance})")
    controls = scan_netlist.control_outputs(modules[level])
    if arguments.fault:
        lose_reset(netlists[level], modules[level], cells, controls)
    print(f"control outputs: {' '.join(controls)}")

    # Icarus, with every flop and memory unknown at power-up
    sources = scan_netlist.bench_sources(directory, level, modules, netlists, cells, models, controls,
                                         "tb/scan_four_state_tb.sv")
    program = directory / "four_state.vvp"
    if not scan_netlist.up_to_date(program, sources):
        scan_netlist.run(["iverilog", "-B", str(icarus_base(arguments.work)), "-g2012", "-gsupported-assertions",
                          "-o", str(program), "-s", "scan_four_state_tb",
                          f"-Pscan_four_state_tb.CHAINS={scan_netlist.levels[level]['chains']}",
                          f"-Pscan_four_state_tb.CONTROLS={len(controls)}"] + sources,
                         directory / "iverilog.log", timeout=3600)
    built = time.time()
    log = directory / "four_state.log"
    scan_netlist.run(["vvp", "-n", str(program)], log, timeout=3600)
    simulated = time.time()

    # every control bit known from the first edge after the release
    text = log.read_text()
    after = re.findall(rf"^AFTER (\d+) ([01xz]{{{len(controls)}}})$", text, re.M)
    during = re.findall(rf"^RESET (\d+) ([01xz]{{{len(controls)}}})$", text, re.M)
    if len(after) != CHECK_CYCLES or "FOUR_STATE END" not in text:
        raise CheckError(f"the simulation stopped after {len(after)} of {CHECK_CYCLES} cycles, see {log}")
    known_from = {}
    for cycle, bits in during:
        for position, value in enumerate(reversed(bits)):
            if value in "01":
                known_from.setdefault(controls[position], f"reset cycle {cycle}")
            else:
                known_from.pop(controls[position], None)
    unknown = {}
    for cycle, bits in after:
        for position, value in enumerate(reversed(bits)):
            if value not in "01":
                unknown.setdefault(controls[position], (int(cycle), value))
    print(f"{'output':<20} {'known from':<16} after reset")
    for control in controls:
        if control in unknown:
            cycle, value = unknown[control]
            print(f"{control:<20} {'-':<16} {value} in cycle {cycle}")
            failures.append(f"{control} is {value} in cycle {cycle} after reset")
        else:
            print(f"{control:<20} {known_from.get(control, 'release'):<16} known")
    print(f"time: {built - started:.0f} s to build, {simulated - built:.0f} s to simulate")


if __name__ == "__main__":
    scan_netlist.run_check("four-state", "four_state", ("lost-reset",), check_four_state)

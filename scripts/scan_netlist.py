import argparse
import gzip
import json
import os
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
kit_libraries = flow_home / "platforms/asap7/lib/NLDM"
macro_models = sorted((root / "rtl/macros").glob("*.sv"))
levels = {"cclm_lane": {"chains": 4, "blocks": ()},
          "sefton_cclm": {"chains": 6, "blocks": ("cclm_lane",)}}


class CheckError(Exception):
    pass


def run(command, log, cwd=root, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def latest_database(level):
    for stage in ("final", "placed"):
        path = root / "build" / level / f"{stage}.odb"
        if path.exists():
            return path
    raise CheckError(f"no database of {level} under build/{level}")


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def up_to_date(target, sources):
    return target.exists() and all(target.stat().st_mtime > pathlib.Path(source).stat().st_mtime for source in sources)


def write_netlist(database, netlist, again=False):
    database = pathlib.Path(database)
    if not database.exists():
        raise CheckError(f"no database {database}")
    if not again and up_to_date(netlist, [database]):
        return
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "2", str(script)], netlist.with_suffix(".log"))
    if not netlist.exists():
        raise CheckError(f"openroad wrote no netlist from {database}")

    # An instance that shares its name with a net (the lockup latches drive nets of their own name) is not
    # legal Verilog and stops Icarus, so such instances are renamed in this copy.
    text = netlist.read_text()
    nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[\w$]+)\s*;", text, re.M))
    renamed = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[\w$]+)(\s*\()", re.M)

    def rename(match):
        name = match.group(2)
        if name not in nets:
            return match.group(0)
        return match.group(1) + name + "_cell" + match.group(3)

    netlist.write_text(renamed.sub(rename, text))


# liberty

def liberty_files():
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(kit_libraries.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))
        files += sorted(kit_libraries.glob(f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_*.lib"))
    if len(files) != 15:
        raise CheckError(f"expected 15 Liberty files of the kit under {kit_libraries}, found {len(files)}")
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


braces = re.compile(r"[{}]")


def group_body(text, start):
    depth = 0
    for match in braces.finditer(text, text.index("{", start)):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start:match.start()]
    raise CheckError("unbalanced Liberty group")


# pins, functions and storage of each kit cell
def read_cells(cache):
    if cache.exists():
        cells = json.loads(cache.read_text())
        if all("clock" in cell for cell in cells.values()):
            return cells
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
    pin_start = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
    for path in liberty_files():
        text = read_text(path)
        for match in cell_start.finditer(text):
            body = group_body(text, match.start())
            cell = {"pins": {}, "ff": None, "clock": None, "latch": None, "gate": None}
            for pin in pin_start.finditer(body):
                pin_body = group_body(body, pin.start())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = (direction.group(1) if direction else None,
                                              function.group(1) if function else None)
            ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{[^}]*next_state\s*:\s*\"([^\"]*)\"", body)
            if ff:
                cell["ff"] = ff.groups()
                clock = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*clocked_on\s*:\s*\"?([^\";]*)", body)
                cell["clock"] = clock.group(1).strip() if clock else None
            latch = re.search(r"\blatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{[^}]*data_in\s*:\s*\"([^\"]*)\"", body)
            if latch:
                cell["latch"] = latch.groups()
            gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if gate:
                cell["gate"] = gate.group(1)
            cells[match.group(1)] = cell
    cache.parent.mkdir(parents=True, exist_ok=True)
    cache.write_text(json.dumps(cells))
    return cells


def evaluate(function, values):
    tokens = re.findall(r"\w+|[!'()*+&|^]", function)
    python = []
    for token in tokens:
        operand = re.fullmatch(r"\w+", token) is not None
        if python and (operand or token in "(!") and (python[-1] in (")", "True", "False") or python[-1].startswith("v_")):
            python.append("and")
        if token == "!":
            python.append("not")
        elif token in ("*", "&"):
            python.append("and")
        elif token in ("+", "|"):
            python.append("or")
        elif token == "^":
            python.append("!=")
        elif token in ("0", "1"):
            python.append(str(token == "1"))
        elif operand:
            python.append(f"v_{token}")
        else:
            python.append(token)
    return bool(eval(" ".join(python), {}, {f"v_{name}": value for name, value in values.items()}))


# inverting or not for a buffer or inverter, else None
def single_input(function, pin):
    if function is None:
        return None
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    if names != {pin}:
        return None
    low, high = evaluate(function, {pin: False}), evaluate(function, {pin: True})
    if low == high:
        return None
    return low


# input pin, output pin, inversion and kind of a scan flop, plain register or latch in shift
def chain_element(name, cell):
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
    if len(outputs) != 1:
        return None
    output, function = outputs[0]
    if cell["ff"] and "SI" in cell["pins"] and "SE" in cell["pins"]:
        state, inverse, next_state = cell["ff"]
        variables = set(re.findall(r"[A-Za-z_]\w*", next_state))
        stored = {}
        for scan_in in (False, True):
            for data in (False, True):
                values = {variable: False for variable in variables}
                values.update(SE=True, SI=scan_in, D=data)
                stored.setdefault(scan_in, set()).add(evaluate(next_state, values))
        if stored[False] == stored[True] or len(stored[False]) != 1 or len(stored[True]) != 1:
            raise CheckError(f"{name}: the scan input alone does not set the state in shift")
        follows = stored[True] == {True}
        if function == state:
            return "SI", output, not follows, "scan"
        if function in (inverse, f"!{state}", f"!({state})"):
            return "SI", output, follows, "scan"
        raise CheckError(f"{name}: output {output} = {function} is not its state")

    # A plain register on a chain (the top's chain end registers) shifts like a scan flop, one cycle a stage.
    inputs = {pin for pin, (direction, _) in cell["pins"].items() if direction == "input"}
    if cell["ff"] and inputs == {"CLK", "D"} and cell.get("clock") == "CLK":
        state, inverse, next_state = cell["ff"]
        if set(re.findall(r"[A-Za-z_]\w*", next_state)) != {"D"}:
            return None
        follows = evaluate(next_state, {"D": True})
        if function == state:
            return "D", output, not follows, "register"
        if function in (inverse, f"!{state}", f"!({state})"):
            return "D", output, follows, "register"
        return None
    if cell["latch"]:
        state, inverse, data_in = cell["latch"]
        if function == state:
            return data_in, output, False, "latch"
        if function in (inverse, f"!{state}"):
            return data_in, output, True, "latch"
    return None


# cell models

icg_model = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# An edge from or to an unknown clock (a clock gate whose enable is unknown) leaves the flop unknown unless
# its next state equals its present one. Icarus would otherwise take such an edge as a clean rising edge.
four_state_edge = r"""  always @(posedge \1)
    \2 <= (\1 === 1'b1) ? \3 : ((\2 === \3) ? \2 : 1'bx);"""


def cell_models(path, cells, four_state):
    path.parent.mkdir(parents=True, exist_ok=True)
    raw = path.with_name("liberty_cells.v")
    if not raw.exists():
        commands = "".join(f"read_liberty -ignore_miss_func {file}; " for file in liberty_files())
        run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {raw}"], path.with_name("liberty_cells.log"))
    text = raw.read_text()
    unconverted = set()
    if four_state:
        text = re.sub(r"  always @\(posedge (\w+)\)\n    (\w+) <= (\w+);", four_state_edge, text)

        # Icarus merges two processes on one clock of a cell by walking every pin of that clock net, which
        # at a level's clock takes hours, so the two registers of each flop share one process.
        text = re.sub(r"  always @\(posedge (\w+)\)\n(    [^\n]*;)\n  always @\(posedge \1\)\n(    [^\n]*;)\n",
                      r"  always @(posedge \1) begin\n\2\n\3\n  end\n", text)
        for name, body in re.findall(r"^module (\w+)\((.*?)^endmodule", text, re.M | re.S):
            if re.search(r"always @\((?:posedge|negedge) [^)]*\)(?: begin)?\n(?!    \w+ <= \(\w+ === )", body):
                unconverted.add(name)
    gates = sorted(name for name, cell in cells.items() if cell["gate"])
    for name in gates:
        pins = {pin for pin, (direction, _) in cells[name]["pins"].items() if direction in ("input", "output")}
        if cells[name]["gate"] != "latch_posedge_precontrol" or pins != {"CLK", "ENA", "SE", "GCLK"}:
            raise CheckError(f"no model for the clock gate {name}")
        text += icg_model.format(name=name)
    path.write_text(text)
    return unconverted


# netlist

identifier = r"\\\S+|[A-Za-z_][\w$]*"
token = re.compile(rf"({identifier})(\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*:\s*\d+\s*\]|[(){{}},.;=]")
declaration = re.compile(r"^\s*(module|input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;(]*)[;(]", re.M)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.wires = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select:
            bounds = [int(value) for value in re.findall(r"\d+", select)]
            if len(bounds) == 1:
                return [f"{name}[{bounds[0]}]"]
            step = -1 if bounds[0] > bounds[1] else 1
            return [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]
        width = self.ports[name][1] if name in self.ports else self.wires.get(name)
        if width:
            msb, lsb = width
            step = -1 if msb > lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_expression(module, tokens, position):
    text, name, select = tokens[position]
    if text == "{":
        bits = []
        position += 1
        while tokens[position][0] != "}":
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position][0] == ",":
                position += 1
        return bits, position + 1
    if name:
        return module.bits(name.rstrip(), select), position + 1
    constant = re.fullmatch(r"(\d+)'([bhd])(\S+)", text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "").lower()
        if "x" in digits or "z" in digits:
            value = "x" * width
        else:
            value = format(int(digits, {"b": 2, "h": 16, "d": 10}[base]), f"0{width}b")
        return [f"1'b{bit}" for bit in value[-width:]], position + 1
    raise CheckError(f"unparsed netlist text near '{text}'")


def read_netlist(path):
    source = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)

    # declarations, with their ranges
    modules = {}
    current = None
    for match in declaration.finditer(source):
        kind = match.group(1)
        if kind == "module":
            current = Module(match.group(5).strip())
            modules[current.name] = current
            continue
        width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
        for name in match.group(5).split(","):
            name = name.strip()
            if not name:
                continue
            if kind == "wire":
                current.wires[name] = width
            else:
                current.ports[name] = (kind, width)
                current.order.append(name)

    tokens = []
    position = 0
    for match in token.finditer(source):
        gap = source[position:match.start()]
        if gap.strip():
            raise CheckError(f"unparsed netlist text in {path}: '{gap.strip()[:60]}'")
        position = match.end()
        if match.group(1):
            tokens.append((match.group(0), match.group(1), match.group(2)))
        else:
            tokens.append((match.group(0), None, None))
    if source[position:].strip():
        raise CheckError(f"unparsed netlist text at the end of {path}")

    # instances and assigns
    module = None
    index = 0
    while index < len(tokens):
        word = tokens[index][1] or tokens[index][0]
        if word == "module":
            module = modules[tokens[index + 1][1].rstrip()]
            while tokens[index][0] != ";":
                index += 1
            index += 1
        elif word == "endmodule":
            module = None
            index += 1
        elif module is None:
            raise CheckError(f"unparsed netlist text near '{word}' in {path}")
        elif word in ("input", "output", "inout", "wire"):
            while tokens[index][0] != ";":
                index += 1
            index += 1
        elif word == "assign":
            target, index = parse_expression(module, tokens, index + 1)
            if tokens[index][0] != "=":
                raise CheckError(f"unparsed assign in {path}")
            driver, index = parse_expression(module, tokens, index + 1)
            if tokens[index][0] != ";" or len(target) != len(driver):
                raise CheckError(f"unparsed assign in {path}")
            module.assigns += list(zip(target, driver))
            index += 1
        elif tokens[index][1] and tokens[index + 1][1]:
            cell = tokens[index][1].rstrip()
            name = tokens[index + 1][1].rstrip()
            index += 2
            if tokens[index][0] != "(":
                raise CheckError(f"unparsed instance {name} in {path}")
            index += 1
            pins = {}
            while tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    index += 1
                    continue
                if tokens[index][0] != "." or tokens[index + 2][0] != "(":
                    raise CheckError(f"unparsed connection of {name} in {path}")
                pin = tokens[index + 1][1].rstrip()
                index += 3
                if tokens[index][0] == ")":
                    pins[pin] = []
                    index += 1
                    continue
                pins[pin], index = parse_expression(module, tokens, index)
                if tokens[index][0] != ")":
                    raise CheckError(f"unparsed connection of {name}.{pin} in {path}")
                index += 1
            if tokens[index + 1][0] != ";":
                raise CheckError(f"unparsed instance {name} in {path}")
            module.instances.append((cell, name, pins))
            index += 2
        else:
            raise CheckError(f"unparsed netlist text near '{word}' in {path}")
    return modules


# chains

class Connectivity:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell in blocks:
                directions = {pin: kind for pin, (kind, _) in blocks[cell].ports.items()}
            elif cell in cells:
                directions = {pin: kind for pin, (kind, _) in cells[cell]["pins"].items()}
            else:
                directions = {}
            for pin, bits in pins.items():
                direction = directions.get(pin)
                width = len(bits)
                for position, net in enumerate(bits):
                    bit = width - 1 - position
                    target = self.drivers if direction == "output" else self.loads
                    target.setdefault(net, []).append((name, pin, bit))
        for target, driver in module.assigns:
            self.loads.setdefault(driver, []).append(("assign", target, 0))
            self.drivers.setdefault(target, []).append(("assign", driver, 0))
        for port, (kind, _) in module.ports.items():
            for net in module.bits(port):
                if kind == "output":
                    self.loads.setdefault(net, []).append(("port", net, 0))
                else:
                    self.drivers.setdefault(net, []).append(("port", net, 0))

    def net_of(self, instance, pin, bit=0):
        bits = self.instances[instance][1].get(pin, [])
        if not bits:
            return None
        return bits[len(bits) - 1 - bit]


def pin_name(pin, bit, pins):
    return f"{pin}[{bit}]" if len(pins.get(pin, [])) > 1 else pin


def trace_level(module, cells, blocks, block_chains, chain_count):
    connectivity = Connectivity(module, cells, blocks)
    elements = {name: chain_element(name, cell) for name, cell in cells.items()}
    buffers = {}
    for name, cell in cells.items():
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            inverting = single_input(outputs[0][1], inputs[0])
            if inverting is not None:
                buffers[name] = (inputs[0], outputs[0][0], inverting)

    def next_stops(net, parity):
        stops = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            for instance, pin, bit in connectivity.loads.get(net, []):
                if instance == "port":
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        stops.append(("end", pin, 0, parity))
                    continue
                if instance == "assign":
                    pending.append((pin, parity))
                    continue
                cell, pins = connectivity.instances[instance]
                if cell in buffers and pin == buffers[cell][0]:
                    output = connectivity.net_of(instance, buffers[cell][1])
                    if output:
                        pending.append((output, parity ^ buffers[cell][2]))
                elif elements.get(cell) and pin == elements[cell][0]:
                    stops.append(("element", instance, 0, parity))
                elif cell in blocks and pin == "scan_in":
                    stops.append(("block", instance, bit, parity))
        return stops

    scan_flops = {name for name, (cell, _) in connectivity.instances.items()
                  if elements.get(cell) and elements[cell][0] == "SI"}
    chains = []
    visited = set()
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        record = {"chain": chain, "length": 0, "flops": 0, "registers": 0, "lockups": 0, "inverting": False,
                  "path": [], "error": None}
        chains.append(record)
        if start not in connectivity.drivers:
            record["error"] = f"no port {start}"
            continue
        net, parity = start, False
        while True:
            stops = next_stops(net, parity)
            if len(stops) != 1:
                where = record["path"][-1] if record["path"] else start
                if stops:
                    record["error"] = f"chain forks after {where} to " + ", ".join(stop[1] for stop in stops[:4])
                else:
                    record["error"] = f"chain broken after {where} (net {net} reaches no scan input or scan_out)"
                break
            kind, instance, bit, parity = stops[0]
            if kind == "end":
                if instance != f"scan_out[{chain}]":
                    record["error"] = f"chain {chain} ends at {instance}"
                break
            if (instance, bit) in visited:
                record["error"] = f"{instance} is passed twice"
                break
            visited.add((instance, bit))
            cell, pins = connectivity.instances[instance]
            if kind == "block":
                inner = block_chains[cell][bit]
                if inner["error"]:
                    record["error"] = f"{instance}: {inner['error']}"
                    break
                for count in ("length", "flops", "registers", "lockups"):
                    record[count] += inner[count]
                parity ^= inner["inverting"]
                record["path"].append(f"{instance}/chain{bit}")
                net = connectivity.net_of(instance, "scan_out", bit)
            else:
                _, output, inverting, kind = elements[cell]
                if kind == "latch":
                    record["lockups"] += 1
                else:
                    record["length"] += 1
                    record["flops" if kind == "scan" else "registers"] += 1
                parity ^= inverting
                record["path"].append(instance)
                net = connectivity.net_of(instance, output)
            if net is None:
                record["error"] = f"output of {instance} is open"
                break
        record["inverting"] = parity
    left_out = sorted(scan_flops - {instance for instance, _ in visited})
    return chains, left_out


# testbench harness

data_ports = re.compile(r".*_r?data|.*_addr|scan_out")


def control_outputs(module):
    return [bit for port in module.order if module.ports[port][0] == "output" and not data_ports.fullmatch(port)
            for bit in module.bits(port)]


def write_harness(path, module, chains, controls):
    driven = {"clk": "clk", "aclk": "aclk", "rst_n": "rst_n", "axi_rst_n": "axi_rst_n", "scan_en": "scan_en"}
    connections = []
    for port in module.order:
        kind, width = module.ports[port]
        if port in driven:
            connections.append(f".{port}({driven[port]})")
        elif port in ("scan_in", "scan_out"):
            if not width or width[0] - width[1] + 1 != chains:
                raise CheckError(f"{module.name}.{port} is not {chains} bits wide")
            connections.append(f".{port}({port})")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            bits = module.bits(port)
            if any(bit in controls for bit in bits):
                connections.append(f".{port}({{{', '.join(f'control[{controls.index(bit)}]' for bit in bits)}}})")
            else:
                connections.append(f".{port}()")
    for special in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        if special not in module.ports:
            raise CheckError(f"{module.name} has no port {special}")
    body = ",\n    ".join(connections)
    write_if_changed(path, f"""module scan_harness (
  input  clk,
  input  aclk,
  input  rst_n,
  input  axi_rst_n,
  input  scan_en,
  input  [{chains - 1}:0] scan_in,
  output [{chains - 1}:0] scan_out,
  output [{len(controls) - 1}:0] control
);

  {module.name} dut (
    {body}
  );

endmodule
""")


def physical_cells(path, modules, known):
    empty = set()
    for module in modules:
        for cell, name, pins in module.instances:
            if cell in known:
                continue
            if pins:
                raise CheckError(f"no model for {cell} ({name})")
            empty.add(cell)
    write_if_changed(path, "".join(f"module {cell}();\nendmodule\n" for cell in sorted(empty)))


def bench_sources(directory, level, modules, netlists, cells, models, controls, bench):
    write_harness(directory / "harness.v", modules[level], levels[level]["chains"], controls)
    physical_cells(directory / "physical_cells.v", modules.values(),
                   set(cells) | set(modules) | {path.stem for path in macro_models})
    sources = [str(models), str(directory / "physical_cells.v")] + [str(path) for path in macro_models]
    sources += [str(path) for path in netlists.values()]
    return sources + [str(directory / "harness.v"), str(root / bench)]


# levels

def prepare(level, database, block_database, directory, again=False):
    if level not in levels:
        raise CheckError(f"unknown level {level}")
    directory.mkdir(parents=True, exist_ok=True)
    netlists = {}
    databases = {level: pathlib.Path(database) if database else latest_database(level)}
    for block in levels[level]["blocks"]:
        databases[block] = pathlib.Path(block_database) if block_database else latest_database(block)
    for name, path in databases.items():
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(path.stat().st_mtime))
        print(f"database {name}: {path}, written {written}")
        netlists[name] = directory / f"{name}.v"
        write_netlist(path, netlists[name], again)
    return netlists


def kit_models(four_state, work):
    directory = work / "models"
    cells = read_cells(directory / "cells.json")
    path = directory / ("cells_four_state.v" if four_state else "cells_two_state.v")
    scratch = path.with_suffix(f".{os.getpid()}")
    unconverted = cell_models(scratch, cells, four_state)
    if path.exists() and path.read_text() == scratch.read_text():
        scratch.unlink()
    else:
        scratch.replace(path)
    return cells, path, unconverted


def trace(level, netlists, cells):
    modules = {}
    chains = {}
    left_out = {}
    for name in list(levels[level]["blocks"]) + [level]:
        parsed = read_netlist(netlists[name])
        if name not in parsed:
            raise CheckError(f"{netlists[name]} holds no module {name}")
        modules[name] = parsed[name]
        blocks = {block: modules[block] for block in levels[name]["blocks"]}
        chains[name], left_out[name] = trace_level(modules[name], cells, blocks, chains, levels[name]["chains"])
    return modules, chains, left_out


# command line and verdict of a check

def run_check(label, folder, faults, check, options=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(levels))
    parser.add_argument("--odb", help="database of the level (default: its latest, final else placed)")
    parser.add_argument("--lane-odb", help="database of the lane for the top (default: its latest)")
    parser.add_argument("--fault", choices=faults, help="break a copy of the netlist first")
    for flag, settings in (options or {}).items():
        parser.add_argument(flag, **settings)
    parser.add_argument("--work", type=pathlib.Path, default=root / "build/scan", help="build folder")
    arguments = parser.parse_args()

    name = arguments.level + (f"-{arguments.fault}" if arguments.fault else "")
    arguments.work = arguments.work.resolve()
    directory = arguments.work / name / folder
    started = time.time()
    failures = []
    try:
        netlists = prepare(arguments.level, arguments.odb, arguments.lane_odb, directory, again=bool(arguments.fault))
        check(arguments, directory, netlists, started, failures)
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"the check stopped: {error!r}")

    for failure in failures:
        print(f"error: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{label} {name}: {verdict}")
    sys.exit(1 if failures else 0)

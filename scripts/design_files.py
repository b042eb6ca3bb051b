#!/usr/bin/env python3
"""Print the synthesis sources of one level: the package, then the files of every module below the top.

One module stands in each file of rtl/, named after it. A hardened block named by --block is read as its port
list alone, written to --stubs, since its generate loops would otherwise reach the netlist as parameters of
the black box. The clock gate wrapper is replaced by its mapping to the kit's cell.
"""
import argparse
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--stubs", type=pathlib.Path)
arguments = parser.parse_args()

modules = {path.stem: path for path in (root / "rtl").glob("*.sv")}
word = re.compile(r"\b(\w+)\b")
comment = re.compile(r"//.*?$|/\*.*?\*/", re.S | re.M)

needed = []
pending = [arguments.top]
while pending:
    name = pending.pop()
    if name in needed:
        continue
    if name not in modules:
        sys.exit(f"design_files: no file for module {name}")
    needed.append(name)
    if name in arguments.block:
        continue
    text = comment.sub("", modules[name].read_text())
    for used in word.findall(text):
        if used in modules and used != name and used != "cclm_pkg" and used not in needed:
            pending.append(used)

files = [modules["cclm_pkg"]]
for name in sorted(needed):
    if name == "cclm_clock_gate":
        files.append(root / "flow" / "lib" / "cclm_clock_gate.v")
    elif name in arguments.block:
        text = comment.sub("", modules[name].read_text())
        header = re.search(rf"module\s+{name}\b.*?\n\s*\);", text, re.S)
        if header is None or arguments.stubs is None:
            sys.exit(f"design_files: no port list for the block {name}")
        arguments.stubs.mkdir(parents=True, exist_ok=True)
        stub = arguments.stubs / f"{name}.sv"
        stub.write_text(header.group(0) + "\n\nendmodule\n")
        files.append(stub)
    else:
        files.append(modules[name])
print(" ".join(str(path) for path in files))

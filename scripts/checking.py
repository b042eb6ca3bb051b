import argparse
import os
import re
import sys


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def verdict(name, passed, figure=None):
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f"  {figure}" if figure else ""))
    sys.exit(0 if passed else 1)


def placed_area(block):
    # cells, taps and macros, without fill or decap
    cell_area = macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not re.match(r"(FILLER|DECAP)", master.getName()):
            cell_area += area
    return cell_area, macro_area


# database opening
def read_block(path):
    # odb is imported here because it exists only inside openroad, and check_ir_sum.py runs on plain python3
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def open_block(path, name):
    if not os.path.isfile(path):
        verdict(name, False, f"no database {path}")
    return read_block(path)


def odb_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--doctor", action="store_true")
    return parser.parse_args()


# one line for each target, then the reasons of the failures
class Results:
    def __init__(self):
        self.rows = []
        self.failures = []

    def check(self, name, passed, figure, detail=""):
        self.rows.append((name, passed, figure))
        if not passed:
            self.failures.append(f"{name}: {detail or figure}")

    def finish(self, tool):
        for name, passed, figure in self.rows:
            print(f"{'PASS' if passed else 'FAIL'}  {name:15s} {figure}")
        for failure in self.failures:
            print(f"  {failure}")
        print(f"{tool}: {len(self.rows) - len(self.failures)} passed, {len(self.failures)} failed")
        sys.exit(1 if self.failures else 0)

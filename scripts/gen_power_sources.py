"""Write the top's bumps as signoff's power sources, from the M9 straps of a floorplan database.

openroad -python -no_splash -exit scripts/gen_power_sources.py --odb build/sefton_cclm/floorplan.odb
"""
import argparse
import pathlib
import re
import sys

import checking

root = pathlib.Path(__file__).resolve().parent.parent

# each rail has its own 40 um grid, VSS half a pitch from VDD both ways
BUMP_PITCH_UM = 40.0
BUMP_ORIGIN_UM = {"VDD": 20.0, "VSS": 40.0}
PAD_UM = 16.0
SAMPLES_PER_STRAP = 4
MACRO_MW = {"fakeram7_2048x39": 8.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--toml", default=str(root / "signoff" / "sefton_cclm.toml"))
    parser.add_argument("--layer", default="M9")
    arguments = parser.parse_args()

    block = checking.read_block(arguments.odb)
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / unit, die.yMax() / unit

    lines = [f"# written by scripts/gen_power_sources.py from the floorplan of a {width:.3f} x {height:.3f} um top",
             "[power]"]
    for name, value in MACRO_MW.items():
        lines.append(f"macro_mw.{name} = {value}")
    for net_name, origin in BUMP_ORIGIN_UM.items():
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"gen_power_sources: no net {net_name}")
        straps = [(shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit)
                  for wire in net.getSWires() for shape in wire.getWires()
                  if not shape.isVia() and shape.getTechLayer().getName() == arguments.layer]
        points = []
        bumps = 0
        x = origin
        while x < width:
            y = origin
            while y < height:
                # the pad's footprint: sample every strap of the net that crosses it
                low_x, high_x = x - PAD_UM / 2, x + PAD_UM / 2
                low_y, high_y = y - PAD_UM / 2, y + PAD_UM / 2
                under = [s for s in straps if s[0] < high_x and s[2] > low_x and s[1] < high_y and s[3] > low_y]
                if not under:
                    sys.exit(f"gen_power_sources: no {arguments.layer} strap of {net_name} under the bump at ({x}, {y})")
                pad = []
                for strap in under:
                    centre = (max(strap[0], low_x) + min(strap[2], high_x)) / 2
                    bottom, top = max(strap[1], low_y), min(strap[3], high_y)
                    step = (top - bottom) / SAMPLES_PER_STRAP
                    for sample in range(SAMPLES_PER_STRAP):
                        pad.append(f'["{arguments.layer}", {centre:.3f}, {bottom + (sample + 0.5) * step:.3f}]')
                points.append(", ".join(pad))
                bumps += 1
                y += BUMP_PITCH_UM
            x += BUMP_PITCH_UM
        lines.append(f"sources.{net_name} = [\n  " + ",\n  ".join(points) + ",\n]")
        print(f"gen_power_sources: {net_name} {bumps} bumps, {sum(p.count('[') for p in points)} feed points")

    # replace the [power] table and keep the rest of the file
    path = pathlib.Path(arguments.toml)
    text = path.read_text()
    text = re.sub(r"(?ms)^(# written by scripts/gen_power_sources.py.*?\n)?\[power\]\n.*?(?=^\[|\Z)", "", text).rstrip("\n")
    path.write_text(text + "\n\n" + "\n".join(lines) + "\n")


main()

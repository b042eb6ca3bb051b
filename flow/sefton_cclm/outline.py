#!/usr/bin/env python3
import math
import re
import sys

SITE_WIDTH_NM = 54
ROW_HEIGHT_NM = 270

# two lanes and the spine wide, the band, two lanes, the channel and the margin tall
area, lef_path, band, channel, spine, margin = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])
text = open(lef_path).read()
match = re.search(r"MACRO\s+cclm_lane\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
if not match:
    sys.exit(f"outline: no cclm_lane SIZE in {lef_path}")
lane_width, lane_height = float(match.group(1)), float(match.group(2))

# whole sites wide and whole rows tall
width_nm = math.ceil(round((2 * lane_width + spine) * 1000) / SITE_WIDTH_NM) * SITE_WIDTH_NM
height_nm = math.ceil(round((band + 2 * lane_height + channel + margin) * 1000) / ROW_HEIGHT_NM) * ROW_HEIGHT_NM

# The core keeps one row clear of the north edge, where the outer rails would lose their vias, and three of the
# south edge: the M5 straps stop short of the M5 pins there, at 1.023 um for VDD between x 189 and 238 um in
# top-26, so the VDD rail at 0.54 um had no via for 54 um and its cells drew their current along it (4.11% drop).
# From 0.81 um the core's first rails are VSS at 0.81 um and VDD at 1.08 um, both reached by every strap.
SOUTH_ROWS, NORTH_ROWS = 3, 1
if area == "die":
    print(f"0 0 {width_nm / 1000:.3f} {height_nm / 1000:.3f}")
else:
    print(f"0 {SOUTH_ROWS * ROW_HEIGHT_NM / 1000:.3f} {width_nm / 1000:.3f} "
          f"{(height_nm - NORTH_ROWS * ROW_HEIGHT_NM) / 1000:.3f}")

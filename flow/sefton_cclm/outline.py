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

# the core keeps one row clear of the south and north edges, where the outer rails would lose their vias
if area == "die":
    print(f"0 0 {width_nm / 1000:.3f} {height_nm / 1000:.3f}")
else:
    print(f"0 {ROW_HEIGHT_NM / 1000:.3f} {width_nm / 1000:.3f} {(height_nm - ROW_HEIGHT_NM) / 1000:.3f}")

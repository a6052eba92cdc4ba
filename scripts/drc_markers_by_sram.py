#!/usr/bin/env python3
# ============================================================================
# drc_markers_by_sram.py : top DRC markers against the lane SRAM outlines
# ============================================================================
# Usage: drc_markers_by_sram.py TOP_DEF LANE_DEF VIOLATIONS LEF_DIR RULE
# Prints the markers of RULE inside each lane SRAM as placed at the top,
# and every marker of RULE outside them. Exits 1 if any lies outside, and
# stops if the layouts name no lane or no lane SRAM.

import os
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: drc_markers_by_sram.py TOP_DEF LANE_DEF VIOLATIONS LEF_DIR RULE")
top_def, lane_def, violations, lef_dir, rule = sys.argv[1:]

top = open(top_def).read()
lane = open(lane_def).read()


def distance_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


# Lane SRAMs in the lane's own coordinates
lane_units = distance_units(lane)
lane_width = int(re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", lane).group(1)) / lane_units
srams = []
for match in re.finditer(r"- (\S+) (fake\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", lane):
    lef = open(os.path.join(lef_dir, match.group(2) + ".lef")).read()
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
    x, y = int(match.group(3)) / lane_units, int(match.group(4)) / lane_units
    srams.append((match.group(1), x, x + width, y, y + height))

# Their outlines at the top, the east lanes mirrored
top_units = distance_units(top)
outlines = []
for match in re.finditer(r"- (\S+) rfc_lane \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", top):
    name, orientation = match.group(1), match.group(4)
    x, y = int(match.group(2)) / top_units, int(match.group(3)) / top_units
    if orientation not in ("N", "FN"):
        sys.exit("lane %s placed %s, which this script does not map" % (name, orientation))
    for sram, left, right, bottom, upper in srams:
        if orientation == "FN":
            left, right = lane_width - right, lane_width - left
        outlines.append(("%s/%s" % (name, sram), x + left, x + right, y + bottom, y + upper))
if not srams or not outlines:
    sys.exit("no lane SRAM found in %s or no lane in %s" % (lane_def, top_def))

# Markers
counts = {}
outside = []
total = 0
for line in open(violations):
    fields = line.split()
    if not fields or fields[0] != rule:
        continue
    total += 1
    left, bottom, right, upper = (float(value) for value in fields[1:5])
    found = [outline[0] for outline in outlines
             if outline[1] - 1e-3 <= left and right <= outline[2] + 1e-3
             and outline[3] - 1e-3 <= bottom and upper <= outline[4] + 1e-3]
    if found:
        counts[found[0]] = counts.get(found[0], 0) + 1
    else:
        outside.append(line.strip())

for name in sorted(counts):
    print("%-50s %6d" % (name, counts[name]))
print("%s markers: %d, inside lane SRAMs %d, outside %d" % (rule, total, total - len(outside), len(outside)))
for line in outside:
    print("outside: " + line)
sys.exit(1 if outside else 0)

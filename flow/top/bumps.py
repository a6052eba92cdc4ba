#!/usr/bin/env python3
# ============================================================================
# bumps.py : bump array of the top, as sign-off power sources
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes the [power] sources of the top's bumps.")
parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
parser.add_argument("--pitch", type=int, default=4, help="bump pitch in strap pitches, both directions")
parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
parser.add_argument("--step", type=float, default=4.0, help="spacing of feed points along a strap, um")
parser.add_argument("--layer", default="M9", help="layer of the supply straps under the pads")
parser.add_argument("--nets", default="VDD VSS", help="power net, then ground net")
parser.add_argument("--centres", help="also write the power bumps' centres to this file for the router's\n"
                    "drop analysis (x, y, pad and supply a line)")
parser.add_argument("--volts", type=float, default=0.63, help="supply of --centres")
options = parser.parse_args()

text = open(options.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
# Vertical stripes of each supply net on the pad layer: x, low y, high y
straps = {}
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    for x0, y0, x1, y1 in re.findall(
            rf"{options.layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
        x1 = x0 if x1 == "*" else x1
        if x0 == x1:
            straps.setdefault(net, []).append((float(x0) / units, float(y0) / units, float(y1) / units))

nets = options.nets.split()
for net in nets:
    if not straps.get(net):
        sys.exit(f"bumps.py: no vertical {options.layer} straps of {net} in {options.def_file}")

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# A square array, the two rails in a checkerboard, its pitch a whole number
# of strap pitches. Each column stands midway between a power strap and the
# ground strap beside it, so that pads of either rail cover their own straps
# alike. A pad feeds each of its rail's straps under it at points a step
# apart.
power, ground = nets
power_x = sorted(x for x, low, high in straps[power])
ground_x = sorted(x for x, low, high in straps[ground])
strap_pitch = power_x[1] - power_x[0]
pitch = options.pitch * strap_pitch
centre_x = (die[0] + die[2]) / 2
centre_y = (die[1] + die[3]) / 2
nearest = min(power_x, key=lambda x: abs(x - centre_x))
partner = min(ground_x, key=lambda x: abs(x - nearest))
origin_x = (nearest + partner) / 2
columns = int(((die[2] - die[0]) / 2 - options.pad / 2) / pitch)
rows = int(((die[3] - die[1]) / 2 - options.pad / 2) / pitch)

sources = {net: [] for net in nets}
bumps = {net: 0 for net in nets}
centres = []
for column in range(-columns, columns + 1):
    for row in range(-rows, rows + 1):
        x = origin_x + column * pitch
        y = centre_y + row * pitch
        net = nets[(column + row) % 2]
        points = 0
        for strap_x, low, high in straps[net]:
            if abs(strap_x - x) > options.pad / 2:
                continue
            along = y - options.pad / 2 + options.step / 2
            while along < y + options.pad / 2:
                if low <= along <= high:
                    sources[net].append((strap_x, along))
                    points += 1
                along += options.step
        if not points:
            sys.exit(f"bumps.py: the {net} bump at ({x:.1f}, {y:.1f}) lands on no strap")
        bumps[net] += 1
        if net == power:
            centres.append((x, y))

print(f"# Written by flow/top/bumps.py from the routed DEF: a {pitch:g} um bump array,")
print(f"# rails in a checkerboard, {options.pad:g} um pads, feed points {options.step:g} um apart")
print(f"# on the {options.layer} straps under each pad. Bumps: "
      + ", ".join(f"{bumps[net]} {net}" for net in nets) + ".")
for net in nets:
    points = ", ".join(f'["{options.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
    print(f"sources.{net} = [{points}]")

if options.centres:
    with open(options.centres, "w") as handle:
        for x, y in centres:
            handle.write(f"{x:.3f},{y:.3f},{options.pad:g},{options.volts:g}\n")

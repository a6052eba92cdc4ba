#!/usr/bin/env python3
# ============================================================================
# sram_pin_vias.py : lane M4 inside its SRAMs lies on their pins
# ============================================================================
# The lane's GDS leaves its SRAMs empty, so the grid's vias onto their M4
# supply pins stand alone in it. Each M4 shape that the lane draws inside an
# SRAM's outline must lie on one of that SRAM's own M4 pins, where it merges
# into the pin.

import argparse
import re
import sys

import klayout.db as kdb

NAME = "sram_pin_vias"
M4 = (40, 0)
ORIENTATIONS = {"N": kdb.Trans.R0, "FN": kdb.Trans.M90, "S": kdb.Trans.R180, "FS": kdb.Trans.M0}


def read_macro(path, dbu):
    """Outline size and M4 pin rectangles of one macro LEF, in database units."""
    text = open(path).read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = kdb.Region()
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                x0, y0, x1, y1 = (round(float(value) / dbu) for value in words[1:5])
                pins.insert(kdb.Box(x0, y0, x1, y1))
    if pins.is_empty():
        raise ValueError(f"{path}: no M4 pins")
    return round(float(size.group(1)) / dbu), round(float(size.group(2)) / dbu), pins


def placed_macros(def_path, masters):
    """(master, x, y, orientation) of every placed instance of the given masters, in DEF units."""
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    found = []
    for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        if match.group(1) in masters:
            found.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    return int(units.group(1)), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    layer = layout.find_layer(*M4)
    if layer is None:
        raise ValueError(f"{args.gds}: no M4 layer")
    drawn = kdb.Region(top.begin_shapes_rec(layer)).merged()

    macros = {}
    for path in args.lef:
        name = re.search(r"^MACRO\s+(\S+)", open(path).read(), re.M).group(1)
        macros[name] = read_macro(path, dbu)
    def_units, instances = placed_macros(args.def_path, macros)
    if not instances:
        raise ValueError(f"{args.def_path}: no instance of {', '.join(macros)}")

    failed = 0
    for master, x, y, orientation in instances:
        width, height, pins = macros[master]
        scale = 1.0 / (def_units * dbu)
        origin = kdb.Vector(round(x * scale), round(y * scale))
        turn = kdb.Trans(ORIENTATIONS[orientation], kdb.Vector(0, 0))
        outline = turn * kdb.Box(0, 0, width, height)
        shift = kdb.Trans(origin - outline.p1)
        place = shift * turn
        inside = drawn & kdb.Region(place * kdb.Box(0, 0, width, height))
        off_pins = inside - pins.transformed(place)
        count = inside.count()
        if count == 0:
            print(f"{master} at ({x * scale * dbu:.3f}, {y * scale * dbu:.3f}): no M4 inside, so no supply via")
            failed += 1
        elif not off_pins.is_empty():
            box = off_pins.bbox()
            print(f"{master} at ({x * scale * dbu:.3f}, {y * scale * dbu:.3f}): {off_pins.count()} M4 areas"
                  f" off its pins, first near ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
            failed += 1
        else:
            print(f"{master} at ({x * scale * dbu:.3f}, {y * scale * dbu:.3f}): {count} M4 shapes, all on its pins")

    verdict = "FAIL" if failed else "PASS"
    print(f"CHECK {NAME} {verdict} {len(instances) - failed} of {len(instances)} SRAMs")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"CHECK {NAME} FAIL none ({error})")
        sys.exit(1)

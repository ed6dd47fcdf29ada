#!/usr/bin/env python3

import argparse
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MOUTH_UM = 50.0


def read_macros(path):
    macros = []
    core = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "macro" and fields[2] == SRAM:
                macros.append([float(value) for value in fields[5:9]])
            elif fields and fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
    if len(macros) != 8 or core is None:
        raise ValueError(f"{path}: expected a core line and 8 SRAM macro lines, found {len(macros)} macros")
    return core, macros


def read_overflow(path):
    cells = []
    overflow = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"overflow:(\d+)", line)
            if match:
                overflow = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if overflow is None:
                    raise ValueError(f"{path}: a bbox line without an overflow line before it")
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                cells.append(((x0 + x1) / 2, (y0 + y1) / 2, overflow))
                overflow = None
    return cells


def areas(core, macros):
    west_left = min(box[0] for box in macros)
    west_right = min(box[2] for box in macros)
    east_left = max(box[0] for box in macros)
    east_right = max(box[2] for box in macros)
    tops = sorted({box[3] for box in macros})
    bottoms = sorted({box[1] for box in macros})
    named = []
    below = core[1]
    for band, bottom in enumerate(bottoms):
        for name, x in (("west mouth", west_left), ("gap end", west_right), ("east column's gap end", east_left)):
            named.append((f"channel {band} {name}", x - MOUTH_UM, below, x + MOUTH_UM, bottom))
        below = tops[band]
    named.append(("north strip", core[0], tops[-1], core[2], core[3]))
    named.append(("gap", west_right, core[1], east_left, core[3]))
    named.append(("east strip", east_right, core[1], core[2], core[3]))
    named.append(("west region", core[0], core[1], west_left, core[3]))
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan report with core and macro lines")
    parser.add_argument("--congestion", required=True, help="global router's congestion report")
    args = parser.parse_args()
    core, macros = read_macros(args.floorplan)
    cells = read_overflow(args.congestion)
    totals = {}
    for x, y, overflow in cells:
        name = "channels and array"
        for area, x0, y0, x1, y1 in areas(core, macros):
            if x0 <= x <= x1 and y0 <= y <= y1:
                name = area
                break
        totals[name] = totals.get(name, 0) + overflow
    print(f"{'area':40s} {'overflow':>8s}")
    for area, *_ in areas(core, macros) + [("channels and array",)]:
        print(f"{area:40s} {totals.get(area, 0):8d}")
    print(f"{'total':40s} {sum(totals.values()):8d}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL overflow_by_area: {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from collections import Counter, defaultdict

LIBRARY = "sky130_fd_sc_hd__"
NAME_PATTERN = re.compile(r"spare_c([0-9]+)_([a-z]+)([0-9]*)$")
ROLE_ORDER = ("tie", "inv", "nand", "nor", "mux", "buffer", "flop")
KIND_NAMES = [  # master pattern, singular, plural
    (re.compile(r"inv_"), "inverter", "inverters"),
    (re.compile(r"nand2_"), "2-input NAND", "2-input NANDs"),
    (re.compile(r"nor2_"), "2-input NOR", "2-input NORs"),
    (re.compile(r"mux2_"), "2-input mux", "2-input muxes"),
    (re.compile(r"buf_4"), "buffer of drive 4", "buffers of drive 4"),
    (re.compile(r"sdfrtp_"), "scan flop with asynchronous reset", "scan flops with asynchronous reset"),
    (re.compile(r"conb_"), "tie cell", "tie cells"),
]
NUMBERS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine",
           10: "ten", 11: "eleven", 12: "twelve"}


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if len(fields) != 4 or not NAME_PATTERN.match(fields[0]):
                    raise ValueError
                entries.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
            except ValueError:
                raise ValueError(f"{path}:{number}: expected 'spare_cNNN_<role> master x_um y_um', "
                                 f"got '{line.strip()}'")
    if not entries:
        raise ValueError(f"{path} lists no spare cell")
    return entries


def read_components(path, names):
    dbu = None
    found = {}
    section = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                dbu = int(fields[3])
            elif fields[0] == "COMPONENTS":
                section = True
            elif fields[0] == "END" and fields[1:2] == ["COMPONENTS"]:
                break
            elif section and fields[0] == "-" and fields[1] in names:
                status = next(token for token in fields if token in ("PLACED", "FIXED", "COVER", "UNPLACED"))
                index = fields.index(status)
                if status == "UNPLACED":
                    found[fields[1]] = (fields[2], status, None, None, None)
                else:
                    found[fields[1]] = (fields[2], status, int(fields[index + 2]), int(fields[index + 3]),
                                        fields[index + 5])
    if dbu is None or not section:
        raise ValueError(f"{path} has no UNITS or no COMPONENTS section")
    return dbu, found


def sort_key(name):
    cluster, role, index = NAME_PATTERN.match(name).groups()
    order = ROLE_ORDER.index(role) if role in ROLE_ORDER else len(ROLE_ORDER)
    return int(cluster), order, role, int(index or 0)


def count_phrase(count, singular, plural):
    if count == 1:
        return f"{'an' if singular[0] in 'aeiou' else 'a'} {singular}"
    return f"{NUMBERS.get(count, str(count))} {plural}"


def composition_phrase(masters):
    phrases = []
    for master, count in masters.items():
        short = master.replace(LIBRARY, "")
        singular, plural = short, short
        for pattern, kind_singular, kind_plural in KIND_NAMES:
            if pattern.match(short):
                singular, plural = kind_singular, kind_plural
                break
        phrases.append(f"{count_phrase(count, singular, plural)} (``{short}``)")
    return ", ".join(phrases[:-1]) + " and " + phrases[-1] if len(phrases) > 1 else phrases[0]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell table of the integration notes.")
    parser.add_argument("--list", required=True, help="spare cell list: instance master x_um y_um")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        entries = read_list(arguments.list)
        dbu, components = read_components(arguments.def_path, {entry[0] for entry in entries})
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"spare_cell_table: cannot read the inputs: {error}")
        return 1

    # LIST AGAINST DEF
    problems = []
    for name, master, x, y in entries:
        if name not in components:
            problems.append(f"{name} is not in the DEF")
            continue
        placed_master, status, placed_x, placed_y, _ = components[name]
        if placed_master != master:
            problems.append(f"{name} is {placed_master} in the DEF, {master} in the list")
        if placed_x is None or abs(placed_x / dbu - x) > 0.0005 or abs(placed_y / dbu - y) > 0.0005:
            problems.append(f"{name} is not at ({x:.3f}, {y:.3f}) in the DEF")
    if problems:
        for problem in problems:
            print(f"spare_cell_table: {problem}")
        print(f"spare_cell_table: {arguments.out} not written")
        return 1

    # FIGURES
    names = sorted((entry[0] for entry in entries), key=sort_key)
    clusters = defaultdict(Counter)
    for name in names:
        clusters[sort_key(name)[0]][components[name][0]] += 1
    compositions = {tuple(sorted(masters.items())) for masters in clusters.values()}
    sizes = sorted({sum(masters.values()) for masters in clusters.values()})
    if len(compositions) == 1:
        masters = clusters[min(clusters)]
        size = sum(masters.values())
        makeup = f"{NUMBERS.get(size, str(size))} cells in each: {composition_phrase(masters)}"
    else:
        makeup = f"{sizes[0]} to {sizes[-1]} cells in each"
    xs = [components[name][2] / dbu for name in names]
    ys = [components[name][3] / dbu for name in names]
    fixed = all(components[name][1] == "FIXED" for name in names)
    roles = []
    for name in names:
        role = NAME_PATTERN.match(name).group(2) + NAME_PATTERN.match(name).group(3)
        if role not in roles:
            roles.append(role)

    # DOCUMENT
    command = "python3 scripts/spare_cell_table.py " + " ".join(shlex.quote(argument) for argument in sys.argv[1:])
    paragraph = (
        f"The block carries {len(clusters)} clusters of spare cells, {makeup}. "
        f"The clusters are spread over the standard-cell rows, with cells between x = {min(xs):.1f} and "
        f"{max(xs):.1f} um and y = {min(ys):.1f} and {max(ys):.1f} um"
        + (", and every spare cell is placed FIXED. " if fixed else ". ")
        + "Every input of a cluster's cells is tied to the LO output of the cluster's own tie cell, and every "
        "output is left open. "
        + ("The scan flop is in no scan chain, and its clock, data and reset pins are tied like the others. "
           if any("sdfrtp" in components[name][0] for name in names) else "")
        + f"Instances are named ``spare_cNNN_<role>``, where NNN numbers the cluster and the role is one of "
        f"{', '.join(roles[:-1])} and {roles[-1]}. The table gives each cell's lower-left corner and orientation "
        "in the final DEF."
    )
    lines = [
        ".. Generated file, do not edit. Written by:",
        f"..   {command}",
        "",
        "Spare cells",
        "===========",
        "",
    ]
    words = []
    for word in paragraph.split():
        if words and len(" ".join(words + [word])) > 110:
            lines.append(" ".join(words))
            words = []
        words.append(word)
    lines += [" ".join(words), ""]
    lines += [
        ".. csv-table:: Spare cell instances",
        '   :header: "Instance", "Cell", "x (um)", "y (um)", "Orientation"',
        "   :widths: 30, 32, 12, 12, 14",
        "",
    ]
    for name in names:
        master, _, x, y, orient = components[name]
        lines.append(f"   ``{name}``, ``{master}``, {x / dbu:.3f}, {y / dbu:.3f}, {orient}")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_cell_table: {len(names)} cells in {len(clusters)} clusters written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

PREFIX = "spare_"
NAME_PATTERN = re.compile(r"spare_c([0-9]+)_([a-z]+)([0-9]*)$")
FAMILIES = {
    "inv": "inverter",
    "nand": "nand2",
    "nor": "nor2",
    "mux": "mux2",
    "buffer": "buffer",
    "flop": "flop",
    "tie": "tie",
}
KINDS = {
    "inverter": re.compile(r"sky130_fd_sc_hd__inv_[0-9]+$"),
    "nand2": re.compile(r"sky130_fd_sc_hd__nand2_[0-9]+$"),
    "nor2": re.compile(r"sky130_fd_sc_hd__nor2_[0-9]+$"),
    "mux2": re.compile(r"sky130_fd_sc_hd__mux2_[0-9]+$"),
    "buffer": re.compile(r"sky130_fd_sc_hd__buf_4$"),
    "flop": re.compile(r"sky130_fd_sc_hd__sdfrtp_[0-9]+$"),
    "tie": re.compile(r"sky130_fd_sc_hd__conb_1$"),
}
MINIMUM = {"inverter": 2, "nand2": 2, "nor2": 1, "mux2": 1, "buffer": 1, "flop": 1, "tie": 1}
BLOCK_PATTERN = re.compile(r"sky130_sram_")
PHYSICAL_PATTERN = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
SHOWN = 20  # detail lines per check


class InputError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return sorted(pin for pin, (pin_direction, use) in self.pins.items()
                      if use not in ("POWER", "GROUND") and pin_direction == direction)


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.declared = {}
        self.masters = Counter()
        self.spares = {}
        self.pin_net = {}
        self.connections = {}
        self.nets = 0
        self.complete = False


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key == "MACRO":
                    macro = Macro(fields[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "SIZE" and pin is None:
                    macro.size = (float(fields[1]), float(fields[3]))
                elif key == "PIN":
                    pin = fields[1]
                    macro.pins[pin] = [None, "SIGNAL"]
                elif key == "DIRECTION" and pin:
                    macro.pins[pin][0] = fields[1]
                elif key == "USE" and pin:
                    macro.pins[pin][1] = fields[1]
                elif key == "END" and len(fields) > 1:
                    if pin and fields[1] == pin:
                        pin = None
                    elif fields[1] == macro.name:
                        macro = None
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not macros:
        raise InputError(f"{path} holds no MACRO")
    return macros


def read_list(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if len(fields) != 4:
                    raise ValueError
                name, master, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
            except ValueError:
                raise InputError(f"{path}:{number}: expected 'instance master x_um y_um', got '{line.strip()}'")
            if name in entries:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            entries[name] = (master, x, y)
    return entries


def read_netlist(path):
    instances = {}
    modules = 0
    ends = 0
    pattern = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
            elif line.startswith("endmodule"):
                ends += 1
            if PREFIX not in line or line.startswith("module "):
                continue
            match = pattern.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name.startswith(PREFIX):
                    instances[name] = match.group(1)
    if modules == 0 or modules != ends:
        raise InputError(f"{path} is not a complete Verilog netlist ({modules} module, {ends} endmodule lines)")
    return instances


def parse_connections(tokens, where):
    pins = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "MUSTJOIN":
            index += 1
            continue
        try:
            close = tokens.index(")", index)
        except ValueError:
            close = -1
        if tokens[index] != "(" or close < index + 3 or "(" in tokens[index + 1:close]:
            raise InputError(f"{where}: cannot parse the connection at '{' '.join(tokens[index:index + 4])}'")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return pins


def read_def(path, power_pins):
    design = Design()
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            # HEADER
            if section is None:
                try:
                    if key == "UNITS":
                        design.dbu = int(fields[3])
                    elif key == "ROW":
                        name, site, x, y = fields[1], fields[2], int(fields[3]), int(fields[4])
                        columns, rows = int(fields[7]), int(fields[9])
                        step_x, step_y = (int(fields[11]), int(fields[12])) if len(fields) > 12 else (0, 0)
                        design.rows.append((name, site, x, y, columns, rows, step_x, step_y))
                    elif key in SECTIONS:
                        section = key
                        if len(fields) > 1 and fields[1] != ";":
                            design.declared[key] = int(fields[1])
                    elif key == "END" and fields[1:2] == ["DESIGN"]:
                        design.complete = True
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                continue

            if key == "END" and fields[1:2] == [section]:
                if statement or net:
                    raise InputError(f"{path}:{number}: END {section} inside an unfinished statement")
                section = None
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                statement.extend(fields)
                if fields[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise InputError(f"{path}:{number}: cannot parse component '{' '.join(statement)}'")
                name, master = statement[1], statement[2]
                design.masters[master] += 1
                if name.startswith(PREFIX):
                    status, x, y, orient = "UNPLACED", None, None, None
                    for index, token in enumerate(statement):
                        if token in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                            try:
                                status = token
                                x, y = int(statement[index + 2]), int(statement[index + 3])
                                orient = statement[index + 5]
                            except (IndexError, ValueError):
                                raise InputError(f"{path}:{number}: cannot parse the place of {name}")
                    design.spares[name] = Component(name, master, status, x, y, orient)
                statement = []

            # NETS
            elif section == "NETS":
                if key == "-":
                    if net or len(fields) < 2:
                        raise InputError(f"{path}:{number}: a net starts before the last one ends")
                    net = [fields[1], [], True]
                    fields = fields[2:]
                    design.nets += 1
                if net is None:
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                if net[2]:
                    for index, token in enumerate(fields):
                        if token in ("+", ";"):
                            net[1].extend(fields[:index])
                            net[2] = False
                            break
                    else:
                        net[1].extend(fields)
                if fields and fields[-1] == ";":
                    pins = parse_connections(net[1], f"{path}:{number}")
                    if any(instance.startswith(PREFIX) and pin not in power_pins for instance, pin in pins):
                        design.connections[net[0]] = pins
                        for instance, pin in pins:
                            if instance.startswith(PREFIX):
                                design.pin_net[(instance, pin)] = net[0]
                    net = None

    if section is not None or not design.complete:
        raise InputError(f"{path} ends before END DESIGN")
    if design.dbu is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    for key in ("COMPONENTS", "NETS"):
        if key not in design.declared:
            raise InputError(f"{path} has no {key} section")
    if sum(design.masters.values()) != design.declared["COMPONENTS"]:
        raise InputError(f"{path} declares {design.declared['COMPONENTS']} components and holds "
                         f"{sum(design.masters.values())}")
    if design.nets != design.declared["NETS"]:
        raise InputError(f"{path} declares {design.declared['NETS']} nets and holds {design.nets}")
    if not design.rows:
        raise InputError(f"{path} has no ROW statements")
    return design


class Checks:
    def __init__(self):
        self.failed = []
        self.details = []

    def problem(self, message):
        self.details.append(message)

    def close(self, name, summary):
        for message in self.details[:SHOWN]:
            print(f"FAIL {message}")
        if len(self.details) > SHOWN:
            print(f"FAIL {name}: {len(self.details) - SHOWN} more problems not shown")
        if self.details:
            self.failed.append(name)
            print(f"FAIL {name}: {summary} ({len(self.details)} {'problem' if len(self.details) == 1 else 'problems'})")
        else:
            print(f"PASS {name}: {summary}")
        self.details = []


def kind_of(master):
    for kind, pattern in KINDS.items():
        if pattern.match(master):
            return kind
    return None


def cluster_of(name):
    match = NAME_PATTERN.match(name.replace("\\", ""))
    if not match:
        return None, None
    return match.group(1), match.group(2)


def bounding_box(component, macros, dbu):
    width, height = macros[component.master].size
    width, height = round(width * dbu), round(height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


# PRESENCE
def check_presence(checks, design, listed, netlist):
    dbu = design.dbu
    tolerance = 0.0005
    fixed = 0
    for name, (master, x, y) in sorted(listed.items()):
        component = design.spares.get(name)
        if component is None:
            checks.problem(f"{name} is listed but not in the DEF")
            continue
        if component.master != master:
            checks.problem(f"{name} is {component.master} in the DEF, {master} in the list")
        if component.x is None:
            checks.problem(f"{name} has no place in the DEF")
        elif abs(component.x / dbu - x) > tolerance or abs(component.y / dbu - y) > tolerance:
            checks.problem(f"{name} is at ({component.x / dbu:.3f}, {component.y / dbu:.3f}) in the DEF, "
                           f"({x:.3f}, {y:.3f}) in the list")
        if component.status != "FIXED":
            checks.problem(f"{name} is {component.status}, not FIXED")
        else:
            fixed += 1
    for name in sorted(set(design.spares) - set(listed)):
        checks.problem(f"{name} is in the DEF but not in the list")

    in_netlist = 0
    if netlist is None:
        checks.problem("netlist not read, spare cells not checked in it")
    else:
        for name, component in sorted(design.spares.items()):
            cell = netlist.get(name.replace("\\", ""))
            if cell is None:
                checks.problem(f"{name} is missing from the netlist")
            elif cell != component.master:
                checks.problem(f"{name} is {cell} in the netlist, {component.master} in the DEF")
            else:
                in_netlist += 1
        for name in sorted(set(netlist) - {name.replace("\\", "") for name in design.spares}):
            checks.problem(f"{name} is in the netlist but not in the DEF")
    if not design.spares:
        checks.problem(f"no {PREFIX} component in the DEF")
    if not listed:
        checks.problem("the list names no spare cell")
    checks.close("presence", f"{len(listed)} listed, {len(design.spares)} in the DEF ({fixed} FIXED), "
                             f"{in_netlist} in the netlist")


# COMPOSITION
def check_composition(checks, design):
    clusters = defaultdict(list)
    for name, component in sorted(design.spares.items()):
        cluster, family = cluster_of(name)
        kind = kind_of(component.master)
        if cluster is None:
            checks.problem(f"{name} is not named {PREFIX}cNNN_<role>")
            continue
        if family not in FAMILIES:
            checks.problem(f"{name} has an unknown role '{family}'")
        elif FAMILIES[family] != kind:
            checks.problem(f"{name} is {component.master}, not a {FAMILIES[family]} cell")
        clusters[cluster].append(component)

    counts = {kind: [] for kind in MINIMUM}
    for cluster, components in sorted(clusters.items()):
        kinds = Counter(kind_of(component.master) for component in components)
        for kind, minimum in MINIMUM.items():
            counts[kind].append(kinds[kind])
            if kinds[kind] < minimum:
                checks.problem(f"cluster {cluster} holds {kinds[kind]} {kind} cells, at least {minimum} needed")
        if kinds["tie"] > 1:
            checks.problem(f"cluster {cluster} holds {kinds['tie']} tie cells, exactly one needed")
    if not clusters:
        checks.problem("no spare cluster found")
        checks.close("composition", "0 clusters")
        return clusters
    sizes = [len(components) for components in clusters.values()]
    size_text = str(min(sizes)) if min(sizes) == max(sizes) else f"{min(sizes)} to {max(sizes)}"
    least = ", ".join(f"{min(counts[kind])} {kind}" for kind in MINIMUM)
    checks.close("composition", f"{len(clusters)} clusters of {size_text} cells, at least {least} in each")
    return clusters


# TIES AND OUTPUTS
def check_ties(checks, design, clusters, macros):
    inputs_checked = 0
    outputs_checked = 0
    for cluster, components in sorted(clusters.items()):
        ties = [component for component in components if kind_of(component.master) == "tie"]
        if len(ties) != 1:
            checks.problem(f"cluster {cluster} has {len(ties)} tie cells, its ties are not checked")
            continue
        tie = ties[0]
        tie_outputs = {pin: design.pin_net.get((tie.name, pin)) for pin in macros[tie.master].signal_pins("OUTPUT")}
        if not tie_outputs:
            checks.problem(f"{tie.master} has no output pin in the LEF")
            continue

        # input pins
        inputs = []
        for component in components:
            if component is tie:
                continue
            pins = macros[component.master].signal_pins("INPUT")
            if not pins:
                checks.problem(f"{component.master} has no input pin in the LEF")
            for pin in pins:
                inputs.append((component, pin, design.pin_net.get((component.name, pin))))
        input_nets = {net for _, _, net in inputs if net}
        tie_net = None
        for pin in sorted(tie_outputs, key=lambda pin: pin != "LO"):
            if tie_outputs[pin] in input_nets:
                tie_net = tie_outputs[pin]
                break
        cluster_pins = {(component.name, pin) for component, pin, _ in inputs}
        cluster_pins.update((tie.name, pin) for pin, net in tie_outputs.items() if net == tie_net)

        for component, pin, net in inputs:
            inputs_checked += 1
            if net == tie_net and net is not None:
                continue
            others = len(design.connections[net]) - 1 if net else 0
            where = "unconnected" if net is None else f"on net {net} ({others} other pin{'' if others == 1 else 's'})"
            if kind_of(component.master) == "flop":
                checks.problem(f"spare flop {component.name} in a chain or driven: {pin} {where}")
            elif tie_net is None:
                checks.problem(f"{component.name} {pin} {where}, not tied to {tie.name}")
            else:
                checks.problem(f"{component.name} {pin} {where}, not on the cluster's tie net {tie_net}")
        if tie_net is not None:
            strangers = [f"{instance}/{pin}" for instance, pin in design.connections[tie_net]
                         if (instance, pin) not in cluster_pins]
            if strangers:
                checks.problem(f"tie net {tie_net} of cluster {cluster} also reaches {', '.join(strangers[:4])}"
                               + (f" and {len(strangers) - 4} more" if len(strangers) > 4 else ""))

        # output pins
        for component in components:
            pins = macros[component.master].signal_pins("OUTPUT")
            for pin in pins:
                net = design.pin_net.get((component.name, pin))
                if component is tie and net == tie_net:
                    continue
                outputs_checked += 1
                if net is None or len(design.connections[net]) == 1:
                    continue
                loads = [f"{instance}/{load}" for instance, load in design.connections[net]
                         if (instance, load) != (component.name, pin)]
                text = ", ".join(loads[:4]) + (f" and {len(loads) - 4} more" if len(loads) > 4 else "")
                if kind_of(component.master) == "flop":
                    checks.problem(f"spare flop {component.name} in a chain or driven: {pin} on net {net} "
                                   f"reaches {text}")
                else:
                    checks.problem(f"{component.name} {pin} is not open: net {net} reaches {text}")
    if not clusters:
        checks.problem("no spare cluster found")
    checks.close("ties", f"{inputs_checked} input pins and {outputs_checked} output pins in {len(clusters)} clusters")


# REACH
def check_reach(checks, design, clusters, macros, reach_um):
    dbu = design.dbu
    if not clusters:
        checks.problem("no spare cluster found, no site is in reach")
        checks.close("reach", f"{len(design.rows)} rows, limit {reach_um:g} um")
        return

    # Coordinates are kept doubled in integers, so that box centres stay exact.
    names = sorted(clusters)
    centres = []
    for cluster in names:
        boxes = [bounding_box(component, macros, dbu) for component in clusters[cluster]]
        centres.append((min(box[0] for box in boxes) + max(box[2] for box in boxes),
                        min(box[1] for box in boxes) + max(box[3] for box in boxes)))
    centre_x = numpy.array([centre[0] for centre in centres], dtype=numpy.int64)
    centre_y = numpy.array([centre[1] for centre in centres], dtype=numpy.int64)
    limit = 2 * reach_um * dbu

    sites = 0
    outside = 0
    worst = (-1, None, None, None, None)
    chunk = max(1, 4_000_000 // len(names))
    for name, _, x, y, columns, rows, step_x, step_y in design.rows:
        for row in range(rows):
            row_y = 2 * (y + row * step_y)
            distance_y = numpy.abs(centre_y - row_y)
            for start in range(0, columns, chunk):
                site_x = 2 * (x + step_x * numpy.arange(start, min(columns, start + chunk), dtype=numpy.int64))
                distance = numpy.abs(site_x[:, None] - centre_x[None, :]) + distance_y[None, :]
                nearest = distance.argmin(axis=1)
                shortest = distance[numpy.arange(len(site_x)), nearest]
                sites += len(site_x)
                outside += int(numpy.count_nonzero(shortest > limit))
                far = int(shortest.argmax())
                if shortest[far] > worst[0]:
                    worst = (int(shortest[far]), name, int(site_x[far]), row_y, names[nearest[far]])
    distance, row_name, site_x, site_y, cluster = worst
    where = (f"worst site {distance / 2 / dbu:.2f} um from cluster {cluster}'s centre at "
             f"({site_x / 2 / dbu:.3f}, {site_y / 2 / dbu:.3f}) in {row_name}")
    if outside:
        checks.problem(f"{outside} of {sites} row sites lie beyond {reach_um:g} um of every cluster centre")
    checks.close("reach", f"{where}, limit {reach_um:g} um, {sites} sites in {len(design.rows)} rows, "
                          f"{len(names)} clusters")


# AREA
def check_area(checks, design, clusters, macros, limit_percent):
    cell_area = 0.0
    spare_area = 0.0
    for master, count in design.masters.items():
        if BLOCK_PATTERN.match(master) or PHYSICAL_PATTERN.match(master):
            continue
        if master not in macros or macros[master].size is None:
            checks.problem(f"{master} has no SIZE in the cell LEF, the standard-cell area is incomplete")
            continue
        width, height = macros[master].size
        cell_area += count * width * height
    for component in design.spares.values():
        if component.master in macros and macros[component.master].size:
            width, height = macros[component.master].size
            spare_area += width * height
    percent = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not design.spares:
        checks.problem("no spare cell found, nothing to measure")
    elif percent > limit_percent:
        checks.problem(f"spare cells take {percent:.3f}% of the standard-cell area, more than {limit_percent:g}%")
    per_cluster = spare_area / len(clusters) if clusters else 0.0
    checks.close("area", f"{len(clusters)} clusters, {spare_area:.1f} um2 of spare cells ({per_cluster:.1f} um2 "
                         f"a cluster) in {cell_area:.1f} um2 of standard cells, {percent:.3f}% "
                         f"(limit {limit_percent:g}%)")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a final DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--list", required=True, help="spare cell list: instance master x_um y_um")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                        help="merged cell LEF")
    parser.add_argument("--reach", type=float, default=150.0, help="um from any row site to a cluster centre")
    parser.add_argument("--area-limit", type=float, default=2.0, help="percent of the standard-cell area")
    arguments = parser.parse_args()

    # INPUTS
    unreadable = []
    try:
        macros = read_lef(arguments.lef)
    except (OSError, InputError) as error:
        macros = None
        unreadable.append(f"cell LEF: {error}")
    try:
        listed = read_list(arguments.list)
    except (OSError, InputError) as error:
        listed = None
        unreadable.append(f"spare list: {error}")
    try:
        netlist = read_netlist(arguments.netlist)
    except (OSError, InputError) as error:
        netlist = None
        unreadable.append(f"netlist: {error}")
    design = None
    if macros is not None:
        power_pins = {pin for macro in macros.values() for pin, (_, use) in macro.pins.items()
                      if use in ("POWER", "GROUND")}
        try:
            design = read_def(arguments.def_path, power_pins)
        except (OSError, InputError, UnicodeDecodeError) as error:
            unreadable.append(f"DEF: {error}")
    for message in unreadable:
        print(f"FAIL cannot read the {message}")
    if design is None or listed is None:
        print("check_spare_cells: inputs unreadable, nothing checked")
        return 1

    missing = sorted({component.master for component in design.spares.values()
                      if component.master not in macros or macros[component.master].size is None})
    for master in missing:
        print(f"FAIL spare cell master {master} is not in {arguments.lef}")
    if missing:
        print("check_spare_cells: spare cell masters unknown, nothing checked")
        return 1

    checks = Checks()
    check_presence(checks, design, listed, netlist)
    clusters = check_composition(checks, design)
    check_ties(checks, design, clusters, macros)
    check_reach(checks, design, clusters, macros, arguments.reach)
    check_area(checks, design, clusters, macros, arguments.area_limit)
    if unreadable or checks.failed:
        failed = ", ".join(checks.failed + (["inputs"] if unreadable else []))
        print(f"check_spare_cells: failed ({failed})")
        return 1
    print("check_spare_cells: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

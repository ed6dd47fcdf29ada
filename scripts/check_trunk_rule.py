#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

ROLES = ("root", "head", "stage")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TECH_VIA = re.compile(r"(L1|M([0-9]))M([0-9])_")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
SHOWN = 20  # detail lines per check
DELAY_NET = re.compile(r"(.+)_delay[0-9]+_out$")


class InputError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.rule = None
        self.wiring = []


class Design:
    def __init__(self):
        self.dbu = None
        self.declared = {}
        self.via_layers = {}
        self.rules = {}
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.instance_pins = defaultdict(list)
        self.rule_nets = defaultdict(list)
        self.net_count = 0
        self.complete = False


def read_lef(path):
    directions = {}
    power_pins = set()
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions[macro] = {}
                    pin = None
                elif macro is None:
                    continue
                elif fields[0] == "PIN":
                    pin = fields[1]
                    directions[macro][pin] = None
                elif fields[0] == "DIRECTION" and pin:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "USE" and pin and fields[1] in ("POWER", "GROUND"):
                    power_pins.add(pin)
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
            except IndexError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not directions:
        raise InputError(f"{path} holds no MACRO")
    return directions, power_pins


def read_list(path):
    roles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[1] not in ROLES:
                raise InputError(f"{path}:{number}: expected 'net_name root|head|stage', got '{line.strip()}'")
            name = fields[0].replace("\\", "")
            if name in roles:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            roles[name] = fields[1]
    if not roles:
        raise InputError(f"{path} lists no net")
    return roles


def via_metals(name, layers):
    match = TECH_VIA.match(name)
    if match:
        low = "li1" if match.group(1) == "L1" else f"met{match.group(2)}"
        return low, f"met{match.group(3)}"
    metals = [layer for layer in layers if layer == "li1" or layer.startswith("met")]
    return (metals[0], metals[-1]) if len(metals) >= 2 else None


def parse_via(design, tokens):
    layers = []
    for index, token in enumerate(tokens):
        if token == "LAYERS":
            layers = [tokens[index + 1], tokens[index + 3]]
            break
        if token in ("RECT", "POLYGON"):
            layers.append(tokens[index + 1])
    metals = via_metals(tokens[1], layers)
    if metals:
        design.via_layers[tokens[1]] = metals


def parse_rule(design, tokens, where):
    layers = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "LAYER":
            values = {}
            layers[tokens[index + 2]] = values
            index += 3
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                try:
                    values[tokens[index]] = int(tokens[index + 1])
                except (IndexError, ValueError):
                    raise InputError(f"{where}: cannot parse rule {tokens[1]} at '{tokens[index]}'")
                index += 2
        else:
            index += 1
    design.rules[tokens[1]] = layers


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


def read_def(path, listed, power_pins):
    design = Design()
    section = None
    statement = []
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            # HEADER
            if section is None:
                if key == "UNITS":
                    try:
                        design.dbu = int(fields[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                elif key in SECTIONS:
                    section = key
                    design.declared[key] = fields[1] if len(fields) > 1 else ""
                elif key == "END" and fields[1:2] == ["DESIGN"]:
                    design.complete = True
                continue

            if key == "END" and fields[1:2] == [section]:
                if statement or net:
                    raise InputError(f"{path}:{number}: END {section} inside an unfinished statement")
                section = None
                continue

            # NETS
            if section == "NETS":
                if key == "-":
                    if net or len(fields) < 2:
                        raise InputError(f"{path}:{number}: a net starts before the last one ends")
                    # The list names nets without the DEF escapes before brackets.
                    net = Net(fields[1].replace("\\", ""))
                    design.net_count += 1
                    fields = fields[2:]
                    connecting = True
                    connection_tokens = []
                if net is None:
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                rest = fields
                if connecting:
                    for index, token in enumerate(fields):
                        if token in ("+", ";"):
                            connection_tokens.extend(fields[:index])
                            rest = fields[index:]
                            connecting = False
                            break
                    else:
                        connection_tokens.extend(fields)
                        rest = []
                if "NONDEFAULTRULE" in rest:
                    index = rest.index("NONDEFAULTRULE")
                    if index + 1 >= len(rest):
                        raise InputError(f"{path}:{number}: cannot parse the rule of net {net.name}")
                    net.rule = rest[index + 1]
                if net.name in listed or DELAY_NET.match(net.name):
                    net.wiring.extend(rest)
                if fields and fields[-1] == ";":
                    net.pins = parse_connections(connection_tokens, f"{path}:{number}")
                    for instance, pin in net.pins:
                        if pin not in power_pins:
                            design.instance_pins[instance].append((pin, net.name))
                    if net.rule is not None:
                        design.rule_nets[net.rule].append(net.name)
                    if net.name in listed or DELAY_NET.match(net.name):
                        design.nets[net.name] = net
                    net = None
                continue

            statement.extend(fields)
            if fields[-1] != ";":
                continue
            try:
                if statement[0] != "-":
                    raise IndexError
                if section == "COMPONENTS":
                    design.masters[statement[1]] = statement[2]
                elif section == "PINS":
                    if "DIRECTION" in statement:
                        design.ports[statement[1]] = statement[statement.index("DIRECTION") + 1]
                elif section == "VIAS":
                    parse_via(design, statement)
                elif section == "NONDEFAULTRULES":
                    parse_rule(design, statement, f"{path}:{number}")
            except IndexError:
                raise InputError(f"{path}:{number}: cannot parse the {section} statement '{' '.join(statement)}'")
            statement = []

    if section is not None or not design.complete:
        raise InputError(f"{path} ends before END DESIGN")
    if design.dbu is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    for key in ("COMPONENTS", "NETS"):
        if key not in design.declared:
            raise InputError(f"{path} has no {key} section")
    if str(design.net_count) != design.declared["NETS"]:
        raise InputError(f"{path} declares {design.declared['NETS']} nets and holds {design.net_count}")
    if str(len(design.masters)) != design.declared["COMPONENTS"]:
        raise InputError(f"{path} declares {design.declared['COMPONENTS']} components and holds "
                         f"{len(design.masters)}")
    return design


def wire_segments(net, via_layers, where):
    segments = []
    layer = None
    tapered = False
    previous = None
    wiring = False
    tokens = net.wiring
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]

            # path start
            if token == "+":
                wiring = tokens[index + 1] in WIRING
                index += 1
            if not wiring or token == ";":
                index += 1
                continue
            if token in ("+", "NEW"):
                layer = tokens[index + 1]
                tapered = False
                previous = None
                index += 2
                while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    tapered = tapered or tokens[index] != "STYLE"
                    index += 1 if tokens[index] == "TAPER" else 2
                continue

            # point, patch or via
            if token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise ValueError
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                length = abs(x - previous[0]) + abs(y - previous[1]) if previous and not virtual else 0
                if length and layer is None:
                    raise InputError(f"{where}: net {net.name} has a wire at ({x} {y}) after a via of unknown layers")
                if length:
                    segments.append((layer, tapered, length, previous))
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "MASK":
                index += 2
            else:
                # A path goes on after a via on the via's other metal, at the rule's width again.
                metals = via_layers.get(token) or via_metals(token, [])
                layer = (metals[1] if layer == metals[0] else metals[0]) if metals and layer in metals else None
                tapered = False
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    index += 1
    except (IndexError, ValueError, TypeError):
        raise InputError(f"{where}: cannot parse the wiring of net {net.name} near token {index}")
    return segments


def spef_resistors(path, names):
    index = {}
    counts = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    index[fields[0]] = fields[1].replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    raise InputError(f"{path}: cannot parse {line.strip()}")
                name = index.get(fields[1], fields[1]).replace("\\", "")
                current = name if name in names else None
                if current is not None:
                    counts[current] = 0
                section = None
            elif current is not None:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    current = None
                    section = None
                elif line.startswith("*"):
                    section = None
                elif section == "res" and line.strip():
                    counts[current] += 1
    if not index and not counts:
        raise InputError(f"{path}: no net found")
    return counts


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Check the trunk nets' routing rule in a final DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--list", required=True, help="trunk net list: net_name root|head|stage")
    parser.add_argument("--rule", default="trunk_rule", help="non-default rule name")
    parser.add_argument("--width", type=float, default=0.6, help="rule width, um")
    parser.add_argument("--spacing", type=float, default=0.6, help="rule spacing, um")
    parser.add_argument("--layers", default="met3,met4", help="layers of the rule")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                        help="merged cell LEF")
    parser.add_argument("--local", type=float, default=100.0,
                        help="wire length, um, under which a trunk net may stay on the lower metals")
    parser.add_argument("--delay-wire", type=float, default=20.0,
                        help="longest wire, um, of a net between a trunk cell and its own delay cells")
    parser.add_argument("--spef", action="append", default=[],
                        help="sign-off parasitics, in which every listed net must have its wire resistance")
    arguments = parser.parse_args()
    layers = [layer for layer in arguments.layers.split(",") if layer]
    rule = arguments.rule

    # INPUTS
    try:
        roles = read_list(arguments.list)
        directions, power_pins = read_lef(arguments.lef)
        design = read_def(arguments.def_path, roles, power_pins)
    except (OSError, InputError, UnicodeDecodeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("check_trunk_rule: inputs unreadable, nothing checked")
        return 1
    dbu = design.dbu
    failed = []

    def close(name, problems, summary):
        for message in problems[:SHOWN]:
            print(f"FAIL {message}")
        if len(problems) > SHOWN:
            print(f"FAIL {name}: {len(problems) - SHOWN} more problems not shown")
        if problems:
            failed.append(name)
            summary += f" ({len(problems)} {'problem' if len(problems) == 1 else 'problems'})"
        print(f"{'FAIL' if problems else 'PASS'} {name}: {summary}")

    # RULE DEFINITION
    problems = []
    width = round(arguments.width * dbu)
    spacing = round(arguments.spacing * dbu)
    if "NONDEFAULTRULES" not in design.declared:
        problems.append("the DEF has no NONDEFAULTRULES section")
    elif rule not in design.rules:
        problems.append(f"NONDEFAULTRULES does not define {rule} (it defines {', '.join(design.rules) or 'nothing'})")
    else:
        for layer in layers:
            values = design.rules[rule].get(layer)
            if values is None:
                problems.append(f"{rule} has no clause for {layer}")
                continue
            if values.get("WIDTH") != width:
                problems.append(f"{rule} on {layer} has WIDTH {values.get('WIDTH', 'missing')}, not {width}")
            if values.get("SPACING") != spacing:
                problems.append(f"{rule} on {layer} has SPACING {values.get('SPACING', 'missing')}, not {spacing}")
    close("rule", problems, f"{rule} with width {arguments.width:g} um ({width}) and spacing "
                            f"{arguments.spacing:g} um ({spacing}) on {', '.join(layers)}")

    # NETS
    problems = []
    wire_length = 0
    local = []
    if not design.rule_nets.get(rule):
        problems.append(f"no net in the DEF carries {rule}")
    for name in roles:
        net = design.nets.get(name)
        if net is None:
            problems.append(f"trunk net {name} is not in NETS")
            continue
        if net.rule is None:
            problems.append(f"trunk net {name} carries no NONDEFAULTRULE ({rule} expected)")
        elif net.rule != rule:
            problems.append(f"trunk net {name} carries NONDEFAULTRULE {net.rule}, not {rule}")
        try:
            every = wire_segments(net, design.via_layers, arguments.def_path)
        except InputError as error:
            problems.append(str(error))
            continue
        segments = [segment for segment in every if segment[0] in layers]
        # A net at the gate bank or beside a tap, such as the root buffer's, may stay under the clock layers.
        total = sum(segment[2] for segment in every) / dbu
        if not segments and total < arguments.local:
            local.append((name, total))
        elif not segments:
            problems.append(f"trunk net {name} has no wire on {' or '.join(layers)} ({total:.1f} um of wire)")
        tapered = [segment for segment in segments if segment[1]]
        if tapered:
            layer, _, length, (x, y) = tapered[0]
            problems.append(f"trunk net {name} has {len(tapered)} {'/'.join(layers)} wire segments tapered to "
                            f"default width, the first {length / dbu:.2f} um on {layer} from "
                            f"({x / dbu:.3f}, {y / dbu:.3f})")
        wire_length += sum(segment[2] for segment in segments)
    found = [name for name in roles if name in design.nets]
    with_rule = [name for name in found if design.nets[name].rule == rule]
    for name, total in local:
        print(f"INFO trunk net {name}: {total:.1f} um of wire, none on {'/'.join(layers)}")
    close("nets", problems, f"{len(found)} of {len(roles)} listed nets in the DEF, {len(with_rule)} with {rule}, "
                            f"{wire_length / dbu:.1f} um of {'/'.join(layers)} wire, {len(local)} under "
                            f"{arguments.local:g} um with none there")

    # CHAIN
    # The tree stage pads a trunk head with delay cells beside it, named after it (head_delay0, head_delay1 ...),
    # and the walk back from a stage's driver passes through them. Any other cell between two listed nets is a
    # split outside the list.
    problems = []
    stages = [name for name, role in roles.items() if role == "stage"]
    delay_nets = []

    def single_driver(net):
        drivers = []
        unknown = []
        for instance, pin in net.pins:
            if instance == "PIN":
                if design.ports.get(pin) == "INPUT":
                    drivers.append((instance, pin))
                continue
            pins = directions.get(design.masters.get(instance), {})
            if pins.get(pin) is None:
                unknown.append(f"{instance}/{pin}")
            elif pins[pin].startswith("OUTPUT"):
                drivers.append((instance, pin))
        if len(drivers) != 1:
            note = f" (pins of unknown direction: {', '.join(unknown)})" if unknown else ""
            names = ", ".join(f"{instance}/{pin}" for instance, pin in drivers)
            return None, f"has {len(drivers)} drivers ({names or 'none'}){note}"
        if drivers[0][0] == "PIN":
            return None, f"is driven by port {drivers[0][1]}, not by a trunk cell"
        return drivers[0][0], None

    def cell_inputs(instance):
        pins = directions[design.masters[instance]]
        return [(pin, net_name) for pin, net_name in design.instance_pins[instance]
                if (pins.get(pin) or "").startswith("INPUT")]

    for name in stages:
        net = design.nets.get(name)
        if net is None:
            problems.append(f"stage net {name} is not in NETS, its driver is not checked")
            continue
        driver, problem = single_driver(net)
        if driver is None:
            problems.append(f"stage net {name} {problem}")
            continue
        head = driver
        while True:
            inputs = cell_inputs(driver)
            if any(net_name in roles for _, net_name in inputs):
                break
            through = [net_name for _, net_name in inputs
                       if DELAY_NET.match(net_name) and DELAY_NET.match(net_name).group(1) == head]
            if len(inputs) == 1 and through and through[0] in design.nets:
                delay_net = design.nets[through[0]]
                try:
                    length = sum(segment[2] for segment in wire_segments(delay_net, design.via_layers,
                                                                        arguments.def_path)) / dbu
                except InputError as error:
                    problems.append(str(error))
                    break
                upstream, problem = single_driver(delay_net)
                if upstream is None or not upstream.startswith(head + "_delay"):
                    problems.append(f"stage net {name}: delay net {through[0]} {problem or f'is driven by {upstream}'}")
                    break
                if length > arguments.delay_wire:
                    problems.append(f"stage net {name}: delay net {through[0]} runs {length:.1f} um, over "
                                    f"{arguments.delay_wire:g} um, so its delay cell is not beside {head}")
                    break
                delay_nets.append((through[0], length))
                driver = upstream
                continue
            if not inputs:
                problems.append(f"stage net {name}: its driver {driver} has no input connected")
            else:
                text = ", ".join(f"{pin} on {net_name}" for pin, net_name in inputs)
                problems.append(f"stage net {name}: its driver {driver} ({design.masters[driver]}) has {text}, "
                                f"not a listed net: split outside the list")
            break
    longest = max((length for _, length in delay_nets), default=0.0)
    close("chain", problems, f"{len(stages)} stage nets, each to be driven from a listed net, through "
                             f"{len(delay_nets)} delay nets of at most {longest:.1f} um")

    # PARASITICS
    for spef in arguments.spef:
        problems = []
        try:
            resistors = spef_resistors(spef, set(roles))
        except (OSError, InputError, UnicodeDecodeError) as error:
            resistors = None
            problems.append(f"cannot read {spef}: {error}")
        if resistors is not None:
            for name in roles:
                if name not in resistors:
                    problems.append(f"trunk net {name} has no *D_NET in {spef}")
                elif resistors[name] == 0:
                    problems.append(f"trunk net {name} has no wire resistance in {spef}")
        counted = [count for count in (resistors or {}).values() if count]
        close(f"parasitics {os.path.basename(spef)}", problems,
              f"{len(counted)} of {len(roles)} listed nets with wire resistance, {sum(counted)} resistors")

    # UNLISTED NETS WITH THE RULE
    unlisted = sorted(set(design.rule_nets.get(rule, [])) - set(roles))
    for name in unlisted:
        print(f"INFO net {name} carries {rule} and is not in the list")
    print(f"INFO nets outside the list with {rule}: {len(unlisted)}")

    if failed:
        print(f"check_trunk_rule: failed ({', '.join(failed)})")
        return 1
    print("check_trunk_rule: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys

RULE = "trunk_rule"
OUTPUTS = ("X", "Y")
SPLIT_CELL = "sky130_fd_sc_hd__clkbuf_16"


def read_list(path):
    roles = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and not fields[0].startswith("#"):
                roles.append((fields[0], fields[1]))
    return roles


def net_statements(lines):
    """Start and end line of every net statement, by name without escapes."""
    spans = {}
    section = False
    start = None
    name = None
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "NETS":
            section = True
            continue
        if not section:
            continue
        if fields[:2] == ["END", "NETS"]:
            break
        if fields[0] == "-":
            start = number
            name = fields[1].replace("\\", "")
        if fields[-1] == ";" and start is not None:
            spans[name] = (start, number)
            start = None
    return spans


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    text = text.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def bump_count(lines, section, change):
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 3 and fields[0] == section and fields[2] == ";":
            lines[number] = f"{section} {int(fields[1]) + change} ;\n"
            return
    raise SystemExit(f"trunk_rule_faults: no {section} count line")


def remove_rule(lines, spans, roles):
    """The rule comes off the first stage net with a wire on met3 or met4."""
    for name, role in roles:
        span = spans.get(name.replace("\\", ""))
        if span is None or role != "stage":
            continue
        if not re.search(r"\b(ROUTED|NEW) met[34]\b", " ".join(lines[span[0]:span[1] + 1])):
            continue
        for number in range(span[0], span[1] + 1):
            if re.search(rf"\+\s*NONDEFAULTRULE\s+{RULE}\b", lines[number]):
                lines[number] = re.sub(rf"\+\s*NONDEFAULTRULE\s+{RULE}\b\s*", "", lines[number])
                if not lines[number].strip():
                    lines[number] = ""
                return name
    raise SystemExit(f"trunk_rule_faults: no listed net carries + NONDEFAULTRULE {RULE}")


def split_stage(lines, spans, roles):
    """A buffer is put ahead of one stage's driver, on a new net that the list does not hold."""
    for name, role in roles:
        if role != "stage":
            continue
        span = spans.get(name.replace("\\", ""))
        if span is None:
            continue
        drivers = [instance for instance, pin in connections(lines, span) if pin in OUTPUTS and instance != "PIN"]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        for upstream, upstream_span in spans.items():
            pins = connections(lines, upstream_span)
            if (driver, "A") not in pins:
                continue
            pattern = re.compile(rf"\(\s*{re.escape(driver)}\s+A\s*\)")
            for number in range(upstream_span[0], upstream_span[1] + 1):
                if pattern.search(lines[number]):
                    lines[number] = pattern.sub("( trunk_split_fault A )", lines[number], count=1)
                    break
            else:
                continue
            lines.insert(upstream_span[1] + 1,
                         f"    - trunk_split_fault_net ( trunk_split_fault X ) ( {driver} A ) + USE CLOCK ;\n")
            for number, line in enumerate(lines):
                if line.split()[:1] == ["COMPONENTS"]:
                    lines.insert(number + 1, f"    - trunk_split_fault {SPLIT_CELL} + PLACED ( 0 0 ) N ;\n")
                    break
            bump_count(lines, "COMPONENTS", 1)
            bump_count(lines, "NETS", 1)
            return name, driver, upstream
    raise SystemExit("trunk_rule_faults: no stage net with one buffer or inverter driver on a known net")


def main():
    parser = argparse.ArgumentParser(description="Write two faulty copies of a final DEF for the trunk-rule check.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--out", required=True, help="folder for rule_removed.def and split_outside.def")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.def_path) as handle:
        original = handle.readlines()
    roles = read_list(arguments.list)

    # RULE TAKEN OFF ONE NET
    lines = list(original)
    name = remove_rule(lines, net_statements(lines), roles)
    with open(os.path.join(arguments.out, "rule_removed.def"), "w") as handle:
        handle.writelines(lines)
    print(f"rule_removed.def: {RULE} taken off {name}")

    # STAGE SPLIT OUTSIDE THE LIST
    lines = list(original)
    name, driver, upstream = split_stage(lines, net_statements(lines), roles)
    with open(os.path.join(arguments.out, "split_outside.def"), "w") as handle:
        handle.writelines(lines)
    print(f"split_outside.def: trunk_split_fault ahead of {driver}, which drives {name}, on a new net "
          f"from {upstream}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

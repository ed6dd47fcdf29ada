#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

# LIMITS
# The specification's clock targets for clk_line.
INSERTION_LIMIT_NS = 3.8
SKEW_LIMIT_NS = 0.7
HEAD_SPREAD_LIMIT_NS = 0.45
GATED_SHARE_LIMIT = 0.75
HEAD_PORT_COUNT = 80
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
REGIONS = ["ungated", "estimator", "bar0", "bar1", "bar2", "bar3"]
GATE_NAMES = {
    "estimator": "u_gate_est.u_cell",
    "bar0": "u_gate_bar0.u_cell",
    "bar1": "u_gate_bar1.u_cell",
    "bar2": "u_gate_bar2.u_cell",
    "bar3": "u_gate_bar3.u_cell",
}

# A net of the clk_line network with more loads than this has not been through the tree builder.
TREE_FANOUT_LIMIT = 100

parser = argparse.ArgumentParser(description="clk_line insertion delay, skew, head-port spread, gated share and "
                                             "regional gate enables at every corner; writes the trunk table.")
parser.add_argument("--database", default=os.environ.get("DATABASE"), help="database with a built clock tree")
parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                    help="parasitics of one corner; corners without one are estimated from placement")
parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints")
parser.add_argument("--work", default="build/signoff_scripts/clock_tree", help="folder for the corner reports")
parser.add_argument("--table", default="runs/trunk_table.rst", help="trunk table to write")
parser.add_argument("--enable-gates", default="", metavar="PATTERN",
                    help="local gates (instance name pattern) whose enables are checked as the regional gates' are")
parser.add_argument("--enable-gate-count", type=int, default=0, help="local gates that the pattern must find")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL clock_tree: {message}")


def passed(message):
    print(f"PASS clock_tree: {message}")


def finish():
    if failures:
        print(f"check_clock_tree: {len(failures)} failed")
        sys.exit(1)
    print("check_clock_tree: passed")
    sys.exit(0)


# INPUTS
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
sram_lib = os.environ.get("SRAM_LIB", "build/corvus_rce/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")
here = os.path.dirname(os.path.abspath(__file__))

spef = {}
for entry in arguments.spef:
    corner, _, path = entry.partition("=")
    if corner not in CORNERS or not path:
        fail(f"--spef {entry} does not name a corner and a file")
    spef[corner] = path

inputs = [arguments.database or "", sram_lib, os.path.join(flow_home, "platforms/sky130hd/setRC.tcl"),
          arguments.sdc, *spef.values()]
cell_libs = {}
for corner in CORNERS:
    cell_libs[corner] = f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
    inputs.append(cell_libs[corner])
for path in inputs:
    if not os.path.isfile(path):
        fail(f"input missing: '{path}'")
if failures:
    finish()

# ONE SESSION PER CORNER
os.makedirs(arguments.work, exist_ok=True)
sessions = {}
for corner in CORNERS:
    report = os.path.join(arguments.work, f"{corner}.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, DATABASE=arguments.database, CORNER=corner, CELL_LIB=cell_libs[corner],
                       SRAM_LIB=sram_lib, FLOW_HOME=flow_home, SPEF=spef.get(corner, ""), SDC=arguments.sdc,
                       REPORT=report, ENABLE_GATES=arguments.enable_gates)
    log = open(os.path.join(arguments.work, f"{corner}.log"), "w")
    command = ["openroad", "-no_init", "-exit", os.path.join(here, "clock_tree_report.tcl")]
    sessions[corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), report, log)

reports = {}
for corner, (process, report, log) in sessions.items():
    code = process.wait()
    log.close()
    if code != 0:
        fail(f"{corner}: OpenROAD ended with exit code {code}, see {arguments.work}/{corner}.log")
        continue
    reports[corner] = report

    # A SPEF that names nets or instances the database lacks was extracted from another layout.
    if corner in spef:
        with open(os.path.join(arguments.work, f"{corner}.log")) as handle:
            strangers = [line for line in handle if re.search(r"STA-16(48|50|51)\]", line)]
        if strangers:
            fail(f"{corner}: {spef[corner]} names at least {len(strangers)} nets or instances that "
                 f"{arguments.database} lacks, first: {strangers[0].strip()}")


def parse(corner, path):
    data = {"sinks": [], "gates": {}, "local_gates": 0, "enables": {}, "local_enables": {}, "head_ports": {}, "other_loads": [],
            "unannotated": [], "end": False}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            key = fields[0]
            if key in ("DATABASE", "CORNER", "PERIOD", "PARASITICS"):
                data[key.lower()] = line.split(" ", 1)[1]
            elif key == "PORT":
                data["port_arrival"] = float(fields[2])
            elif key == "HEADPORT":
                data["head_ports"][fields[1]] = None if fields[2] == "none" else fields[2]
            elif key == "GATE":
                data["gates"].setdefault(fields[1], []).append((fields[2], float(fields[3])))
            elif key == "LOCALGATE":
                float(fields[3])
                data["local_gates"] += 1
            elif key == "SINK":
                region, kind, head, latency, pin = fields[1], fields[2], fields[3] == "1", float(fields[4]), fields[5]
                if kind not in ("flop", "sram"):
                    raise ValueError("unknown sink kind")
                data["sinks"].append((region, kind, head, latency, pin))
            elif key == "UNANNOTATED":
                data["unannotated"].append(fields[1])
            elif key == "ANNOTATION":
                data["annotation"] = (int(fields[2]), int(fields[4]))
            elif key == "OTHERLOAD":
                data["other_loads"].append(fields[2])
            elif key == "TREE":
                data["buffers"] = int(fields[2])
                data["largest_fanout"] = int(fields[4])
            elif key in ("ENABLE", "LOCALENABLE"):
                region, check = fields[1], fields[2]
                table = data["enables"] if key == "ENABLE" else data["local_enables"]
                if len(fields) == 4:
                    table[(region, check)] = {"missing": fields[3]}
                else:
                    values = dict(zip(fields[4::2], fields[5::2]))
                    values["slack"] = float(fields[3])
                    table[(region, check)] = values
            elif key == "END":
                data["end"] = True
            else:
                raise ValueError("unknown key")
        except (IndexError, ValueError) as error:
            fail(f"{corner}: cannot parse line {number} of {path} ({error}): {line!r}")
    for key in ("port_arrival", "period", "buffers"):
        if key not in data:
            fail(f"{corner}: {path} has no {key} line")
    if not data["end"]:
        fail(f"{corner}: {path} ends before END")
    return data


def check_enable(prefix, gate, values, check, edge):
    if values is None or "missing" in values:
        reason = values["missing"] if values else "no line in the report"
        fail(f"{prefix} {gate}/GATE {check}: no timed path ({reason})")
        return
    problems = []
    if values.get("start_clock") != "clk_line" or values.get("capture_clock") != "clk_line":
        problems.append(f"clocks {values.get('start_clock')} to {values.get('capture_clock')}")
    if abs(float(values.get("capture_edge", "nan")) - edge) > 0.001:
        problems.append(f"capture edge at {values.get('capture_edge')} ns")
    if values.get("clock_pin") != f"{gate}/CLK":
        problems.append(f"checked at {values.get('clock_pin')}")
    if values.get("exception") != "no":
        problems.append("under an exception")
    if values["slack"] < 0:
        problems.append("negative slack")
    message = f"{prefix} {gate}/GATE {check} slack {values['slack']:.3f} ns at {gate}/CLK"
    if problems:
        fail(f"{message}: {', '.join(problems)}")
    else:
        passed(message)


figures = {}
for corner in CORNERS:
    if corner not in reports:
        continue
    data = parse(corner, reports[corner])
    if "buffers" not in data or "period" not in data or not data["sinks"]:
        fail(f"{corner}: no clk_line sinks in the report")
        continue
    prefix = f"{corner}:"

    # PARASITICS
    if corner in spef:
        if "annotation" not in data:
            fail(f"{prefix} no annotation line for {spef[corner]}")
        elif data["annotation"][1]:
            fail(f"{prefix} {data['annotation'][1]} clk_line network drivers have no parasitics in {spef[corner]}, "
                 f"first {data['unannotated'][0]}")
        else:
            passed(f"{prefix} every clk_line network net annotated from {spef[corner]} "
                   f"({data['annotation'][0]} unannotated drivers elsewhere)")

    # TREE
    if data["buffers"] == 0 or data["largest_fanout"] > TREE_FANOUT_LIMIT:
        fail(f"{prefix} no built clock tree ({data['buffers']} buffers, a clock net with {data['largest_fanout']} loads)")
    for pin in data["other_loads"]:
        fail(f"{prefix} clk_line reaches {pin}, which is not a clock pin")
    for region, gates in data["gates"].items():
        if region not in GATE_NAMES or len(gates) != 1 or gates[0][0] != GATE_NAMES[region]:
            fail(f"{prefix} {', '.join(gate for gate, _ in gates)} directly on clk_line, not the {region} gate")
    for region, gate in GATE_NAMES.items():
        if region not in data["gates"]:
            fail(f"{prefix} regional gate {gate} is not directly on clk_line")

    # INSERTION DELAY AND SKEW
    sinks = data["sinks"]
    latest = max(sinks, key=lambda sink: sink[3])
    earliest = min(sinks, key=lambda sink: sink[3])
    insertion = latest[3]
    skew = latest[3] - earliest[3]
    message = f"{prefix} insertion delay {insertion:.3f} ns (limit {INSERTION_LIMIT_NS}) at {latest[4]}, {len(sinks)} sinks"
    (passed if insertion <= INSERTION_LIMIT_NS else fail)(message)
    message = (f"{prefix} skew {skew:.3f} ns (limit {SKEW_LIMIT_NS}) between {earliest[4]} at {earliest[3]:.3f} and "
               f"{latest[4]} at {latest[3]:.3f}")
    (passed if skew <= SKEW_LIMIT_NS else fail)(message)

    # HEAD-PORT FLOPS
    for port, pin in sorted(data["head_ports"].items()):
        if pin is None:
            fail(f"{prefix} {port} is not driven by a flop through buffers")
    head_sinks = [sink for sink in sinks if sink[2]]
    expected = {pin for pin in data["head_ports"].values() if pin}
    if len(data["head_ports"]) != HEAD_PORT_COUNT or len(head_sinks) != HEAD_PORT_COUNT or len(expected) != HEAD_PORT_COUNT:
        fail(f"{prefix} {len(data['head_ports'])} head ports, {len(expected)} head-port flops, {len(head_sinks)} of "
             f"them on clk_line, against {HEAD_PORT_COUNT}")
    head_spread = None
    if head_sinks:
        head_latest = max(head_sinks, key=lambda sink: sink[3])
        head_earliest = min(head_sinks, key=lambda sink: sink[3])
        head_spread = head_latest[3] - head_earliest[3]
        message = (f"{prefix} head-port flop spread {head_spread:.3f} ns (limit {HEAD_SPREAD_LIMIT_NS}) between "
                   f"{head_earliest[4]} at {head_earliest[3]:.3f} and {head_latest[4]} at {head_latest[3]:.3f}")
        (passed if head_spread <= HEAD_SPREAD_LIMIT_NS else fail)(message)

    # GATED SHARE
    flops = [sink for sink in sinks if sink[1] == "flop"]
    gated = [sink for sink in flops if sink[0] != "ungated"]
    share = len(gated) / len(flops) if flops else 0.0
    message = f"{prefix} gated share {100 * share:.1f}% (limit {100 * GATED_SHARE_LIMIT:.0f}%), {len(gated)} of {len(flops)} clk_line flops"
    (passed if share >= GATED_SHARE_LIMIT else fail)(message)

    # GATE ENABLES
    period = float(data["period"])
    for region, gate in GATE_NAMES.items():
        for check, edge in (("setup", period), ("hold", 0.0)):
            check_enable(prefix, gate, data["enables"].get((region, check)), check, edge)
    if arguments.enable_gates:
        local_gates = sorted({gate for gate, _ in data["local_enables"]})
        message = (f"{prefix} {len(local_gates)} local gates match {arguments.enable_gates} "
                   f"(expected {arguments.enable_gate_count})")
        (passed if len(local_gates) == arguments.enable_gate_count else fail)(message)
        for gate in local_gates:
            for check, edge in (("setup", period), ("hold", 0.0)):
                check_enable(prefix, gate, data["local_enables"].get((gate, check)), check, edge)

    # FIGURES FOR THE TABLE
    rows = []
    for region in REGIONS:
        leaves = [sink[3] for sink in sinks if sink[0] == region]
        gate, gate_latency = data["gates"][region][0] if region in data["gates"] else (None, None)
        rows.append((region, gate, gate_latency, leaves, SKEW_LIMIT_NS))
    rows.append(("head-port registers", None, None, [sink[3] for sink in head_sinks], HEAD_SPREAD_LIMIT_NS))
    rows.append(("all clk_line sinks", None, None, [sink[3] for sink in sinks], SKEW_LIMIT_NS))
    figures[corner] = (data, rows)


# TRUNK TABLE
def number(value):
    return "" if value is None else f"{value:.3f}"


def verdict(value, limit):
    return "" if value is None else ("yes" if value <= limit + 1e-9 else "no")


command = "python3 scripts/check_clock_tree.py " + " ".join(shlex.quote(argument) for argument in sys.argv[1:])
lines = [
    ".. Generated file, do not edit. Written by:",
    f"..   {command}",
    "",
    "Clock trunk table",
    "~~~~~~~~~~~~~~~~~",
    "",
    f"Generated by ``scripts/check_clock_tree.py`` from ``{arguments.database}``, one OpenROAD session per corner "
    "with the corner's cell Liberty, the SRAM's typical view and the parasitics named in each table. Latencies of "
    "``clk_line`` count from the pin to each clock pin, late arrivals with the functional constraints' derates.",
    "",
    f"- Insertion target: {INSERTION_LIMIT_NS} ns at most from the ``clk_line`` pin to any flop or SRAM clock pin "
    "at ss_100C_1v60. The column checks each row's latest leaf, at every corner.",
    f"- Skew target: {SKEW_LIMIT_NS} ns at most across all regions, gated or not, which is the spread of the last "
    f"row. The head-port registers are held to {HEAD_SPREAD_LIMIT_NS} ns, so that each stays within sign-off's "
    "window around their mean.",
    "",
]
for corner in CORNERS:
    if corner not in figures:
        lines += [f"{corner}: not measured, the session failed.", ""]
        continue
    data, rows = figures[corner]
    lines += [
        f".. list-table:: {corner}, parasitics {data['parasitics']}",
        "   :header-rows: 1",
        "",
        "   * - region",
        "     - regional gate",
        "     - gate clock pin (ns)",
        "     - leaves",
        "     - min (ns)",
        "     - max (ns)",
        "     - spread (ns)",
        f"     - max <= {INSERTION_LIMIT_NS} ns",
        "     - spread within limit",
    ]
    for region, gate, gate_latency, leaves, spread_limit in rows:
        low = min(leaves, default=None)
        high = max(leaves, default=None)
        spread = None if low is None else high - low
        limit_note = "" if spread is None else f" ({spread_limit})"
        cells = [region, f"``{gate}``" if gate else "", number(gate_latency), str(len(leaves)), number(low),
                 number(high), number(spread), verdict(high, INSERTION_LIMIT_NS),
                 verdict(spread, spread_limit) + limit_note]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    lines.append("")
if arguments.table:
    os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines))
    print(f"check_clock_tree: trunk table written to {arguments.table}")

finish()

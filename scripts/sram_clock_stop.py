#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

KIT_NETLIST = "sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice"
KIT_MODELS = "sky130A/libs.tech/ngspice/sky130.lib.spice"

PERIOD = 13.02
VDD = 1.8
ROWS = 128
WORD_BITS = 32
MUX = 4
EDGE = 0.1
HIGH = 0.8 * VDD
LOW = 0.2 * VDD

CELL = "sky130_fd_bd_sram__openram_dp_cell"


def kit_path(relative):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = os.path.join(root, relative)
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} not found (PDK_ROOT={root})")
    return path


def read_pins(netlist, names):
    pins = {}
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0].lower() == ".subckt" and words[1] in names:
                pins[words[1]] = words[2:]
    missing = sorted(set(names) - set(pins))
    if missing:
        raise RuntimeError(f"{netlist}: no subcircuit {', '.join(missing)}")
    return pins


def instance(name, subckt, pins, connect):
    nets = []
    for pin in pins[subckt]:
        net = connect(pin)
        if net is None:
            raise RuntimeError(f"{name} ({subckt}): pin {pin} left open")
        nets.append(net)
    lines = [f"X{name}"] + [f"+ {' '.join(nets[i:i + 12])}" for i in range(0, len(nets), 12)] + [f"+ {subckt}"]
    return "\n".join(lines)


def indexed(pattern, pin, net):
    match = re.fullmatch(pattern, pin)
    return net(*[int(group) for group in match.groups()]) if match else None


def supply(pin):
    return {"vdd": "vdd", "gnd": "0"}.get(pin)


def pwl(name, node, changes, start):
    points = [f"0 {start}"]
    level = start
    for when, value in changes:
        points.append(f"{when:.4f}n {level}")
        points.append(f"{when + EDGE:.4f}n {value}")
        level = value
    body = " ".join(points)
    return f"V{name} {node} 0 PWL({body})"


class Plan:
    def __init__(self, options):
        self.word = options.word
        self.address = options.address
        self.row = options.address >> 2
        self.select = options.address & (MUX - 1)
        self.full_columns = options.full_columns
        self.first = 1.0
        self.write = self.first + PERIOD
        self.read = self.first + 2 * PERIOD
        self.idle_cycles = options.idle_cycles
        self.second = self.read + self.idle_cycles * PERIOD
        self.stop = self.second + PERIOD + 1.0
        self.hold_low = self.second - self.read - PERIOD / 2

    def bit(self, index):
        return (self.word >> index) & 1

    def column(self, index):
        return MUX * index + self.select

    def full_column_bits(self):
        return list(range(min(self.full_columns, WORD_BITS)))

    def sample_rows(self):
        return sorted({0, (self.row - 1) % ROWS, (self.row + 1) % ROWS, ROWS - 1} - {self.row})


def write_deck(plan, work, threads):
    netlist = kit_path(KIT_NETLIST)
    models = kit_path(KIT_MODELS)
    names = ["control_logic_rw", "row_addr_dff", "col_addr_dff", "wmask_dff", "data_dff",
             "hierarchical_predecode2x4_0", "port_address", "port_data", "replica_column", "dummy_array", CELL]
    pins = read_pins(netlist, names)

    lines = ["* sky130_sram_2kbyte_1rw1r_32x512_8 port 0, clock held low after a read", ""]
    lines.append(f'.lib "{models}" tt')
    lines.append(f'.include "{netlist}"')
    lines.append(".temp 25")
    lines.append(".options method=gear klu")
    lines.append("")

    # SUPPLY AND PINS
    lines.append(f"Vsupply vdd 0 {VDD}")
    clock = []
    for edge in (plan.first, plan.write, plan.read, plan.second):
        clock += [(edge - EDGE / 2, VDD), (edge + PERIOD / 2 - EDGE / 2, 0)]
    lines.append(pwl("clock", "clk0", clock, 0))

    other_address = plan.address ^ 0x1FF
    after = 2.0
    lines.append(pwl("select", "csb0", [(plan.first + after, 0),
                                         (plan.read + after, VDD),
                                         (plan.second - 5.0, 0),
                                         (plan.second + after, VDD)], VDD))
    lines.append(pwl("write", "web0", [(plan.first + after, 0), (plan.write + after, VDD)], VDD))
    for index in range(9):
        value = (plan.address >> index) & 1
        moved = (other_address >> index) & 1
        lines.append(pwl(f"address{index}", f"addr0_{index}",
                         [(plan.first + after, value * VDD), (plan.read + after, moved * VDD),
                          (plan.second - 5.0, value * VDD), (plan.second + after, moved * VDD)], 0))
    for index in range(WORD_BITS):
        value = plan.bit(index)
        lines.append(pwl(f"data{index}", f"din0_{index}",
                         [(plan.first + after, value * VDD), (plan.read + after, (1 - value) * VDD)], 0))
    for index in range(4):
        lines.append(f"Vmask{index} wmask0_{index} 0 {VDD}")
    lines.append("")

    # CONTROL, INPUT FLOPS AND DECODERS
    control = {"csb": "csb0", "web": "web0", "clk": "clk0", "rbl_bl": "rbl_bl0", "s_en": "s_en0",
               "w_en": "w_en0", "p_en_bar": "p_en_bar0", "wl_en": "wl_en0", "clk_buf": "clk_buf0"}
    lines.append(instance("control0", "control_logic_rw", pins, lambda p: control.get(p) or supply(p)))

    def flops(prefix_in, prefix_out, offset):
        def connect(pin):
            return (indexed(r"din_(\d+)", pin, lambda i: f"{prefix_in}_{i + offset}")
                    or indexed(r"dout_(\d+)", pin, lambda i: f"{prefix_out}_{i + offset}")
                    or ("clk_buf0" if pin == "clk" else supply(pin)))
        return connect

    lines.append(instance("row_address0", "row_addr_dff", pins, flops("addr0", "a0", 2)))
    lines.append(instance("col_address0", "col_addr_dff", pins, flops("addr0", "a0", 0)))
    lines.append(instance("wmask_dff0", "wmask_dff", pins, flops("wmask0", "bank_wmask0", 0)))
    lines.append(instance("data_dff0", "data_dff", pins, flops("din0", "bank_din0", 0)))
    lines.append(instance("col_address_decoder0", "hierarchical_predecode2x4_0", pins,
                          lambda p: indexed(r"in_(\d+)", p, lambda i: f"a0_{i}")
                          or indexed(r"out_(\d+)", p, lambda i: f"sel0_{i}") or supply(p)))
    lines.append(instance("port_address0", "port_address", pins,
                          lambda p: indexed(r"addr_(\d+)", p, lambda i: f"a0_{i + 2}")
                          or indexed(r"wl_(\d+)", p, lambda i: f"wl_0_{i}")
                          or {"wl_en": "wl_en0", "rbl_wl": "rbl_wl0"}.get(p) or supply(p)))
    lines.append("")

    # PORT DATA
    data = {"rbl_bl": "rbl_bl0", "rbl_br": "rbl_br0", "s_en": "s_en0", "p_en_bar": "p_en_bar0", "w_en": "w_en0"}

    def port_data(pin):
        return (data.get(pin)
                or indexed(r"bl_(\d+)", pin, lambda i: f"bl_0_{i}")
                or indexed(r"br_(\d+)", pin, lambda i: f"br_0_{i}")
                or indexed(r"dout_(\d+)", pin, lambda i: f"dout0_{i}")
                or indexed(r"din_(\d+)", pin, lambda i: f"bank_din0_{i}")
                or indexed(r"sel_(\d+)", pin, lambda i: f"sel0_{i}")
                or indexed(r"bank_wmask_(\d+)", pin, lambda i: f"bank_wmask0_{i}")
                or supply(pin))

    lines.append(instance("port_data0", "port_data", pins, port_data))
    for index in range(WORD_BITS):
        lines.append(f"Cload{index} dout0_{index} 0 5f")
    lines.append("")

    # REPLICA COLUMN AND DUMMY ROWS
    # Port 1 is never clocked in the design, so its word lines are held low and its bit lines are tied high.
    def replica(pin):
        if pin in ("bl_0_0", "br_0_0"):
            return {"bl_0_0": "rbl_bl0", "br_0_0": "rbl_br0"}[pin]
        if pin in ("bl_1_0", "br_1_0"):
            return "vdd"
        match = re.fullmatch(r"wl_(\d)_(\d+)", pin)
        if match:
            port, row = int(match.group(1)), int(match.group(2))
            if port == 0 and row == 0:
                return "rbl_wl0"
            if port == 0 and 1 <= row <= ROWS:
                return f"wl_0_{row - 1}"
            return "0"
        return supply(pin)

    def dummy(word_line):
        def connect(pin):
            match = re.fullmatch(r"(bl|br)_(\d)_(\d+)", pin)
            if match:
                return f"{match.group(1)}_0_{match.group(3)}" if match.group(2) == "0" else "vdd"
            if re.fullmatch(r"wl_\d_\d+", pin):
                return word_line if pin.startswith("wl_0_") else "0"
            return supply(pin)
        return connect

    lines.append(instance("replica_col_0", "replica_column", pins, replica))
    lines.append(instance("dummy_row_0", "dummy_array", pins, dummy("rbl_wl0")))
    lines.append(instance("dummy_row_1", "dummy_array", pins, dummy("0")))
    lines.append("")

    # BIT CELLS
    cells = {}
    for column in range(MUX * WORD_BITS):
        cells[(plan.row, column)] = None
    for index in plan.full_column_bits():
        for row in range(ROWS):
            cells[(row, plan.column(index))] = None
    selected = {plan.column(index): index for index in range(WORD_BITS)}
    initial = {}
    for row, column in sorted(cells):
        if column in selected:
            value = 1 - plan.bit(selected[column])
        else:
            value = (row + column) & 1
        initial[(row, column)] = value
        connect = {"BL0": f"bl_0_{column}", "BR0": f"br_0_{column}", "BL1": "vdd", "BR1": "vdd",
                   "WL0": f"wl_0_{row}", "WL1": "0", "VDD": "vdd", "GND": "0"}
        lines.append(instance(f"cell_r{row}_c{column}", CELL, pins, connect.get))
    lines.append("")

    # INITIAL STATE
    # Every addressed cell starts at the complement of the word, so the write must flip it. The other cells of a
    # full column hold the complement as well, which puts the most leakage on the bit line the read leaves high.
    for (row, column), value in sorted(initial.items()):
        lines.append(f".ic v(xcell_r{row}_c{column}.q)={value * VDD} v(xcell_r{row}_c{column}.q_bar)={(1 - value) * VDD}")
    lines.append(".ic v(xcontrol0.xctrl_dffs.xdff_r0_c0.qint)=0 v(xcontrol0.xctrl_dffs.xdff_r1_c0.qint)=0")
    for column in range(MUX * WORD_BITS):
        lines.append(f".ic v(bl_0_{column})={VDD} v(br_0_{column})={VDD}")
    lines.append(f".ic v(rbl_bl0)={VDD} v(rbl_br0)={VDD}")
    lines.append("")

    # SAVED NODES AND MEASUREMENTS
    saved = ["clk0", "csb0", "web0", "clk_buf0", "wl_en0", "s_en0", "w_en0", "p_en_bar0", "rbl_bl0", "rbl_wl0",
             f"wl_0_{plan.row}", f"bl_0_{plan.column(0)}", f"br_0_{plan.column(0)}"]
    saved += [f"dout0_{index}" for index in range(WORD_BITS)]
    probes = []
    for index in range(WORD_BITS):
        probes.append(("cell", index, plan.row, plan.column(index)))
    for index in plan.full_column_bits():
        for row in plan.sample_rows():
            probes.append(("column", index, row, plan.column(index)))
    for column in range(MUX * WORD_BITS):
        if column not in selected:
            probes.append(("row", column, plan.row, column))
    for _, _, row, column in probes:
        saved += [f"xcell_r{row}_c{column}.q", f"xcell_r{row}_c{column}.q_bar"]
    lines.append(".save " + " ".join(f"v({node})" for node in saved))

    times = {"written": plan.read - 0.5, "first": plan.read + PERIOD, "held": plan.second - 0.2,
             "second": plan.second + PERIOD}
    measures = []
    for label, when in times.items():
        for index in range(WORD_BITS):
            measures.append(f"dout_{label}_{index} find v(dout0_{index}) at={when:.4f}n")
        for kind, index, row, column in probes:
            if kind == "column" and label not in ("held", "second"):
                continue
            if kind == "row" and label != "held":
                continue
            measures.append(f"q_{label}_r{row}_c{column} find v(xcell_r{row}_c{column}.q) at={when:.4f}n")
            measures.append(f"qb_{label}_r{row}_c{column} find v(xcell_r{row}_c{column}.q_bar) at={when:.4f}n")
        for node in (f"wl_0_{plan.row}", "wl_en0", "s_en0", "p_en_bar0", "rbl_bl0",
                     f"bl_0_{plan.column(0)}", f"br_0_{plan.column(0)}"):
            measures.append(f"{label}_{node} find v({node}) at={when:.4f}n")

    half = VDD / 2
    for label, edge in (("first", plan.read), ("second", plan.second)):
        fall = edge + PERIOD / 2
        window = f"from={edge - 1:.4f}n to={fall + PERIOD / 2:.4f}n"
        measures.append(f"t_{label}_clock_fall when v(clk0)={half} fall=1 {window}")
        measures.append(f"t_{label}_clock_rise when v(clk0)={half} rise=1 {window}")
        measures.append(f"t_{label}_wl_rise when v(wl_0_{plan.row})={half} rise=1 from={fall - 1:.4f}n to={fall + PERIOD / 2:.4f}n")
        measures.append(f"t_{label}_sen_rise when v(s_en0)={half} rise=1 from={fall - 1:.4f}n to={fall + PERIOD / 2:.4f}n")
        measures.append(f"t_{label}_rbl_fall when v(rbl_bl0)={half} fall=1 from={fall - 1:.4f}n to={fall + PERIOD / 2:.4f}n")
        measures.append(f"t_{label}_precharge_on when v(p_en_bar0)={half} fall=1 {window}")
        measures.append(f"t_{label}_precharge_off when v(p_en_bar0)={half} rise=1 {window}")
        for index in range(WORD_BITS):
            if plan.bit(index):
                measures.append(f"t_{label}_dout_{index} when v(dout0_{index})={half} rise=last "
                                f"from={fall - 1:.4f}n to={fall + PERIOD / 2:.4f}n")
    measures.append(f"t_second_wl_fall when v(wl_0_{plan.row})={half} fall=1 from={plan.second - 1:.4f}n to={plan.second + PERIOD / 2:.4f}n")
    lines += [f".meas tran {measure}" for measure in measures]
    lines.append("")
    # The maximum step is given, because ngspice otherwise keeps every step under the print step through the idle
    # microsecond.
    lines.append(f".tran 0.02n {plan.stop:.4f}n 0 1n")
    lines.append(".end")

    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "sram_clock_stop.sp"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, ".spiceinit"), "w") as handle:
        handle.write(f"set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads={threads}\n")
    return times, probes, len(cells)


def run_ngspice(work, timeout):
    log = os.path.join(work, "ngspice.log")
    start = time.monotonic()
    try:
        result = subprocess.run(["ngspice", "-b", "-o", "ngspice.log", "sram_clock_stop.sp"], cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise RuntimeError("ngspice not found on PATH")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"ngspice did not finish in {timeout} s")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        raise RuntimeError(f"ngspice exited with {result.returncode}, see {log}")
    return log, elapsed


def parse_log(log):
    values = {}
    errors = []
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^\s*([a-z_][\w]*)\s*=\s*([-+0-9.eE]+)", line)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
            lower = line.lower()
            if "error" in lower or "failed" in lower or "singular" in lower or "aborted" in lower:
                errors.append(line.strip())
    return values, errors


class Checker:
    def __init__(self, values):
        self.values = values
        self.failed = 0

    def get(self, name):
        if name not in self.values:
            raise KeyError(name)
        return self.values[name]

    def report(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failed += 1

    def word(self, label, prefix, expect, count, when):
        try:
            levels = [self.get(f"{prefix}_{label}_{index}") for index in range(count)]
        except KeyError as missing:
            self.report(False, f"dout0 {label}: measurement {missing} missing")
            return
        read = sum(1 << index for index, level in enumerate(levels) if level > VDD / 2)
        ones = [level for index, level in enumerate(levels) if (expect >> index) & 1]
        zeros = [level for index, level in enumerate(levels) if not (expect >> index) & 1]
        clean = all(level >= HIGH for level in ones) and all(level <= LOW for level in zeros)
        self.report(read == expect and clean,
                    f"dout0 {label} at {when:.2f} ns: 0x{read:08X} (expected 0x{expect:08X}), "
                    f"ones {min(ones, default=VDD):.3f} to {max(ones, default=VDD):.3f} V, "
                    f"zeros {min(zeros, default=0):.3f} to {max(zeros, default=0):.3f} V")

    def cells(self, label, text, entries, when):
        worst = VDD
        wrong = []
        try:
            for name, expect in entries:
                q = self.get(f"q_{label}_{name}")
                q_bar = self.get(f"qb_{label}_{name}")
                split = (q - q_bar) if expect else (q_bar - q)
                worst = min(worst, split)
                if split < HIGH - LOW:
                    wrong.append(f"{name} q={q:.3f} q_bar={q_bar:.3f}")
        except KeyError as missing:
            self.report(False, f"{text}: measurement {missing} missing")
            return
        detail = f"; wrong: {', '.join(wrong[:4])}" if wrong else ""
        self.report(not wrong, f"{text} at {when:.2f} ns: {len(entries)} cells, "
                               f"smallest q/q_bar split {worst:.3f} V{detail}")


def check(plan, times, probes, values, expect):
    checker = Checker(values)
    row = plan.row

    def stored(kind, label, value_of):
        return [(f"r{r}_c{c}", value_of(i, r, c)) for k, i, r, c in probes if k == kind]

    written = stored("cell", "written", lambda i, r, c: (expect >> i) & 1)
    checker.cells("written", f"addressed row {row} after the write", written, times["written"])
    checker.word("first", "dout", expect, WORD_BITS, times["first"])

    try:
        for label in ("first", "held"):
            word_line = checker.get(f"{label}_wl_0_{row}")
            sense = checker.get(f"{label}_s_en0")
            precharge = checker.get(f"{label}_p_en_bar0")
            replica = checker.get(f"{label}_rbl_bl0")
            checker.report(word_line >= HIGH and sense >= HIGH and precharge >= HIGH and replica <= LOW,
                           f"clock low, {label}: wl_0_{row} {word_line:.3f} V, s_en {sense:.3f} V, "
                           f"p_en_bar {precharge:.3f} V, rbl_bl {replica:.3f} V at {times[label]:.2f} ns")
    except KeyError as missing:
        checker.report(False, f"clock-low levels: measurement {missing} missing")

    checker.word("held", "dout", expect, WORD_BITS, times["held"])
    checker.cells("held", f"addressed row {row} after {plan.hold_low:.1f} ns with the clock low",
                  written, times["held"])
    others = stored("column", "held", lambda i, r, c: 1 - ((plan.word >> i) & 1))
    if others:
        checker.cells("held", f"other rows of the {len(plan.full_column_bits())} full columns, same time",
                      others, times["held"])
    unselected = stored("row", "held", lambda i, r, c: (r + c) & 1)
    checker.cells("held", f"unselected columns of row {row}, same time", unselected, times["held"])

    checker.word("second", "dout", expect, WORD_BITS, times["second"])
    checker.cells("second", f"addressed row {row} after the second read", written, times["second"])
    if others:
        checker.cells("second", "other rows of the full columns after the second read", others, times["second"])
    return checker


def timing(plan, values):
    rows = []
    for label in ("first", "second"):
        fall = values.get(f"t_{label}_clock_fall")
        rise = values.get(f"t_{label}_clock_rise")
        if fall is None or rise is None:
            rows.append((label, "clock edges", None))
            continue
        for name, key, origin in (("word line rise after clk0 fall", "wl_rise", fall),
                                  ("rbl_bl fall after clk0 fall", "rbl_fall", fall),
                                  ("s_en rise after clk0 fall", "sen_rise", fall),
                                  ("p_en_bar low after clk0 rise", "precharge_on", rise),
                                  ("p_en_bar high after clk0 rise", "precharge_off", rise)):
            value = values.get(f"t_{label}_{key}")
            rows.append((label, name, None if value is None else (value - origin) * 1e9))
        ones = [values.get(f"t_{label}_dout_{index}") for index in range(WORD_BITS) if plan.bit(index)]
        latest = None if not ones or None in ones else (max(ones) - fall) * 1e9
        rows.append((label, "last dout0 one after clk0 fall", latest))
    second_rise = values.get("t_second_clock_rise")
    wl_fall = values.get("t_second_wl_fall")
    rows.append(("second", "word line fall after clk0 rise",
                 None if second_rise is None or wl_fall is None else (wl_fall - second_rise) * 1e9))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/sram_clock_stop")
    parser.add_argument("--word", type=lambda text: int(text, 0), default=0x5A3C96E1)
    parser.add_argument("--expect-word", type=lambda text: int(text, 0))
    parser.add_argument("--address", type=lambda text: int(text, 0), default=0x0A5)
    # ngspice expands instances in a time that grows with the square of their number (about 7 minutes of setup
    # for 636 cells), so only the first bits get a full column of 128 cells by default.
    parser.add_argument("--full-columns", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--idle-cycles", type=int, default=78)
    parser.add_argument("--parse-only", action="store_true")
    parser.add_argument("--timeout", type=int, default=9000)
    options = parser.parse_args()
    expect = options.word if options.expect_word is None else options.expect_word

    plan = Plan(options)
    if plan.hold_low < 1000:
        print(f"FAIL setup: clock low for {plan.hold_low:.1f} ns, less than 1 us")
        return 1
    try:
        times, probes, cell_count = write_deck(plan, options.work, options.threads)
        print(f"deck: {os.path.join(options.work, 'sram_clock_stop.sp')}, {cell_count} bit cells, "
              f"address 0x{plan.address:03X} (row {plan.row}, column select {plan.select}), "
              f"word 0x{plan.word:08X}, clock low {plan.hold_low:.2f} ns")
        if options.parse_only:
            log = os.path.join(options.work, "ngspice.log")
            if not os.path.isfile(log):
                raise RuntimeError(f"{log} not found")
        else:
            log, elapsed = run_ngspice(options.work, options.timeout)
            print(f"ngspice: {elapsed:.0f} s")
        values, errors = parse_log(log)
    except RuntimeError as error:
        print(f"FAIL run: {error}")
        return 1

    checker = Checker(values)
    checker.report(not errors, f"ngspice log: {len(errors)} error lines" +
                   (f", first: {errors[0]}" if errors else ""))
    result = check(plan, times, probes, values, expect)
    for label, name, value in timing(plan, values):
        print(f"timing {label} read: {name} " + ("missing" if value is None else f"{value:.3f} ns"))
        if value is None:
            result.report(False, f"timing {label} read: {name} not measured")
    failed = checker.failed + result.failed
    print(f"sram_clock_stop: {'failed' if failed else 'passed'} ({failed} failed checks)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

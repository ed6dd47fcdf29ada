#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results, one file per run, under tests/cases/.

Each case is built as a schedule in clk_line cycles and run through the reference
model twice, once with every open crossing delay at its short end and once at its
long end. Where the two runs differ, the testbench accepts either result.
"""

import argparse
import bisect
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import corvus_model as model  # noqa: E402
from corvus_model import MASK32, signed  # noqa: E402

LINE_PERIOD_NS = 13.02
RING_PERIOD_NS = 40.0
CAM_PERIOD_NS = 16.0
IMG_PERIOD_NS = 12.0

# bench entry codes
PIN = 0x01
RING = 0x02
MARK = 0x03
IMAGE = 0x04
RESET = 0x05
FIRE = 0x06
TRANSFER = 0x07
CHECK = 0x08
NOTE = 0x09
END = 0xFE

# ring entry kinds and flags
ACCESS = 0
RAW = 1
FLAG_MAY_SKIP = 0x01
FLAG_CHECK = 0x02
FLAG_ALT = 0x04
FLAG_NO_WAIT = 0x08
FLAG_MUST_SKIP = 0x10

# mark entry flags
MARK_BURST = 0x01
MARK_LATENCY = 0x02
MARK_MAY_DROP = 0x04

# fire entry flags
FIRE_ALT = 0x01
FIRE_LATENCY = 0x02

# reset mask bits
RESET_LINE = 0x1
RESET_CAM = 0x2
RESET_IMG = 0x4
RESET_RING = 0x8

# checks
CHECK_IMG_READY_LOW = 1
CHECK_NO_HANDSHAKE = 2
CHECK_MARK_READY_LOW = 3
CHECK_HANDSHAKE_GAP = 4

# open delays, early and late, in clk_line cycles
RING_EFFECT = (26, 105)
RING_SLOT = 112
MARK_HANDSHAKE = (1, 3)
MARK_POST = (30, 128)
MARK_BUSY = (40, 140)
LATENCY_POST_LATE = 170

POWER_ON_NS = 400.0
FORWARD = [2, 3, 1, 0]

BAR_BASE = 0x1000
BAR_CTRL = 0x00
ORIGIN = 0x04
START_LINE = 0x08
TRIM = 0x0C
ROW_OFFSET = (0x10, 0x14)
ROW_LAT_TRIM = (0x18, 0x1C)
BAR_STATUS = 0x20
ROW_LATE = (0x24, 0x28)
ROW_NEXT_LINE = (0x2C, 0x30)
CORRECTION = 0x34
LATERAL = 0x38
FIRES = 0x3C

ID = 0x0000
POSITION = 0x0004
ENC_ILLEGAL = 0x0008
OVERDUE_LIMIT = 0x000C
MARK_COUNT = 0x0010
IMG_NEXT_LINE = 0x0014
IMG_STATUS = 0x0018
GATE_STATUS = 0x001C
EST_BASE = 0x2000
EST_STATUS = 0x2018


def bar_address(bar, offset):
    return BAR_BASE + 0x100 * bar + offset


def state_address(bar, index):
    return EST_BASE + 0x100 + 0x40 * bar + 4 * index


def ns_to_cycles(ns):
    return ns / LINE_PERIOD_NS


class CaseError(Exception):
    pass


class Case:
    """A schedule of bench entries in clk_line cycles."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.pins = []
        self.pin_state = 0
        self.entries = []
        self.ring_free = 60
        self.mark_free = 60
        self.marks = []
        self.images = []
        self.resets = []
        self.reads = []
        self.latency_fires = {}
        self.alternate_free = []
        self.notes = []
        self.end = 0
        self.power_on = int(ns_to_cycles(POWER_ON_NS)) + 4
        self.line_resets = [(0, self.power_on)]
        self.entries.append({"op": RESET, "cycle": 0, "mask": 0xF, "length_ns": POWER_ON_NS, "clock": 0,
                             "offset_ps": 0})

    # ENCODER

    def encoder_steps(self, start, count, interval, forward=True):
        cycle = start
        for _ in range(count):
            self.step(cycle, forward)
            cycle += interval
        return cycle

    def step(self, cycle, forward=True):
        order = FORWARD if forward else FORWARD[::-1]
        position = order.index(self.pin_state) if self.pin_state in order else 0
        self.pin_state = order[(position + 1) % 4]
        self.pins.append((int(cycle), self.pin_state))

    def set_pins(self, cycle, value):
        self.pin_state = value
        self.pins.append((int(cycle), value))

    # RING

    def ring(self, address, data=0, write=False, at=None, check=True, mask=MASK32, flags=0, kind=ACCESS,
             hop=0, command=None, slot=RING_SLOT):
        cycle = self.ring_free if at is None else max(int(at), self.ring_free)
        if command is None:
            command = 0x01 if write else 0x00
        entry = {"op": RING, "cycle": cycle, "kind": kind, "hop": hop, "command": command, "address": address,
                 "data": data & MASK32, "mask": mask, "flags": flags, "write": bool(command & 1)}
        if check and not (command & 1) and kind == ACCESS:
            entry["flags"] |= FLAG_CHECK
            self.reads.append(entry)
        self.entries.append(entry)
        self.ring_free = cycle + slot
        return entry

    def write(self, address, data, at=None, **keywords):
        return self.ring(address, data, write=True, at=at, **keywords)

    def read(self, address, at=None, mask=MASK32, **keywords):
        return self.ring(address, at=at, mask=mask, **keywords)

    # MARKS

    def mark(self, word, at, flags=0, latency=None):
        entry = {"op": MARK, "cycle": int(at), "word": word, "flags": flags, "index": len(self.marks)}
        self.marks.append(entry)
        self.entries.append(entry)
        return entry

    # IMAGE

    def image(self, at, tag, line, beats=128, last=127, first=0):
        entry = {"op": IMAGE, "cycle": int(at), "tag": tag, "line": line, "beats": beats, "last": last,
                 "first": first}
        self.images.append(entry)
        self.entries.append(entry)
        return entry

    # RESETS

    def reset(self, at, mask, length_ns, clock=0, offset_ps=0):
        entry = {"op": RESET, "cycle": int(at), "mask": mask, "length_ns": length_ns, "clock": clock,
                 "offset_ps": offset_ps}
        self.resets.append(entry)
        self.entries.append(entry)
        if mask & RESET_LINE:
            self.line_resets.append((int(at), int(at) + int(ns_to_cycles(length_ns)) + 6))
        return entry

    def check(self, at, kind, value=0):
        self.entries.append({"op": CHECK, "cycle": int(at), "kind": kind, "value": value})


# PLANNING

class Planner:
    """Fire cycles from the model's position trace, for placing marks before the full runs."""

    def __init__(self, case, end):
        engine = model.Engine(model.EARLY)
        engine.pins = sorted(case.pins)
        engine.position_log = [0]
        for start, stop in case.line_resets:
            engine.line_reset_window(max(start, 1), stop - start)
        engine.run_to(end)
        self.position = engine.position_log
        self.rising = all(b >= a for a, b in zip(self.position, self.position[1:]))

    def first_reach(self, target, after):
        if self.rising and target < 2 ** 31:
            cycle = max(bisect.bisect_left(self.position, target), after)
            if cycle < len(self.position) - 1:
                return cycle + 1
        for cycle in range(max(after, 1), len(self.position) - 1):
            if signed(self.position[cycle] - target, 32) >= 0:
                return cycle + 1
        raise CaseError(f"target {target:#x} not reached")


def choose_along(estimator, bar, stamp, z_lateral, trim, want_delta, keep_lateral=True):
    """Picks z_along so that the bar's correction moves by want_delta units, keeping L if asked.

    The correction falls as z_along rises, so a bisection finds the value."""
    state = estimator.bars[bar]
    before_c = model.along_correction(trim, state.x[0])
    before_l = model.lateral_correction(state.x[3])

    def trial(z_along):
        copy_of = copy.deepcopy(estimator)
        x0, x3 = copy_of.update(bar, z_along, z_lateral, stamp)
        return model.along_correction(trim, x0) - before_c, model.lateral_correction(x3)

    low = max(model.RAW_MIN, state.x[0] - 60000)
    high = min(model.RAW_MAX, state.x[0] + 60000)
    while high - low > 1:
        middle = (low + high) // 2
        if trial(middle)[0] > want_delta:
            low = middle
        else:
            high = middle
    for z_along in (high, low):
        delta, lateral = trial(z_along)
        if delta == want_delta and (not keep_lateral or lateral == before_l):
            return z_along
    raise CaseError(f"bar {bar}: no along value moves the correction by {want_delta}")


# EVALUATION

def schedule(case, timing, late):
    engine = model.Engine(timing)
    engine.pins = sorted(case.pins)
    for start, stop in case.line_resets:
        engine.line_reset_window(max(start, 1), stop - start + (4 if late else 1))
    effect = RING_EFFECT[1] if late else RING_EFFECT[0]
    for entry in case.entries:
        op = entry["op"]
        if op == RING and entry["kind"] == ACCESS and not entry["flags"] & FLAG_MUST_SKIP:
            if entry["write"]:
                engine.write(entry["cycle"] + effect, entry["address"], entry["data"])
            else:
                engine.read(entry["cycle"] + effect, entry["address"], id(entry))
        elif op == IMAGE:
            engine.image_line(entry["cycle"], entry["tag"], entry["line"], entry["beats"], entry["last"],
                              interval=model_interval(), first=entry["first"])
        elif op == RESET and entry["mask"] & RESET_IMG:
            delay = 3 if late else 0
            engine.clear_image_fifo(entry["cycle"] + delay, entry["cycle"] + 1)
    previous = None
    for entry in case.marks:
        if entry.get("skip"):
            continue
        if entry["flags"] & MARK_BURST and previous is not None:
            handshake = previous + (MARK_BUSY[1] if late else MARK_BUSY[0])
        else:
            handshake = entry["cycle"] + (MARK_HANDSHAKE[1] if late else MARK_HANDSHAKE[0])
            handshake = max(handshake, entry.get("credit", 0) + (40 if late else 3))
        if entry["flags"] & MARK_LATENCY:
            post = handshake + (LATENCY_POST_LATE if late else 1)
        else:
            post = handshake + (MARK_POST[1] if late else MARK_POST[0])
        entry["handshake_" + ("late" if late else "early")] = handshake
        engine.record(handshake, post, entry["word"])
        previous = handshake
    engine.run_to(case.end)
    return engine


def model_interval():
    return IMG_PERIOD_NS / LINE_PERIOD_NS


def evaluate(case):
    early = schedule(case, model.EARLY, False)
    late = schedule(case, model.LATE, True)
    entries = []

    # fires
    for row in range(8):
        first = [cycle for r, cycle in early.fire_log if r == row and cycle < case.end - 4]
        second = [cycle for r, cycle in late.fire_log if r == row and cycle < case.end - 4]
        if abs(len(first) - len(second)) > 1:
            raise CaseError(f"{case.name}: row {row} fires {len(first)} early and {len(second)} late")
        count = min(len(first), len(second))
        for ordinal in range(count):
            cycle, alternate = first[ordinal], second[ordinal]
            flags = 0
            mark = 0
            if (row, ordinal) in case.latency_fires:
                flags = FIRE_LATENCY | FIRE_ALT
                mark = case.latency_fires[(row, ordinal)]
            elif alternate != cycle:
                flags = FIRE_ALT
            entries.append({"op": FIRE, "cycle": cycle, "row": row, "flags": flags, "mark": mark,
                            "alt": alternate})

    # transfers
    for row in range(8):
        first = [x for x in early.transfer_log if x["row"] == row and x["start"] < case.end - 140]
        second = [x for x in late.transfer_log if x["row"] == row and x["start"] < case.end - 140]
        count = min(len(first), len(second))
        for ordinal in range(count):
            a, b = first[ordinal], second[ordinal]
            if a["kind"] != b["kind"]:
                raise CaseError(f"{case.name}: row {row} transfer {ordinal} kind differs")
            low = min(a["start"], b["start"]) - 2
            high = max(a["start"], b["start"]) + 2
            entries.append({"op": TRANSFER, "cycle": a["start"], "row": row, "kind": a["kind"],
                            "checksum": a["checksum"], "alt": b["checksum"], "low": low, "high": high,
                            "line": a["line"], "complete": a["complete"]})

    # register reads
    for entry in case.reads:
        key = id(entry)
        if key not in early.reads or key not in late.reads:
            entry["expect"] = 0
            entry["alt"] = 0
            entry["flags"] &= ~FLAG_CHECK
            continue
        entry["expect"] = early.reads[key]
        entry["alt"] = late.reads[key]
        if (entry["expect"] ^ entry["alt"]) & entry["mask"]:
            entry["flags"] |= FLAG_ALT
    return early, late, entries


# OUTPUT

def encode(entry):
    op = entry["op"]
    a = b = c = 0
    if op == PIN:
        a = entry["value"]
    elif op == RING:
        a = (entry["kind"] << 56) | (entry["hop"] << 48) | (entry["command"] << 40) | (entry["flags"] << 32) | \
            (entry["address"] << 16)
        b = (entry["data"] << 32) | entry["mask"]
        c = (entry.get("expect", 0) << 32) | entry.get("alt", 0)
    elif op == MARK:
        a = entry["word"]
        b = (entry["flags"] << 56) | entry["index"]
    elif op == IMAGE:
        a = (entry["tag"] << 48) | (entry["line"] << 32) | (entry["beats"] << 16) | (entry["last"] & 0xFFFF)
        b = entry["first"]
    elif op == RESET:
        a = entry["mask"]
        b = int(round(entry["length_ns"] * 1000))
        c = (entry["clock"] << 32) | entry["offset_ps"]
    elif op == FIRE:
        a = (entry["row"] << 56) | (entry["flags"] << 48) | (entry["mark"] << 32) | entry["alt"]
    elif op == TRANSFER:
        kind = 1 if entry["kind"] == "job" else 0
        a = (entry["row"] << 56) | (kind << 48) | (entry["line"] << 16) | int(entry["complete"])
        b = (entry["checksum"] << 32) | entry["alt"]
        c = (entry["low"] << 32) | entry["high"]
    elif op == CHECK:
        a = entry["kind"]
        b = entry["value"]
    elif op == NOTE:
        a = entry["value"]
    return f"{op:02x}_{entry['cycle'] & MASK32:08x}_{a & (2**64 - 1):016x}_{b & (2**64 - 1):016x}_{c & (2**64 - 1):016x}"


def write_case(case, directory, command):
    early, late, expected = evaluate(case)
    entries = [{"op": PIN, "cycle": cycle, "value": value} for cycle, value in sorted(case.pins)]
    entries += [e for e in case.entries if e["op"] != MARK or not e.get("skip")]
    entries += expected
    entries.append({"op": END, "cycle": case.end})
    order = {PIN: 0, RESET: 1, RING: 2, MARK: 3, IMAGE: 4, CHECK: 5, NOTE: 6, FIRE: 7, TRANSFER: 8, END: 9}
    entries.sort(key=lambda e: (order[e["op"]], e["cycle"]))
    path = os.path.join(directory, case.name + ".hex")
    with open(path, "w") as handle:
        handle.write(f"// {command}\n")
        handle.write(f"// {case.name}: {case.description}\n")
        for entry in entries:
            handle.write(encode(entry) + "\n")
    return path, early, late, entries


# CASES

def estimator_setup(case, parameters, initial):
    """Q, R and each bar's starting state."""
    for index, value in enumerate(parameters["q"]):
        case.write(EST_BASE + 4 * index, value)
    case.write(EST_BASE + 0x10, parameters["r_along"])
    case.write(EST_BASE + 0x14, parameters["r_lateral"])
    for bar, values in initial.items():
        for index, value in values.items():
            case.write(state_address(bar, index), value)


def apply_estimator(estimator, parameters, initial):
    estimator.q = list(parameters["q"])
    estimator.r_along = parameters["r_along"]
    estimator.r_lateral = parameters["r_lateral"]
    for bar, values in initial.items():
        for index, value in values.items():
            estimator.write(0x100 + 0x40 * bar + 4 * index, value)


def state_readback(case, bar, at=None):
    for index in range(14):
        case.read(state_address(bar, index), at=at if index == 0 else None)


WORKLOAD_PARAMETERS = {"q": [8704, 600, 40, 3000], "r_along": 102, "r_lateral": 300}
WORKLOAD_INITIAL = {
    0: {4: 120, 5: 10, 8: 200, 11: 50, 13: 400},
    1: {4: 100, 8: 180, 11: 40, 13: 350, 0: 30, 3: 200},
    2: {4: 140, 5: -12, 6: 3, 8: 220, 9: 7, 11: 60, 12: 2, 13: 500, 7: 5},
    3: {4: 90, 8: 160, 11: 30, 13: 300, 1: -20},
}


def workload(seed=1):
    """Sustained workload at the maximum line rate with latency marks and bursts."""
    case = Case("workload", "150 kHz, eight rows, latency marks stepped from 129 down, bursts on four bars")
    rng = random.Random(seed)
    encoder_start = 1500
    first_fire = 8000
    lines = 48
    counts = (first_fire - encoder_start) // 128 + 4 * lines
    encoder_stop = case.encoder_steps(encoder_start, counts, 128)

    estimator_setup(case, WORKLOAD_PARAMETERS, WORKLOAD_INITIAL)
    estimator = model.Estimator()
    apply_estimator(estimator, WORKLOAD_PARAMETERS, WORKLOAD_INITIAL)

    # bars two lines and a quarter apart, rows half a line apart
    origin = []
    trims = [5, -7, 0, 12]
    lateral_trims = [(0, 3), (-2, 0), (1, -1), (0, 0)]
    for bar in range(4):
        origin.append((first_fire - encoder_start - 130 + bar * (2 * 512 + 128)) & MASK32)
        case.write(bar_address(bar, ORIGIN), origin[bar])
        case.write(bar_address(bar, TRIM), trims[bar] & 0xFFFF)
        case.write(bar_address(bar, ROW_OFFSET[1]), 256)
        for row in range(2):
            if lateral_trims[bar][row]:
                case.write(bar_address(bar, ROW_LAT_TRIM[row]), lateral_trims[bar][row] & 0x3FF)
    case.write(IMG_NEXT_LINE, 0)
    for bar in range(4):
        case.write(bar_address(bar, BAR_CTRL), 2)

    # image lines: two early, then one per line ahead of bar 0
    tag = 0x5101
    line_start = case.ring_free + 50
    case.image(line_start, tag, 0)
    case.image(line_start + 300, tag, 1)
    for line in range(2, lines + 2):
        case.image(first_fire + 512 * (line - 2) - 200, tag, line)
    job_at = max(case.ring_free, line_start + 700)
    for bar in range(4):
        case.write(bar_address(bar, BAR_CTRL), 3, at=job_at)
    if case.ring_free > first_fire - 300:
        raise CaseError("workload setup runs into the first fire")

    planner = Planner(case, first_fire + 512 * (lines + 6))
    correction = [model.along_correction(trims[b], 0) for b in range(4)]
    fire_counts = {}

    def fire_of(row, line):
        bar = row // 2
        target = (origin[bar] + (row & 1) * 256 + 512 * line + correction[bar]) & MASK32
        return planner.first_reach(target, 2)

    def next_line_after(row, cycle):
        line = 0
        while fire_of(row, line) <= cycle:
            line += 1
        return line

    def stamp_at(cycle):
        return planner.position[min(cycle, len(planner.position) - 1)] & 0x3FFFFFF

    offsets = list(range(129, 59, -1))
    cycle = first_fire + 512 * 2
    offset_index = 0
    last_handshake = cycle - 600
    bursts_done = 0
    while offset_index < len(offsets) and cycle < first_fire + 512 * (lines - 2):
        # a burst of four records every eight lines
        if offset_index and offset_index % 12 == 0 and bursts_done < offset_index // 12:
            bursts_done += 1
            start = max(cycle, last_handshake + 160)
            for bar in range(4):
                stamp = stamp_at(start)
                state = estimator.bars[bar]
                z_lateral = state.x[3] + rng.choice([-900, 700, 1300, -1500])
                z_along = choose_along(estimator, bar, stamp, z_lateral, trims[bar], 4, keep_lateral=False)
                estimator.update(bar, z_along, z_lateral, stamp)
                correction[bar] = model.along_correction(trims[bar], estimator.bars[bar].x[0])
                word = model.pack_record(bar, z_along, z_lateral, stamp)
                case.mark(word, start, MARK_BURST if bar else 0)
            last_handshake = start + 4 * MARK_BUSY[1]
            cycle = last_handshake + 200
            continue

        k = offsets[offset_index]
        earliest = max(last_handshake + MARK_BUSY[1] + 12, cycle)
        choices = []
        for bar in range(4):
            line = next_line_after(2 * bar, earliest + k + 24)
            choices.append((fire_of(2 * bar, line), bar, line))
        _, bar, line = min(choices)
        row = 2 * bar
        stamp = stamp_at(earliest)
        state = estimator.bars[bar]
        z_lateral = state.x[3]
        trial = copy.deepcopy(estimator)
        z_along = choose_along(trial, bar, stamp, z_lateral, trims[bar], -6)
        estimator.update(bar, z_along, z_lateral, stamp)
        correction[bar] = model.along_correction(trims[bar], estimator.bars[bar].x[0])
        new_fire = fire_of(row, line)
        present = new_fire - k - 2
        if present < earliest:
            raise CaseError("latency mark placed too early")
        word = model.pack_record(bar, z_along, z_lateral, stamp)
        entry = case.mark(word, present, MARK_LATENCY)
        case.latency_fires[(row, line)] = entry["index"]
        last_handshake = present + 2
        cycle = present + 20
        offset_index += 1

    # final readback of every bar's state and the counters
    readback_at = encoder_stop + 1200
    case.read(MARK_COUNT, at=readback_at)
    case.read(EST_STATUS, mask=0xFFFF0001)
    for bar in range(4):
        state_readback(case, bar)
        case.read(bar_address(bar, CORRECTION))
        case.read(bar_address(bar, LATERAL))
        case.read(bar_address(bar, ROW_LATE[0]))
        case.read(bar_address(bar, ROW_LATE[1]))
    case.read(IMG_STATUS)
    case.end = case.ring_free + 20
    return case


CASES = {
    "workload": workload,
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                       "cases"))
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    os.makedirs(arguments.out, exist_ok=True)
    command = "python3 model/gen_cases.py " + " ".join(arguments.cases)
    for name in names:
        case = CASES[name]()
        path, early, late, entries = write_case(case, arguments.out, command.strip())
        counts = {}
        for entry in entries:
            counts[entry["op"]] = counts.get(entry["op"], 0) + 1
        print(f"{path}: {len(entries)} entries, end {case.end}, fires {counts.get(FIRE, 0)}, "
              f"transfers {counts.get(TRANSFER, 0)}, marks {len(case.marks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

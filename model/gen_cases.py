#!/usr/bin/env python3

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
CHOICE = 0x0A
STEPS = 0x0B
END = 0xFE

# ring entry kinds and flags
ACCESS = 0
RAW = 1
FLAG_MAY_SKIP = 0x01
FLAG_CHECK = 0x02
FLAG_ALT = 0x04
FLAG_NO_WAIT = 0x08
FLAG_MUST_SKIP = 0x10
FLAG_AFTER_RESET = 0x20
FLAG_MAYBE = 0x40
FLAG_COUNTED = 0x80

# mark entry flags
MARK_BURST = 0x01
MARK_LATENCY = 0x02
MARK_MAY_DROP = 0x04
MARK_AFTER_RESET = 0x08

# fire entry flags
FIRE_ALT = 0x01
FIRE_LATENCY = 0x02
FIRE_OPTIONAL = 0x04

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
CHECK_ACCEPTED_AFTER = 5
CHECK_FIRE_COUNT = 6
CHECK_CUT_READS = 7

# open delays, early and late, in clk_line cycles
RING_EFFECT = (26, 105)
RING_READ_EARLIEST = 15  # a read is taken once byte 3 is in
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


# BENCH CLOCKS
# The testbench starts each clock at a fixed phase, so a case can place an event between two given edges of another
# clock. Times are in ps; each clock's first rising edge and period.
CLOCK_PS = {"line": (6510, 13020), "cam": (11100, 16000), "img": (7700, 12000), "ring": (25300, 40000)}
CLOCK_CODE = {"line": 1, "cam": 2, "img": 3, "ring": 4}


def edge_after(clock, time, falling=False):
    """The first rising (or falling) edge of a clock strictly after a time."""
    first, period = CLOCK_PS[clock]
    if falling:
        first += period // 2
    if time < first:
        return first
    return first + ((time - first) // period + 1) * period


def cycle_at(time):
    """The testbench's cycle count at a time: the clk_line rising edges up to it."""
    first, period = CLOCK_PS["line"]
    return 0 if time < first else (time - first) // period + 1


def line_edge(cycle):
    first, period = CLOCK_PS["line"]
    return first + (cycle - 1) * period


def offer_time(clock, due):
    """When a bench driver that is waiting for cycle due starts its transfer: at the second falling edge of its clock
    from the first one at which the count has reached due."""
    time = edge_after(clock, line_edge(due) - 1, falling=True)
    return edge_after(clock, time, falling=True)


def bar_write_cycle(due):
    """The cycle in which a ring write due at cycle due acts in a bar whose clock runs. The request rises 340 ns after
    the frame starts, and the bar takes the write in the third cycle after the first clk_line edge that sees it; both
    were measured on this bench."""
    request = offer_time("ring", due) + 340000
    return cycle_at(edge_after("line", request)) + 3


def reset_edges(clock, due, time):
    """Edge count and offset that make a reset due at cycle due fall at a given later time."""
    edges = 0
    start = line_edge(due)
    while edge_after(clock, start) < time:
        start = edge_after(clock, start)
        edges += 1
    return edges, time - start


class CaseError(Exception):
    pass


class Case:
    """A schedule of bench entries in clk_line cycles."""

    def __init__(self, name, description, power_on=True):
        self.name = name
        self.description = description
        self.pins = []
        self.pin_state = 0
        self.runs = []
        self.fire_windows = []
        self.align = False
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
        self.line_resets = [(0, self.power_on)] if power_on else []
        if power_on:
            self.entries.append({"op": RESET, "cycle": 0, "mask": 0xF, "length_ns": POWER_ON_NS, "clock": 0,
                                 "offset_ps": 0, "anchor": 0, "anchor_index": 0, "edges": 0})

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

    def encoder_run(self, start, count, interval=1, forward=True):
        """Steps that the testbench expands itself, for runs too long to list."""
        self.runs.append({"cycle": int(start), "count": count, "interval": interval, "forward": forward,
                          "pins": self.pin_state})
        order = FORWARD if forward else FORWARD[::-1]
        position = order.index(self.pin_state) if self.pin_state in order else 0
        self.pin_state = order[(position + count) % 4]
        return int(start) + count * interval

    def all_pins(self):
        pins = list(self.pins)
        for run in self.runs:
            order = FORWARD if run["forward"] else FORWARD[::-1]
            position = order.index(run["pins"]) if run["pins"] in order else 0
            for index in range(run["count"]):
                position = (position + 1) % 4
                pins.append((run["cycle"] + index * run["interval"], order[position]))
        return sorted(pins)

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

    def image(self, at, tag, line, beats=128, last=127, first=0, after_reset=False):
        entry = {"op": IMAGE, "cycle": int(at), "tag": tag, "line": line, "beats": beats, "last": last,
                 "first": first, "after_reset": after_reset}
        self.images.append(entry)
        self.entries.append(entry)
        return entry

    # RESETS

    def reset(self, at, mask, length_ns, clock=0, offset_ps=0, anchor=0, anchor_index=0, edges=0):
        entry = {"op": RESET, "cycle": int(at), "mask": mask, "length_ns": length_ns, "clock": clock,
                 "offset_ps": offset_ps, "anchor": anchor, "anchor_index": anchor_index, "edges": edges}
        self.resets.append(entry)
        self.entries.append(entry)
        if mask & RESET_LINE:
            self.line_resets.append((int(at), int(at) + int(ns_to_cycles(length_ns)) + 6))
        return entry

    def anchored_reset(self, model_cycle, mask, length_ns, anchor, anchor_index, clock, edges, offset_ps, due):
        """A reset placed by the bench after an event; the model takes it at model_cycle."""
        entry = self.reset(due, 0, length_ns, clock=clock, offset_ps=offset_ps, anchor=anchor,
                           anchor_index=anchor_index, edges=edges)
        entry["mask"] = mask
        entry["model_cycle"] = int(model_cycle)
        if mask & RESET_LINE:
            self.line_resets.append((int(model_cycle), int(model_cycle) + int(ns_to_cycles(length_ns)) + 6))
        return entry

    def check(self, at, kind, value=0):
        self.entries.append({"op": CHECK, "cycle": int(at), "kind": kind, "value": value})


# PLANNING

class Planner:
    """Fire cycles from the model's position trace, for placing marks before the full runs."""

    def __init__(self, case, end):
        engine = model.Engine(model.EARLY)
        engine.pins = case.all_pins()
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

def schedule(case, timing, late, read_effect=None):
    engine = model.Engine(timing)
    engine.pins = case.all_pins()
    for start, stop in case.line_resets:
        engine.line_reset_window(max(start, 1), stop - start + (4 if late else 1))
    effect = RING_EFFECT[1] if late else RING_EFFECT[0]
    if read_effect is None:
        read_effect = effect
    dma_free = 0
    for entry in sorted(case.entries, key=lambda e: e["cycle"]):
        op = entry["op"]
        if op == RING and entry["kind"] == ACCESS and not entry["flags"] & FLAG_MUST_SKIP:
            if entry["flags"] & FLAG_MAYBE:
                # an access cut by a reset: it lands in the early run and is lost in the late one
                if not late:
                    engine.write(after_line_resets(case, entry["cycle"] + effect), entry["address"], entry["data"])
            elif entry["write"]:
                engine.write(entry["cycle"] + effect, entry["address"], entry["data"])
            else:
                engine.read(entry["cycle"] + read_effect, entry["address"], id(entry))
        elif op == IMAGE:
            # the DMA sends its lines one after another
            arrival = max(entry["cycle"], dma_free)
            if entry.get("after_reset"):
                arrival = max(arrival, next_release(case, entry["cycle"]))
            engine.image_line(arrival, entry["tag"], entry["line"], entry["beats"], entry["last"],
                              interval=model_interval(), first=entry["first"])
            dma_free = arrival + int(model_interval() * (entry["beats"] - entry["first"])) + 2
        elif op == RESET and entry["mask"] & RESET_IMG:
            delay = 3 if late else 0
            at = entry.get("model_cycle", entry["cycle"])
            engine.clear_image_fifo(at + delay, at + 1)
    previous = None
    for entry in case.marks:
        if entry.get("skip") or entry.get("lost") or (late and entry.get("maybe")):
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


def next_release(case, cycle):
    ends = [r.get("model_cycle", r["cycle"]) + int(ns_to_cycles(r["length_ns"])) + 2 for r in case.resets
            if r.get("model_cycle", r["cycle"]) >= cycle]
    return min(ends) if ends else cycle


def after_line_resets(case, cycle):
    for start, stop in case.line_resets:
        if start <= cycle <= stop + 6:
            return stop + 7
    return cycle


def model_interval():
    return IMG_PERIOD_NS / LINE_PERIOD_NS


def evaluate(case):
    """Runs the model with every open delay short and again with every one long; where the two differ the
    testbench accepts either result."""
    early = schedule(case, model.EARLY, False)
    late = schedule(case, model.LATE, True)
    entries = []

    # fires counted in a window instead of listed
    for row, start, stop in case.fire_windows:
        counts = [sum(1 for r, cycle in run.fire_log if r == row and start <= cycle <= stop) for run in (early, late)]
        if counts[0] != counts[1]:
            raise CaseError(f"{case.name}: row {row} fires {counts[0]} early and {counts[1]} late in its window")
        entries.append({"op": CHECK, "cycle": stop, "kind": CHECK_FIRE_COUNT,
                        "value": (row << 56) | (start << 24) | counts[0]})

    def counted(row, cycle):
        return any(r == row and start <= cycle <= stop for r, start, stop in case.fire_windows)

    if case.align:
        entries += aligned_entries(case, early, late, counted)
        return early, late, entries + read_entries(case, early, late)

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

    return early, late, entries + read_entries(case, early, late)


def read_entries(case, early, late):
    """Register reads take the early and late values; a read may also list choices, written as entries."""
    entries = []
    rings = [e for e in case.entries if e["op"] == RING]
    for entry in case.reads:
        key = id(entry)
        if key not in early.reads or key not in late.reads:
            entry["expect"] = 0
            entry["alt"] = 0
            entry["flags"] &= ~FLAG_CHECK
            continue
        entry["expect"] = early.reads[key]
        entry["alt"] = late.reads[key]
        if "value" in entry:
            # an outcome that rests on exact bench timing, which the model's open delays cannot give
            entry["expect"] = entry["alt"] = entry["value"]
        if (entry["expect"] ^ entry["alt"]) & entry["mask"]:
            entry["flags"] |= FLAG_ALT
        index = rings.index(entry) if entry.get("choices") or entry.get("range") else None
        for value in sorted(set(entry.get("choices", ()))):
            entries.append({"op": CHOICE, "cycle": index, "low": value & MASK32, "high": 0, "range": False})
        if entry.get("range"):
            low = min(entry["expect"], entry["alt"]) & entry["mask"]
            high = max(entry["expect"], entry["alt"]) & entry["mask"]
            entries.append({"op": CHOICE, "cycle": index, "low": low, "high": high, "range": True})
    return entries


def pair_up(first, second, tolerance):
    """Matches two sorted lists of cycles; what finds no partner within the tolerance stands alone."""
    pairs = []
    i = j = 0
    while i < len(first) or j < len(second):
        if i < len(first) and j < len(second) and abs(first[i] - second[j]) <= tolerance:
            pairs.append((first[i], second[j]))
            i += 1
            j += 1
        elif j >= len(second) or (i < len(first) and first[i] < second[j]):
            pairs.append((first[i], None))
            i += 1
        else:
            pairs.append((None, second[j]))
            j += 1
    return pairs


def aligned_entries(case, early, late, counted):
    """Fires and lines that one run has and the other has not are optional for the testbench."""
    entries = []
    for row in range(8):
        first = [c for r, c in early.fire_log if r == row and c < case.end - 4 and not counted(row, c)]
        second = [c for r, c in late.fire_log if r == row and c < case.end - 4 and not counted(row, c)]
        for a, b in pair_up(first, second, 100):
            flags = FIRE_ALT if a is not None and b is not None and a != b else 0
            if a is None or b is None:
                flags |= FIRE_OPTIONAL
            cycle = a if a is not None else b
            entries.append({"op": FIRE, "cycle": cycle, "row": row, "flags": flags, "mark": 0,
                            "alt": b if b is not None else cycle})
        first = [x for x in early.transfer_log if x["row"] == row and x["start"] < case.end - 140]
        second = [x for x in late.transfer_log if x["row"] == row and x["start"] < case.end - 140]
        starts = pair_up([x["start"] for x in first], [x["start"] for x in second], 100)
        i = j = 0
        for a, b in starts:
            one = first[i] if a is not None else None
            two = second[j] if b is not None else None
            i += a is not None
            j += b is not None
            if one is not None and two is not None and one["kind"] != two["kind"]:
                raise CaseError(f"{case.name}: row {row} transfer at {one['start']} kind differs")
            base = one or two
            low = min(x["start"] for x in (one, two) if x is not None) - 2
            high = max(x["start"] for x in (one, two) if x is not None) + 2
            entries.append({"op": TRANSFER, "cycle": base["start"], "row": row, "kind": base["kind"],
                            "checksum": base["checksum"], "alt": (two or one)["checksum"], "low": low, "high": high,
                            "line": base["line"], "complete": base["complete"],
                            "optional": one is None or two is None})
    return entries


# OUTPUT

def encode(entry):
    op = entry["op"]
    a = b = c = 0
    if op == PIN:
        a = entry["value"]
    elif op == STEPS:
        a = entry["count"]
        b = entry["interval"]
        c = (int(entry["forward"]) << 8) | entry["pins"]
    elif op == CHOICE:
        a = entry["low"]
        b = (int(entry["range"]) << 32) | entry["high"]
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
        b = (int(entry["after_reset"]) << 32) | entry["first"]
    elif op == RESET:
        a = (entry["anchor"] << 56) | (entry["anchor_index"] << 32) | entry["mask"]
        b = int(round(entry["length_ns"] * 1000))
        c = (entry["edges"] << 48) | (entry["clock"] << 40) | entry["offset_ps"]
    elif op == FIRE:
        a = (entry["row"] << 56) | (entry["flags"] << 48) | (entry["mark"] << 32) | entry["alt"]
    elif op == TRANSFER:
        kind = 1 if entry["kind"] == "job" else 0
        a = (entry["row"] << 56) | (int(entry.get("optional", False)) << 50) | (kind << 48) | (entry["line"] << 16) | \
            int(entry["complete"])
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
    entries += [dict(run, op=STEPS) for run in case.runs]
    entries += [e for e in case.entries if e["op"] != MARK or not e.get("skip")]
    entries += expected
    entries.append({"op": END, "cycle": case.end})
    order = {PIN: 0, STEPS: 0, RESET: 1, RING: 2, MARK: 3, IMAGE: 4, CHECK: 5, NOTE: 6, FIRE: 7, TRANSFER: 8,
             CHOICE: 9, END: 10}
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


def ring():
    """Register map, hop count and acknowledge rules, and the node as a wire in ring reset."""
    case = Case("ring", "register map, hop and acknowledge rules, pass-through in ring reset")

    # reset values, and beats dropped in RESYNC
    case.image(case.ring_free, 0x7000, 0, beats=24, last=0xFFFF)
    for address in (ID, POSITION, ENC_ILLEGAL, OVERDUE_LIMIT, MARK_COUNT, IMG_NEXT_LINE, GATE_STATUS):
        case.read(address)
    case.read(IMG_STATUS, mask=0x00FFFF01)
    for bar in (0, 3):
        for offset in range(0, 0x40, 4):
            case.read(bar_address(bar, offset))
    for address in range(EST_BASE, EST_BASE + 0x1C, 4):
        case.read(address)
    for index in range(15):
        case.read(state_address(1, index))

    # read and write patterns, with sign extension of signed fields
    patterns = [
        (OVERDUE_LIMIT, 0xFFFF0321), (IMG_NEXT_LINE, 0xABCD1234),
        (bar_address(2, ORIGIN), 0xDEADBEEF), (bar_address(2, START_LINE), 0xFFFF8001),
        (bar_address(2, TRIM), 0x00008765), (bar_address(2, TRIM), 0x12340123),
        (bar_address(2, ROW_OFFSET[0]), 0xFFFFABCD), (bar_address(2, ROW_OFFSET[1]), 0x00001111),
        (bar_address(2, ROW_LAT_TRIM[0]), 0xFFFFFE00), (bar_address(2, ROW_LAT_TRIM[1]), 0x000001FF),
        (bar_address(1, BAR_CTRL), 0xFFFFFFFE), (bar_address(1, BAR_CTRL), 0x00000000),
        (EST_BASE + 0x00, 0x0001FFFF), (EST_BASE + 0x0C, 0x00000005), (EST_BASE + 0x10, 0x00012345),
        (EST_BASE + 0x14, 0x00000400),
        (state_address(1, 0), 0x00020000), (state_address(1, 3), 0xFFFFFFFF), (state_address(1, 4), 0x0001FFFF),
        (state_address(1, 13), 0x7FFC0007), (state_address(2, 7), 0x00000123),
    ]
    for address, value in patterns:
        case.write(address, value)
        case.read(address)
    case.read(state_address(1, 14))

    # read-only and unused addresses ignore writes
    for address in (ID, POSITION, MARK_COUNT, GATE_STATUS, bar_address(0, BAR_STATUS), bar_address(0, ROW_NEXT_LINE[0]),
                    bar_address(0, CORRECTION), bar_address(0, LATERAL), bar_address(0, FIRES), EST_STATUS,
                    state_address(0, 14), 0x0020, 0x0FFC, 0x1040, 0x1400, 0x201C, 0x2200, 0x3000, 0xFFFC):
        case.write(address, 0x5A5AA5A5)
        case.read(address)

    # hop count and acknowledge rules on frames for other nodes
    for hop, command in ((1, 0x00), (3, 0x01), (255, 0x00), (0, 0x80), (0, 0x81), (7, 0x80), (2, 0x7E)):
        case.ring(OVERDUE_LIMIT, 0x00000077, kind=RAW, hop=hop, command=command)
    case.read(OVERDUE_LIMIT)
    case.ring(ID, kind=ACCESS, command=0x5A)
    case.ring(OVERDUE_LIMIT, 0x00000444, kind=ACCESS, command=0x7F)
    case.read(OVERDUE_LIMIT)

    # a second frame while the first access may still be open: executed or passed on
    case.write(OVERDUE_LIMIT, 0x00000555, flags=FLAG_NO_WAIT, slot=0)
    case.read(ID, flags=FLAG_MAY_SKIP)
    case.write(bar_address(3, ORIGIN), 0x01020304, flags=FLAG_NO_WAIT, slot=0)
    case.read(bar_address(3, ORIGIN), flags=FLAG_MAY_SKIP)
    case.read(OVERDUE_LIMIT)
    case.read(bar_address(3, ORIGIN))

    # ring reset: frames pass as a wire and are not executed, a frame crossing the release stays whole
    reset_at = case.ring_free + 20
    case.reset(reset_at, RESET_RING, 1500.0)
    case.write(OVERDUE_LIMIT, 0x00000AAA, at=reset_at + 12, flags=FLAG_MAY_SKIP | FLAG_MUST_SKIP, slot=45)
    case.read(ID, flags=FLAG_MAY_SKIP | FLAG_MUST_SKIP, slot=30)
    release = reset_at + int(ns_to_cycles(1500.0))
    case.write(bar_address(0, TRIM), 0x00000066, at=release - 12, flags=FLAG_MAY_SKIP | FLAG_MUST_SKIP)
    case.read(ID, flags=FLAG_MAY_SKIP)
    case.read(OVERDUE_LIMIT)
    case.read(bar_address(0, TRIM))

    # a frame cut by the start of a ring reset is lost, and the next access is served
    entry = case.write(bar_address(1, ORIGIN), 0x00000099, flags=FLAG_MAY_SKIP)
    case.reset(entry["cycle"], RESET_RING, 200.0, clock=4, edges=3, offset_ps=7000, anchor=3,
               anchor_index=ring_index(case, entry))
    case.read(ID, at=entry["cycle"] + 160)
    case.read(bar_address(1, ORIGIN), mask=0)

    # dropped beats and the write that clears them
    line_at = case.ring_free + 10
    case.image(line_at, 0x7001, 5, beats=16, last=15)
    case.read(IMG_STATUS, at=line_at + 200)
    case.write(IMG_STATUS, 0)
    case.read(IMG_STATUS)
    case.write(IMG_NEXT_LINE, 0x0040)
    case.read(IMG_STATUS)
    case.read(IMG_NEXT_LINE)

    # every bit of the writer's line number, and a carry through it
    for value in (0x5A5A, 0xA5A5, 0x00FF):
        case.write(IMG_NEXT_LINE, value)
        case.read(IMG_NEXT_LINE)
    line_at = case.ring_free + 10
    case.image(line_at, 0x7002, 0x00FF, beats=1, last=0)
    case.read(IMG_NEXT_LINE, at=line_at + 60)
    case.write(IMG_NEXT_LINE, 0xFFFF)
    line_at = case.ring_free + 10
    case.image(line_at, 0x7003, 0xFFFF, beats=1, last=0)
    case.read(IMG_NEXT_LINE, at=line_at + 60)
    case.end = case.ring_free + 20
    return case


def ring_index(case, entry):
    return [e for e in case.entries if e["op"] == RING].index(entry)


def estimator_case():
    """Single records, each followed by the bar's state read back over the ring."""
    case = Case("estimator", "records one at a time with the state and covariance read back")
    parameters = {"q": [5000, 800, 60, 2500], "r_along": 150, "r_lateral": 400}
    initial = {
        0: {4: 900, 5: 120, 6: -40, 7: 15, 8: 700, 9: 30, 10: -8, 11: 300, 12: 20, 13: 1200, 0: 100, 1: 7},
        1: {4: 0, 13: 0},
        2: {4: 60000, 8: 50000, 13: 90000, 0: -2000, 3: 3000},
        3: {4: -300, 13: 500},
    }
    # straight after the reset the camera side holds no credit of its own: a burst waits for each update
    first = case.mark(model.pack_record(3, 50, -50, 0x100), 80)
    first["credit"] = case.power_on
    case.mark(model.pack_record(3, 60, -60, 0x200), 80, MARK_BURST)
    case.check(900, CHECK_HANDSHAKE_GAP, (40 << 32) | first["index"])
    case.ring_free = 700
    estimator_setup(case, parameters, initial)
    estimator = model.Estimator()
    apply_estimator(estimator, parameters, initial)
    case.write(bar_address(0, TRIM), 0x0010)
    # bar, z_along, z_lateral, stamp: elapsed lines, wrap of the stamp, saturation, tiny and negative S
    records = [
        (0, 300, -500, 0x0000100), (0, 420, -300, 0x0000100 + 512 * 700), (0, -900, 2500, 0x0000100 + 512 * 2200),
        (0, 5000, 7000, 0x0000100 + 512 * 2100), (1, 2000, -4000, 0x3FFFE00), (1, 100, 100, 0x0000400),
        (2, 131071, -131072, 0x1000000), (2, -131072, 131071, 0x1000000 + 512 * 40000), (3, 700, 900, 0x2000000),
        (3, -700, -900, 0x2000000 + 512 * 64000), (0, 0, 0, 0x3FFFFFF), (2, 12, -12, 0x1000000 + 512 * 90),
    ]
    cycle = case.ring_free + 20
    for bar, z_along, z_lateral, stamp in records:
        case.mark(model.pack_record(bar, z_along, z_lateral, stamp), cycle)
        case.read(EST_STATUS, at=cycle + 200, mask=0xFFFF0001)
        state_readback(case, bar)
        case.read(bar_address(bar, CORRECTION))
        case.read(bar_address(bar, LATERAL))
        if bar == 3 and stamp == 0x2000000:
            case.write(state_address(3, 13), 0xFFFFFF00)
            case.read(state_address(3, 14))
        cycle = case.ring_free + 20
    case.read(MARK_COUNT)
    case.end = case.ring_free + 20
    return case


def encoder_case():
    """Stop at full speed, deceleration, reversal, over speed, illegal steps, overdue freeze, position reads."""
    case = Case("encoder", "stop, deceleration, reversal, over speed, illegal steps and position read back")
    start = 1200
    cycle = case.encoder_steps(start, 48, 128)
    stop_at = cycle
    cycle += 2400
    for interval in (128, 128, 160, 200, 256, 320, 400, 512, 700, 1000, 1000, 400, 200, 128, 128):
        case.step(cycle)
        cycle += interval
    reverse_at = cycle
    cycle = case.encoder_steps(cycle, 10, 200, forward=False)
    cycle += 300
    cycle = case.encoder_steps(cycle, 24, 128)
    cycle = case.encoder_steps(cycle, 24, 64)
    cycle = case.encoder_steps(cycle, 12, 90)
    cycle = case.encoder_steps(cycle, 4, 128)
    illegal_at = cycle + 600
    pins = case.pin_state
    for count in range(3):
        case.set_pins(illegal_at + 40 * count, pins ^ 3)
        case.set_pins(illegal_at + 40 * count + 20, pins)
    cycle = illegal_at + 1800
    overdue_at = cycle
    cycle = case.encoder_steps(cycle + 300, 8, 128)
    cycle = case.encoder_steps(cycle, 10, 400)
    final = case.encoder_steps(cycle, 6, 128)

    planner = Planner(case, final + 6000)
    origin = planner.position[start + 2200]
    case.write(bar_address(0, ORIGIN), origin)
    case.write(bar_address(0, ROW_OFFSET[1]), 200)
    case.write(bar_address(0, BAR_CTRL), 1)
    case.read(POSITION, at=stop_at + 1000)
    case.read(POSITION)
    case.read(bar_address(0, FIRES), at=reverse_at - 300)
    case.read(POSITION, at=illegal_at - 300)
    case.read(ENC_ILLEGAL, at=illegal_at + 300)
    case.read(POSITION)
    case.write(ENC_ILLEGAL, 0x1234)
    case.read(ENC_ILLEGAL)
    case.write(OVERDUE_LIMIT, 300, at=overdue_at)
    case.read(OVERDUE_LIMIT)
    case.read(POSITION, at=final + 1000)
    case.read(bar_address(0, FIRES))
    case.read(bar_address(0, ROW_LATE[0]))
    case.read(bar_address(0, ROW_LATE[1]))
    case.read(bar_address(0, ROW_NEXT_LINE[0]))
    case.read(bar_address(0, BAR_STATUS), mask=0x3)
    case.end = case.ring_free + 20
    return case


def clamp_case():
    """A large negative correction at the start of a job, a restart with it in place, a large positive one."""
    case = Case("clamp", "large corrections at the start of a job: fires stay 384 units apart")
    start = 300
    final = case.encoder_steps(start, 4 * 30, 128)
    planner = Planner(case, final + 2000)
    case.write(EST_BASE + 0x10, 4)
    case.write(state_address(0, 4), 8192)
    case.write(state_address(0, 13), 1024)
    case.write(EST_BASE + 0x14, 1024)
    first = case.ring_free + 600
    origin = planner.position[first]
    case.write(bar_address(0, ORIGIN), origin)
    case.write(bar_address(0, ROW_OFFSET[1]), 100)
    case.write(bar_address(0, BAR_CTRL), 1)
    first_fire = planner.first_reach(origin, 2)

    # -410 units, about 50 cycles after the fire that it follows
    case.mark(model.pack_record(0, 820, 0, planner.position[first_fire] & 0x3FFFFFF), first_fire + 110)
    case.read(bar_address(0, CORRECTION), at=first_fire + 700)

    # stop between fires, move the origin ahead and start again with the correction in place
    stop_at = first_fire + 512 * 5 + 260
    case.write(bar_address(0, BAR_CTRL), 0, at=stop_at)
    restart = stop_at + 1000
    case.write(bar_address(0, ORIGIN), planner.position[restart + 600] + 410, at=restart)
    case.write(bar_address(0, BAR_CTRL), 1)

    # a large positive correction is applied at once
    later = restart + 600 + 512 * 4 + 160
    case.mark(model.pack_record(0, -1200, 0, planner.position[later] & 0x3FFFFFF), later)
    case.read(bar_address(0, CORRECTION), at=later + 600)
    case.read(bar_address(0, FIRES), at=final + 600)
    case.end = case.ring_free + 20
    return case


def configure_bar(case, bar, origin, row_offsets=(0, 0), start_line=0, trim=0, lateral=(0, 0)):
    case.write(bar_address(bar, ORIGIN), origin)
    if start_line:
        case.write(bar_address(bar, START_LINE), start_line)
    if trim:
        case.write(bar_address(bar, TRIM), trim & 0xFFFF)
    for row in range(2):
        if row_offsets[row]:
            case.write(bar_address(bar, ROW_OFFSET[row]), row_offsets[row])
        if lateral[row]:
            case.write(bar_address(bar, ROW_LAT_TRIM[row]), lateral[row] & 0x3FF)


def alternatives(entries):
    return sum(1 for e in entries if e["op"] == FIRE and e["flags"] == FIRE_ALT) + \
        sum(1 for e in entries if e["op"] == TRANSFER and e["checksum"] != e["alt"])


def bars_case():
    """Stream before a bar's job, a bar stopped while the stream goes on, IMG_EN off drops its beats."""
    case = Case("bars", "stream before a job, a bar stopped and restarted while the others print")
    start = 300
    lines = 30
    final = case.encoder_steps(start, 4 * (lines + 12), 128)
    planner = Planner(case, final + 2000)
    tag = 0x6201
    # line numbers wrap through 0xFFFF during the run; bar 3's lateral trims need the -511..511 clamp
    base = 0xFFF8
    case.write(IMG_NEXT_LINE, base)
    first_fire = 5600
    origins = {}
    for bar in range(4):
        origins[bar] = planner.position[first_fire + 128 * bar]
    lateral = {0: (0, 0), 2: (2, -2), 3: (-512, 511)}
    for bar in (0, 2, 3):
        configure_bar(case, bar, origins[bar], row_offsets=(0, 64), start_line=base, lateral=lateral[bar])
    case.write(bar_address(1, START_LINE), base)
    for bar in range(4):
        case.write(bar_address(bar, BAR_CTRL), 2)
    line_start = case.ring_free + 100
    for line in range(lines + 2):
        case.image(max(line_start, first_fire + 512 * (line - 2) + 200), tag, (base + line) & 0xFFFF)
    case.write(bar_address(0, BAR_CTRL), 3, at=line_start + 400)
    case.write(bar_address(2, BAR_CTRL), 3)
    case.write(bar_address(3, BAR_CTRL), 3)
    if case.ring_free > first_fire - 150:
        raise CaseError("bars: setup runs into the first fire")

    # bar 1 starts after six lines have streamed into its buffers with its job off
    job_one = first_fire + 512 * 5 + 300
    origin_one = planner.position[job_one + 700] - 128 * 0
    case.write(bar_address(1, ORIGIN), origin_one, at=job_one)
    case.write(bar_address(1, ROW_OFFSET[1]), 64)
    case.write(bar_address(1, BAR_CTRL), 3)

    # bar 2 stops while the stream goes on, then restarts on later lines
    stop_two = first_fire + 512 * 10 + 420
    case.write(bar_address(2, BAR_CTRL), 0, at=stop_two)
    case.read(IMG_STATUS, at=stop_two + 512 * 3)
    restart_line = 20
    restart = first_fire + 512 * (restart_line - 3) + 420
    case.write(bar_address(2, START_LINE), (base + restart_line) & 0xFFFF, at=restart)
    case.write(bar_address(2, ORIGIN), (origins[2] + 512 * restart_line) & MASK32)
    case.write(bar_address(2, BAR_CTRL), 2)
    case.write(bar_address(2, BAR_CTRL), 3)
    case.read(GATE_STATUS, at=final + 1500, mask=0x1E)
    for bar in range(4):
        case.read(bar_address(bar, FIRES))
        case.read(bar_address(bar, ROW_LATE[0]))
        case.read(bar_address(bar, ROW_NEXT_LINE[1]))
    for row in range(2):
        case.read(bar_address(2, ROW_LATE[row]))
        case.write(bar_address(2, ROW_LATE[row]), 0xFFFF)
        case.read(bar_address(2, ROW_LATE[0]))
        case.read(bar_address(2, ROW_LATE[1]))
    case.end = case.ring_free + 20
    return case


def buffers_case():
    """A row at a 15-line delay with the DMA running ahead, then a late line and a short line."""
    case = Case("buffers", "15-line delay with the DMA ahead, a line that comes after its target, a short line")
    start = 300
    lines = 24
    final = case.encoder_steps(start, 4 * (2 * lines + 30), 128)
    planner = Planner(case, final + 2000)
    tag = 0x6301
    case.write(IMG_NEXT_LINE, 0)
    case.write(bar_address(0, BAR_CTRL), 2)
    dma_at = case.ring_free + 50
    for line in range(lines + 16):
        case.image(dma_at, tag, line)
    first_fire = dma_at + 2600
    case.write(bar_address(0, ORIGIN), planner.position[first_fire], at=dma_at + 100)
    case.write(bar_address(0, ROW_OFFSET[1]), 15 * 512 - 200)
    case.write(bar_address(0, BAR_CTRL), 3, at=dma_at + 1600)
    case.check(first_fire + 512 * 4, CHECK_IMG_READY_LOW)
    case.read(bar_address(0, ROW_NEXT_LINE[1]), at=first_fire + 512 * 10)
    phase_two = first_fire + 512 * (lines + 16) + 300
    case.write(bar_address(0, BAR_CTRL), 0, at=phase_two)
    case.read(bar_address(0, ROW_LATE[0]))
    case.read(bar_address(0, ROW_LATE[1]))

    # bar 2 one line behind the stream; line 52 comes after its target and line 53 ends at its first beat,
    # so that the DMA catches up
    base = phase_two + 1000
    first_line = lines + 16
    case.write(bar_address(2, START_LINE), first_line, at=base - 600)
    case.write(bar_address(2, ORIGIN), planner.position[base + 1000] - 0)
    case.write(bar_address(2, ROW_OFFSET[1]), 96)
    case.write(bar_address(2, BAR_CTRL), 2)
    previous = 0
    for index in range(lines):
        line = first_line + index
        due = max(base + 1000 + 512 * (index - 1) - 650, base - 300 + 300 * min(index, 2))
        if index == 12:
            due += 720
        due = max(due, previous + 1)
        if index == 13:
            case.image(due, tag, line, beats=1, last=0)
        else:
            case.image(due, tag, line)
        previous = due
    case.write(bar_address(2, BAR_CTRL), 3, at=base + 600)
    case.read(IMG_STATUS, at=base + 1000 + 512 * (lines + 1))
    case.read(IMG_NEXT_LINE)
    case.read(bar_address(2, ROW_LATE[0]))
    case.read(bar_address(2, ROW_LATE[1]))
    case.read(bar_address(2, ROW_NEXT_LINE[0]))
    case.end = case.ring_free + 20
    return case


def image_reset_case():
    """rst_img_n while the FIFO holds the end of line N and the start of N+1, and while the writer stalls on a line 16
    ahead of q."""
    case = Case("image_reset", "rst_img_n with the writer stalled on row 7 of line N, and on a line 16 ahead")
    start = 300
    lines = 44
    final = case.encoder_steps(start, 4 * (lines + 8), 128)
    planner = Planner(case, final + 2000)
    tag = 0x6601
    case.write(IMG_NEXT_LINE, 0)
    first_fire = 5200
    origin = planner.position[first_fire]
    for bar in range(4):
        offsets = (16 * 2 * bar, 16 * (2 * bar + 1)) if bar < 3 else (96, 15 * 512 + 200)
        configure_bar(case, bar, origin, row_offsets=offsets)
        case.write(bar_address(bar, BAR_CTRL), 2)
    dma_start = case.ring_free + 40
    line_due = {0: dma_start, 1: dma_start + 400, 2: dma_start + 800}
    for line in range(3, lines):
        line_due[line] = first_fire + 512 * (line - 3) + 50
    victim = 24
    reset_at = first_fire + 512 * (victim - 2) + 200
    for line in range(lines):
        if line_due[line] <= reset_at or line >= victim + 2:
            case.image(line_due[line], tag, line)
    for bar in range(4):
        case.write(bar_address(bar, BAR_CTRL), 3, at=dma_start + 1200)
    if case.ring_free > first_fire - 200:
        raise CaseError("image_reset: setup runs into the first fire")
    case.reset(reset_at, RESET_IMG, 70.0)
    case.write(IMG_NEXT_LINE, victim + 2, at=reset_at + 20)
    case.read(IMG_STATUS, mask=0xFF000001)
    case.read(IMG_NEXT_LINE, at=reset_at + 512 * 4)
    for row in range(2):
        case.read(bar_address(3, ROW_LATE[row]), at=final + 500)
    case.read(bar_address(0, ROW_LATE[0]))

    # STALLED WRITER
    # Bar 0 holds lines 0x100 to 0x10F with its job off, and line 0x110 stalls the writer on row 0. After rst_img_n
    # the writer drops and counts every beat until IMG_NEXT_LINE is written, and the line sent after the write prints
    # from its own beat 0 at the job start. The origin lies far ahead, so no fire follows.
    for bar in range(4):
        case.write(bar_address(bar, BAR_CTRL), 0)
    first_line = 0x0100
    case.write(bar_address(0, START_LINE), first_line)
    case.write(bar_address(0, ORIGIN), (origin + 0x40000000) & MASK32)
    case.write(IMG_NEXT_LINE, first_line)
    case.write(bar_address(0, BAR_CTRL), 2)
    case.write(IMG_STATUS, 0)
    dma_at = case.ring_free + 20
    for index in range(17):
        case.image(dma_at, 0x6602, first_line + index)
    stall_at = dma_at + 16 * 128 * 4 + 300
    case.reset(stall_at, RESET_IMG, 70.0)
    case.image(stall_at + 4, 0x6603, 0, beats=300, last=0xFFFF)
    case.read(IMG_STATUS, at=stall_at + 300 * 4 + 100)
    case.write(IMG_NEXT_LINE, first_line)
    case.image(case.ring_free + 20, 0x6604, first_line)
    case.write(bar_address(0, BAR_CTRL), 3, at=case.ring_free + 700)
    case.read(bar_address(0, ROW_NEXT_LINE[0]), at=case.ring_free + 300)
    case.read(bar_address(0, ROW_LATE[0]))
    case.end = case.ring_free + 20
    case.victim = victim
    return case


def camera_reset_case():
    """rst_cam_n during an update and with an empty FIFO; one credit afterwards and the latency bound kept."""
    case = Case("camera_reset", "rst_cam_n during an update and with the FIFO empty")
    start = 300
    lines = 34
    final = case.encoder_steps(start, 4 * (lines + 8), 128)
    planner = Planner(case, final + 2000)
    estimator_setup(case, WORKLOAD_PARAMETERS, {b: WORKLOAD_INITIAL[b] for b in (0, 1)})
    estimator = model.Estimator()
    apply_estimator(estimator, WORKLOAD_PARAMETERS, {b: WORKLOAD_INITIAL[b] for b in (0, 1)})
    first_fire = case.ring_free + 800
    origin = planner.position[first_fire]
    configure_bar(case, 0, origin, row_offsets=(0, 256))
    case.write(bar_address(0, BAR_CTRL), 1)

    def stamp_at(cycle):
        return planner.position[cycle] & 0x3FFFFFF

    def record(bar, at, z_along, z_lateral, flags=0):
        stamp = stamp_at(at)
        estimator.update(bar, z_along, z_lateral, stamp)
        return case.mark(model.pack_record(bar, z_along, z_lateral, stamp), at, flags)

    # reset in the middle of an update: the update completes, one credit comes back
    at = first_fire + 200
    first = record(1, at, 300, 700)
    case.reset(at, RESET_CAM, 80.0, clock=1, edges=30, offset_ps=2000, anchor=1, anchor_index=first["index"])
    release = at + 2 + 30 + 8
    second = record(1, release, -200, 900)
    second["credit"] = at + 130
    record(1, release, 150, -400, MARK_BURST)
    case.check(release + 600, CHECK_HANDSHAKE_GAP, (40 << 32) | second["index"])
    case.check(release + 600, CHECK_ACCEPTED_AFTER, ((release + 1) << 32) | second["index"])
    state_readback(case, 1, at=release + 700)

    # with the FIFO empty: no stale record after any of these resets
    quiet = case.ring_free + 100
    case.read(MARK_COUNT, at=quiet)
    for offset in (0, 300, 700):
        case.reset(quiet + 150 + offset, RESET_CAM, 80.0)
    case.read(MARK_COUNT, at=quiet + 1200)
    case.read(EST_STATUS, mask=0xFFFF0001)
    case.read(bar_address(0, CORRECTION))

    # after a reset with the credit on the camera side, a burst still waits for each update
    case.reset(case.ring_free + 50, RESET_CAM, 80.0)
    burst = record(1, case.ring_free + 100, 120, -80)
    burst["credit"] = case.ring_free + 60
    record(1, case.ring_free + 100, -60, 40, MARK_BURST)
    case.check(case.ring_free + 600, CHECK_HANDSHAKE_GAP, (40 << 32) | burst["index"])
    case.read(MARK_COUNT, at=case.ring_free + 620)

    # latency marks afterwards still reload in time
    cycle = case.ring_free + 300
    trim = 0
    for k in range(128, 108, -2):
        fires = []
        line = 0
        while True:
            target = (origin + 512 * line + model.along_correction(trim, estimator.bars[0].x[0])) & MASK32
            fire = planner.first_reach(target, 2)
            if fire > cycle + k + 40:
                break
            line += 1
        stamp = stamp_at(cycle)
        z_along = choose_along(estimator, 0, stamp, estimator.bars[0].x[3], trim, -5)
        trial = copy.deepcopy(estimator)
        trial.update(0, z_along, estimator.bars[0].x[3], stamp)
        target = (origin + 512 * line + model.along_correction(trim, trial.bars[0].x[0])) & MASK32
        fire = planner.first_reach(target, 2)
        entry = record(0, fire - k - 2, z_along, estimator.bars[0].x[3], MARK_LATENCY)
        case.latency_fires[(0, line)] = entry["index"]
        cycle = fire + 300
    case.read(MARK_COUNT, at=cycle + 200)
    case.read(EST_STATUS, mask=0xFFFF0001)
    state_readback(case, 0)
    case.end = case.ring_free + 20
    return case


def bring_up(case, planner, first_fire, tag, lines, parameters, initial, line_due=None):
    """Estimator, bars 0 and 2 with jobs and images, and one image line per line period."""
    estimator_setup(case, parameters, initial)
    case.write(IMG_NEXT_LINE, 0)
    origin0 = planner.position[first_fire]
    origin2 = planner.position[first_fire + 256]
    configure_bar(case, 0, origin0, row_offsets=(0, 64), lateral=(2, -3))
    configure_bar(case, 2, origin2, row_offsets=(32, 0), trim=-9)
    case.write(bar_address(0, BAR_CTRL), 2)
    case.write(bar_address(2, BAR_CTRL), 2)
    early = case.ring_free + 20
    due = {0: early, 1: early + 450}
    for line in range(2, lines):
        due[line] = max(first_fire + 512 * (line - 1) - 650, due[line - 1] + 150)
    for line in range(lines):
        if line_due is None or line in line_due:
            case.image(due[line], tag, line)
    case.write(bar_address(0, BAR_CTRL), 3, at=early + 900)
    case.write(bar_address(2, BAR_CTRL), 3)
    if case.ring_free > first_fire - 150:
        raise CaseError(f"{case.name}: setup runs into the first fire")
    return due


def resets_case():
    """Each reset alone in mid-traffic at its minimum length, the four together, from a random start."""
    case = Case("resets", "each reset alone mid-traffic, an access in the first cycle after, all four together",
                power_on=False)
    line_reset = {"start": 0}
    first_reset = 150
    case.reset(first_reset, 0xF, 200.0)
    case.line_resets.append((first_reset, first_reset + 16 + 6))
    case.ring_free = first_reset + 60

    # encoder: stopped on state 00 around each line reset
    first_fire = 4100
    lines_one = 18
    event_line = first_fire + 512 * lines_one + 300
    cycle = case.encoder_steps(400, 4 * ((event_line - 700) // 512), 128)
    first_fire_two = event_line + 4300
    lines_two = 7
    event_all = first_fire_two + 512 * lines_two + 300
    cycle = case.encoder_steps(event_line + 400, 4 * ((event_all - event_line - 1100) // 512), 128)
    first_fire_three = event_all + 4300
    lines_three = 6
    final = case.encoder_steps(event_all + 400, 4 * ((first_fire_three - event_all + 512 * (lines_three + 1)) // 512),
                               128)
    case.reset(event_line, RESET_LINE, 200.0)
    case.reset(event_all, 0xF, 200.0)
    planner = Planner(case, final + 2000)

    parameters = {"q": [4000, 500, 30, 2000], "r_along": 120, "r_lateral": 250}
    initial = {1: {4: 300, 5: 20, 8: 150, 13: 600, 0: 40}}

    def records(start, stop, count):
        for index in range(count):
            at = start + index * (stop - start) // max(count, 1)
            stamp = planner.position[at] & 0x3FFFFFF
            case.mark(model.pack_record(1, 200 + 37 * index, -300 + 91 * index, stamp), at)

    # a burst straight after the first reset: one credit only
    first = case.mark(model.pack_record(3, 50, -50, 0x100), first_reset + 30)
    first["credit"] = first_reset + 22
    case.mark(model.pack_record(3, 60, -60, 0x200), first_reset + 30, MARK_BURST)
    case.check(first_reset + 800, CHECK_HANDSHAKE_GAP, (40 << 32) | first["index"])

    # bring-up from the random start
    due = bring_up(case, planner, first_fire, 0x7101, lines_one + 1, parameters, initial,
                   line_due=[line for line in range(lines_one + 1) if line not in (10,)])
    records(first_fire + 100, first_fire + 1200, 2)

    # rst_ring_n alone; a frame in the first cycle after it passes as a wire
    ring_event = first_fire + 512 * 2 + 200
    case.reset(ring_event, RESET_RING, 200.0)
    case.read(OVERDUE_LIMIT, at=ring_event - 8, flags=FLAG_MAY_SKIP | FLAG_MUST_SKIP | FLAG_AFTER_RESET, slot=60)
    case.read(ID)
    case.read(bar_address(2, ORIGIN))

    # rst_cam_n alone with no record in flight; a record in the first cycle after it
    cam_event = first_fire + 512 * 4 + 300
    case.reset(cam_event, RESET_CAM, 80.0)
    entry = case.mark(model.pack_record(1, 500, 600, planner.position[cam_event] & 0x3FFFFFF), cam_event - 20,
                      MARK_AFTER_RESET)
    entry["credit"] = cam_event + 7
    case.mark(model.pack_record(1, -500, 300, planner.position[cam_event] & 0x3FFFFFF), cam_event - 20, MARK_BURST)
    case.check(cam_event + 500, CHECK_HANDSHAKE_GAP, (40 << 32) | entry["index"])
    records(cam_event + 600, cam_event + 1300, 2)

    # rst_img_n alone in the middle of line 9: rows 0 to 3 of it are in, the rest never comes
    for item in case.images:
        if item["line"] == 9:
            item["beats"] = 64
            item["last"] = 0xFFFF
    img_event = due[9] + 380
    case.reset(img_event, RESET_IMG, 70.0)
    case.image(img_event - 10, 0x7171, 0, beats=16, last=15, after_reset=True)
    case.write(IMG_NEXT_LINE, 11, at=img_event + 120)
    case.read(IMG_STATUS, mask=0x00FFFF01)
    case.read(bar_address(0, ROW_LATE[0]), at=first_fire + 512 * 12)
    case.read(bar_address(2, ROW_LATE[1]))
    state_readback(case, 1)
    if case.ring_free > event_line - 100:
        raise CaseError("resets: first phase runs into the line reset")

    # rst_line_n alone mid-line, with a ring frame, a record and an image beat in the first cycle after it
    case.read(ID, at=event_line - 10, flags=FLAG_MAY_SKIP | FLAG_AFTER_RESET, slot=40)
    entry = case.mark(model.pack_record(1, 800, -800, 0x123), event_line - 10, MARK_AFTER_RESET)
    entry["credit"] = event_line + 17
    case.image(event_line - 10, 0x7272, 0, beats=16, last=15, after_reset=True)
    case.read(MARK_COUNT, at=event_line + 200)
    case.read(EST_STATUS, mask=0xFFFF0001)
    case.read(bar_address(0, BAR_CTRL))
    case.read(IMG_STATUS, mask=0x00FFFF01)
    bring_up(case, planner, first_fire_two, 0x7301, lines_two + 1, parameters, initial)
    records(first_fire_two + 100, first_fire_two + 2000, 3)
    state_readback(case, 1, at=first_fire_two + 512 * 4)

    # all four together, again with accesses in the first cycle after
    case.read(ID, at=event_all - 10, flags=FLAG_MAY_SKIP | FLAG_MUST_SKIP | FLAG_AFTER_RESET, slot=40)
    entry = case.mark(model.pack_record(1, -800, 800, 0x456), event_all - 10, MARK_AFTER_RESET)
    entry["credit"] = event_all + 17
    case.image(event_all - 10, 0x7474, 0, beats=16, last=15, after_reset=True)
    case.read(MARK_COUNT, at=event_all + 200)
    case.read(POSITION)
    bring_up(case, planner, first_fire_three, 0x7501, lines_three + 1, parameters, initial)
    records(first_fire_three + 100, first_fire_three + 1500, 2)
    case.read(MARK_COUNT, at=first_fire_three + 512 * (lines_three - 1))
    state_readback(case, 1)

    # rst_line_n alone with the credit on the camera side and room in the image FIFO. It falls 1 ns after a record is
    # offered, and the first beat of a line comes at the next falling edge of clk_img; both are taken only after the
    # reset, and the writer drops the line in RESYNC.
    event_ready = case.ring_free + 200
    offered = offer_time("cam", event_ready)
    fall = offered + 1000
    edges, offset = reset_edges("cam", event_ready, fall)
    case.anchored_reset(cycle_at(fall), RESET_LINE, 200.0, anchor=0, anchor_index=0, clock=CLOCK_CODE["cam"],
                        edges=edges, offset_ps=offset, due=event_ready)
    release = cycle_at(fall) + int(ns_to_cycles(200.0)) + 1
    entry = case.mark(model.pack_record(1, 300, -300, 0x789), event_ready)
    entry["credit"] = release + 4
    case.check(event_ready + 300, CHECK_ACCEPTED_AFTER, (release << 32) | entry["index"])
    line_due = event_ready
    while offer_time("img", line_due) < fall:
        line_due += 1
    case.image(line_due, 0x7676, 0, beats=16, last=15)
    case.ring_free = event_ready + 60
    case.read(MARK_COUNT, at=event_ready + 300)
    case.read(IMG_STATUS, mask=0x00FFFF01)
    case.end = case.ring_free + 20
    return case


def sweep_case():
    """Each reset asserted in each cycle of a record, an image beat and a ring access crossing."""
    case = Case("sweep", "resets swept over the cycles of a record, an image beat, a ring access and a ring read")
    start = 300
    tag = 0x7801
    image_points = 8
    lines = 4 + 2 * image_points
    first_fire = 3800
    final = case.encoder_steps(start, 4 * ((first_fire + 512 * (lines + 2)) // 512), 128)
    record_points = 13
    line_points = 11
    image_line_points = 5
    ring_points = 12
    ring_line_points = 8
    beats = 0

    # image beat against rst_img_n: row 0's 16 beats of line L, then the reset i edges of clk_img later
    planner = Planner(case, final + 100)
    case.write(IMG_NEXT_LINE, 0)
    configure_bar(case, 0, planner.position[first_fire], row_offsets=(0, 64))
    case.write(bar_address(0, BAR_CTRL), 2)
    due = {}
    for line in range(lines):
        due[line] = max(first_fire + 512 * (line - 1) - 650, case.ring_free + 20 + 400 * min(line, 2))
    for line in range(4):
        case.image(due[line], tag, line)
        beats += 128
    case.write(bar_address(0, BAR_CTRL), 3, at=due[0] + 560)
    for point in range(image_points):
        line = 4 + 2 * point
        case.image(due[line], tag, line, beats=16, last=0xFFFF)
        beats += 16
        case.anchored_reset(due[line] + 16 + point + 4, RESET_IMG, 70.0, anchor=2, anchor_index=beats, clock=3,
                            edges=point, offset_ps=3000, due=due[line])
        case.write(IMG_NEXT_LINE, line + 1, at=due[line] + 150)
        case.image(due[line + 1], tag, line + 1)
        beats += 128
    case.read(bar_address(0, ROW_LATE[1]), at=final + 600)
    case.write(bar_address(0, BAR_CTRL), 0)

    # record against rst_cam_n: processed or lost, never half; one credit afterwards
    parameters = {"q": [0, 0, 0, 0], "r_along": 200, "r_lateral": 300}
    estimator_setup(case, parameters, {})
    cycle = case.ring_free + 20
    for point in range(record_points):
        for index, value in ((0, 100 * point), (3, -50 * point), (4, 900), (13, 700)):
            case.write(state_address(1, index), value & MASK32, at=cycle)
        at = case.ring_free + 30
        entry = case.mark(model.pack_record(1, 400 + point, -600 - point, 0x10000 + point), at)
        entry["maybe"] = True
        case.anchored_reset(at + 8 + point, RESET_CAM, 80.0, anchor=1, anchor_index=entry["index"], clock=1,
                            edges=point, offset_ps=3000, due=at)
        case.read(state_address(1, 0), at=at + 300)
        case.read(state_address(1, 3))
        for index, value in ((0, 7), (3, 11), (4, 900), (13, 700)):
            case.write(state_address(1, index), value)
        burst = case.mark(model.pack_record(1, 300, 200, 0x20000 + point), case.ring_free + 20)
        case.mark(model.pack_record(1, -300, -200, 0x30000 + point), case.ring_free + 20, MARK_BURST)
        case.check(case.ring_free + 420, CHECK_HANDSHAKE_GAP, (40 << 32) | burst["index"])
        case.read(state_address(1, 0), at=case.ring_free + 430)
        cycle = case.ring_free + 20

    # ring write against rst_ring_n: the write lands or is lost, the ring goes on
    for point in range(ring_points):
        value = 0x00A00000 + point
        entry = case.write(bar_address(3, ORIGIN), value, at=cycle, flags=FLAG_MAY_SKIP | FLAG_MAYBE)
        case.reset(entry["cycle"], RESET_RING, 200.0, clock=4, edges=point, offset_ps=5000, anchor=3,
                   anchor_index=ring_index(case, entry))
        case.read(bar_address(3, ORIGIN), at=entry["cycle"] + 160)
        case.write(bar_address(3, ORIGIN), 0)
        cycle = case.ring_free + 10
    stops = []
    part_b = cycle + 300
    stops += [part_b + 700 * point for point in range(line_points)]
    part_d = part_b + 700 * line_points + 300
    stops += [part_d + 2200 * point for point in range(image_line_points)]
    part_f = part_d + 2200 * image_line_points + 300
    stops += [part_f + 500 * point for point in range(ring_line_points)]

    # record against rst_line_n: always lost, and the next record is taken
    for point in range(line_points):
        at = stops[point]
        entry = case.mark(model.pack_record(1, 500, 500, 0x40000 + point), at - 40)
        entry["lost"] = True
        case.anchored_reset(at, RESET_LINE, 200.0, anchor=1, anchor_index=entry["index"], clock=1,
                            edges=point, offset_ps=3000, due=at - 40)
        case.read(MARK_COUNT, at=at + 60)
        case.read(EST_STATUS, mask=0xFFFF0001)
        case.mark(model.pack_record(1, 500, 500, 0x50000 + point), at + 300)
        case.read(MARK_COUNT, at=at + 500)

    # image beat against rst_line_n: the next line after the reset is written and printed in its place
    for point in range(image_line_points):
        at = stops[line_points + point]
        line_tag = 0x7900 + point
        case.image(at - 120, line_tag, 0, beats=16, last=0xFFFF)
        beats += 16
        case.anchored_reset(at, RESET_LINE, 200.0, anchor=2, anchor_index=beats, clock=1, edges=2 * point,
                            offset_ps=3000, due=at - 120)
        case.write(IMG_NEXT_LINE, 0, at=at + 40)
        case.read(IMG_STATUS)
        case.write(bar_address(0, ORIGIN), 100000)
        case.write(bar_address(0, BAR_CTRL), 2)
        case.image(at + 500, line_tag, 0)
        case.image(at + 900, line_tag, 1)
        beats += 256
        case.write(bar_address(0, BAR_CTRL), 3, at=at + 1300)
        case.read(bar_address(0, ROW_LATE[0]), at=at + 2150)

    # ring write against rst_line_n: cleared, or taken after the reset ends
    for point in range(ring_line_points):
        at = stops[line_points + image_line_points + point]
        entry = case.write(bar_address(1, TRIM), 0x0100 + point, at=at - 3 * point - 25,
                           flags=FLAG_MAY_SKIP | FLAG_MAYBE)
        case.anchored_reset(at, RESET_LINE, 200.0, anchor=3, anchor_index=ring_index(case, entry), clock=4,
                            edges=point, offset_ps=5000, due=entry["cycle"])
        case.read(bar_address(1, TRIM), at=at + 150)

    # ring frame for this node whose byte 1 comes after rst_line_n has fallen: passed on with hop 255, never executed
    cycle = case.ring_free + 10
    for offset in (3000, 20000, 37000):
        for address, write in ((ID, False), (OVERDUE_LIMIT, True)):
            entry = case.ring(address, 0x0400 + offset // 1000, write=write, at=cycle,
                              flags=FLAG_MAY_SKIP | FLAG_MUST_SKIP)
            case.anchored_reset(entry["cycle"] + 7, RESET_LINE, 200.0, anchor=3, anchor_index=ring_index(case, entry),
                                clock=4, edges=0, offset_ps=offset, due=entry["cycle"])
            case.read(OVERDUE_LIMIT)
            cycle = case.ring_free + 10

    # ring write whose request the clk_line side has seen before rst_ring_n falls, 14 to 26 ns after the request
    # rises: it completes as a write
    for point, offset in enumerate((14000, 20000, 26000)):
        entry = case.write(OVERDUE_LIMIT, 0x1230 + point, at=cycle, flags=FLAG_MAY_SKIP)
        case.reset(entry["cycle"], RESET_RING, 200.0, clock=4, edges=8, offset_ps=offset, anchor=3,
                   anchor_index=ring_index(case, entry))
        case.read(OVERDUE_LIMIT, at=entry["cycle"] + 160)
        cycle = case.ring_free + 10

    # ring read of ID against rst_line_n: passed on, or acknowledged with the value
    # rst_line_n falls 10 to 430 ns after the clk_ring edge that takes byte 1. A read cut before its value is back
    # must leave as a frame this node did not execute, and no reply may carry another value. When the value is back
    # rests on the crossing delays, so each read may take either outcome. Those cut a ring cycle or more after byte 1
    # are counted, and at least three must land in each outcome, so that the sweep is seen to cross that point.
    # A frame that passes this node goes 1, 5, 9 or 13 idle cycles ahead of each read, so that a withdrawal that
    # rewrites bytes outside its own frame shows in it. Its bytes all have bit 7 set, and every other one is
    # acknowledged, which leaves it unchanged.
    data = 0xC33CA500
    ring_period = CLOCK_PS["ring"][1]
    for point in range(22):
        offset = 10000 + 20000 * point
        frame = [0, 0x5A, ID >> 8, ID & 0xFF] + list((data + point).to_bytes(4, "big"))
        passed, replied = model.cut_read_outcomes(frame, model.ID_VALUE)
        if passed[4:] in ([0] * 4, replied[4:]):
            raise CaseError("sweep: the data bytes of a cut read must differ from zeros and from ID")
        ahead = case.ring(0x8C8C, 0xA5C3E000 + point, at=cycle, kind=RAW, hop=0x86,
                          command=0xA4 if point % 2 == 0 else 0x24, flags=FLAG_NO_WAIT, slot=(0, 40, 52, 64)[point % 4])
        counted = FLAG_COUNTED if offset >= ring_period else 0
        entry = case.ring(ID, data + point, command=0x5A, at=cycle, flags=FLAG_MAY_SKIP | counted)
        start = max(offer_time("ring", ahead["cycle"]) + 9 * ring_period, offer_time("ring", entry["cycle"]))
        fall = start + 3 * ring_period // 2 + offset
        case.anchored_reset(cycle_at(fall), RESET_LINE, 200.0, anchor=3, anchor_index=ring_index(case, entry),
                            clock=CLOCK_CODE["ring"], edges=1, offset_ps=offset, due=entry["cycle"])
        case.read(ID)
        cycle = case.ring_free + 10
    case.check(case.ring_free, CHECK_CUT_READS, (3 << 32) | 3)
    case.end = case.ring_free + 20
    case.images_beats = beats
    return case


def timed(entry, at):
    if entry["cycle"] != at:
        raise CaseError(f"{entry['address']:#06x} due at {at} goes out at {entry['cycle']}")
    return entry


def estimator_outcomes(estimator, bar, record, access):
    """Copies of the estimator after an update that an access meets: before the record is taken, before each
    phase, or after the end."""
    results = []
    trial = copy.deepcopy(estimator)
    access(trial)
    trial.update(bar, *record)
    results.append(trial)
    for number in range(1, 11):
        trial = copy.deepcopy(estimator)
        trial.update(bar, *record, between=lambda phase, e=trial, n=number: phase == n and access(e))
        results.append(trial)
    trial = copy.deepcopy(estimator)
    trial.update(bar, *record)
    access(trial)
    results.append(trial)
    return results


def meetings_case():
    """Requests that meet on one register, state or port, fires past 16 bits of FIRES at over speed, and BAR_STATUS
    while lines wait."""
    case = Case("meetings", "accesses against updates, a slot against its transfer, stops against fires, waiting "
                "lines, IMG_EN against the writer and a transfer, 16,400 fires at over speed, IMG_EN set as a "
                "transfer ends on every bar, ROW0_LATE cleared against a late line, IMG_EN set during an old "
                "transfer and during a section, BAR_STATUS while lines wait")
    case.align = True

    # ESTIMATOR
    # No bar runs a job here; each trial uses its own bar, whose state the trial leaves open.
    parameters = {"q": [3000, 400, 30, 1500], "r_along": 200, "r_lateral": 300}
    covariance = {4: 900, 5: 40, 6: -20, 8: 600, 9: 25, 11: 300, 13: 1000}
    initial = {bar: dict(covariance) for bar in range(4)}
    estimator_setup(case, parameters, initial)
    estimator = model.Estimator()
    apply_estimator(estimator, parameters, initial)
    bank = 0x100

    def record(bar, values, at):
        case.mark(model.pack_record(bar, *values), at)
        estimator.update(bar, *values)

    def readback(bar, indexes, results, mask=MASK32):
        for index in indexes:
            entry = case.read(state_address(bar, index), mask=mask)
            entry["choices"] = [e.read(bank + 0x40 * bar + 4 * index) for e in results]

    # stamps for the bars whose trials need f above 0
    cycle = case.ring_free + 40
    for bar in (0, 2):
        record(bar, (100, -80, 0x0001000), cycle)
        cycle += 300
    case.ring_free = max(case.ring_free, cycle)

    # X0 written during its bar's update
    at = case.ring_free + 40
    values = (400, 250, 0x0002000)
    results = estimator_outcomes(estimator, 1, values, lambda e: e.write(bank + 0x40, 1500))
    case.mark(model.pack_record(1, *values), at)
    timed(case.write(state_address(1, 0), 1500, at=at - 10), at - 10)
    estimator = results[-1]
    readback(1, range(4), results)
    readback(1, [14], results)

    # P02, which phase 1 writes in place, written during an update with f above 0
    at = case.ring_free + 40
    values = (-300, 500, 0x0001000 + 512 * 180)
    results = estimator_outcomes(estimator, 2, values, lambda e: e.write(bank + 0x80 + 4 * 6, 2000))
    case.mark(model.pack_record(2, *values), at)
    timed(case.write(state_address(2, 6), 2000, at=at - 15), at - 15)
    estimator = results[-1]
    readback(2, range(15), results)

    # X0 and EST_STATUS read during an update
    at = case.ring_free + 40
    values = (600, -700, 0x0003000)
    snapshots = []
    estimator_outcomes(estimator, 3, values, lambda e: snapshots.append(e.read(bank + 0xC0)))
    count = estimator.updates
    case.mark(model.pack_record(3, *values), at)
    entry = timed(case.read(EST_STATUS, at=at - 5, mask=0xFFFF0007), at - 5)
    entry["choices"] = [count << 16, (count << 16) | (3 << 1) | 1, ((count + 1) & 0xFFFF) << 16]
    entry = case.read(state_address(3, 0))
    entry["choices"] = snapshots
    estimator.update(3, *values)

    # Q_OFFSET written during bar 0's update, and bar 3's X1 during it, which is exact
    at = case.ring_free + 40
    values = (200, 100, 0x0001000 + 512 * 300)
    results = estimator_outcomes(estimator, 0, values, lambda e: e.write(0x000, 6000))
    case.mark(model.pack_record(0, *values), at)
    timed(case.write(EST_BASE, 6000, at=at - 20), at - 20)
    case.write(state_address(3, 1), 777)
    readback(0, range(5), results)
    case.read(state_address(3, 0))
    case.read(state_address(3, 1))
    case.read(EST_BASE)

    # ENC_ILLEGAL cleared while illegal steps come every cycle; the count lies between the early and late ends
    start = case.ring_free + 40
    for index in range(400):
        case.set_pins(start + index, 3 if index % 2 == 0 else 0)
    timed(case.write(ENC_ILLEGAL, 0, at=start + 150), start + 150)
    entry = case.read(ENC_ILLEGAL, at=start + 420)
    entry["range"] = True

    # a line reset clears the open state before the bars run
    reset_one = case.ring_free + 40
    case.reset(reset_one, RESET_LINE, 200.0)
    case.ring_free = reset_one + 60

    # BARS
    # bar 0 prints with lines that arrive close to their transfers; bar 1 holds its buffers until the writer
    # stalls; bar 2 stops near its fires; bar 3 fires during its job-start line, then a line reset
    phase_b = case.ring_free
    first_fire = phase_b + 3200
    lines = 22
    steps_end = case.encoder_steps(phase_b + 100, 4 * ((first_fire - phase_b) // 512 + lines + 8), 128)
    planner = Planner(case, steps_end + 500)
    origin0 = planner.position[first_fire]
    origin2 = planner.position[first_fire + 200]

    case.write(IMG_NEXT_LINE, 0)
    case.write(bar_address(0, ORIGIN), origin0)
    case.write(bar_address(0, BAR_CTRL), 2)
    case.write(bar_address(1, BAR_CTRL), 2)
    case.write(bar_address(2, ORIGIN), origin2)
    case.write(bar_address(2, ROW_OFFSET[1]), 30)
    case.write(bar_address(2, BAR_CTRL), 1)
    tag = 0x7A01
    line_at = case.ring_free + 20
    case.image(line_at, tag, 0)
    case.image(line_at + 250, tag, 1)
    case.write(bar_address(0, BAR_CTRL), 3, at=line_at + 600)
    if case.ring_free > first_fire - 300:
        raise CaseError("meetings: bar setup runs into the first fire")

    def fire_of(origin, line):
        return planner.first_reach((origin + 512 * line) & MASK32, 2)

    def timed_write(address, data, at, **keywords):
        return timed(case.write(address, data, at=at, **keywords), at)

    # line n + 1 goes out with fire n; lines 4 to 9 arrive 60 to 0 cycles before it
    close = {4: 60, 5: 45, 6: 30, 7: 20, 8: 10, 9: 0}
    for line in range(2, lines):
        case.image(fire_of(origin0, line - 1) - close.get(line, 250), tag, line)

    # bar 2 stopped 45 cycles before a fire, restarted, and stopped 25 cycles before one; its odd row fires
    # 30 cycles later than the even one
    stop = fire_of(origin2, 5) - 45
    timed_write(bar_address(2, BAR_CTRL), 0, stop)
    restart = stop + 600
    origin2 = planner.position[restart + 500]
    timed_write(bar_address(2, ORIGIN), origin2, restart)
    case.write(bar_address(2, BAR_CTRL), 1)
    timed_write(bar_address(2, BAR_CTRL), 0, fire_of(origin2, 3) - 25)
    case.read(bar_address(2, FIRES))
    case.read(bar_address(2, ROW_NEXT_LINE[0]))
    case.read(bar_address(2, ROW_LATE[1]))

    # the writer stalls on line 16 for bar 1, until its IMG_EN is cleared
    stall = fire_of(origin0, 15) - 250
    timed_write(bar_address(1, BAR_CTRL), 0, stall + 150)
    case.read(bar_address(1, ROW_NEXT_LINE[0]))
    for row in range(2):
        entry = case.read(bar_address(0, ROW_LATE[row]), at=fire_of(origin0, lines - 1) + 200)
        entry["range"] = True
    case.read(bar_address(0, ROW_NEXT_LINE[1]))

    # bar 3's first fire comes 130 cycles after its job start is written, so its line waits; a line reset
    # then comes while it waits
    job_three = case.ring_free + 400
    origin3 = planner.position[job_three + 129]
    case.write(bar_address(3, ORIGIN), origin3, at=job_three - 250)
    case.write(bar_address(3, ROW_OFFSET[1]), 45)
    timed_write(bar_address(3, BAR_CTRL), 1, job_three, slot=150)
    if fire_of(origin3, 0) - job_three not in range(120, 140):
        raise CaseError(f"meetings: bar 3 fires {fire_of(origin3, 0) - job_three} cycles after its job start")
    reset_two = job_three + 150
    if reset_two + 40 > steps_end:
        raise CaseError("meetings: the encoder stops before bar 3's job")
    case.reset(reset_two, RESET_LINE, 200.0)
    case.ring_free = reset_two + 60
    case.read(bar_address(3, BAR_STATUS))
    case.read(bar_address(3, FIRES))
    case.read(bar_address(3, ROW_NEXT_LINE[0]))

    # OVER SPEED
    # A step every cycle moves the web 128 units a cycle, so each row fires every 4 cycles while its transfers
    # follow back to back with one line waiting; row 0 fires 16,400 times and FIRES passes bit 14.
    run_start = max(case.ring_free + 620, steps_end + 200)
    fires = 16400
    count = 4 * fires + 8
    planner = Planner(case, run_start + 10)
    origin = (planner.position[run_start] + 64) & MASK32
    # the job-start line ends before the first fire, so the position alone sets every later line
    case.write(bar_address(0, ORIGIN), origin, at=run_start - 600)
    case.write(bar_address(0, ROW_OFFSET[1]), 256)
    case.write(bar_address(0, BAR_CTRL), 1)
    run_end = case.encoder_run(run_start, count)
    case.fire_windows = [(0, run_start, run_end + 300), (1, run_start, run_end + 300)]
    timed_write(bar_address(0, ROW_LATE[0]), 0, run_start + count // 2)
    case.read(POSITION, at=run_end + 400)
    case.read(bar_address(0, FIRES))
    entry = case.read(bar_address(0, ROW_LATE[0]))
    entry["range"] = True
    case.read(bar_address(0, ROW_NEXT_LINE[0]))

    # IMG_EN SET DURING A TRANSFER
    # Bar 0 runs on at the line rate with IMG_EN off. IMG_EN is set 20 cycles before a fire, so the write lands
    # while that fire's line goes out; the next line sent must be START_LINE.
    final_steps = case.encoder_steps(case.ring_free + 100, 4 * 12, 128)
    planner = Planner(case, final_steps + 500)
    case.write(bar_address(0, START_LINE), 100)
    case.write(IMG_NEXT_LINE, 100)
    target = origin + 512 * (fires + 2)
    while planner.first_reach(target & MASK32, 2) < case.ring_free + 80:
        target += 512
    fire = planner.first_reach(target & MASK32, 2)
    timed_write(bar_address(0, BAR_CTRL), 3, fire - 20)
    case.read(bar_address(0, ROW_NEXT_LINE[0]), at=fire + 250)
    case.read(bar_address(0, ROW_NEXT_LINE[1]))
    for index in range(4):
        case.image(fire + 200 + 500 * index, 0x7A02, 100 + index)
    timed_write(bar_address(0, BAR_CTRL), 0, fire + 512 * 4 + 100)
    if case.ring_free > final_steps:
        raise CaseError("meetings: the IMG_EN phase runs past the encoder steps")

    # IMG_EN SET AS A TRANSFER ENDS
    # Every bar prints at the line rate with IMG_EN off, its odd row one cycle behind the even one. Each attempt sets
    # one bar's IMG_EN during a transfer of its even row, streams two lines into it, reads q after the first line of
    # the new job and clears IMG_EN again. The first round lands the write in the middle of the transfer. A ring
    # write lands 33 to 36 cycles after it is due in this testbench, so the next two rounds are due 35 and 33 cycles
    # before the even row's last cycle. With the odd row one cycle later, each of these delays puts the write on the
    # last cycle of a row in one of the two rounds. Attempts follow each other about 1150 cycles apart, not a whole
    # number of ring periods, so each meets the ring clock at another phase.
    rounds = (95, 35, 33)
    attempt = 2 * 512 + 129
    setup = case.ring_free + 50
    first_fire = setup + 2400
    line_steps = (first_fire + attempt * 4 * len(rounds) + 1600 - final_steps) // 128
    end_steps = case.encoder_steps(final_steps, line_steps, 128)
    planner = Planner(case, end_steps + 500)
    line = 200
    case.write(IMG_NEXT_LINE, line, at=setup)
    origins = []
    for bar in range(4):
        origins.append(planner.position[first_fire + attempt * bar - 1])
        configure_bar(case, bar, origins[bar], row_offsets=(0, 1), start_line=line + 2 * bar)
        case.write(bar_address(bar, BAR_CTRL), 1)
    if case.ring_free > first_fire - 300:
        raise CaseError("meetings: bar setup runs into the first attempt")
    tag = 0x7A03
    for index, lead in enumerate(rounds):
        for bar in range(4):
            fire = fire_of(origins[bar], 9 * index)
            last = fire + 135
            timed_write(bar_address(bar, BAR_CTRL), 3, last - lead)
            case.image(fire + 220, tag, line)
            case.image(fire + 340, tag, line + 1)
            timed(case.read(bar_address(bar, ROW_NEXT_LINE[0]), at=fire + 660), fire + 660)
            case.read(bar_address(bar, ROW_NEXT_LINE[1]))
            case.write(bar_address(bar, BAR_CTRL), 1)
            if index + 1 < len(rounds):
                case.write(bar_address(bar, START_LINE), line + 8)
            line += 2
    if case.ring_free > end_steps:
        raise CaseError("meetings: the last phase runs past the encoder steps")
    case.end = case.ring_free + 200
    restart_steps(case, end_steps)

    # BAR_STATUS
    # Waiting lines, a job stop against a pending fire and a line reset, read back in BAR_STATUS [5:4].
    bar_status_steps(case)
    return case


def restart_steps(case, steps_start):
    """A ROW0_LATE clear in the cycle of a late line, and IMG_EN set while a transfer runs or a section is written,
    appended to the meetings case."""
    lines = 36
    steps_end = case.encoder_steps(steps_start, 4 * lines, 128)
    planner = Planner(case, steps_end + 500)
    tag = 0x7A04
    far = 0x40000000

    def fire_of(origin, line):
        return planner.first_reach((origin + 512 * line) & MASK32, 2)

    def next_fire(origin, after):
        line = 0
        while fire_of(origin, line) < after:
            line += 1
        return line, fire_of(origin, line)

    def timed_write(address, data, at, **keywords):
        return timed(case.write(address, data, at=at, **keywords), at)

    setup = max(case.ring_free, steps_start) + 50
    for bar in range(4):
        case.write(bar_address(bar, BAR_CTRL), 0, at=setup if bar == 0 else None)

    # ROW0_LATE CLEARED IN THE CYCLE OF A LATE LINE
    # Bar 0 prints with IMG_EN off, so every line goes out late, and counts in the cycle after its head0_fire. Each
    # clear acts one cycle before, in, or one cycle after that cycle, which bar_write_cycle places; only the clear one
    # cycle after the late line leaves the count at 0.
    case.write(bar_address(0, ROW_OFFSET[0]), 0)
    case.write(bar_address(0, ROW_OFFSET[1]), 256)
    job = case.ring_free + RING_SLOT
    origin = planner.position[job + 500]
    case.write(bar_address(0, ORIGIN), origin)
    timed_write(bar_address(0, BAR_CTRL), 1, job)
    for delta in (-1, 0, 1):
        line, fire = next_fire(origin, case.ring_free + 60)
        while True:
            dues = [due for due in range(max(case.ring_free, fire - 60), fire)
                    if bar_write_cycle(due) == fire + 1 + delta]
            if dues:
                break
            line += 1
            fire = fire_of(origin, line)
        timed_write(bar_address(0, ROW_LATE[0]), 0, dues[0])
        entry = case.read(bar_address(0, ROW_LATE[0]))
        entry["value"] = int(delta <= 0)
        if entry["cycle"] + RING_EFFECT[1] >= fire + 512:
            raise CaseError("meetings: a ROW0_LATE read meets the next late line")
    case.write(bar_address(0, BAR_CTRL), 0)

    # IMG_EN SET DURING A TRANSFER OF THE OLD JOB, LINE START_LINE SENT WHILE IT RUNS
    # Row 0 fires half a line before row 1. The restart lands while row 0's transfer runs, and row 0's section of
    # line START_LINE comes before that transfer ends; both rows send the line whole.
    first_line = 0x0300
    job = case.ring_free + RING_SLOT
    origin = planner.position[job + 300]
    case.write(bar_address(0, ORIGIN), origin)
    timed_write(bar_address(0, BAR_CTRL), 1, job)
    case.write(bar_address(0, START_LINE), first_line)
    case.write(IMG_NEXT_LINE, first_line)
    _, fire = next_fire(origin, case.ring_free + 40)
    timed_write(bar_address(0, BAR_CTRL), 3, fire - 20)
    case.image(fire + 85, tag, first_line)
    case.read(bar_address(0, ROW_NEXT_LINE[0]), at=fire + 512 + 200)
    case.read(bar_address(0, ROW_NEXT_LINE[1]))
    case.write(bar_address(0, BAR_CTRL), 0)

    # IMG_EN SET DURING A TRANSFER, SECTION FOR THE SLOT THAT IT READS
    # Row 0 sends line j (first_line) with a shift of +448 nozzles, so its last 16 beats carry the section's first 64
    # nozzles, which it reads last. The restart lands while that transfer runs, and line j comes again with new data.
    # Its row 0 section waits until the transfer has ended, and row 0's next fire sends it whole.
    first_line += 0x20
    case.write(bar_address(0, ROW_OFFSET[1]), 384)
    case.write(bar_address(0, ROW_LAT_TRIM[0]), 448)
    case.write(bar_address(0, START_LINE), first_line - 1)
    case.write(IMG_NEXT_LINE, first_line - 1)
    case.write(bar_address(0, BAR_CTRL), 2)
    line_at = case.ring_free + 20
    case.image(line_at, tag, first_line - 1)
    case.image(line_at + 200, tag, first_line)
    job = line_at + 200 + 128 * 4 + 120
    origin = planner.position[job + 700]
    case.write(bar_address(0, ORIGIN), origin, at=job - RING_SLOT)
    timed_write(bar_address(0, BAR_CTRL), 3, job)
    case.write(bar_address(0, BAR_CTRL), 1)
    case.write(bar_address(0, START_LINE), first_line)
    case.write(IMG_NEXT_LINE, first_line)
    fire = fire_of(origin, 0)
    if case.ring_free > fire - 20:
        raise CaseError("meetings: the restart setup runs into row 0's fire")
    timed_write(bar_address(0, BAR_CTRL), 3, fire - 20)
    case.image(fire + 80, tag + 1, first_line)
    case.read(bar_address(0, ROW_NEXT_LINE[0]), at=fire + 512 + 250)
    case.read(bar_address(0, ROW_NEXT_LINE[1]))
    case.write(bar_address(0, BAR_CTRL), 0)
    case.write(bar_address(0, ROW_LAT_TRIM[0]), 0)
    if case.ring_free > steps_end:
        raise CaseError("meetings: the restarts run past the encoder steps")

    # IMG_EN SET DURING A SECTION, Q MOVED BACK 16 LINES
    # Bar 1 takes line s + 15 (s is first_line) with q = s. Its even row's section stops after three beats, and once
    # they are written IMG_EN is cleared and set with START_LINE at s - 1, so the section completes after the restart.
    # The line is then 16 ahead of q, so slot s - 1 stays incomplete and the job start sends zeros on both rows.
    first_line = 0x0400
    case.write(bar_address(1, START_LINE), first_line)
    case.write(bar_address(1, ORIGIN), (planner.position[-1] + far) & MASK32)
    case.write(bar_address(1, BAR_CTRL), 2)
    case.write(IMG_NEXT_LINE, first_line + 15)
    case.write(bar_address(1, START_LINE), first_line - 1)
    for row in range(2):
        case.write(bar_address(1, ROW_LATE[row]), 0)
    line_at = case.ring_free + 20
    case.image(line_at, tag + 2, first_line + 15, beats=35, last=0xFFFF)
    timed_write(bar_address(1, BAR_CTRL), 0, line_at + 300)
    case.write(bar_address(1, BAR_CTRL), 2)
    line_at = case.ring_free + 20
    case.image(line_at, tag + 2, first_line + 15, beats=48, last=0xFFFF, first=35)
    case.write(bar_address(1, BAR_CTRL), 3, at=line_at + 200)
    case.read(bar_address(1, ROW_LATE[0]), at=line_at + 600)
    case.read(bar_address(1, ROW_LATE[1]))
    case.read(bar_address(1, ROW_NEXT_LINE[0]))
    case.write(bar_address(1, BAR_CTRL), 0)
    case.end = case.ring_free + 200


def bar_status_steps(case):
    """BAR_STATUS [5:4] while lines wait at over speed, after they start, after a job stop and across rst_line_n,
    appended to a case after a line reset."""
    # LINE RESET AFTER THE CASE
    # The pins are stepped back to 00 first, because pins at another state when rst_line_n ends count a step. The
    # reset then waits for the last ring access, line, image beat and record in both timing runs.
    last_pin = max((cycle for cycle, _ in case.all_pins()), default=0)
    while case.pin_state != 0:
        last_pin += 128
        case.step(last_pin)
    case.end = max(case.end, last_pin + 1000)
    quiet = max(case.ring_free, last_pin + 20)
    for late, timing in ((False, model.EARLY), (True, model.LATE)):
        engine = schedule(case, timing, late)
        quiet = max([quiet] + [x["start"] + 128 for x in engine.transfer_log] + [b[0] + 1 for b in engine.beats])
    for entry in case.marks:
        if "handshake_late" in entry:
            quiet = max(quiet, entry["handshake_late"] + LATENCY_POST_LATE)
    if quiet > case.end - 200:
        raise CaseError(f"{case.name}: traffic runs on to {quiet} before the BAR_STATUS steps")
    start_reset = quiet + 20
    case.reset(start_reset, RESET_LINE, 200.0)

    # The first access goes out 60 cycles after the reset starts, so that the 200 ns reset, the clk_line
    # synchronizer and the clk_ring synchronizer of the open access have all passed and the node executes it.
    case.ring_free = start_reset + 60

    interval = 8
    expected = []

    def status(bar, at, value, **keywords):
        entry = timed(case.read(bar_address(bar, BAR_STATUS), at=at, **keywords), at)
        expected.append((entry, value))

    def fire_of(target, after):
        return Planner(case, after + 600).first_reach(target & MASK32, after)

    def steps_from(clear):
        """Start of a burst whose first fire comes after the ring is free and no earlier line is left."""
        return max(case.ring_free + 10, clear) - interval - fire_delay

    # Targets sit 64 units past a count, so each one is crossed by a step and not by interpolation. Bar 1's odd row
    # is half a line behind its even row; bar 2's rows fire together.
    origin_one = 128 + 64
    origin_two = 128 * 19 + 64
    case.write(bar_address(1, ORIGIN), origin_one)
    case.write(bar_address(1, ROW_OFFSET[1]), 256)
    case.write(bar_address(1, BAR_CTRL), 1)
    case.write(bar_address(2, ORIGIN), origin_two)
    case.write(bar_address(2, BAR_CTRL), 1)
    for bar in (1, 2):
        expected.append((case.read(bar_address(bar, BAR_STATUS)), 0x01))

    # ROW 0 OF BAR 1 WAITS
    # Six steps 8 cycles apart cross the even row's lines 0 and 1 and the odd row's line 0, so the even row fires
    # again 32 cycles after its first fire while that line goes out.
    start = case.ring_free + 10
    case.encoder_steps(start, 6, interval)
    first = fire_of(origin_one, start)
    fire_delay = first - start - interval
    if fire_of(origin_one + 512, first + 2) != first + 4 * interval:
        raise CaseError("bar_status: bar 1's even row does not fire twice within its line")
    status(1, first + 18, 0x1D)
    status(1, first + 140, 0x05)

    # ROW 1 OF BAR 1 WAITS
    start = steps_from(first + 290)
    case.encoder_steps(start, 6, interval)
    first = fire_of(origin_one + 768, start)
    if fire_of(origin_one + 1280, first + 2) != first + 4 * interval:
        raise CaseError("bar_status: bar 1's odd row does not fire twice within its line")
    status(1, first + 18, 0x2D)
    status(1, first + 140, 0x09)

    # JOB STOP WHILE A LINE WAITS
    # The stop lands while the even row's line waits; that line is still sent, so the bar stays busy until it ends.
    # The first read follows the end of the odd row's line, which that row fired 16 cycles after the even row.
    start = steps_from(first + 290)
    case.encoder_steps(start, 6, interval)
    first = fire_of(origin_one + 1536, start)
    if fire_of(origin_one + 2048, first + 2) != first + 4 * interval:
        raise CaseError("bar_status: bar 1's even row does not fire twice before the stop")
    stop = timed(case.write(bar_address(1, BAR_CTRL), 0, at=first + 18), first + 18)
    if not first + 4 * interval < stop["cycle"] + RING_EFFECT[0] <= stop["cycle"] + RING_EFFECT[1] < first + 136:
        raise CaseError("bar_status: the job stop may land outside the waiting line")
    status(1, first + 140, 0x04)
    status(1, first + 260, 0x02)

    # A FIRE IN THE CYCLE AFTER THE LAST BEAT
    # Both rows of bar 2 wait, and their third fire comes in the cycle after the first transfer's last beat, so a
    # line waits again behind the one that starts then. The fourth fire comes in the cycle after the third transfer's
    # last beat, with no line waiting, so its line starts at once.
    start = steps_from(first + 290)
    case.encoder_steps(start, 6, interval)
    first = fire_of(origin_two, start)
    if fire_of(origin_two + 512, first + 2) != first + 4 * interval:
        raise CaseError("bar_status: bar 2 does not fire twice within its line")
    for line, due in ((2, first + 136), (3, first + 408)):
        case.encoder_steps(due - fire_delay - 3 * interval, 4, interval)
        if fire_of(origin_two + 512 * line, due - 100) != due:
            raise CaseError(f"bar_status: bar 2's fire of line {line} misses the cycle after the last beat")
    status(2, first + 18, 0x3D)
    status(2, first + 140, 0x3D)
    status(2, first + 270, 0x0D)
    status(2, first + 400, 0x0D)

    # LINE RESET WHILE LINES WAIT
    start = steps_from(first + 560)
    case.encoder_steps(start, 8, interval)
    first = fire_of(origin_two + 2048, start)
    if fire_of(origin_two + 2560, first + 2) != first + 4 * interval:
        raise CaseError("bar_status: bar 2 does not fire twice before the line reset")
    reset_at = first + 80
    case.reset(reset_at, RESET_LINE, 200.0)
    status(2, reset_at - 10, 0x02, flags=FLAG_MAY_SKIP | FLAG_AFTER_RESET, slot=40)
    status(2, reset_at + 200, 0x02)
    expected.append((case.read(bar_address(1, BAR_STATUS)), 0x02))
    case.end = case.ring_free + 20

    # A read is taken once byte 3 of its frame is in, well before a write would land, so a third run takes every
    # read that early. Every read must find its state in all three runs.
    early, late, _ = evaluate(case)
    first_taken = schedule(case, model.EARLY, False, read_effect=RING_READ_EARLIEST)
    for entry, value in expected:
        seen = tuple(run.reads.get(id(entry)) for run in (first_taken, early, late))
        if seen != (value, value, value):
            raise CaseError(f"bar_status: read at {entry['cycle']} sees {seen}, expected {value:#x}")


CASES = {
    "workload": workload,
    "ring": ring,
    "estimator": estimator_case,
    "encoder": encoder_case,
    "clamp": clamp_case,
    "bars": bars_case,
    "buffers": buffers_case,
    "image_reset": image_reset_case,
    "camera_reset": camera_reset_case,
    "resets": resets_case,
    "sweep": sweep_case,
    "meetings": meetings_case,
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
              f"transfers {counts.get(TRANSFER, 0)}, marks {len(case.marks)}, alternatives {alternatives(entries)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

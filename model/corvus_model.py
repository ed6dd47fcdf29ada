#!/usr/bin/env python3

import argparse
import copy
import sys

MASK32 = 0xFFFFFFFF
RAW_MIN = -131072
RAW_MAX = 131071
ONE = 1024
UNITS_PER_COUNT = 128
UNITS_PER_LINE = 512
MIN_FIRE_SPACING = 384
ID_VALUE = 0x52434531
OVERDUE_RESET = 0x0800


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def difference32(a, b):
    return signed(a - b, 32)


# FIXED POINT

def saturate(value):
    return max(RAW_MIN, min(RAW_MAX, value))


def operation(c=0, first=None, second=None):
    """One estimator operation: sat(floor((c*1024 + s1*a1*b1 + s2*a2*b2 + 512) / 1024))."""
    total = c * ONE + 512
    for term in (first, second):
        if term is not None:
            sign, a, b = term
            total += sign * a * b
    return saturate(total >> 10)


def reciprocal(divisor):
    if divisor <= 8:
        return RAW_MAX
    return (1 << 20) // divisor


def elapsed_interval(stamp, last_stamp, has_stamp):
    if not has_stamp:
        return 0
    delta = signed(stamp - last_stamp, 26)
    return max(0, delta >> 9)


def along_correction(trim, x0):
    return signed(trim, 16) - ((x0 + 1) >> 1)


def lateral_correction(x3):
    return (x3 + 512) >> 10


COVARIANCE_NAMES = ["P00", "P01", "P02", "P03", "P11", "P12", "P13", "P22", "P23", "P33"]
COVARIANCE_INDEX = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


class BarState:
    def __init__(self):
        self.x = [0, 0, 0, 0]
        self.p = {key: 0 for key in COVARIANCE_INDEX}
        self.stamp = 0
        self.has_stamp = False

    def cov(self, i, k):
        return self.p[(min(i, k), max(i, k))]


class Estimator:
    """Per-bar Kalman state and the ten-phase update."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.bars = [BarState() for _ in range(4)]
        self.q = [0, 0, 0, 0]
        self.r_along = 0
        self.r_lateral = 0
        self.updates = 0

    def update(self, bar, z_along, z_lateral, stamp, between=None):
        """The ten phases. between(n), if given, runs before phase n, where a register access may meet the update."""
        state = self.bars[bar]
        f = elapsed_interval(stamp, state.stamp, state.has_stamp)
        state.stamp = stamp & ((1 << 26) - 1)
        state.has_stamp = True
        x = state.x
        p = state.p
        cov = state.cov

        def phase(number):
            if between is not None:
                between(number)

        # predict; P02, P03, P12 and P13 are written in place
        phase(1)
        a00 = operation(p[(0, 0)], (1, f, p[(0, 1)]))
        a01 = operation(p[(0, 1)], (1, f, p[(1, 1)]))
        a11 = operation(p[(1, 1)], (1, f, p[(1, 2)]))
        in_place = {
            (0, 2): operation(p[(0, 2)], (1, f, p[(1, 2)])),
            (0, 3): operation(p[(0, 3)], (1, f, p[(1, 3)])),
            (1, 2): operation(p[(1, 2)], (1, f, p[(2, 2)])),
            (1, 3): operation(p[(1, 3)], (1, f, p[(2, 3)])),
        }
        x0 = operation(x[0], (1, f, x[1]))
        p.update(in_place)
        x[0] = x0

        phase(2)
        predicted = {
            (0, 0): operation(a00, (1, f, a01), (1, self.q[0], f)),
            (0, 1): operation(a01, (1, f, p[(0, 2)])),
            (1, 1): operation(a11, (1, f, p[(1, 2)]), (1, self.q[1], f)),
            (2, 2): operation(p[(2, 2)], (1, self.q[2], f)),
            (3, 3): operation(p[(3, 3)], (1, self.q[3], f)),
        }
        x1 = operation(x[1], (1, f, x[2]))
        p.update(predicted)
        x[1] = x1

        # along-web and lateral scalar updates
        for measured, axis, first in ((z_along, 0, 3), (z_lateral, 3, 7)):
            phase(first)
            noise = self.r_along if axis == 0 else self.r_lateral
            innovation = operation(measured, (-1, x[axis], ONE))
            total = operation(cov(axis, axis), (1, noise, ONE))
            phase(first + 1)
            inverse = reciprocal(total)
            phase(first + 2)
            gain = [operation(0, (1, cov(i, axis), inverse)) for i in range(4)]
            phase(first + 3)
            row = [cov(axis, k) for k in range(4)]
            new_x = [operation(x[i], (1, gain[i], innovation)) for i in range(4)]
            new_p = {}
            for (i, k) in COVARIANCE_INDEX:
                new_p[(i, k)] = operation(p[(i, k)], (-1, gain[i], row[k]))
            x[:] = new_x
            p.update(new_p)

        self.updates = (self.updates + 1) & 0xFFFF
        return x[0], x[3]

    # register access, offsets from 0x2000
    def read(self, offset):
        if 0x000 <= offset <= 0x00C:
            return self.q[offset // 4] & MASK32
        if offset == 0x010:
            return self.r_along & MASK32
        if offset == 0x014:
            return self.r_lateral & MASK32
        if 0x100 <= offset < 0x200:
            bar = (offset - 0x100) // 0x40
            index = (offset - 0x100) % 0x40 // 4
            state = self.bars[bar]
            if index < 4:
                return state.x[index] & MASK32
            if index < 14:
                return state.p[COVARIANCE_INDEX[index - 4]] & MASK32
            if index == 14:
                return (state.has_stamp << 31) | state.stamp
        return 0

    def write(self, offset, data):
        value = signed(data, 18)
        if 0x000 <= offset <= 0x00C:
            self.q[offset // 4] = value
        elif offset == 0x010:
            self.r_along = value
        elif offset == 0x014:
            self.r_lateral = value
        elif 0x100 <= offset < 0x200:
            bar = (offset - 0x100) // 0x40
            index = (offset - 0x100) % 0x40 // 4
            state = self.bars[bar]
            if index < 4:
                state.x[index] = value
            elif index < 14:
                state.p[COVARIANCE_INDEX[index - 4]] = value
            if index < 14:
                state.has_stamp = False
                state.stamp = 0


def pack_record(bar, z_along, z_lateral, stamp):
    return ((bar & 3) << 62) | ((z_along & 0x3FFFF) << 44) | ((z_lateral & 0x3FFFF) << 26) | (stamp & 0x3FFFFFF)


def unpack_record(word):
    return (word >> 62) & 3, signed(word >> 44, 18), signed(word >> 26, 18), word & 0x3FFFFFF


# RING NODE

def ring_frame_out(frame, executed, value=0):
    """The eight bytes that leave the node for an input frame; value is the register's for an executed read."""
    hop, command = frame[0], frame[1]
    if command & 0x80:
        return list(frame)
    if not executed:
        return [(hop - 1) & 0xFF] + list(frame[1:])
    out = [hop, command | 0x80] + list(frame[2:])
    if not command & 1:
        out[4:] = list(value.to_bytes(4, "big"))
    return out


def cut_read_outcomes(frame, value):
    """The frames allowed for a read whose access rst_line_n ends: passed on as not executed if the value was not yet
    back, else acknowledged with the value. The crossing delays decide which, so both are accepted."""
    return [ring_frame_out(frame, False), ring_frame_out(frame, True, value)]


# ENCODER

FORWARD_STEPS = {(0, 2), (2, 3), (3, 1), (1, 0)}
BACKWARD_STEPS = {(0, 1), (1, 3), (3, 2), (2, 0)}


class Encoder:
    """Synchronizers, quadrature decode and interpolated position. Pins are {a, b} as a 2-bit value."""

    def __init__(self):
        self.sync1 = 0
        self.sync2 = 0
        self.previous = 0
        self.illegal = 0
        self.reset()

    def reset(self):
        self.illegal_now = False
        self.base = 0
        self.forward = True
        self.since = 0
        self.length = 0xFFFF
        self.acc = 0
        self.interp = 0
        self.position = 0
        self.illegal = 0

    def edge(self, pins, overdue_limit, in_reset=False):
        change = (self.previous, self.sync2)
        self.previous = self.sync2
        self.sync2 = self.sync1
        self.sync1 = pins
        self.illegal_now = False
        if in_reset:
            # the synchronizers and the previous pair clear to 00 as well
            self.sync1 = self.sync2 = self.previous = 0
            self.reset()
            return
        self.position = (self.base + self.interp if self.forward else self.base - self.interp) & MASK32
        if change in FORWARD_STEPS or change in BACKWARD_STEPS:
            forward = change in FORWARD_STEPS
            self.base = (self.base + (UNITS_PER_COUNT if forward else -UNITS_PER_COUNT)) & MASK32
            self.forward = forward
            self.length = self.since
            self.since = 1
            self.acc = 0
            self.interp = 0
            return
        if change[0] != change[1]:
            self.illegal = min(0xFFFF, self.illegal + 1)
            self.illegal_now = True
        if self.interp < 127 and self.since <= overdue_limit:
            total = self.acc + UNITS_PER_COUNT
            if total >= self.length:
                self.acc = total - self.length
                self.interp += 1
            else:
                self.acc = total
        self.since = min(0xFFFF, self.since + 1)


# IMAGE DATA AND HEAD BEATS

def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
    return value ^ (value >> 31)


def image_beat(tag, line, beat):
    """Beat data that the testbench computes the same way from (tag, line, beat)."""
    return mix64(((tag & 0xFFFF) << 32) | ((line & 0xFFFF) << 16) | (beat & 0xFFFF))


def stored_nozzles(beats):
    """Nozzle values 0..511 of one row from its 16 image beats."""
    nozzles = []
    for word in beats:
        for j in range(32):
            nozzles.append((word >> (2 * j)) & 3)
    return nozzles


def head_beats(nozzles, shift):
    output = []
    for i in range(128):
        byte = 0
        for j in range(4):
            source = 4 * i + j - shift
            if 0 <= source < 512:
                byte |= nozzles[source] << (2 * j)
        output.append(byte)
    return output


def checksum(beats):
    value = 0x811C9DC5
    for byte in beats:
        value = ((value ^ byte) * 0x01000193) & MASK32
    return value


ZERO_CHECKSUM = checksum([0] * 128)


# ENGINE

class Timing:
    """Crossing delays that the specification leaves open, in clk_line cycles.

    The engine is cycle-exact once these are fixed; the case generator runs it at both ends of each range."""

    def __init__(self, name, transfer_lead, transfer_lag, writer_delay, writer_interval, stall_resume):
        self.name = name
        self.transfer_lead = transfer_lead      # internal transfer start relative to the fire output
        self.transfer_lag = transfer_lag        # q increments this long after the last beat
        self.writer_delay = writer_delay        # beat arrival at the pins to the writer
        self.writer_interval = writer_interval  # cycles per beat in the writer
        self.stall_resume = stall_resume        # stall end to the next beat


EARLY = Timing("early", -1, 0, 2, 1, 1)
LATE = Timing("late", 8, 3, 12, 4, 6)


class Row:
    def __init__(self, index):
        self.index = index
        self.p = 0
        self.target = 0
        self.fired_target = 0
        self.has_fired = False
        self.condition = False
        self.fire = False
        self.q = 0
        self.complete = [False] * 16
        self.late = 0
        self.fires = 0
        self.transfer = None
        self.base = 0
        self.waiting = False
        self.waiting_again = False
        self.late_at = -1
        self.pending_job_start = False


class Bar:
    def __init__(self, index):
        self.index = index
        self.job = False
        self.image_enable = False
        self.origin = 0
        self.start_line = 0
        self.trim = 0
        self.row_offset = [0, 0]
        self.lateral_trim = [0, 0]
        self.posted_x0 = 0
        self.posted_x3 = 0
        self.rows = [Row(2 * index), Row(2 * index + 1)]

    def correction(self):
        return along_correction(self.trim, self.posted_x0) & MASK32

    def lateral(self):
        return lateral_correction(self.posted_x3)

    def base_target(self, row):
        return self.rows[row].base


class Engine:
    """Cycle model of the clk_line side. Call run_to() with events scheduled beforehand."""

    def __init__(self, timing):
        self.timing = timing
        self.cycle = 0
        self.encoder = Encoder()
        self.estimator = Estimator()
        self.position_bar = 0
        self.pins = []            # (cycle, pins) pin changes, sorted
        self.pin_index = 0
        self.pin_value = 0
        self.events = {}          # cycle -> list of callables
        self.reads = {}
        self.fire_log = []        # (row, cycle of head fire)
        self.transfer_log = []    # dicts
        self.position_log = None
        self.line_reset = 0       # cycles left in rst_line_n
        self.beats = []           # image beats waiting for the writer: [arrival, line tag, data, last]
        self.beat_index = 0
        self.writer_free = 0
        self.writer_stall = None
        self.stall_log = []
        self.image_lines = {}     # writer line number -> (tag, data line)
        self.reset_registers()

    def reset_registers(self):
        self.overdue_limit = OVERDUE_RESET
        self.mark_count = 0
        self.next_line = 0
        self.resync = True
        self.beat = 0
        self.segment = None
        self.dropped = 0
        self.framing = 0
        self.dropped_at = -1
        self.framing_at = -1
        self.bars = [Bar(b) for b in range(4)]
        self.encoder.reset()
        self.position_bar = 0
        self.estimator.reset()
        self.writer_stall = None

    def rows(self):
        for bar in self.bars:
            for row in bar.rows:
                yield bar, row

    # SCHEDULING

    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def write(self, cycle, address, data):
        self.at(cycle, lambda: self.register_write(address, data & MASK32))

    def read(self, cycle, address, key):
        self.at(cycle, lambda: self.reads.__setitem__(key, self.register_read(address)))

    def record(self, handshake, post, word, key=None):
        bar, z_along, z_lateral, stamp = unpack_record(word)
        result = {}

        def accept():
            self.mark_count = (self.mark_count + 1) & 0xFFFF
            result["x"] = self.estimator.update(bar, z_along, z_lateral, stamp)
            result["state"] = copy.deepcopy(self.estimator.bars[bar])

        def posted():
            self.bars[bar].posted_x0, self.bars[bar].posted_x3 = result["x"]

        self.at(handshake, accept)
        self.at(post, posted)
        if key is not None:
            self.reads[key] = result

    def image_line(self, arrival, tag, line, beats=128, last=127, interval=1.0, first=0):
        for beat in range(first, beats):
            data = image_beat(tag, line, beat)
            self.beats.append([arrival + int(interval * (beat - first)), (tag, line, beat), data, beat == last,
                               arrival])
        self.beats.sort(key=lambda item: item[0])

    def drop_lines(self, started_by):
        """The testbench abandons every image line it began by a reset; their untaken beats are lost."""
        self.beats = [b for b in self.beats[self.beat_index:] if b[4] > started_by]
        self.beat_index = 0
        self.segment = None
        self.writer_stall = None

    def clear_image_fifo(self, cycle, started_by):
        def clear():
            self.drop_lines(started_by)
            self.resync = True
        self.at(cycle, clear)

    def line_reset_window(self, start, length):
        def begin():
            self.line_reset = length
            self.drop_lines(start)
        self.at(start, begin)

    # REGISTERS

    def register_read(self, address):
        if address >= 0x2000:
            if address == 0x2018:
                return self.estimator.updates << 16
            return self.estimator.read(address - 0x2000)
        if address >= 0x1000:
            index = (address - 0x1000) >> 8
            if index > 3:
                return 0
            return self.bar_read(self.bars[index], address & 0xFF)
        table = {
            0x00: ID_VALUE,
            0x04: self.encoder.position,
            0x08: self.encoder.illegal,
            0x0C: self.overdue_limit,
            0x10: self.mark_count,
            0x14: self.next_line,
            0x18: (self.framing << 24) | (self.dropped << 8) | int(self.resync),
            0x1C: sum(int(bar.job) << (bar.index + 1) for bar in self.bars),
        }
        return table.get(address, 0) & MASK32

    def bar_read(self, bar, offset):
        rows = bar.rows
        active = [row.transfer is not None for row in rows]
        waiting = [row.waiting for row in rows]
        idle = not bar.job and not any(active)
        table = {
            0x00: int(bar.job) | (int(bar.image_enable) << 1),
            0x04: bar.origin,
            0x08: bar.start_line,
            0x0C: signed(bar.trim, 16) & MASK32,
            0x10: bar.row_offset[0],
            0x14: bar.row_offset[1],
            0x18: signed(bar.lateral_trim[0], 10) & MASK32,
            0x1C: signed(bar.lateral_trim[1], 10) & MASK32,
            0x20: int(bar.job) | (int(idle) << 1) | (int(active[0]) << 2) | (int(active[1]) << 3) |
                  (int(waiting[0]) << 4) | (int(waiting[1]) << 5),
            0x24: rows[0].late,
            0x28: rows[1].late,
            0x2C: rows[0].q,
            0x30: rows[1].q,
            0x34: bar.correction(),
            0x38: bar.lateral() & MASK32,
            0x3C: (rows[0].fires & 0xFFFF) | ((rows[1].fires & 0xFFFF) << 16),
        }
        return table.get(offset, 0) & MASK32

    def register_write(self, address, data):
        if self.line_reset:
            return
        if address >= 0x2000:
            self.estimator.write(address - 0x2000, data)
            return
        if address >= 0x1000:
            index = (address - 0x1000) >> 8
            if index <= 3:
                self.bar_write(self.bars[index], address & 0xFF, data)
            return
        if address == 0x08:
            self.encoder.illegal = int(self.encoder.illegal_now)
        elif address == 0x0C:
            self.overdue_limit = data & 0xFFFF
        elif address == 0x14:
            self.next_line = data & 0xFFFF
            self.resync = False
            self.beat = 0
            self.segment = None
        elif address == 0x18:
            self.dropped = int(self.dropped_at == self.cycle)
            self.framing = int(self.framing_at == self.cycle)

    def bar_write(self, bar, offset, data):
        if offset == 0x00:
            job = bool(data & 1)
            enable = bool(data & 2)
            if enable and not bar.image_enable:
                # Only a transfer that has taken its slot is stale. One that ended at this edge has moved q already,
                # and the waiting line or a fire's line that has not started yet takes the new q.
                for row in bar.rows:
                    row.q = bar.start_line
                    row.complete = [False] * 16
                    if row.transfer is not None and row.transfer["started"]:
                        row.transfer["stale"] = True
            if job and not bar.job:
                bar.job = job
                for row in bar.rows:
                    row.p = bar.start_line
                    row.base = (bar.origin + bar.row_offset[row.index & 1]) & MASK32
                    row.has_fired = False
                    row.pending_job_start = True
                    row.target = (bar.base_target(row.index & 1) + bar.correction()) & MASK32
            bar.job = job
            bar.image_enable = enable
        elif offset == 0x04:
            bar.origin = data
        elif offset == 0x08:
            bar.start_line = data & 0xFFFF
        elif offset == 0x0C:
            bar.trim = data & 0xFFFF
        elif offset in (0x10, 0x14):
            bar.row_offset[(offset - 0x10) // 4] = data & 0xFFFF
        elif offset in (0x18, 0x1C):
            bar.lateral_trim[(offset - 0x18) // 4] = data & 0x3FF
        elif offset in (0x24, 0x28):
            row = bar.rows[(offset - 0x24) // 4]
            row.late = int(row.late_at == self.cycle)

    # CYCLE

    def run_to(self, end):
        while self.cycle < end:
            self.cycle += 1
            self.edge(self.cycle)

    def edge(self, t):
        while self.pin_index < len(self.pins) and self.pins[self.pin_index][0] <= t - 1:
            self.pin_value = self.pins[self.pin_index][1]
            self.pin_index += 1

        in_reset = self.line_reset > 0
        if in_reset:
            self.line_reset -= 1
            self.encoder.edge(self.pin_value, self.overdue_limit, in_reset=True)
            self.reset_registers()
            self.line_reset = max(self.line_reset, 0)
            if self.position_log is not None:
                self.position_log.append(0)
            for action in self.events.pop(t, []):
                action()
            return

        position = self.encoder.position
        self.encoder.edge(self.pin_value, self.overdue_limit)
        previous_position_bar = self.position_bar
        self.position_bar = position
        if self.position_log is not None:
            self.position_log.append(self.position_bar)

        for bar, row in self.rows():
            self.strobe(bar, row, previous_position_bar, t)
        for bar, row in self.rows():
            self.transfer_step(bar, row, t)
        self.writer_step(t)

        for action in self.events.pop(t, []):
            action()

    def strobe(self, bar, row, position_bar, t):
        index = row.index & 1
        base = bar.base_target(index)
        target = (base + bar.correction()) & MASK32
        if row.has_fired:
            floor = (row.fired_target + MIN_FIRE_SPACING) & MASK32
            if difference32(target, floor) < 0:
                target = floor
        condition = bar.job and difference32(position_bar, row.target) >= 0 and not row.condition
        row.fire = condition
        row.condition = condition
        if condition:
            self.fire_log.append((row.index, t))
            row.fires = (row.fires + 1) & 0xFFFF
            row.fired_target = row.target
            row.has_fired = True
            row.p = (row.p + 1) & 0xFFFF
            row.base = (row.base + UNITS_PER_LINE) & MASK32
            row.launch = t
        row.target = target

    def transfer_step(self, bar, row, t):
        timing = self.timing
        if row.pending_job_start and row.transfer is None:
            row.pending_job_start = False
            row.transfer = {"origin": t, "kind": "job", "started": False}
        elif row.fire:
            # the running transfer's last beat went out at origin + 135; only the open lag keeps it here
            if row.transfer is not None and t > row.transfer["origin"] + 136:
                self.finish_transfer(row)
            if row.transfer is None:
                row.transfer = {"origin": t, "kind": "fire", "started": False}
            else:
                # A fire in the cycle after the last beat, while a line waits, waits in turn behind that line.
                row.waiting_again = row.waiting and t == row.transfer["origin"] + 136
                row.waiting = True
        transfer = row.transfer
        if transfer is None:
            return
        origin = transfer["origin"]
        if not transfer["started"] and t >= origin + timing.transfer_lead:
            transfer["started"] = True
            transfer["slot"] = row.q % 16
            complete = row.complete[row.q % 16]
            shift = max(-511, min(511, bar.lateral() + signed(bar.lateral_trim[row.index & 1], 10)))
            line = self.image_lines.get((row.index, row.q))
            if complete and line is not None:
                beats = head_beats(line, shift)
            else:
                beats = [0] * 128
            if not complete:
                row.late = min(0xFFFF, row.late + 1)
                row.late_at = t
            self.transfer_log.append({
                "row": row.index, "start": origin + 8, "kind": transfer["kind"], "line": row.q,
                "complete": complete, "shift": shift, "checksum": checksum(beats)})
        if t >= origin + 8 + 128 + timing.transfer_lag:
            self.finish_transfer(row)

    def finish_transfer(self, row):
        """The slot is emptied and q moves on, unless IMG_EN was set meanwhile; a waiting line starts 136 cycles
        after the last one."""
        transfer = row.transfer
        if not transfer.get("stale"):
            row.complete[row.q % 16] = False
            row.q = (row.q + 1) & 0xFFFF
        row.transfer = None
        if row.waiting:
            row.waiting = row.waiting_again
            row.waiting_again = False
            row.transfer = {"origin": transfer["origin"] + 136, "kind": "fire", "started": False}

    def line_late(self, row, line):
        """A transfer of the stopped job is not a transfer of line q, so it makes no line late."""
        distance = signed(line - row.q, 16)
        if distance < 0:
            return True
        return distance == 0 and row.transfer is not None and row.transfer["started"] and \
            not row.transfer.get("stale")

    def line_stalls(self, row, line):
        """A line 16 or more ahead of q waits, and so does a line for the slot that a stale transfer still reads."""
        if signed(line - row.q, 16) >= 16:
            return True
        transfer = row.transfer
        return transfer is not None and transfer.get("stale", False) and transfer["slot"] == line % 16

    def writer_step(self, t):
        timing = self.timing
        if self.writer_stall is not None:
            row, line = self.writer_stall
            if self.line_stalls(row, line) and self.bars[row.index // 2].image_enable:
                return
            self.writer_stall = None
            self.writer_free = max(self.writer_free, t + timing.stall_resume)
        if t < self.writer_free or self.beat_index >= len(self.beats):
            return
        arrival, source, data, last, _ = self.beats[self.beat_index]
        if arrival + timing.writer_delay > t:
            return
        if not self.take_beat(data, last, source):
            return
        self.beat_index += 1
        self.writer_free = t + timing.writer_interval

    def take_beat(self, data, last, source):
        """Returns False when the writer stalls on this beat.

        IMG_STATUS counts the beats dropped in RESYNC and past beat 127, not those a bar drops."""
        if self.resync:
            self.dropped = min(0xFFFF, self.dropped + 1)
            self.dropped_at = self.cycle
            return True
        beat = self.beat
        line = self.next_line
        if beat >= 128:
            self.dropped = min(0xFFFF, self.dropped + 1)
            self.dropped_at = self.cycle
        else:
            row_index = beat // 16
            bar = self.bars[row_index // 2]
            row = bar.rows[row_index & 1]
            if beat % 16 == 0:
                if not bar.image_enable or self.line_late(row, line):
                    self.segment = None
                elif self.line_stalls(row, line):
                    self.writer_stall = (row, line)
                    self.stall_log.append((row.index, line, self.cycle))
                    return False
                else:
                    self.segment = (row_index, line, [])
                    row.complete[line % 16] = False
            if self.segment is not None and self.segment[0] == row_index and self.segment[1] == line:
                self.segment[2].append(data)
                if len(self.segment[2]) == 16:
                    if not self.line_late(row, line) and signed(line - row.q, 16) < 16:
                        row.complete[line % 16] = True
                        self.image_lines[(row.index, line)] = stored_nozzles(self.segment[2])
                    self.segment = None
        self.beat += 1
        if last:
            if beat != 127:
                self.framing = min(0xFF, self.framing + 1)
                self.framing_at = self.cycle
            self.next_line = (self.next_line + 1) & 0xFFFF
            self.beat = 0
            self.segment = None
        return True


# SELF TEST

def selftest():
    failures = []

    def start_job(bar):
        bar.job = True
        for row in bar.rows:
            row.base = (bar.origin + bar.row_offset[row.index & 1]) & MASK32
            row.target = (row.base + bar.correction()) & MASK32

    def check(name, seen, expected):
        if seen != expected:
            failures.append(f"{name}: expected {expected}, seen {seen}")

    # fixed point
    check("copy", operation(-5), -5)
    check("round half up", operation(0, (1, 3, 512)), 2)
    check("round negative", operation(0, (1, -3, 512)), -1)
    check("saturate high", operation(131071, (1, 1024, 1024)), RAW_MAX)
    check("saturate low", operation(-131072, (-1, 1024, 1024)), RAW_MIN)
    check("second product", operation(10, (1, 1024, 1024), (-1, 2048, 512)), 10)
    check("reciprocal tiny", reciprocal(8), RAW_MAX)
    check("reciprocal negative", reciprocal(-400), RAW_MAX)
    check("reciprocal nine", reciprocal(9), 116508)
    check("reciprocal one", reciprocal(1024), 1024)

    # elapsed interval and corrections
    check("no stamp", elapsed_interval(5000, 0, False), 0)
    check("ten lines", elapsed_interval(5120, 0, True), 10)
    check("wrap", elapsed_interval(100, (1 << 26) - 412, True), 1)
    check("backwards", elapsed_interval(0, 1024, True), 0)
    check("along half up", along_correction(0, 3), -2)
    check("along negative", along_correction(0, -3), 1)
    check("along trim", along_correction(0xFFF6, 0), -10)
    check("lateral half", lateral_correction(512), 1)
    check("lateral below half", lateral_correction(511), 0)
    check("lateral negative", lateral_correction(-513), -1)

    # estimator: with P00 = 1, R = 1 the gain is one half
    estimator = Estimator()
    estimator.write(0x010, 1024)
    estimator.write(0x014, 1024)
    estimator.write(0x110, 1024)
    estimator.write(0x134, 1024)
    x0, x3 = estimator.update(0, 200, -100, 0)
    check("gain half x0", x0, 100)
    check("gain half x3", x3, -50)
    check("covariance after", estimator.bars[0].p[(0, 0)], 512)
    check("stamp set", estimator.read(0x138), (1 << 31))
    estimator.write(0x100, 7)
    check("write clears stamp", estimator.read(0x138), 0)
    check("sign extended", estimator.read(0x100 + 0x40), 0)
    estimator.write(0x144, -3 & MASK32)
    check("negative readback", estimator.read(0x144), (-3) & MASK32)

    # encoder: five edges from a pin change to position_bar, and the 127-unit stop
    engine = Engine(EARLY)
    engine.pins = [(10 + 128 * i, [2, 3, 1, 0][i % 4]) for i in range(8)]
    engine.position_log = []
    engine.run_to(10 + 128 * 8 + 400)
    log = engine.position_log
    check("position before edge", log[10 + 4 - 1], 0)
    check("position after five edges", log[10 + 5 - 1], 128)
    positions = log[10 + 128 * 7 + 5 - 1:]
    check("full speed count", log[10 + 128 * 6 + 5 - 1 + 64], 7 * 128 + 64)
    check("stop after 127", max(positions), 8 * 128 + 127)
    check("holds", positions[-1], 8 * 128 + 127)

    engine = Engine(EARLY)
    engine.pins = [(10, 2), (138, 3), (266, 2), (394, 3), (700, 0)]
    engine.position_log = []
    engine.run_to(900)
    log = engine.position_log
    check("reversal steps back", log[266 + 5 - 1], 128)
    check("reversal direction", log[266 + 5 - 1 + 60], 128 - 60)
    check("illegal counted", engine.encoder.illegal, 1)
    check("illegal moves nothing", log[-1], 256 + 127)

    # strobe: clamp keeps fires 384 units apart, the rest follows on later lines
    engine = Engine(EARLY)
    engine.pins = [(5 + 128 * i, [2, 3, 1, 0][i % 4]) for i in range(60)]
    engine.position_log = []
    engine.run_to(300)
    bar = engine.bars[0]
    bar.origin = 1024
    engine.run_to(302)
    start_job(bar)
    engine.run_to(950)
    fires = [cycle for row, cycle in engine.fire_log if row == 0]
    check("one fire", len(fires), 1)
    check("fire after target", engine.position_log[fires[0] - 2], 1024)
    bar.posted_x0 = 800
    engine.run_to(4000)
    fires = [cycle for row, cycle in engine.fire_log if row == 0]
    spacing = [b - a for a, b in zip(fires, fires[1:])][:5]
    check("clamped spacing", spacing, [384, 384, 384, 496, 512])
    transfers = [x for x in engine.transfer_log if x["row"] == 0]
    check("start eight after fire", transfers[0]["start"], fires[0] + 8)

    # one cycle of target delay: a correction posted in cycle t moves a fire no earlier than t + 2
    engine = Engine(EARLY)
    engine.pins = [(5 + 128 * i, [2, 3, 1, 0][i % 4]) for i in range(40)]
    engine.position_log = [0]
    engine.run_to(600)
    bar = engine.bars[1]
    bar.origin = engine.position_log[600] + 200
    engine.run_to(602)
    start_job(bar)
    engine.at(700, lambda: setattr(bar, "posted_x0", 800))
    engine.run_to(1400)
    fires = [cycle for row, cycle in engine.fire_log if row == 2]
    check("fire after the reload", fires[0], 702)
    check("single-cycle fire", all(b - a > 1 for a, b in zip(fires, fires[1:])), True)

    # a fire during a transfer waits for its end; one line waits at most
    engine = Engine(EARLY)
    engine.pins = [(5 + 2 * i, [2, 3, 1, 0][i % 4]) for i in range(120)]
    engine.position_log = [0]
    bar = engine.bars[0]
    bar.origin = 600
    start_job(bar)
    engine.run_to(600)
    fires = [cycle for row, cycle in engine.fire_log if row == 0]
    starts = [x["start"] for x in engine.transfer_log if x["row"] == 0]
    check("fires at over speed", len(fires) > 10, True)
    check("first line after its fire", starts[0], fires[0] + 8)
    check("waiting line after the last beat", starts[1], starts[0] + 127 + 9)
    check("lines back to back", [b - a for a, b in zip(starts, starts[1:])], [136] * (len(starts) - 1))
    check("no line for a merged fire", len(starts) < len(fires) // 4, True)

    # BAR_STATUS [5:4]: a fire in the cycle after the last beat, while a line waits, waits behind that line
    engine = Engine(EARLY)
    bar = engine.bars[0]
    row = bar.rows[0]
    row.transfer = {"origin": 100, "kind": "fire", "started": True}
    row.fire = True
    engine.transfer_step(bar, row, 120)
    check("line waiting", engine.bar_read(bar, 0x20), 0x14)
    engine.transfer_step(bar, row, 236)
    check("waiting again", (row.transfer["origin"], engine.bar_read(bar, 0x20)), (236, 0x14))
    row.fire = False
    for t in range(237, 373):
        engine.transfer_step(bar, row, t)
    check("waiting line started", (row.transfer["origin"], engine.bar_read(bar, 0x20)), (372, 0x04))

    # IMG_EN set during a transfer: q stays at START_LINE
    engine = Engine(EARLY)
    engine.pins = [(5 + 128 * i, [2, 3, 1, 0][i % 4]) for i in range(40)]
    engine.position_log = [0]
    bar = engine.bars[0]
    bar.origin = 700
    bar.start_line = 40
    engine.write(300, 0x1000, 1)
    engine.run_to(1620)
    fire = [cycle for row, cycle in engine.fire_log if row == 0][-1]
    engine.write(1621, 0x1000, 3)
    engine.run_to(1900)
    check("restart during a transfer", fire < 1621 < fire + 136, True)
    check("q after the restart", bar.rows[0].q, 40)

    # IMG_EN set at the edge where a transfer ends, or before a line has taken its slot: the restart wins, and the
    # line is the new job's, so q moves on after it
    def restart_at(timing, pins, edge, end, over_speed=False):
        engine = Engine(timing)
        engine.pins = pins
        bar = engine.bars[0]
        bar.origin = 600 if over_speed else 700
        bar.start_line = 40
        if over_speed:
            start_job(bar)
        else:
            engine.write(300, 0x1000, 1)
        if edge is not None:
            engine.write(edge, 0x1000, 3)
        engine.run_to(end)
        lines = [x["line"] for x in engine.transfer_log if x["row"] == 0]
        return engine, lines, bar.rows[0].q

    line_rate = [(5 + 128 * i, [2, 3, 1, 0][i % 4]) for i in range(60)]
    engine, _, _ = restart_at(EARLY, line_rate, None, 3000)
    fires = [cycle for row, cycle in engine.fire_log if row == 0]
    _, lines, q = restart_at(EARLY, line_rate, fires[1] + 136, fires[2] + 137)
    check("restart as a transfer ends", (lines[-2:], q), ([2, 40], 41))
    _, lines, q = restart_at(LATE, line_rate, fires[2] + 2, fires[2] + 140)
    check("restart before the slot is taken", (lines[-1], q), (40, 41))

    over_speed = [(5 + 2 * i, [2, 3, 1, 0][i % 4]) for i in range(400)]
    engine, _, _ = restart_at(EARLY, over_speed, None, 900, over_speed=True)
    origins = [x["start"] - 8 for x in engine.transfer_log if x["row"] == 0]
    _, lines, q = restart_at(EARLY, over_speed, origins[2], origins[3] + 1, over_speed=True)
    check("restart as the waiting line starts", (lines[1:], q), ([1, 40, 41], 41))

    # a write before phase n of an update
    estimator = Estimator()
    estimator.write(0x110, 2048)
    estimator.write(0x010, 1024)
    estimator.update(0, 100, 0, 0)
    outcomes = set()
    for number in range(1, 12):
        trial = copy.deepcopy(estimator)
        trial.update(0, 300, 0, 512 * 100, between=lambda n, e=trial, at=number: n == at and e.write(0x100, 900))
        if number == 11:
            trial.write(0x100, 900)
        outcomes.add(trial.bars[0].x[0])
    check("write outcomes", len(outcomes) >= 3, True)
    check("write clears the stamp", trial.read(0x138), 0)

    # writer: line k waits while k >= q + 16, a line that comes after its transfer began is late
    engine = Engine(EARLY)
    engine.write(2, 0x14, 0)
    engine.write(2, 0x1000, 2)
    for line in range(17):
        engine.image_line(10 + 140 * line, 0x11, line)
    engine.run_to(3000)
    check("stall on line 16", engine.stall_log[:1], [(0, 16, engine.stall_log[0][2])] if engine.stall_log else [])
    check("lines 0 to 15 complete", engine.bars[0].rows[0].complete, [True] * 16)
    engine.bars[0].job = True
    for row in engine.bars[0].rows:
        row.pending_job_start = True
    engine.run_to(3300)
    check("slot freed, line 16 written", engine.bars[0].rows[0].complete[0], True)
    check("job start sends line 0", [x["line"] for x in engine.transfer_log if x["row"] == 0], [0])

    # a restart that moves q back 16 lines during a section leaves the slot incomplete
    engine = Engine(EARLY)
    engine.write(2, 0x1008, 20)
    engine.write(3, 0x1000, 2)
    engine.write(4, 0x14, 35)
    engine.write(5, 0x1008, 19)
    engine.image_line(10, 0x12, 35, beats=16, last=-1)
    engine.write(16, 0x1000, 0)
    engine.write(17, 0x1000, 2)
    engine.run_to(60)
    row = engine.bars[0].rows[0]
    check("restart during a section", (row.q, row.complete[35 % 16]), (19, False))

    # a stale transfer makes no line late, and a section for the slot that it reads waits
    row.transfer = {"origin": 0, "kind": "fire", "started": True, "stale": True, "slot": 3}
    check("stale transfer not late", engine.line_late(row, 19), False)
    check("stale slot stalls", (engine.line_stalls(row, 19), engine.line_stalls(row, 20)), (True, False))

    # ring node
    frame = [0, 0x5A, 0x00, 0x00, 0xC3, 0x3C, 0xA5, 0x01]
    passed, replied = cut_read_outcomes(frame, ID_VALUE)
    check("cut read passed on", passed, [0xFF, 0x5A, 0x00, 0x00, 0xC3, 0x3C, 0xA5, 0x01])
    check("cut read replied", replied, [0x00, 0xDA, 0x00, 0x00, 0x52, 0x43, 0x45, 0x31])
    check("write executed", ring_frame_out([0, 0x01, 0, 0x0C, 1, 2, 3, 4], True), [0, 0x81, 0, 0x0C, 1, 2, 3, 4])
    check("acknowledged frame", ring_frame_out([3, 0x80, 1, 2, 3, 4, 5, 6], False), [3, 0x80, 1, 2, 3, 4, 5, 6])

    # head beats: lateral shift by whole nozzles with zero fill
    nozzles = [(n % 3) + 1 for n in range(512)]
    shifted = head_beats(nozzles, 5)
    check("shift fill", shifted[0] & 3, 0)
    check("shift data", (shifted[1] >> 2) & 3, nozzles[0])
    check("shift end", head_beats(nozzles, -2)[127] >> 4, 0)

    if failures:
        for line in failures:
            print("FAIL", line)
        return 1
    print("selftest PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Corvus-RCE reference model")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import collections
import sys

# SIZES

SEQ_MODULO = 4096
LATE_FROM = 2048
WINDOW = 8
PARK_SIZE = 8
HEADER_QUEUE = 16
SLOTS = 512
PLANES = 4
PORTS = 4
VOQ_SIZE = 16
EGRESS_FIFO = 7

# CELL FORMAT


def make_cell(source, seq, dest, payload=0):
    return (source << 249) | (seq << 237) | (dest << 233) | (payload & ((1 << 233) - 1))


def cell_source(cell):
    return (cell >> 249) & 0x7F


def cell_seq(cell):
    return (cell >> 237) & 0xFFF


def cell_dest(cell):
    return (cell >> 233) & 0xF


def cell_port(cell):
    return cell_dest(cell) >> 2


def offset(seq, base):
    return (seq - base) % SEQ_MODULO


# SLICE

COUNTER_RELEASED = 0
COUNTER_DUPLICATE = 1
COUNTER_LATE = 2
COUNTER_RANGE = 3
COUNTER_SKIPS = 4
COUNTER_SKIPPED = 5
COUNTER_PARK_FULL = 6


class SourceState:
    def __init__(self):
        self.synchronized = False
        self.expected = 0
        self.window = {}              # position -> cell
        self.stamps = {}              # position -> tick of the cell's first check


class Slice:
    def __init__(self, num_sources=64, tick_shift=8, timeout=32):
        self.num_sources = num_sources
        self.sources = [SourceState() for _ in range(num_sources)]
        self.headers = collections.deque()
        self.parking = []             # [cell, checkable, tick of its first check]
        self.counters = [0] * 7
        self.cycle_count = 0
        self.tick_cycles = 0
        self.scan_pointer = 0
        self.release_pointer = 0
        self.configure(tick_shift, timeout)

    def configure(self, tick_shift, timeout):
        scan_shift = max(1, (self.num_sources - 1).bit_length())
        self.tick_shift = max(tick_shift, scan_shift)
        self.timeout = min(timeout, 63)

    @property
    def tick(self):
        return self.tick_cycles >> self.tick_shift

    def slots_used(self):
        stored = sum(len(state.window) for state in self.sources)
        return stored + len(self.parking) + len(self.headers)

    def credit_available(self):
        return len(self.headers) < HEADER_QUEUE and self.slots_used() < SLOTS

    def arrive(self, cell):
        if len(self.headers) >= HEADER_QUEUE or self.slots_used() >= SLOTS:
            raise AssertionError("slice input overrun: a cell arrived without a credit")
        self.headers.append(cell)

    # State queries

    def releasable(self, source):
        state = self.sources[source]
        return state.synchronized and state.expected % WINDOW in state.window

    def parked_cells(self, source):
        return [entry[0] for entry in self.parking if cell_source(entry[0]) == source]

    def holds(self, source):
        return bool(self.sources[source].window) or bool(self.parked_cells(source))

    def expired(self, source):
        ages = [self.tick - stamp for stamp in self.sources[source].stamps.values()]
        ages += [self.tick - entry[2] for entry in self.parking if cell_source(entry[0]) == source]
        return any(age > self.timeout for age in ages)

    def blocked(self, source):
        state = self.sources[source]
        if not state.synchronized or self.releasable(source):
            return False
        parked_seqs = [cell_seq(cell) for cell in self.parked_cells(source)]
        return state.expected not in parked_seqs and self.holds(source)

    def skip_target(self, source):
        state = self.sources[source]
        offsets = [offset(cell_seq(cell), state.expected) for cell in self.parked_cells(source)]
        offsets = [d for d in offsets if d < LATE_FROM]
        for k in range(1, WINDOW):
            if (state.expected + k) % WINDOW in state.window:
                offsets.append(k)
                break
        return (state.expected + min(offsets)) % SEQ_MODULO

    def classify(self, cell):
        source = cell_source(cell)
        if source >= self.num_sources:
            return "range"
        state = self.sources[source]
        if not state.synchronized:
            return "first"
        d = offset(cell_seq(cell), state.expected)
        if d < WINDOW:
            return "duplicate" if cell_seq(cell) % WINDOW in state.window else "store"
        if d >= LATE_FROM:
            return "late"
        return "park"

    # State changes

    def advance(self, source, target):
        state = self.sources[source]
        state.expected = target
        for entry in self.parking:
            if cell_source(entry[0]) == source:
                d = offset(cell_seq(entry[0]), target)
                if d < WINDOW or d >= LATE_FROM:
                    entry[1] = True

    def handle(self, cell, outcome, stamp):
        source = cell_source(cell)
        if outcome == "range":
            self.counters[COUNTER_RANGE] += 1
            return
        if outcome == "duplicate":
            self.counters[COUNTER_DUPLICATE] += 1
            return
        if outcome == "late":
            self.counters[COUNTER_LATE] += 1
            return
        state = self.sources[source]
        if outcome == "first":
            state.synchronized = True
            state.expected = cell_seq(cell)
        if outcome == "park":
            self.parking.append([cell, False, stamp])
        else:
            state.window[cell_seq(cell) % WINDOW] = cell
            state.stamps[cell_seq(cell) % WINDOW] = stamp

    def release(self):
        for step in range(self.num_sources):
            source = (self.release_pointer + step) % self.num_sources
            if self.releasable(source):
                state = self.sources[source]
                cell = state.window.pop(state.expected % WINDOW)
                del state.stamps[state.expected % WINDOW]
                self.advance(source, (state.expected + 1) % SEQ_MODULO)
                self.release_pointer = (source + 1) % self.num_sources
                self.counters[COUNTER_RELEASED] += 1
                return cell
        return None

    def check(self):
        for index, entry in enumerate(self.parking):
            if entry[1]:
                del self.parking[index]
                outcome = self.classify(entry[0])
                assert outcome != "park", "a checkable parked cell was parked again"
                self.handle(entry[0], outcome, entry[2])
                return entry[0], outcome
        if not self.headers:
            return None, None
        outcome = self.classify(self.headers[0])
        if outcome == "park" and len(self.parking) == PARK_SIZE:
            self.counters[COUNTER_PARK_FULL] += 1
            return None, "stall"
        cell = self.headers.popleft()
        self.handle(cell, outcome, self.tick)
        return cell, outcome

    def cycle(self, egress_credit=True):
        """One cycle: release, then check, then time.  Returns the released cell."""
        released = self.release() if egress_credit else None
        checked, outcome = self.check()

        runs = self.credit_available() or not any(self.releasable(s) for s in range(self.num_sources))
        if runs:
            self.tick_cycles += 1

        # An arrival or a release of the scanned source abandons its skip.
        source = self.scan_pointer
        self.scan_pointer = (source + 1) % self.num_sources
        touched = checked is not None and outcome in ("first", "store", "park") and cell_source(checked) == source
        touched = touched or (released is not None and cell_source(released) == source)
        state = self.sources[source]
        if not touched and self.blocked(source) and self.expired(source):
            target = self.skip_target(source)
            self.counters[COUNTER_SKIPS] += 1
            self.counters[COUNTER_SKIPPED] += offset(target, state.expected)
            self.advance(source, target)

        self.cycle_count += 1
        return released


# PLANE LINKS AND TOP


class Plane:
    def __init__(self):
        self.link_up = False
        self.in_reset = True
        self.holdoff_left = 0
        self.ready = False
        self.input = None
        self.voqs = [collections.deque() for _ in range(PORTS)]
        self.owed = [0] * PORTS
        self.credit_pointer = 0
        self.removed = False
        self.silent_count = 0


class Resequencer:
    """The whole block at cell level, one call of step() a cycle."""

    def __init__(self, num_sources=64):
        self.num_sources = num_sources
        self.registers = {0x002: (32 << 8) | 8, 0x003: 0, 0x004: 256, 0x005: 64}
        self.plane_counters = [[0] * 3 for _ in range(PLANES)]
        self.reset()

    def reset(self):
        self.planes = [Plane() for _ in range(PLANES)]
        timeout = self.registers[0x002]
        self.slices = [Slice(self.num_sources, timeout & 0xF, (timeout >> 8) & 0x3F) for _ in range(PORTS)]
        self.slice_credits = [HEADER_QUEUE] * PORTS
        self.egress = [collections.deque() for _ in range(PORTS)]
        self.egress_credits = [EGRESS_FIFO] * PORTS
        self.allocator_pointer = 0
        self.plane_counters = [[0] * 3 for _ in range(PLANES)]
        self.in_core_reset = True

    # Registers

    def read_register(self, address):
        if address == 0x000:
            return 0x52530001
        if address == 0x001:
            return (PLANES << 12) | (PORTS << 8) | (self.num_sources & 0xFF)
        if address in self.registers:
            return self.registers[address]
        if address == 0x006:
            value = 0
            for p, plane in enumerate(self.planes):
                value |= int(plane.link_up) << p
                value |= int(plane.ready) << (4 + p)
                value |= int(self.spray_bit(p)) << (8 + p)
                value |= int(plane.removed) << (12 + p)
            return value
        if 0x040 <= address < 0x060 and address % 8 < 7:
            return self.slices[(address - 0x040) // 8].counters[address % 8] % (1 << 32)
        if 0x080 <= address < 0x090 and address % 4 < 3:
            return self.plane_counters[(address - 0x080) // 4][address % 4] % (1 << 32)
        return 0

    def write_register(self, address, value):
        masks = {0x002: 0x3F0F, 0x003: 0xF, 0x004: 0xFFFF, 0x005: 0xFFFF}
        if address in masks:
            self.registers[address] = value & masks[address]
            if address == 0x002:
                for slice_model in self.slices:
                    slice_model.configure(value & 0xF, (value >> 8) & 0x3F)
        elif 0x040 <= address < 0x060 and address % 8 < 7:
            self.slices[(address - 0x040) // 8].counters[address % 8] = value
        elif 0x080 <= address < 0x090 and address % 4 < 3:
            self.plane_counters[(address - 0x080) // 4][address % 4] = value

    # Plane health

    def spray_bit(self, p):
        plane = self.planes[p]
        forced = (self.registers[0x003] >> p) & 1
        return plane.ready and not forced and not plane.removed

    def spray_mask(self):
        return sum(int(self.spray_bit(p)) << p for p in range(PLANES))

    def watchdog(self, delivered):
        limit = self.registers[0x004]
        if limit == 0:
            return
        for p in range(PLANES):
            if delivered[p]:
                self.planes[p].silent_count = 0
        for p, plane in enumerate(self.planes):
            if not self.spray_bit(p):
                continue
            plane.silent_count += sum(delivered) - delivered[p]
            if plane.silent_count > limit and bin(self.spray_mask()).count("1") > 1:
                plane.removed = True
                plane.holdoff_left = self.registers[0x005]
                self.plane_counters[p][2] += 1

    # One cycle

    def step(self, plane_inputs, egress_ready, core_reset=False):
        """plane_inputs: per plane (link_up, cell or None); egress_ready: per port.

        Returns (credits, egress): credits[p] is the VOQ of the credit that
        plane p returns in this cycle or None, egress[e] the cell that port e
        delivers or None.
        """
        if core_reset:
            self.reset()
            for p, plane in enumerate(self.planes):
                plane.link_up = plane_inputs[p][0]
            return [None] * PLANES, [None] * PORTS
        if self.in_core_reset:
            self.in_core_reset = False
            for plane in self.planes:
                plane.holdoff_left = self.registers[0x005]

        # Egress ports
        egress = [None] * PORTS
        for e in range(PORTS):
            if self.egress[e] and egress_ready[e]:
                egress[e] = self.egress[e].popleft()
                self.egress_credits[e] += 1

        # Slices, each in the order in which its cells arrive
        for e, slice_model in enumerate(self.slices):
            has_credit = self.egress_credits[e] > 0
            released = slice_model.cycle(egress_credit=has_credit)
            if released is not None:
                self.egress_credits[e] -= 1
                self.egress[e].append(released)
            while self.slice_credits[e] + len(slice_model.headers) < HEADER_QUEUE \
                    and self.slice_credits[e] + slice_model.slots_used() < SLOTS:
                self.slice_credits[e] += 1

        # Allocator: one cell a plane and a slice, round-robin
        taken = set()
        for step in range(PLANES):
            p = (self.allocator_pointer + step) % PLANES
            plane = self.planes[p]
            for k in range(PORTS):
                e = (p + k) % PORTS
                if e in taken or not plane.voqs[e] or self.slice_credits[e] == 0:
                    continue
                cell = plane.voqs[e].popleft()
                if plane.ready:
                    plane.owed[e] += 1
                self.slice_credits[e] -= 1
                self.slices[e].arrive(cell)
                taken.add(e)
                break
        self.allocator_pointer = (self.allocator_pointer + 1) % PLANES

        # Plane links
        credits = [None] * PLANES
        delivered = [0] * PLANES
        for p, plane in enumerate(self.planes):
            link_up, cell = plane_inputs[p]
            if plane.input is not None and plane.ready:
                plane.voqs[cell_port(plane.input)].append(plane.input)
            plane.input = None
            if plane.link_up and not link_up:
                self.plane_counters[p][1] += 1
            plane.link_up = link_up
            if not link_up:
                plane.ready = False
                plane.owed = [0] * PORTS
                plane.holdoff_left = self.registers[0x005]
                continue
            if not plane.ready:
                if plane.holdoff_left > 0:
                    plane.holdoff_left -= 1
                    continue
                plane.ready = True
                plane.removed = False
                plane.silent_count = 0
                plane.owed = [VOQ_SIZE - len(voq) for voq in plane.voqs]
                continue
            if plane.removed:
                if plane.holdoff_left > 0:
                    plane.holdoff_left -= 1
                else:
                    plane.removed = False
                    plane.silent_count = 0
            if cell is not None:
                if len(plane.voqs[cell_port(cell)]) >= VOQ_SIZE:
                    raise AssertionError(f"plane {p} VOQ {cell_port(cell)} overrun")
                plane.input = cell
                delivered[p] = 1
                self.plane_counters[p][0] += 1
            for k in range(PORTS):
                voq = (plane.credit_pointer + k) % PORTS
                if plane.owed[voq]:
                    plane.owed[voq] -= 1
                    credits[p] = voq
                    plane.credit_pointer = (voq + 1) % PORTS
                    break
        self.watchdog(delivered)
        return credits, egress


# SELF-TEST


class Failure(Exception):
    pass


def expect(condition, text):
    if not condition:
        raise Failure(text)


def run_slice(slice_model, arrivals, cycles, egress=None):
    """arrivals: {cycle: [cells]}; egress: function of cycle -> credit."""
    out = []
    pending = collections.deque()
    for now in range(cycles):
        pending.extend(arrivals.get(now, []))
        if pending and slice_model.credit_available():
            slice_model.arrive(pending.popleft())
        credit = True if egress is None else egress(now)
        cell = slice_model.cycle(egress_credit=credit)
        if cell is not None:
            out.append((now, cell))
    return out


def seqs(out, source=0):
    return [cell_seq(cell) for _, cell in out if cell_source(cell) == source]


def tagged(source, seq):
    return make_cell(source, seq, 0, payload=(source << 12) | seq)


def check_payloads(out):
    for _, cell in out:
        expect(cell & 0xFFFFF == (cell_source(cell) << 12) | cell_seq(cell), "payload does not belong to its seq")


def in_order(out, source):
    values = seqs(out, source)
    for a, b in zip(values, values[1:]):
        if not 0 < offset(b, a) < LATE_FROM:
            return False
    return True


def test_r1_slow_plane():
    # seq 0 arrives after 15 successors: 7 in the window, 8 parked
    order = [0] + list(range(2, 17)) + [1] + list(range(17, 41))
    slice_model = Slice(num_sources=64)
    arrivals = {i: [tagged(3, seq + 100)] for i, seq in enumerate(order)}
    out = run_slice(slice_model, arrivals, 200)
    expect(seqs(out, 3) == list(range(100, 141)), "R1: cells lost or out of order with skew of 15")
    expect(slice_model.counters[COUNTER_LATE] == 0 and slice_model.counters[COUNTER_SKIPS] == 0, "R1: drop or skip")
    check_payloads(out)
    return "R1  skew of 15 cells (7 stored, 8 parked) absorbed without drop or skip"


def test_r1_park_full():
    # a ninth beyond-window cell stalls the check stage; the delayed cell is lost to the timeout
    slice_model = Slice(num_sources=64, tick_shift=0, timeout=2)
    order = [0] + list(range(2, 20))
    arrivals = {i: [tagged(1, seq)] for i, seq in enumerate(order)}
    arrivals[400] = [tagged(1, 1)]
    out = run_slice(slice_model, arrivals, 500)
    expect(slice_model.counters[COUNTER_PARK_FULL] > 0, "R1: full parking store did not stall")
    expect(seqs(out, 1) == [0] + list(range(2, 20)), "R1: wrong release after the stall")
    expect(slice_model.counters[COUNTER_LATE] == 1 and slice_model.counters[COUNTER_SKIPPED] == 1, "R1: counters")
    return "R1  full parking store stalls the check, seq 1 skipped and its late copy dropped"


def test_r2_skip_stops_at_stored():
    # seq 0 lost, seq 2 at cycle 100, seq 1 at 104; then 3..12
    # seq 1 lost, seq 3 at cycle 100, seq 2 at 104, seq 10 (position of 2) much later
    slice_model = Slice(num_sources=64, tick_shift=6, timeout=1)
    arrivals = {0: [tagged(5, 0)], 100: [tagged(5, 3)], 104: [tagged(5, 2)], 900: [tagged(5, 10)]}
    out = run_slice(slice_model, arrivals, 1500)
    expect(seqs(out, 5) == [0, 2, 3, 10], "R2: skip passed a stored cell")
    expect(slice_model.counters[COUNTER_SKIPPED] == 7 and slice_model.counters[COUNTER_DUPLICATE] == 0, "R2: counts")
    check_payloads(out)
    return "R2  skip of lost seq 1 stops at seq 2 (stored last), seq 10 leaves with its own payload"


def test_r3_arrival_in_skip_cycle():
    slice_model = Slice(num_sources=1, tick_shift=0, timeout=3)
    arrivals = {0: [tagged(0, 0)], 1: [tagged(0, 5)]}
    out = []
    sent = False
    for now in range(40):
        for cell in arrivals.get(now, []):
            slice_model.arrive(cell)
        stamps = slice_model.sources[0].stamps.values()
        age = max((slice_model.tick - stamp for stamp in stamps), default=0)
        if not sent and now > 2 and age >= slice_model.timeout:
            slice_model.arrive(tagged(0, 1))
            sent = True
        cell = slice_model.cycle()
        if cell is not None:
            out.append((now, cell))
    expect(seqs(out, 0)[:2] == [0, 1], "R3: the arrival in the skip cycle was not kept")
    expect(slice_model.counters[COUNTER_LATE] == 0, "R3: the arrival was dropped")
    check_payloads(out)
    slice_model = Slice(num_sources=1, tick_shift=0, timeout=2)
    out = run_slice(slice_model, {0: [tagged(0, 0)], 1: [tagged(0, 5)], 50: [tagged(0, 1)]}, 80)
    expect(seqs(out, 0) == [0, 5] and slice_model.counters[COUNTER_LATE] == 1, "R3: late cell after the skip")
    return "R3  arrival in the skip cycle wins; a cell after the skip is a late drop"


def test_r4_one_release_a_cycle():
    slice_model = Slice(num_sources=64)
    arrivals = {i: [tagged(i % 4, i // 4)] for i in range(400)}
    out = run_slice(slice_model, arrivals, 410)
    expect(len(out) == 400, "R4: cells missing")
    times = [now for now, _ in out]
    expect(times == list(range(times[0], times[0] + 400)), "R4: a release cycle was lost")
    return "R4  in-order traffic from four sources leaves one cell a cycle"


def test_r5_long_egress_pause():
    slice_model = Slice(num_sources=64, tick_shift=0, timeout=4)
    arrivals = {i: [tagged(i % 64, i // 64)] for i in range(2000)}
    out = run_slice(slice_model, arrivals, 25000, egress=lambda now: now > 20000)
    expect(len(out) == 2000, "R5: cells lost over an egress pause")
    for source in range(64):
        expect(in_order(out, source), "R5: order")
    expect(sum(slice_model.counters[1:6]) == 0, "R5: drop or skip during the pause")
    return "R5  20,000-cycle egress pause with a full buffer loses nothing"


def test_r6_pause_does_not_age():
    slice_model = Slice(num_sources=64, tick_shift=0, timeout=8)
    arrivals = {0: [tagged(9, 0)]}
    for k in range(1, 7):
        arrivals[k] = [tagged(9, k + 1)]
    for k in range(100):
        arrivals[10 + k] = [tagged(10, k)]
    arrivals[19100] = [tagged(9, 1)]
    out = run_slice(slice_model, arrivals, 23000, egress=lambda now: now < 5 or now > 19000)
    expect(slice_model.counters[COUNTER_SKIPS] == 0, "R6: source aged while egress held")
    expect(seqs(out, 9) == list(range(0, 8)), "R6: held cell lost")
    return "R6  ticks stand still while releasable cells wait for egress; no skip"


def test_case5_held_past_128_ticks():
    slice_model = Slice(num_sources=1, tick_shift=0, timeout=8)
    arrivals = {0: [tagged(0, 0)], 1: [tagged(0, 1)], 2: [tagged(0, 3)]}
    out = run_slice(slice_model, arrivals, 400, egress=lambda now: now > 262)
    times = {cell_seq(cell): now for now, cell in out}
    expect(sorted(times) == [0, 1, 3], "case 5: cells lost around the skip")
    expect(times[3] - times[1] <= 6, f"case 5: seq 3, held 130 ticks, left {times[3] - times[1]} cycles after seq 1")
    return "case 5  a cell held 130 ticks is past the timeout, and the gap before it goes at the next visit"


def test_r7_plane_credits():
    model = Resequencer(num_sources=16)
    model.write_register(0x002, 2 << 8)
    sender = [[0] * PORTS for _ in range(PLANES)]
    seq = [[0] * PORTS for _ in range(PLANES)]
    received = [[] for _ in range(PORTS)]
    for now in range(4000):
        link = [True] * PLANES
        if 300 <= now < 400 or 1200 <= now < 1210 or 2000 <= now < 2300:
            link[1] = False
        inputs = []
        for p in range(PLANES):
            if not link[p] or not model.planes[p].ready:
                sender[p] = [0] * PORTS
            cell = None
            port = (now + p) % PORTS
            if link[p] and model.planes[p].ready and sender[p][port] > 0 and now < 2600:
                cell = make_cell(p, seq[p][port] % SEQ_MODULO, port << 2)
                seq[p][port] += 1
                sender[p][port] -= 1
            inputs.append((link[p], cell))
        credits, egress = model.step(inputs, [now % 3 != 0] * PORTS, core_reset=now < 3)
        for p, voq in enumerate(credits):
            if voq is not None:
                expect(model.planes[p].ready, "R7: credit returned while not ready")
                sender[p][voq] += 1
                expect(sender[p][voq] <= VOQ_SIZE, "R7: sender holds more than 16 credits")
        for e, cell in enumerate(egress):
            if cell is not None:
                received[e].append(cell)
    for p in range(PLANES):
        for e in range(PORTS):
            expect(sender[p][e] == VOQ_SIZE, f"R7: plane {p} VOQ {e} ends with {sender[p][e]} credits")
    expect(model.plane_counters[1][1] == 3, "R7: link drop count")
    return "R7  three drops of plane 1 in mid-traffic: every VOQ ends with all 16 credits"


def test_r8_first_cell_and_range():
    slice_model = Slice(num_sources=48)
    arrivals = {0: [tagged(7, 1000)], 1: [tagged(7, 998)], 2: [tagged(7, 1001)], 3: [tagged(50, 3)], 4: [tagged(47, 4090)],
                5: [tagged(47, 2)]}
    out = run_slice(slice_model, arrivals, 20)
    expect(seqs(out, 7) == [1000, 1001], "R8: first cell did not synchronize")
    expect(seqs(out, 47) == [4090], "R8: source 47 with a wrapped successor")
    expect(slice_model.counters[COUNTER_LATE] == 1 and slice_model.counters[COUNTER_RANGE] == 1, "R8: counters")
    model = Resequencer(num_sources=64)
    model.step([(True, None)] * PLANES, [True] * PORTS, core_reset=True)
    expect(all(not plane.ready for plane in model.planes), "R8: ready during reset")
    return "R8  first cell loads expected, lower seq is late, source 50 of 48 is a range drop"


def test_case1_park_full_timeout():
    slice_model = Slice(num_sources=4, tick_shift=2, timeout=3)
    arrivals = {i: [tagged(2, seq)] for i, seq in enumerate([100] + list(range(102, 140)))}
    out = run_slice(slice_model, arrivals, 2000)
    expect(seqs(out, 2) == [100] + list(range(102, 140)), "case 1: slice hung on a full parking store")
    expect(slice_model.counters[COUNTER_SKIPPED] == 1, "case 1: skipped count")
    return "case 1  full parking store and no input credit: ticks run, seq 101 skipped"


def test_case2_long_gap():
    slice_model = Slice(num_sources=4, tick_shift=2, timeout=3)
    arrivals = {0: [tagged(1, 0)]}
    for k in range(8, 30):
        arrivals[k] = [tagged(1, k)]
    out = run_slice(slice_model, arrivals, 2000)
    expect(seqs(out, 1) == [0] + list(range(8, 30)), "case 2: gap of seven not skipped")
    expect(slice_model.counters[COUNTER_SKIPPED] == 7 and slice_model.counters[COUNTER_SKIPS] == 1, "case 2: counts")
    return "case 2  gap 1-7 with nothing stored: skip to the nearest parked cell, 7 skipped"


def test_case3_position_reuse():
    slice_model = Slice(num_sources=1)
    out = []
    for seq in range(8):
        slice_model.arrive(tagged(0, seq))
        slice_model.cycle(egress_credit=False)
    slice_model.arrive(tagged(0, 8))
    cell = slice_model.cycle(egress_credit=True)
    out.append((0, cell))
    expect(cell_seq(cell) == 0, "case 3: cell 0 not released")
    expect(slice_model.sources[0].window.get(0) is not None and cell_seq(slice_model.sources[0].window[0]) == 8,
           "case 3: cell 8 not stored at the freed position")
    out += run_slice(slice_model, {}, 20)
    expect(seqs(out, 0) == list(range(9)), "case 3: order")
    check_payloads(out)
    return "case 3  cell 8 checked in the cycle that releases cell 0: stored, both leave with their payloads"


def test_case4_single_pick():
    slice_model = Slice(num_sources=1, tick_shift=0, timeout=20)
    out = run_slice(slice_model, {0: [tagged(0, 0)], 1: [tagged(0, 2)], 6: [tagged(0, 1)]}, 40)
    expect(seqs(out, 0) == [0, 1, 2], "case 4: source picked twice or cell 1 dropped")
    expect(slice_model.counters[COUNTER_LATE] == 0, "case 4: cell 1 dropped as late")
    return "case 4  one release for cell 0; cell 1 arriving later is released, not dropped"


def test_registers():
    model = Resequencer(num_sources=64)
    expect(model.read_register(0x000) == 0x52530001, "ID")
    expect(model.read_register(0x001) == 0x4440, "PARAMS")
    expect(model.read_register(0x002) == 0x2008, "TIMEOUT reset value")
    model.write_register(0x041, 0xFFFFFFFF)
    model.slices[0].counters[1] += 1
    expect(model.read_register(0x041) == 0, "counter wrap")
    expect(model.read_register(0x047) == 0 and model.read_register(0x3FF) == 0, "unlisted address")
    return "regs  ID, PARAMS, TIMEOUT reset, counter write and wrap, unlisted address"


TESTS = [
    test_r1_slow_plane, test_r1_park_full, test_r2_skip_stops_at_stored, test_r3_arrival_in_skip_cycle,
    test_r4_one_release_a_cycle, test_r5_long_egress_pause, test_r6_pause_does_not_age, test_r7_plane_credits,
    test_r8_first_cell_and_range, test_case1_park_full_timeout, test_case2_long_gap, test_case3_position_reuse,
    test_case4_single_pick, test_case5_held_past_128_ticks, test_registers,
]


def selftest():
    failed = 0
    for test in TESTS:
        try:
            print("PASS", test())
        except Failure as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="cell-level reference model of the resequencer")
    parser.add_argument("--selftest", action="store_true", help="run the directed scenarios")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()

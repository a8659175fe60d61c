#!/usr/bin/env python3
"""Usage: python3 tests/gen_cases.py [case ...]"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from spc_model import HOP_BEATS, MASK16, MASK32, SpcModel, UndefinedRead, split_record  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
M32 = MASK32

# FRAME PROGRAM OPCODES
F_END, F_SEND, F_GAP, F_WAITREG, F_SINK, F_IDLE, F_MARK, F_EXPECT_STALL = range(8)
FIRST_NATURAL, FIRST_FORCE, FIRST_SUPPRESS = range(3)
GAP_NONE, GAP_CYCLE, GAP_EVEN, GAP_PACED, GAP_RANDOM = range(5)
SINK_READY, SINK_RANDOM, SINK_HOLDOFF = range(3)

# REGISTER PROGRAM OPCODES
(R_END, R_WRITE, R_READ, R_READ2, R_POLL, R_KLOAD, R_RESET, R_RESET_ACCESS,
 R_READ_OUTCOME, R_IDLE_PROBE, R_EVENTS_READ, R_EVENTS_CLEAR) = range(12)
FLAG_CORE = 0x01
FLAG_CTRL = 0x02
FLAG_QUIET = 0x04
FLAG_DELAY = 0x08
FLAG_HOLD = 0x80
NO_DEADLINE = M32

# EVENT FILE MARKERS
# The end marker also carries the model's EVENTS count in bits 47:16.
MARK_CUT = (3 << 62) | 1
MARK_END = (3 << 62) | 2

# ONE FOUR-PHASE ACCESS, IN CORE CYCLES, ROUNDED UP
ACCESS_CYCLES = 56

# CORE WAITS FROM THE SPECIFICATION
WAIT_CONTROL = 2
WAIT_KERNEL = 70
WAIT_MEMORY = 8


def mix32(value):
    value &= M32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & M32
    value ^= value >> 15
    value = (value * 0x846CA68B) & M32
    value ^= value >> 16
    return value


def contour(base, slope, column):
    return (base + ((slope * column) >> 3)) & 127


# KERNELS

KERNEL_SHAPES = [(124, -1)] + [(100 - 2 * k, -(k + 1)) for k in range(1, 8)] \
    + [(3, 1)] + [(20 + 2 * (k - 8), k - 7) for k in range(9, 16)]


def kernel_table(seed=7):
    """Kernel store contents as 512 halves in register order."""
    rng = random.Random(seed)
    entries = [[0] * 64 for _ in range(16)]
    for kernel, (base, slope) in enumerate(KERNEL_SHAPES):
        for column in range(64):
            enable = 0 if rng.random() < 0.06 else 1
            reserved = rng.randrange(256)
            entries[kernel][column] = contour(base, slope, column) | (enable << 7) | (reserved << 8)
    halves = []
    for group in range(4):
        for column in range(64):
            for half in range(2):
                low = entries[4 * group + 2 * half][column]
                high = entries[4 * group + 2 * half + 1][column]
                halves.append(low | (high << 16))
    return halves


KERNEL_TABLE = kernel_table()


def beat_data(seed, tracks, hop, beam, beat):
    r0 = mix32(seed ^ ((hop & 0xFFFF) << 9) ^ (beam << 5) ^ beat)
    r1 = mix32(r0 ^ 0x9E3779B9)
    word = 0
    for k in range(4):
        bin_index = 4 * beat + k
        x = 0x0800 + (beam << 8) + ((hop & 31) << 3) + ((r0 >> (8 * k)) & 0xFF) + ((r1 >> (8 * k)) & 0x3F)
        for track_beam, start, base, slope, amplitude in tracks:
            if track_beam == beam and start <= hop < start + 64:
                centre = contour(base, slope, hop - start)
                if bin_index == centre:
                    x += amplitude
                elif bin_index == centre - 1 or bin_index == centre + 1:
                    x += amplitude >> 1
        word |= min(x, MASK16) << (16 * k)
    return word


class Case:

    def __init__(self, name, seed, tracks):
        self.name = name
        self.seed = seed
        self.tracks = tracks
        self.model = SpcModel()
        self.frames = []
        self.regs = []
        self.events = []
        self.beats = 0
        self.cycles = 0
        self.rng = random.Random(seed)
        self.segment_start = 0
        self.cursor = (0, 0)
        self.beat_cycles = 1.0
        self.master_free = 0
        self.detector_log = []
        original = self.model._detect

        def logged(beam, kernel, hop, value):
            before = self.model.state[beam * 16 + kernel]
            original(beam, kernel, hop, value)
            self.detector_log.append((beam, kernel, hop, value, before, self.model.state[beam * 16 + kernel]))
        self.model._detect = logged

    # FRAME PROGRAM

    def send(self, hop, start=0, count=HOP_BEATS, first=FIRST_NATURAL, gap_cycles=1.0):
        if count < 1 or start + count > HOP_BEATS:
            raise ValueError("beats %d to %d outside a hop" % (start, start + count))
        self.frames.append((F_SEND << 60) | ((hop & 0xFFFF) << 32) | (first << 26) | (start << 16) | count)
        for index in range(start, start + count):
            beam, beat = divmod(index, 32)
            flag = index == 0
            if first == FIRST_FORCE:
                flag = index == start
            elif first == FIRST_SUPPRESS:
                flag = False
            self.model.beat(beat_data(self.seed, self.tracks, hop, beam, beat), flag)
            self.beats += 1
        self.cycles += count * gap_cycles

    def hops(self, first_hop, count, gap_cycles=1.0):
        self.run_to(first_hop, 0, gap_cycles)
        if self.cursor != (first_hop, 0):
            raise ValueError("stream already at %s, past hop %d" % (self.cursor, first_hop))
        for hop in range(first_hop, first_hop + count):
            self.send(hop, gap_cycles=gap_cycles)
            self.cycles += max(0, 1030 - HOP_BEATS * gap_cycles)
        self.cursor = (first_hop + count, 0)

    def run_to(self, hop, index, gap_cycles=1.0):
        """Continues the stream from the cursor up to beat index of hop, not included."""
        if not 0 <= index <= HOP_BEATS:
            raise ValueError("beat index %d outside a hop" % index)
        current_hop, current_index = self.cursor
        while (current_hop, current_index) < (hop, index):
            end = index if current_hop == hop else HOP_BEATS
            self.send(current_hop, current_index, end - current_index, gap_cycles=gap_cycles)
            if end == HOP_BEATS:
                self.cycles += max(0, 1030 - HOP_BEATS * gap_cycles)
                current_hop, current_index = current_hop + 1, 0
            else:
                current_index = end
        self.cursor = (current_hop, current_index)

    def gap(self, mode, param=0):
        self.beat_cycles = {GAP_NONE: 1.0, GAP_CYCLE: 3.0, GAP_EVEN: 2.25, GAP_PACED: 2.0,
                            GAP_RANDOM: 1.0 + param / 2.0}[mode]
        self.frames.append((F_GAP << 60) | (param << 8) | mode)

    def sink(self, mode, first=0, second=0):
        self.frames.append((F_SINK << 60) | (second << 28) | (first << 8) | mode)

    def idle(self, cycles):
        self.frames.append((F_IDLE << 60) | cycles)
        self.cycles += cycles

    def mark(self, on):
        self.frames.append((F_MARK << 60) | int(on))

    def expect_stall(self):
        self.frames.append(F_EXPECT_STALL << 60)

    def wait_reg(self, index):
        self.frames.append((F_WAITREG << 60) | index)

    # REGISTER PROGRAM

    @staticmethod
    def wait_class(address):
        if 0x200 <= address < 0x400:
            return WAIT_KERNEL
        if 0x400 <= address < 0xA00:
            return WAIT_MEMORY
        return WAIT_CONTROL

    def op(self, code, address=0, data=0, mask=M32, alt=0, flags=0, aux=0, deadline=None,
           bound=True, trigger=None):
        if trigger is None:
            trigger = self.beats
        if deadline is None:
            deadline = NO_DEADLINE
        bound_cycles = self.wait_class(address) if bound else 0
        word = 0
        for field in ((code << 24) | (flags << 16) | aux, trigger, deadline, address,
                      data & M32, mask & M32, alt & M32, bound_cycles):
            word = (word << 32) | field
        self.regs.append(word)
        self.cycles += 40
        self.master_free = max(trigger, self.master_free)
        if code not in (R_KLOAD, R_RESET) and not flags & FLAG_HOLD:
            self.master_free += int(ACCESS_CYCLES / self.beat_cycles) + 1
        return len(self.regs) - 1

    def advance(self, beats):
        hop, index = self.cursor
        index += beats
        self.run_to(hop + index // HOP_BEATS, index % HOP_BEATS, self.beat_cycles)

    def settle(self):
        """Lets the stream run until the register master has caught up."""
        if self.master_free > self.beats:
            self.advance(self.master_free - self.beats)

    def write(self, address, data, hold=False, **kw):
        index = self.op(R_WRITE, address, data, flags=FLAG_HOLD if hold else 0, **kw)
        self.model.write(address, data)
        if hold:
            self.wait_reg(index)
        return index

    def read(self, address, expected=None, mask=M32, hold=False, **kw):
        if expected is None:
            expected = self.model.read(address)
        index = self.op(R_READ, address, expected, mask=mask, flags=FLAG_HOLD if hold else 0, **kw)
        if hold:
            self.wait_reg(index)
        return index

    def read_either(self, address, first, second, mask=M32, **kw):
        return self.op(R_READ2, address, first, mask=mask, alt=second, **kw)

    def poll(self, address, value, mask, repeats=2, hold=True):
        index = self.op(R_POLL, address, value, mask=mask, aux=repeats,
                        flags=FLAG_HOLD if hold else 0, bound=False)
        if hold:
            self.wait_reg(index)
        return index

    def wait_idle(self):
        """Holds the stream until no pass is in flight and the event FIFO is empty."""
        self.poll(0x002, 4, 4)
        self.cycles += 600

    def events_read(self, expected=None, hold=False, **kw):
        """Reads EVENTS from a port idle for four control cycles, so that the
        bench knows the core cycle in which it is performed and checks it
        against its own count. An expected value is checked as well."""
        mask = M32 if expected is not None else 0
        index = self.op(R_EVENTS_READ, 0x00A, expected or 0, mask=mask,
                        flags=FLAG_HOLD if hold else 0, **kw)
        if hold:
            self.wait_reg(index)
        return index

    def events_clear(self, data, probe=None, drained=False, hold=False):
        """Clears EVENTS from an idle port. A probe holds the event port, and
        lets one record be taken in the given core cycle from the one that
        performs the clear, then one more in the same place around a read, and
        reads again. Without drained, records may be in flight, and the model
        no longer knows the count."""
        # A record taken in the clearing cycle or later is counted after the
        # clear, and a read counts only the records taken before its cycle.
        cleared = 0 if probe is None or probe < 0 else 1
        first = cleared + (1 if probe is not None and probe < 0 else 0)
        expected = first | ((cleared + 1) << 16)
        aux = 0 if probe is None else probe + 2
        index = self.op(R_EVENTS_CLEAR, 0x00A, data, alt=expected, aux=aux,
                        flags=FLAG_HOLD if hold else 0)
        if drained:
            self.model.write(0x00A, data)
        else:
            self.model.clear_events_in_flight()
        if hold:
            self.wait_reg(index)
        return index

    def kernel_load(self, table=None):
        table = table or KERNEL_TABLE
        index = self.op(R_KLOAD, bound=False)
        for offset, half in enumerate(table):
            self.model.write(0x200 + offset, half)
        self.cycles += 512 * 36
        return index

    def core_reset_cut(self):
        self.events.extend(self.model.records[self.segment_start:])
        self.events.append(MARK_CUT)
        self.segment_start = len(self.model.records)
        self.model.reset_core()

    def reset(self, core=False, ctrl=False, hold=False):
        flags = (FLAG_CORE if core else 0) | (FLAG_CTRL if ctrl else 0) | (FLAG_HOLD if hold else 0)
        index = self.op(R_RESET, flags=flags, bound=False)
        if core:
            self.core_reset_cut()
        if hold:
            self.wait_reg(index)
        return index

    def reset_in_access(self, offset, core=False, ctrl=False, address=0x004, data=0, quiet=False):
        flags = (FLAG_CORE if core else 0) | (FLAG_CTRL if ctrl else 0) | (FLAG_QUIET if quiet else 0)
        index = self.op(R_RESET_ACCESS, address, data, flags=flags, aux=offset, bound=False)
        if core:
            self.core_reset_cut()
        return index

    def read_outcome(self, address, after_reset, before_reset, **kw):
        return self.op(R_READ_OUTCOME, address, after_reset, alt=before_reset, **kw)

    # COMMON SEQUENCES

    def check_reset_values(self, first_cycle=False):
        self.read(0x000, bound=not first_cycle)
        for address in (0x001, 0x003, 0x004, 0x005, 0x006, 0x007, 0x008, 0x009):
            self.read(address)
        self.read(0x002, self.model.status_bits(idle=True))
        self.read(0x00A)
        self.read(0xA00, 0)
        self.read(0xFFF, 0)

    def configure(self, eq=None, thr_on=None, thr_off=None, min_hops=None):
        if eq is not None:
            self.write(0x003, eq)
        if thr_on is not None:
            self.write(0x004, thr_on)
        if thr_off is not None:
            self.write(0x005, thr_off)
        if min_hops is not None:
            self.write(0x006, min_hops)

    def enable(self):
        self.write(0x001, 1, hold=True)
        self.cycles += 300

    # POSITION HELPERS

    def quiet_noise_address(self, half=None):
        """A noise half not updated within 12 beats back and 100 ahead of the stream."""
        position = self.model.position or 0
        while True:
            linear = (position + self.rng.randrange(100, 500)) % HOP_BEATS
            beam, beat = divmod(linear, 32)
            address = 0x400 | (beam << 6) | (beat << 1) | (self.rng.randrange(2) if half is None else half)
            try:
                self.model.read(address)
                return address
            except UndefinedRead:
                continue

    def finish(self):
        self.regs.append(R_END << 224)
        self.frames.append(F_END << 60)
        self.events.extend(self.model.records[self.segment_start:])
        self.events.append(MARK_END | (self.model.read(0x00A) << 16))

    def write_files(self):
        os.makedirs(CASE_DIR, exist_ok=True)
        budget = int(self.cycles * 1.6 / 1000) + 200
        header = (budget << 48) | (len(self.tracks) << 32) | self.seed
        tracks = [header]
        for beam, start, base, slope, amplitude in self.tracks:
            tracks.append((amplitude << 48) | ((slope & 0xFF) << 40) | (base << 32) | (start << 16) | beam)
        note = "// generated by tests/gen_cases.py, case %s\n" % self.name
        for suffix, words, digits in (("tracks", tracks, 16), ("frames", self.frames, 16),
                                      ("regs", self.regs, 64), ("events", self.events, 16)):
            with open(os.path.join(CASE_DIR, "%s.%s.hex" % (self.name, suffix)), "w") as handle:
                handle.write(note)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))
        records = [split_record(r) for r in self.events if r >> 62 != 3]
        starts = sum(1 for r in records if r["type"] == 1)
        first = min((r["hop"] for r in records), default=None)
        values = sorted(entry[3] for entry in self.detector_log)
        if values:
            print("%-12s complete values: %s" % (self.name, [values[int(len(values) * q)] for q in (0.1, 0.5, 0.9, 0.99)]))
        print("%-12s beats %6d  register ops %4d  records %5d (%d start)  first hop %s  "
              "cycles about %d" % (self.name, self.beats, len(self.regs), len(records), starts,
                                   first, self.cycles))


def write_kernel_file():
    with open(os.path.join(CASE_DIR, "kernels.hex"), "w") as handle:
        handle.write("// generated by tests/gen_cases.py, kernel store contents\n")
        for half in KERNEL_TABLE:
            handle.write("%08x\n" % half)


def sweep_tracks(rng, count, first_start, last_start):
    tracks = []
    for _ in range(count):
        kernel = rng.randrange(16)
        base, slope = KERNEL_SHAPES[kernel]
        tracks.append((rng.randrange(16), rng.randrange(first_start, last_start + 1), base, slope,
                       rng.choice((300, 500, 800, 1500))))
    return tracks


# ACCESSES THAT MEET THE DATAPATH

def noise_race(case, gap_cycles, deltas=range(3, 10)):
    """Writes a noise half about when its beat is equalized, in either order.

    The written value lies above the beat's bins, as the old estimate does, so
    the beat equalizes to zero whichever comes first, and only the estimate
    shows the order. A write lost to the update leaves neither outcome.
    """
    case.settle()
    hop, index = case.cursor
    if case.model.position != index:
        return False
    alpha = case.model.regs["eq"] & 7
    for delta in deltas:
        target = index + delta
        if target >= HOP_BEATS:
            return False
        beam, beat = divmod(target, 32)
        if not case.model.seeded[beam]:
            continue
        data = beat_data(case.seed, case.tracks, hop, beam, beat)
        for half in range(2):
            bins = [beam * 128 + 4 * beat + 2 * half + m for m in range(2)]
            xs = [(data >> (16 * (2 * half + m))) & MASK16 for m in range(2)]
            old = [case.model.noise[b] for b in bins]
            if None in old or not all(x < n for x, n in zip(xs, old)):
                continue
            written = [0xF0F0, 0xF1E0]
            updated = [v + ((x - v) >> alpha) for v, x in zip(written, xs)]
            address = 0x400 | (beam << 6) | (beat << 1) | half
            case.op(R_WRITE, address, written[0] | (written[1] << 16))
            case.run_to(hop, target + 10, gap_cycles)
            case.read_either(address, written[0] | (written[1] << 16), updated[0] | (updated[1] << 16),
                             deadline=case.beats + 300)
            case.write(address, old[0] | (old[1] << 16), deadline=case.beats + 300)
            return True
    return False


def detector_race(case, offset, gap_cycles):
    """Writes the state of a key while its value of this hop is on the way.

    Called right after a set has loaded, with a stream slow enough that the set's
    passes start at once. The key stays idle under its value, and the write makes
    it arming, so either order leaves an arming state and no record.
    """
    hop, index = case.cursor
    beam_set = index // 128 - 1 if index else 3
    thr_on = signed32(case.model.regs["thr_on"])
    thr_off = signed32(case.model.regs["thr_off"])
    if ((case.model.regs["min_hops"] & 0xFF) or 1) < 3 or case.master_free > case.beats + offset:
        return False
    hop_count = case.model.hops_started - 1
    for beam, kernel, lag_hop, value, before, after in reversed(case.detector_log[-256:]):
        if lag_hop != hop_count or beam // 4 != beam_set or kernel >= 4:
            continue
        if before != (0, 0, 0) or after != (0, 0, 0) or not thr_off <= value < thr_on:
            continue
        peak = 0x1F000 + 16 * beam + kernel
        address = 0x800 | (beam << 5) | (kernel << 1)
        written = 1 | (1 << 2) | (peak << 10)
        moved = 1 | (2 << 2) | ((max(peak, value) & 0x3FFFFF) << 10)
        case.op(R_WRITE, address, written, trigger=case.beats + offset)
        case.run_to(hop, index + offset + 24, gap_cycles)
        case.read_either(address, written, moved, deadline=case.beats + 150)
        case.write(address, 0, deadline=case.beats + 150)
        return True
    return False


def quiet_state_access(case, rng):
    """Reads, or plants and reads, the state of a key whose set is two behind."""
    case.settle()
    index = case.cursor[1]
    if not 32 <= index % 128 <= 90:
        return
    beam = 4 * ((index // 128 + 2) % 4) + rng.randrange(4)
    kernel = rng.randrange(16)
    address = 0x800 | (beam << 5) | (kernel << 1)
    deadline = case.beats + 120
    if rng.random() < 0.3:
        count = rng.choice((5, 200, 254))
        peak = rng.randrange(0x1000, 0x3FFFFF)
        case.write(address, 2 | (count << 2) | (peak << 10), deadline=deadline)
        case.write(address | 1, 0, deadline=deadline)
    case.read(address, deadline=deadline)
    case.read(address | 1, deadline=deadline)


def quiet_noise_read(case, **kw):
    case.settle()
    case.read(case.quiet_noise_address(), deadline=case.beats + 95, **kw)


def quiet_noise_write(case, rng):
    case.settle()
    address = case.quiet_noise_address()
    value = case.model.read(address)
    low = (value & MASK16) + rng.randrange(-200, 200)
    high = (value >> 16) + rng.randrange(-200, 200)
    deadline = case.beats + 95
    case.write(address, (low & MASK16) | ((high & MASK16) << 16), deadline=deadline)
    case.read(address, deadline=deadline)


def kernel_reserved_write(case, rng):
    """Changes only reserved bits, which the passes never use, so timing is free."""
    address = 0x200 + rng.randrange(512)
    value = case.model.read(address) ^ (rng.randrange(1, 256) << 8) ^ (rng.randrange(256) << 24)
    case.write(address, value)
    case.read(address)


# CORE CYCLES FROM THE LAST BEAT OF A SET, INTO AN IDLE BLOCK
PASS_START_DELAY = 3        # to a register access performed as its first pass starts
IDLE_PROBE_DELAY = 301      # to a STATUS read as the last lag of the set is in the detector

THR_LOWEST = 0x80000000
THR_HIGHEST = 0x7FFFFFFF


def every_lag_recorded():
    """Settings under which every complete lag makes a record."""
    return [(0x004, THR_LOWEST), (0x005, THR_HIGHEST), (0x006, 1)]


def signed32(value):
    value &= M32
    return value - (1 << 32) if value >> 31 else value


def held_change(case, writes):
    """Holds the stream, lets the block go idle, and then writes."""
    case.wait_idle()
    for address, data in writes:
        case.write(address, data, hold=True)


def power_up(case):
    case.check_reset_values()
    case.kernel_load()
    for address in (0x200, 0x201, 0x27F, 0x300, 0x3FF):
        case.read(address)


# CASES

def case_workload():
    rng = random.Random(11)
    case = Case("workload", 0x1001, sweep_tracks(rng, 12, 0, 16))
    power_up(case)

    # Until hop 63 no lag is complete, so thresholds that any value passes
    # must give no record. The usual ones are back long before hop 63.
    case.configure(eq=0x23, thr_on=THR_LOWEST, thr_off=THR_LOWEST, min_hops=1)
    case.enable()
    case.gap(GAP_NONE)
    case.sink(SINK_READY)
    case.hops(0, 8)
    case.configure(thr_on=0x1000, thr_off=0x800, min_hops=4)
    case.hops(8, 8)
    case.mark(True)
    case.hops(16, 64)
    case.mark(False)
    case.hops(80, 2)
    case.wait_idle()
    case.read(0x009)
    case.read(0x002, case.model.status_bits(idle=True))

    # Every complete lag alternately starts and ends, which puts the exact
    # value of every other one into a record, here under the complement of the
    # reset flank profile and then with the event port held off
    held_change(case, [(0x007, 0x74EDEF00 ^ M32), (0x008, 0x00FEDE47 ^ M32)] + every_lag_recorded())
    case.hops(82, 4)
    case.sink(SINK_HOLDOFF, 1500, 300)
    case.hops(86, 2)
    case.sink(SINK_RANDOM, 12)
    case.hops(88, 1)
    case.sink(SINK_READY)
    case.hops(89, 1)

    # One hop ends every detection. Every key then counts 64 complete hops in a
    # row before its start record, so a hop whose lags lost their complete flag
    # moves every record.
    held_change(case, [(0x004, THR_HIGHEST), (0x005, THR_HIGHEST)])
    case.hops(90, 1)
    held_change(case, [(0x004, THR_LOWEST), (0x005, THR_LOWEST), (0x006, 64)])
    case.hops(91, 64)
    case.wait_idle()
    case.read(0x002, case.model.status_bits(idle=True))
    case.finish()
    return case


def case_backpressure():
    rng = random.Random(22)
    case = Case("backpressure", 0x2002, sweep_tracks(rng, 10, 0, 12))
    power_up(case)
    case.configure(thr_on=6500, thr_off=4000, min_hops=0)
    case.enable()
    case.sink(SINK_RANDOM, 70)
    case.hops(0, 62)
    case.sink(SINK_HOLDOFF, 4000, 600)
    case.hops(62, 14)
    case.expect_stall()
    case.sink(SINK_HOLDOFF, 9000, 3000)
    case.hops(76, 4)
    case.expect_stall()
    case.sink(SINK_RANDOM, 20)
    case.hops(80, 3)
    case.sink(SINK_READY)
    case.hops(83, 1)
    case.finish()
    return case


def case_gaps():
    rng = random.Random(33)
    case = Case("gaps", 0x3003, sweep_tracks(rng, 10, 2, 14))
    power_up(case)
    case.configure(eq=0x32, thr_on=2900, thr_off=2100, min_hops=2)
    case.enable()
    case.sink(SINK_RANDOM, 80)
    case.hops(0, 2)
    for hop in range(2, 72):
        if hop < 30 or hop >= 50:
            mode, cycles = (GAP_CYCLE, 3.0) if hop % 4 else (GAP_RANDOM, 2.5)
            case.gap(mode, 3 if mode == GAP_RANDOM else 0)
        else:
            mode, cycles = GAP_EVEN, 2.25
            case.gap(GAP_EVEN)
        for beam in range(16):
            case.run_to(hop, 32 * (beam + 1), cycles)
            if mode == GAP_EVEN and beam % 2 == 0:
                quiet_noise_read(case)
            elif beam == 7:
                quiet_noise_read(case)
    case.gap(GAP_NONE)
    case.hops(72, 1)
    case.finish()
    return case


def case_registers():
    rng = random.Random(44)
    case = Case("registers", 0x4004, sweep_tracks(rng, 8, 0, 10))
    power_up(case)
    case.configure(thr_on=5800, thr_off=4200, min_hops=3)
    case.enable()
    case.sink(SINK_RANDOM, 60)
    case.hops(0, 2)

    # memories under a gapped stream, detector values still incomplete
    case.gap(GAP_CYCLE)
    for hop in range(2, 10):
        for beam in range(16):
            case.run_to(hop, 32 * beam + 8, 3.0)
            choice = (hop * 16 + beam) % 6
            if choice == 0:
                noise_race(case, 3.0)
            elif choice == 1:
                quiet_noise_write(case, rng)
            elif choice == 2:
                kernel_reserved_write(case, rng)
                case.read(0x007)
            elif choice == 3:
                key = rng.randrange(256)
                address = 0x800 | (key << 1)
                case.read(address)
                if hop >= 4 and rng.random() < 0.5:
                    phase, count = rng.choice(((2, 200), (2, 254), (1, 2), (2, 5)))
                    peak = rng.choice((0x2000, 0x30000, -5 & M32))
                    case.write(address, phase | (count << 2) | ((peak & 0x3FFFFF) << 10))
                    case.write(address | 1, (peak >> 22) | (rng.randrange(1, 0x10000) << 16))
                    case.read(address)
                    case.read(address | 1)
            elif choice == 4:
                quiet_noise_read(case)
                case.read(0x004)
            else:
                case.read(0x200 + rng.randrange(512))
                quiet_noise_read(case)

    # full rate, with changes made while the block is idle
    case.gap(GAP_NONE)
    case.run_to(20, 0)
    for hop in range(20, 61):
        case.run_to(hop, 256)
        case.read(0x200 + rng.randrange(512))
        case.read(0x008)
        if hop == 24:
            held_change(case, [(0x003, 0x33)])
        elif hop == 30:
            held_change(case, [(0x007, 0x75EDEF10), (0x008, 0x01FEDE57)])
        elif hop == 40:
            changes = []
            for _ in range(6):
                address = 0x200 + rng.randrange(512)
                changes.append((address, case.model.read(address) ^ 0x00050003))
            held_change(case, changes)
        elif hop == 50:
            held_change(case, [(0x001, 1), (0x009, 0x1234), (0x000, 0)])
            case.read(0x009, hold=True)
            case.read(0x002, case.model.status_bits(idle=True), hold=True)
            case.read(0x000)
    case.run_to(61, 0)
    case.hops(61, 2)

    # detector accesses once values are complete, behind a slow stream
    case.idle(1500)
    case.gap(GAP_CYCLE)
    offsets = [10, 14, 18, 22, 26, 30, 34, 12, 16, 20, 24, 28, 32]
    race = 0
    for hop in range(63, 74):
        for beam_set in range(4):
            for beam in range(4):
                case.run_to(hop, 128 * beam_set + 32 * beam + 20, 3.0)
                if beam == 1:
                    quiet_state_access(case, rng)
                elif beam == 2:
                    quiet_noise_read(case)
            case.run_to(hop, 128 * (beam_set + 1), 3.0)
            if detector_race(case, offsets[race % len(offsets)], 3.0):
                race += 1
        if hop == 68:
            case.run_to(hop + 1, 0, 3.0)
            held_change(case, [(0x004, 6000), (0x005, 5000), (0x006, 4)])
    case.gap(GAP_NONE)
    case.run_to(75, 0)
    flank_and_idle_in_passes(case)
    case.finish()
    print("registers: %d detector races" % race)
    return case


def case_framing():
    rng = random.Random(55)
    case = Case("framing", 0x5005, sweep_tracks(rng, 8, 5, 12) + sweep_tracks(rng, 6, 76, 84))
    power_up(case)
    case.configure(thr_on=6000, thr_off=5000, min_hops=1)
    case.enable()
    case.sink(SINK_RANDOM, 75)

    # early frame_first in the first hop
    case.send(0, 0, 6 * 32 + 11)
    case.cursor = (1, 0)
    case.run_to(1, 40)
    case.read(0x002, 1, mask=1)
    case.write(0x002, 1)
    case.read(0x002, 0, mask=1)
    case.run_to(2, 0)
    for beam in (0, 5, 6, 7, 12):
        address = 0x400 | (beam << 6) | (rng.randrange(32) << 1) | rng.randrange(2)
        case.read(address, deadline=case.beats + 40)

    # late by five beats, then a hop without frame_first
    case.send(2, 0, 5, first=FIRST_SUPPRESS)
    case.hops(2, 2)
    case.send(4, first=FIRST_SUPPRESS)
    case.cursor = (5, 0)
    case.read(0x002, 1, mask=1)
    case.write(0x002, 0)
    case.read(0x002, 1, mask=1)
    case.write(0x002, 1)
    case.hops(5, 68)

    # early frame_first while the sets of the previous hop are still in passes
    case.run_to(73, 9 * 32 + 7)
    case.cursor = (74, 0)
    case.run_to(74, 64)
    case.read(0x002, 1, mask=1)
    case.write(0x002, 1)
    case.run_to(141, 0)
    case.wait_idle()
    case.read(0x009, hold=True)
    case.read(0x002, case.model.status_bits(idle=True), hold=True)
    case.finish()
    return case


def case_enable():
    rng = random.Random(66)
    case = Case("enable", 0x6006, sweep_tracks(rng, 8, 0, 6) + sweep_tracks(rng, 8, 69, 75))
    power_up(case)
    case.configure(thr_on=5500, thr_off=4500, min_hops=1)
    case.enable()
    case.sink(SINK_RANDOM, 85)
    case.hops(0, 67)

    # ENABLE falls after two sets of hop 67 have loaded
    case.run_to(67, 9 * 32 + 12)
    case.write(0x001, 0, hold=True)
    case.run_to(69, 0)
    case.wait_idle()
    case.read(0x002, case.model.status_bits(idle=True), hold=True)
    case.read(0x009, hold=True)
    case.enable()
    case.read(0x009, 0)
    case.run_to(69, 200)
    case.read(0x002, case.model.status_bits(idle=False), mask=3)
    case.run_to(136, 0)
    case.finish()
    return case


def case_waits():
    rng = random.Random(77)
    case = Case("waits", 0x7007, sweep_tracks(rng, 10, 0, 10))
    power_up(case)
    case.configure(min_hops=2)
    case.enable()
    case.sink(SINK_READY)
    case.hops(0, 2)
    hop = 2
    for first in (2, 63):
        if first != hop:
            case.gap(GAP_NONE)
            case.hops(hop, first - hop)
            hop = first
        case.idle(3000)
        for wait in range(1, 6):
            case.gap(GAP_PACED, wait)
            case.hops(hop, 2, gap_cycles=2.0)
            hop += 2
    case.gap(GAP_NONE)
    case.hops(hop, 2)
    case.finish()
    return case


def case_resets():
    rng = random.Random(88)
    case = Case("resets", 0x8008, sweep_tracks(rng, 10, 0, 6) + sweep_tracks(rng, 10, 68, 72))
    case.check_reset_values()

    # each reset in each control cycle of a write, block idle
    for offset in range(0, 13):
        value = 0x100 + offset
        case.reset_in_access(offset, core=True, address=0x004, data=value)
        case.read_outcome(0x004, value, 0x1000)
        case.model.write(0x004, 0x1000)
        case.write(0x004, 0x1000)
    case.reset(core=True)
    case.check_reset_values(first_cycle=True)
    for offset in range(0, 13):
        value = 0x200 + offset
        case.reset_in_access(offset, ctrl=True, address=0x005, data=value, quiet=offset % 2 == 0)
        case.read_either(0x005, 0x800, value)
        case.write(0x005, 0x800)
    case.reset(ctrl=True)
    case.read(0x000, bound=False)
    for offset in range(0, 13):
        value = 0x300 + offset
        case.reset_in_access(offset, core=True, ctrl=True, address=0x004, data=value, quiet=offset % 2 == 1)
        case.read_either(0x004, 0x1000, value, bound=False)
        case.model.write(0x004, 0x1000)
        case.write(0x004, 0x1000)
    case.reset(core=True, ctrl=True)
    case.check_reset_values(first_cycle=True)

    # first epoch, with control resets in mid-traffic
    case.kernel_load()
    case.configure(thr_on=6000, thr_off=4500, min_hops=1)
    case.enable()
    case.sink(SINK_RANDOM, 80)
    case.hops(0, 5)
    case.run_to(5, 100)
    case.reset(ctrl=True)
    case.read(0x004, bound=False)
    case.reset_in_access(3, ctrl=True, address=0x006, data=7)
    case.read_either(0x006, 1, 7)
    case.write(0x006, 1)

    # core reset in mid-traffic while records flow
    case.run_to(66, 64 + 128)
    case.reset(core=True)
    case.check_reset_values(first_cycle=True)
    case.kernel_load()
    case.configure(thr_on=6000, thr_off=4500, min_hops=1)
    case.enable()
    case.run_to(67, 0)
    case.hops(67, 62)

    # control resets while records flow
    for offset in (0, 2, 4, 6, 8, 10):
        case.run_to(case.cursor[0], 200)
        case.reset_in_access(offset, ctrl=True, address=0x003, data=0x24, quiet=offset % 4 == 0)
        case.read(0x003, bound=False)
        case.run_to(case.cursor[0] + 1, 0)
    case.wait_idle()
    case.reset(core=True, ctrl=True, hold=True)
    case.check_reset_values(first_cycle=True)
    case.finish()
    return case


def flank_in_pass(case, address, data, group):
    """Loads the next set into an idle block and writes a flank half halfway
    through the set's pass of the given group."""
    hop, index = case.cursor
    case.wait_idle()
    case.model.write_in_pass(address, data, index // 128, group + 1)
    write = case.op(R_WRITE, address, data, flags=FLAG_DELAY, aux=PASS_START_DELAY + 64 * group + 32,
                    trigger=case.beats + 128)
    case.run_to(hop, index + 128)
    case.wait_reg(write)


def idle_probe(case, delay, lead, peak):
    """Loads the next set into an idle block with one key active, and reads
    STATUS with the event port held a given time after the set's last beat.
    The lead cycles before the set move the read against the control clock."""
    hop, index = case.cursor
    beam_set = index // 128
    case.wait_idle()
    case.write(0x800 | ((4 * beam_set + 3) << 5) | (15 << 1), 2 | (7 << 2) | (peak << 10), hold=True)
    case.idle(lead)
    probe = case.op(R_IDLE_PROBE, 0x002, flags=FLAG_DELAY, aux=delay, bound=False, trigger=case.beats + 128)
    case.run_to(hop, index + 128)
    case.wait_reg(probe)


def flank_and_idle_in_passes(case):
    """Flank writes and STATUS reads placed inside the passes of one set."""
    hop = case.cursor[0]
    case.sink(SINK_READY)
    case.gap(GAP_NONE)

    # A hop at the highest thresholds ends every detection. Then every complete
    # lag alternately starts and ends, so the records of every other hop carry
    # every lag's value. Flank writes inside a pass take effect from the next pass.
    held_change(case, [(0x004, THR_HIGHEST), (0x005, THR_HIGHEST), (0x006, 1)])
    case.hops(hop, 1)
    held_change(case, every_lag_recorded())
    case.run_to(hop + 1, 128)
    flank_in_pass(case, 0x007, 0x5A3C_E1F2, 1)
    case.run_to(hop + 3, 0)
    flank_in_pass(case, 0x008, 0x1FE2_3C4D, 0)
    case.run_to(hop + 3, 256)
    flank_in_pass(case, 0x007, 0x74ED_EF00, 2)
    case.run_to(hop + 3, 384)
    flank_in_pass(case, 0x008, 0x00FE_DE47, 3)
    case.run_to(hop + 5, 0)
    held_change(case, [(0x004, THR_HIGHEST), (0x005, THR_HIGHEST)])
    case.hops(hop + 5, 1)

    # STATUS.IDLE while the last lag of a set is in the detector. Its key is
    # the only one that makes a record. A read starts on a control clock edge,
    # so the delay moves it in steps of four cycles and the lead fills them in,
    # over 16 cycles, twice.
    for trial in range(32):
        step, lead = divmod(trial % 16, 4)
        idle_probe(case, IDLE_PROBE_DELAY - 8 + 4 * step, lead, 0x1000 + trial)
    case.run_to(case.cursor[0] + 1, 0)


# The first complete lags come at hop 63, and every lag of hops 63 and 65 is recorded with its value.
LATCH_HOPS = 66

# Every flank tap is positive, so a stuck frame buffer bit moves every column sum that reads it the same way.
FLANK_POSITIVE = [1, 1, 2, 2, 3, 3, 4, 4, 4, 4, 3, 3, 2, 2, 1, 1]


def flank_words(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= (tap & 15) << (4 * index)
    return word & M32, word >> 32


def case_latches():
    case = Case("latches", 0x9009, [])
    power_up(case)

    # No kernel of the table reaches bins 104 to 109, so the last columns of kernel 0 are moved there.
    for column in range(56, 64):
        address = 0x200 + 2 * column
        entry = (case.model.read(address) & 0xFF00) | 0x80 | (column + 48)
        case.write(address, (case.model.read(address) & 0xFFFF0000) | entry)

    # With ALPHA and SHIFT at 0 each bin equalizes to its rise since the last hop, which sets every bit of a
    # byte in some frames and clears it in others.
    low, high = flank_words(FLANK_POSITIVE)
    case.configure(eq=0x00)
    case.write(0x007, low)
    case.write(0x008, high)
    for address, data in every_lag_recorded():
        case.write(address, data)
    case.enable()
    case.sink(SINK_READY)
    case.gap(GAP_NONE)
    case.hops(0, LATCH_HOPS)
    case.wait_idle()
    case.read(0x002, case.model.status_bits(idle=True))
    case.finish()
    return case


def case_events():
    rng = random.Random(99)
    case = Case("events", 0xA00A, sweep_tracks(rng, 8, 0, 10))
    power_up(case)

    # Every complete lag makes a record, 256 a hop from hop 63 on.
    for address, data in every_lag_recorded():
        case.write(address, data)
    case.enable()
    case.sink(SINK_READY)
    case.hops(0, 63)

    # reads and clears while records flow, the sink toggling
    case.sink(SINK_RANDOM, 45)
    for hop in range(63, 66):
        for index in (70, 200, 330, 460):
            case.run_to(hop, index)
            case.events_read()
            case.read(0x000)
            case.read(0x00A, 0, mask=0)
        case.run_to(hop, 500)
        case.events_clear(rng.randrange(1 << 32))
        case.events_read()

    # the same with the sink held low in stretches
    case.sink(SINK_HOLDOFF, 1800, 250)
    for hop in range(66, 69):
        for index in (40, 150, 260, 370, 480):
            case.run_to(hop, index)
            case.events_read()
            case.read(0x00A, 0, mask=0)
        case.events_clear(rng.randrange(1 << 32))
        case.events_read()
    case.expect_stall()

    # one record taken a cycle before, in and after the cycle of a clear, and then of a read
    case.sink(SINK_RANDOM, 45)
    for hop in range(69, 71):
        for index, probe in zip((60, 230, 400), (-1, 0, 1)):
            case.run_to(hop, index)
            case.events_clear(rng.randrange(1 << 32), probe=probe, hold=True)
            case.events_read()

    # a clear with every record taken, then writes to its aliases in the memory windows and the unmapped space
    case.sink(SINK_READY)
    case.run_to(71, 0)
    case.wait_idle()
    case.events_clear(M32, drained=True, hold=True)
    case.events_read(0, hold=True)
    case.hops(71, 2)
    case.wait_idle()
    case.events_read(case.model.read(0x00A), hold=True)
    # The control space aliases are 0x00A with one address bit inverted. Of
    # them, STATUS and FLANK_HI are written with values that change nothing.
    aliases = [0x00A ^ (1 << bit) for bit in range(9) if 0x00A ^ (1 << bit) not in (0x002, 0x008)]
    for address in (0x20A, 0x40A, 0x60A, 0x80A):
        case.write(address, case.model.read(address), hold=True)
    for address in [0xA0A, 0xC0A, 0xE0A, 0x1FF] + aliases:
        case.write(address, rng.randrange(1 << 32), hold=True)
    case.write(0x002, 0, hold=True)
    case.write(0x008, case.model.read(0x008), hold=True)
    for address in [0x1FF] + aliases:
        case.read(address)
    case.events_read(case.model.read(0x00A), hold=True)

    # kept over a control reset, a restart after a framing error and a start
    case.reset(ctrl=True, hold=True)
    case.events_read(case.model.read(0x00A), hold=True)
    case.run_to(73, 9 * 32 + 7)
    case.cursor = (74, 0)
    case.run_to(74, 64)
    case.wait_idle()
    case.read(0x002, 1, mask=1)
    case.events_read(case.model.read(0x00A), hold=True)
    case.write(0x001, 0, hold=True)
    case.run_to(75, 0)
    case.wait_idle()
    case.events_read(case.model.read(0x00A), hold=True)
    case.enable()
    case.events_read(case.model.read(0x00A), hold=True)

    # cleared by a core reset alone in mid-traffic
    case.sink(SINK_RANDOM, 50)
    case.hops(75, 1)
    case.run_to(76, 200)
    case.reset(core=True)
    case.check_reset_values(first_cycle=True)
    case.events_read(0)
    case.finish()
    return case


def case_event_count():
    case = Case("event_count", 0xB00B, [])
    power_up(case)

    # With every complete lag recorded and no clear, the count passes 2^16
    # in the last hops, so its low two bytes carry into the third.
    for address, data in every_lag_recorded():
        case.write(address, data)
    case.enable()
    case.sink(SINK_READY)
    case.hops(0, 63)
    for hop in range(63, 316, 23):
        case.hops(hop, 23)
        case.events_read()

    # reads every 64 beats while the count runs from 0xFE00 past 0x10100
    for hop in range(316, 323):
        for index in range(0, HOP_BEATS, 64):
            case.run_to(hop, index)
            case.events_read()
    case.run_to(323, 0)
    case.wait_idle()
    case.events_read(case.model.read(0x00A), hold=True)
    case.finish()
    return case


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "gaps": case_gaps,
    "registers": case_registers,
    "framing": case_framing,
    "enable": case_enable,
    "waits": case_waits,
    "resets": case_resets,
    "latches": case_latches,
    "events": case_events,
    "event_count": case_event_count,
}


def main():
    names = sys.argv[1:] or list(CASES)
    os.makedirs(CASE_DIR, exist_ok=True)
    write_kernel_file()
    for name in names:
        CASES[name]().write_files()


if __name__ == "__main__":
    main()

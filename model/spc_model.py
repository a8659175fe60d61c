MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

BEAMS = 16
BEATS = 32
BINS = 128
KERNELS = 16
COLUMNS = 64
TAPS = 16
SLOTS = 64
HOP_BEATS = BEAMS * BEATS

ID_VALUE = 0x53504331
RESET_REGS = {
    "ctrl": 0,
    "eq": 0x24,
    "thr_on": 0x00001000,
    "thr_off": 0x00000800,
    "min_hops": 4,
    "flank_lo": 0x74EDEF00,
    "flank_hi": 0x00FEDE47,
}

PHASE_IDLE = 0
PHASE_ARMING = 1
PHASE_ACTIVE = 2

RECORD_START = 1
RECORD_END = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def make_record(kind, beam, kernel, hop, duration, value):
    return ((kind << 62) | (beam << 58) | (kernel << 54) | ((hop & 0x3FFF) << 40)
            | ((duration & 0xFF) << 32) | (value & MASK32))


def split_record(record):
    return {
        "type": record >> 62,
        "beam": (record >> 58) & 0xF,
        "kernel": (record >> 54) & 0xF,
        "hop": (record >> 40) & 0x3FFF,
        "duration": (record >> 32) & 0xFF,
        "value": signed(record, 32),
    }


class UndefinedRead(Exception):
    pass


class SpcModel:
    """Driven in stream order with every beat taken and every register access
    at the point of the stream where it is performed. EVENTS is the count of
    records made since the last clear, which is what the block reads once
    every record made has been taken."""

    def __init__(self):
        self.records = []
        self.reset_core()

    # RESETS AND STARTS

    def reset_core(self):
        self.regs = dict(RESET_REGS)
        self.frame_err = 0
        self.enabled = False
        self.position = None                   # next (beam, beat) as 0..511, None while dropping
        self.kernel_store = [None] * 512       # 32-bit halves
        self.noise = [None] * (BEAMS * BINS)   # 16-bit estimates
        self.state = [None] * (BEAMS * KERNELS)
        self.seeded = [False] * BEAMS
        self.hops_started = 0
        self.slot_valid = [False] * SLOTS
        self.acc = [[[0] * SLOTS for _ in range(KERNELS)] for _ in range(BEAMS)]
        self.loading = [[0] * BINS for _ in range(BEAMS)]
        self.pass_writes = []
        self.events_base = len(self.records)

    def _restart(self):
        self.slot_valid = [False] * SLOTS
        self.state = [(PHASE_IDLE, 0, 0)] * (BEAMS * KERNELS)
        self.hops_started = 0

    def _start(self):
        self._restart()
        self.seeded = [False] * BEAMS
        self.position = None

    def _framing_error(self):
        self.frame_err = 1
        self._restart()

    # FRAME STREAM

    def beat(self, data, first):
        """One beat taken at the frame port."""
        if not self.enabled:
            return
        if self.position is None:
            if not first:
                return
            self.position = 0
        elif first and self.position != 0:
            self._framing_error()
            self.position = 0
        elif not first and self.position == 0:
            self._framing_error()
            self.position = None
            return

        beam, beat = divmod(self.position, BEATS)
        self._equalize(beam, beat, data)
        if beat == BEATS - 1 and beam % 4 == 3:
            self._correlate_set(beam // 4)
        self.position = (self.position + 1) % HOP_BEATS

    def _equalize(self, beam, beat, data):
        alpha = self.regs["eq"] & 7
        shift = (self.regs["eq"] >> 4) & 7
        for k in range(4):
            x = (data >> (16 * k)) & MASK16
            index = beam * BINS + 4 * beat + k
            if self.seeded[beam]:
                estimate = self.noise[index]
                if estimate is None:
                    raise UndefinedRead("noise estimate of beam %d bin %d" % (beam, 4 * beat + k))
                difference = x - estimate
                equalized = min(max(difference >> shift, 0), 255)
                self.noise[index] = estimate + (difference >> alpha)
            else:
                equalized = 0
                self.noise[index] = x
            self.loading[beam][4 * beat + k] = equalized
        if beat == BEATS - 1:
            self.seeded[beam] = True

    # CORRELATION

    def flank(self):
        word = self.regs["flank_lo"] | (self.regs["flank_hi"] << 32)
        return [signed(word >> (4 * i), 4) for i in range(TAPS)]

    def write_in_pass(self, address, data, beam_set, group):
        """A flank write performed while pass group - 1 of the next correlation of
        beam_set runs, so that it takes effect from pass group (4 is the next set)."""
        if address not in (0x007, 0x008) or not 1 <= group <= KERNELS // 4:
            raise ValueError("only a flank write can be placed inside a set's passes")
        self.pass_writes.append((beam_set, group, address, data))

    def kernel_entry(self, kernel, column):
        half = self.kernel_store[2 * ((kernel // 4) * COLUMNS + column) + (kernel % 4) // 2]
        if half is None:
            raise UndefinedRead("kernel store, kernel %d column %d" % (kernel, column))
        return (half >> (16 * (kernel % 2))) & MASK16

    def column_sums(self, frame, entries, flanks):
        """S(k, c) of every kernel and column against one equalized frame, with
        the flank profile of each kernel's pass."""
        padded = [0] * 8 + frame + [0] * 8
        filtered = {}
        for flank in set(flanks):
            filtered[flank] = [sum(flank[i] * padded[b + i] for i in range(TAPS)) for b in range(BINS)]
        return [[signed(filtered[flank][entry & 0x7F], 16) if entry & 0x80 else 0 for entry in row]
                for row, flank in zip(entries, flanks)]

    def _correlate_set(self, beam_set):
        if beam_set == 0:
            self.hops_started += 1
        if self.hops_started == 0:
            raise AssertionError("set %d correlated before a hop started" % beam_set)
        hop = self.hops_started - 1
        complete = self.slot_valid[hop % SLOTS]
        self.slot_valid[(hop - 1) % SLOTS] = True
        entries = [[self.kernel_entry(kernel, column) for column in range(COLUMNS)]
                   for kernel in range(KERNELS)]
        flanks = []
        for group in range(KERNELS // 4 + 1):
            for write in [w for w in self.pass_writes if w[:2] == (beam_set, group)]:
                self.pass_writes.remove(write)
                self.write(write[2], write[3])
            flanks.extend([tuple(self.flank())] * 4)
        flanks = flanks[:KERNELS]
        for slice_index in range(4):
            beam = 4 * beam_set + slice_index
            sums = self.column_sums(self.loading[beam], entries, flanks)
            for kernel in range(KERNELS):
                slots = self.acc[beam][kernel]
                for column in range(COLUMNS):
                    slot = (hop - 1 - column) % SLOTS
                    if column == 0:
                        slots[slot] = sums[kernel][0] & MASK32
                    else:
                        slots[slot] = (slots[slot] + sums[kernel][column]) & MASK32
                if complete:
                    self._detect(beam, kernel, hop, signed(slots[hop % SLOTS], 32))

    # DETECTOR

    def _detect(self, beam, kernel, hop, value):
        thr_on = signed(self.regs["thr_on"], 32)
        thr_off = signed(self.regs["thr_off"], 32)
        min_hops = (self.regs["min_hops"] & 0xFF) or 1
        key = beam * KERNELS + kernel
        if self.state[key] is None:
            raise UndefinedRead("detector state of beam %d kernel %d" % (beam, kernel))
        phase, count, peak = self.state[key]

        if phase == PHASE_IDLE:
            if value >= thr_on:
                if min_hops == 1:
                    self.state[key] = (PHASE_ACTIVE, 1, value)
                    self._emit(RECORD_START, beam, kernel, hop, 1, value)
                else:
                    self.state[key] = (PHASE_ARMING, 1, value)
        elif phase == PHASE_ARMING:
            if value >= thr_off:
                count = min(count + 1, 255)
                peak = max(peak, value)
                if count >= min_hops:
                    self.state[key] = (PHASE_ACTIVE, count, peak)
                    self._emit(RECORD_START, beam, kernel, hop, count, value)
                else:
                    self.state[key] = (PHASE_ARMING, count, peak)
            else:
                self.state[key] = (PHASE_IDLE, 0, 0)
        elif phase == PHASE_ACTIVE:
            if value >= thr_off:
                self.state[key] = (PHASE_ACTIVE, min(count + 1, 255), max(peak, value))
            else:
                self.state[key] = (PHASE_IDLE, 0, 0)
                self._emit(RECORD_END, beam, kernel, hop, count, peak)
        else:
            raise UndefinedRead("detector phase 3 of beam %d kernel %d" % (beam, kernel))

    def _emit(self, kind, beam, kernel, hop, duration, value):
        self.records.append(make_record(kind, beam, kernel, hop, duration, value))

    def clear_events_in_flight(self):
        """An EVENTS clear performed while records wait at the port, which
        leaves the count unknown until the next clear or core reset."""
        self.events_base = None

    # REGISTER PORT

    def write(self, address, data):
        data &= MASK32
        if address == 0x001:
            enable = data & 1
            if enable and not self.regs["ctrl"] & 1:
                self._start()
            if not enable:
                self.position = None
            self.enabled = bool(enable)
            self.regs["ctrl"] = enable
        elif address == 0x002:
            if data & 1:
                self.frame_err = 0
        elif address == 0x003:
            self.regs["eq"] = data & 0x77
        elif address == 0x004:
            self.regs["thr_on"] = data
        elif address == 0x005:
            self.regs["thr_off"] = data
        elif address == 0x006:
            self.regs["min_hops"] = data & 0xFF
        elif address == 0x007:
            self.regs["flank_lo"] = data
        elif address == 0x008:
            self.regs["flank_hi"] = data
        elif 0x200 <= address < 0x400:
            self.kernel_store[address - 0x200] = data
        elif 0x400 <= address < 0x800:
            index = address - 0x400
            beam, beat, half = index >> 6, (index >> 1) & 31, index & 1
            base = beam * BINS + 4 * beat + 2 * half
            self.noise[base] = data & MASK16
            self.noise[base + 1] = data >> 16
        elif address == 0x00A:
            self.events_base = len(self.records)
        elif 0x800 <= address < 0xA00:
            self._write_state(address - 0x800, data)

    def read(self, address):
        if address == 0x000:
            return ID_VALUE
        if address == 0x001:
            return self.regs["ctrl"]
        if address == 0x002:
            raise UndefinedRead("STATUS depends on timing; use status_bits()")
        if address == 0x003:
            return self.regs["eq"]
        if address == 0x004:
            return self.regs["thr_on"]
        if address == 0x005:
            return self.regs["thr_off"]
        if address == 0x006:
            return self.regs["min_hops"]
        if address == 0x007:
            return self.regs["flank_lo"]
        if address == 0x008:
            return self.regs["flank_hi"]
        if address == 0x009:
            return self.hops_started & 0x3FFF
        if address == 0x00A:
            if self.events_base is None:
                raise UndefinedRead("EVENTS after a clear among records in flight")
            return (len(self.records) - self.events_base) & MASK32
        if 0x200 <= address < 0x400:
            value = self.kernel_store[address - 0x200]
            if value is None:
                raise UndefinedRead("kernel store address 0x%03x" % address)
            return value
        if 0x400 <= address < 0x800:
            index = address - 0x400
            beam, beat, half = index >> 6, (index >> 1) & 31, index & 1
            base = beam * BINS + 4 * beat + 2 * half
            low, high = self.noise[base], self.noise[base + 1]
            if low is None or high is None:
                raise UndefinedRead("noise estimate address 0x%03x" % address)
            return low | (high << 16)
        if 0x800 <= address < 0xA00:
            return self._read_state(address - 0x800)
        return 0

    def status_bits(self, idle):
        """STATUS as read while the block is known to be idle or busy."""
        return self.frame_err | ((self.hops_started > 0) << 1) | (int(idle) << 2)

    def _state_word(self, key):
        if self.state[key] is None:
            raise UndefinedRead("detector state word %d" % key)
        phase, count, peak = self.state[key]
        return phase | (count << 2) | ((peak & MASK32) << 10)

    def _read_state(self, index):
        word = self._state_word(index >> 1)
        return word & MASK32 if index & 1 == 0 else (word >> 32) & MASK16

    def _write_state(self, index, data):
        key = index >> 1
        word = self._state_word(key)
        if index & 1 == 0:
            word = (word & ~MASK32) | data
        else:
            word = (word & MASK32) | ((data & MASK16) << 32)
        if word >> 42:
            raise AssertionError("detector state bits 47:42 must stay zero in tests")
        self.state[key] = (word & 3, (word >> 2) & 0xFF, signed(word >> 10, 32))

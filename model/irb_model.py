# =============================================================================
# irb_model.py  Word-level reference model of the Lawton-IRB core
# =============================================================================
"""Bit-accurate reference model of the Lawton-IRB core, one input word at a time.

The model follows the functional specification and the interface
specification. Where the hardware is timed in core cycles, the model makes the
assumptions below. The cases are built so that none of them can change an
expected output word or register value.

1. A pulse descriptor is associated, and a claim written, before the next
   word is processed.
2. Window closes are evaluated once per word, against a horizon formed by the
   open run and the current word. A claim is taken first.
3. Unmatched descriptors are processed as soon as they are queued, unless the
   case runs the queue in timed mode. Timed mode charges a fixed number of
   core cycles per descriptor and per difference, 512 cycles per decay pass,
   and 2.35 core cycles per word at a 20 ns sample period.
4. The predictor reads every slot at the sos word, after the descriptor that
   the sos word ends has been associated.
5. A stale track is dropped at the first word on which its limit is exceeded.
6. The first stimulus word is read at T equal to the TIME preset.

Timing objects with non-zero delays move each of these events later. The case
generator runs every case under several of them and refuses a case whose
output words or register checks differ.
"""

from collections import deque

MASK16 = 0xFFFF
MASK22 = (1 << 22) - 1
MASK24 = (1 << 24) - 1
MASK28 = (1 << 28) - 1
CELLS = 2048
QUEUE_LIMIT = 240
QUEUE_HALF = 128

# Register addresses
ID = 0x00
CTRL = 0x01
THRESH = 0x02
WIN_TOL = 0x03
SPAWN_THR = 0x04
TRK_CFG = 0x05
GUARD = 0x06
DECAY = 0x07
STALE = 0x08
HIST_CFG = 0x09
STATUS = 0x10
DROP_COUNT = 0x11
SKIP_COUNT = 0x12
TRACKS = 0x13
SWEEP_LO = 0x14
SWEEP_HI = 0x15
QUEUE = 0x16
SLOTS = 0x17
REC_SEL = 0x18
REC0 = 0x19
REC1 = 0x1A
REC2 = 0x1B
REC3 = 0x1C
TIME_LO = 0x1D
TIME_HI = 0x1E

DET_EN = 0x1
BLANK_EN = 0x2
PRED_EN = 0x4
TRK_EN = 0x8

STATUS_QUEUE_DROP = 0x0004
STATUS_SPAWN_SKIP = 0x0008
STATUS_PRED_LATE = 0x0010
STATUS_INIT_DONE = 0x0100
STATUS_HIST_READY = 0x0200

# Writable field masks and reset values
RW_MASK = {
    CTRL: 0x000F,
    THRESH: 0xFFFF,
    WIN_TOL: 0x00FF,
    SPAWN_THR: 0xFFFF,
    TRK_CFG: 0x00FF,
    GUARD: 0x00FF,
    DECAY: 0x00FF,
    STALE: 0x7FFF,
    HIST_CFG: 0xFF0F,
    REC_SEL: 0x003F,
    TIME_LO: 0xFFFF,
    TIME_HI: 0x00FF,
}
RESET = {
    CTRL: 0x0000,
    THRESH: 0x0400,
    WIN_TOL: 0x0004,
    SPAWN_THR: 0x0004,
    TRK_CFG: 0x0043,
    GUARD: 0x0002,
    DECAY: 0x0010,
    STALE: 0x0400,
    HIST_CFG: 0x0100,
    REC_SEL: 0x0000,
    TIME_LO: 0x0000,
    TIME_HI: 0x0000,
}
ID_VALUE = 0x4952


class ModelError(Exception):
    pass


def sdiff(a, b):
    """a - b modulo 2^24, read as a signed number."""
    d = (a - b) & MASK24
    return d - (1 << 24) if d & 0x800000 else d


class Timing:
    """Event timing of one model run (all zero is the reference timing)."""

    def __init__(self, name="reference", queue_delay=0, service=None,
                 predictor_delay=0, stale_period=1, close_slack=0,
                 decay_phase=0):
        self.name = name
        self.queue_delay = queue_delay
        self.service = service
        self.predictor_delay = predictor_delay
        self.stale_period = stale_period
        self.close_slack = close_slack
        self.decay_phase = decay_phase


class Service:
    """Core-cycle cost of the track manager in timed queue mode."""

    def __init__(self, cycles_per_word=20.0 / 8.51, fixed=6, per_difference=2,
                 decay=512):
        self.cycles_per_word = cycles_per_word
        self.fixed = fixed
        self.per_difference = per_difference
        self.decay = decay


class Slot:
    __slots__ = ("valid", "confirmed", "centre", "pri", "hits", "misses",
                 "width", "single", "seen", "dirty")

    def __init__(self):
        self.valid = False
        self.confirmed = False
        self.centre = 0
        self.pri = 0
        self.hits = 0
        self.misses = 0
        self.width = 0
        self.single = False
        self.seen = False
        self.dirty = False


class Core:
    def __init__(self, n_slots=32, timing=None):
        self.n_slots = n_slots
        self.timing = timing or Timing()
        self.regs = dict(RESET)
        self.time_lo_hold = 0
        self.time_hi_latch = 0
        self.rec_data = 0

        # time base and cells
        self.t = 0
        self.cell = None
        self.sos_count = 0
        self.ready = False
        self.last_sos = None
        self.period = 0

        # sweep history, unknown until written
        self.history = [[None] * CELLS for _ in range(3)]
        self.current = 0

        # bitmaps and predictor
        self.bitmap = bytearray(CELLS)
        self.next_bitmap = bytearray(CELLS)
        self.predictor_job = None
        self.predictor_cycles_max = 0

        # detector
        self.run_open = False
        self.run_start = 0
        self.run_width = 0
        self.run_peak = 0

        # association and tracks
        self.slots = [Slot() for _ in range(n_slots)]
        self.active_slots = []
        self.records = [(0, 0, 0)] * 64
        self.used = set()

        # track manager
        self.histogram = [0] * 256
        self.entries = []
        self.queue = deque()
        self.queue_count = 0
        self.queue_max = 0
        self.budget = 0.0
        self.decay_count = self.timing.decay_phase
        self.decay_due = False
        self.drop_count = 0
        self.skip_count = 0
        self.status = 0

        self.events = []
        self.descriptors = 0
        self.flags = 0
        self.histogram_max = 0

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------

    def write(self, addr, value):
        value &= MASK16
        if addr in RW_MASK:
            self.regs[addr] = value & RW_MASK[addr]
            if addr == TIME_LO:
                self.time_lo_hold = value
            elif addr == TIME_HI:
                self.t = ((value & 0xFF) << 16) | self.time_lo_hold
            elif addr == REC_SEL:
                self.rec_data = self.record_word(value & 0x3F)
        elif addr == STATUS:
            self.status &= ~(value & (STATUS_QUEUE_DROP | STATUS_SPAWN_SKIP |
                                      STATUS_PRED_LATE))
        elif addr == DROP_COUNT:
            self.drop_count = 0
        elif addr == SKIP_COUNT:
            self.skip_count = 0

    def read(self, addr):
        if addr == ID:
            return ID_VALUE
        if addr == TIME_LO:
            self.time_hi_latch = (self.t >> 16) & 0xFF
            return self.t & MASK16
        if addr == TIME_HI:
            return self.time_hi_latch
        if addr in RW_MASK:
            return self.regs[addr]
        if addr == STATUS:
            value = self.status | STATUS_INIT_DONE
            if self.ready:
                value |= STATUS_HIST_READY
            return value
        if addr == DROP_COUNT:
            return self.drop_count
        if addr == SKIP_COUNT:
            return self.skip_count
        if addr == TRACKS:
            valid = sum(1 for s in self.slots if s.valid)
            confirmed = sum(1 for s in self.slots if s.valid and s.confirmed)
            return valid | (confirmed << 8)
        if addr == SWEEP_LO:
            return self.period & MASK16
        if addr == SWEEP_HI:
            return (self.period >> 16) & 0xFF
        if addr == QUEUE:
            return self.queue_count
        if addr == SLOTS:
            return self.n_slots
        if REC0 <= addr <= REC3:
            return (self.rec_data >> (16 * (addr - REC0))) & MASK16
        return 0

    def record_word(self, index):
        if index >= self.n_slots:
            return 0
        last, pri, width = self.records[index]
        slot = self.slots[index]
        return (last | (pri << 24) | (width << 46) | (slot.hits << 54) |
                (slot.misses << 58) | (int(slot.confirmed) << 62) |
                (int(slot.valid) << 63))

    # ------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------

    def _setting(self, name):
        regs = self.regs
        if name == "confirm":
            return (regs[TRK_CFG] & 0xF) or 1
        if name == "drop":
            return ((regs[TRK_CFG] >> 4) & 0xF) or 1
        raise KeyError(name)

    # ------------------------------------------------------------------
    # One input word
    # ------------------------------------------------------------------

    def step(self, sos, valid, x):
        t = self.t
        ctrl = self.regs[CTRL]
        tol = self.regs[WIN_TOL] & 0xFF

        # cell index and sweep start
        decay_point = False
        if sos:
            if self.cell is not None and self.cell < CELLS:
                decay_point = True
            self._sweep_start(t)
        elif self.cell is not None and self.cell < CELLS:
            self.cell += 1
            if self.cell == CELLS:
                decay_point = True
        cell = self.cell
        in_range = cell is not None and cell < CELLS
        active = in_range and valid and self.ready

        # history, detector and blanker
        out = x
        flag = False
        if active:
            p1 = self.history[(self.current - 1) % 3][cell]
            p2 = self.history[(self.current - 2) % 3][cell]

            # unwritten history matters only where the flag or the mean uses it
            known = p1 is not None and p2 is not None
            if ctrl & DET_EN:
                if not known:
                    raise ModelError("active cell %d at T=%06X reads unwritten history"
                                     % (cell, t))
                thresh = self.regs[THRESH]
                flag = x > p1 + thresh and x > p2 + thresh
            if (flag and ctrl & BLANK_EN) or (self.bitmap[cell] and ctrl & PRED_EN):
                if not known:
                    raise ModelError("blanked cell %d at T=%06X reads unwritten history"
                                     % (cell, t))
                out = (p1 + p2) >> 1
        if in_range and valid:
            self.history[self.current][cell] = x
        if flag:
            self.flags += 1

        # window seen and dirty flags
        for index in self.active_slots:
            slot = self.slots[index]
            start = ((slot.centre >> 4) - tol) & MASK24
            if t == start:
                slot.seen = True
                slot.dirty = not active
            elif not active and 0 < sdiff(t, start) <= 2 * tol:
                slot.dirty = True

        # runs and descriptors
        if self.run_open and (not flag or sos):
            self._emit()
        if flag:
            if self.run_open:
                self.run_width += 1
                self.run_peak = max(self.run_peak, x)
            else:
                self.run_open = True
                self.run_start = t
                self.run_width = 1
                self.run_peak = x
            if self.run_width == 255:
                self._emit()

        # decay point
        if decay_point:
            self._decay_point()

        # predictor
        job = self.predictor_job
        if job is not None and sdiff(t, job[0]) >= self.timing.predictor_delay:
            self._predict(job[1], job[2])
            self.predictor_job = None

        # window close against the horizon
        horizon = self.run_start if self.run_open else t
        limit = (horizon - 2 - self.timing.close_slack) & MASK24
        for index in list(self.active_slots):
            slot = self.slots[index]
            end = ((slot.centre >> 4) + tol) & MASK24
            if sdiff(end, limit) < 0:
                self._close(index, slot)

        # stale tracks
        stale = self.regs[STALE] & 0x7FFF
        if stale and t % self.timing.stale_period == 0:
            for index in list(self.active_slots):
                if sdiff(t, self.records[index][0]) > stale * 256:
                    self._drop(index, "stale")

        # track manager
        self._serve(per_word=True)

        self.t = (t + 1) & MASK24
        return out

    # ------------------------------------------------------------------
    # Sweeps
    # ------------------------------------------------------------------

    def _sweep_start(self, t):
        if self.predictor_job is not None:
            self.status |= STATUS_PRED_LATE
            self.events.append((t, "pred_late", None))
            self.predictor_job = None
        if self.last_sos is not None:
            self.period = (t - self.last_sos) & MASK24
        self.last_sos = t
        self.cell = 0
        self.sos_count += 1
        if self.sos_count >= 3:
            self.ready = True
        if self.sos_count > 1:
            self.current = (self.current + 1) % 3
        self.bitmap = self.next_bitmap
        self.next_bitmap = bytearray(CELLS)
        self.predictor_job = (t, t, self.period)

    def _predict(self, sweep_time, period):
        """Mark the predicted pulses of the sweep after the one at sweep_time."""
        bits = self.next_bitmap
        guard = self.regs[GUARD] & 0xFF
        next_start = (sweep_time + period) & MASK24
        cycles = 128
        for index, slot in enumerate(self.slots):
            cycles += 2
            if not (slot.valid and slot.confirmed):
                continue
            a = slot.centre
            p = slot.pri
            width = slot.width
            if p == 0:
                raise ModelError("slot %d confirmed with zero PRI" % index)
            steps = 0
            while sdiff((a >> 4) + width + guard, next_start) < 0:
                a = (a + p) & MASK28
                steps += 1
                if steps > 100000:
                    raise ModelError("predictor does not converge on slot %d" % index)
            while sdiff((a >> 4) - guard, next_start) < CELLS:
                offset = sdiff(a >> 4, next_start)
                low = max(offset - guard, 0)
                high = min(offset + width - 1 + guard, CELLS - 1)
                for cell in range(low, high + 1):
                    bits[cell] = 1
                if high >= low:
                    cycles += (high >> 4) - (low >> 4) + 1
                a = (a + p) & MASK28
                steps += 1
            cycles += steps
        self.predictor_cycles_max = max(self.predictor_cycles_max, cycles)

    # ------------------------------------------------------------------
    # Detector output and association
    # ------------------------------------------------------------------

    def _emit(self):
        arrival = self.run_start
        width = self.run_width
        peak = self.run_peak
        self.run_open = False
        self.descriptors += 1
        tol = self.regs[WIN_TOL] & 0xFF
        for index in self.active_slots:
            slot = self.slots[index]
            if abs(sdiff(arrival, slot.centre >> 4)) <= tol:
                self._claim(index, slot, arrival, width)
                return
        self._enqueue(arrival, width, peak)

    def _claim(self, index, slot, arrival, width):
        error = sdiff(arrival, slot.centre >> 4)
        if slot.single:
            slot.pri = (slot.pri + error * 4) & MASK22
        slot.centre = ((arrival << 4) + slot.pri) & MASK28
        slot.hits = min(slot.hits + 1, 15)
        slot.misses = 0
        slot.width = width
        slot.single = True
        slot.seen = False
        slot.dirty = False
        if slot.hits >= self._setting("confirm"):
            if not slot.confirmed:
                self.events.append((self.t, "confirm", index))
            slot.confirmed = True
        self.records[index] = (arrival, slot.pri, width)
        self.events.append((self.t, "claim", index, arrival, error))

    def _close(self, index, slot):
        miss = slot.seen and not slot.dirty
        slot.centre = (slot.centre + slot.pri) & MASK28
        slot.single = False
        slot.seen = False
        slot.dirty = False
        if miss:
            slot.misses = min(slot.misses + 1, 15)
            self.events.append((self.t, "miss", index))
            if slot.misses >= self._setting("drop"):
                self._drop(index, "misses")

    def _drop(self, index, reason):
        self.slots[index].valid = False
        self.active_slots.remove(index)
        self.events.append((self.t, "drop_" + reason, index))

    # ------------------------------------------------------------------
    # Track manager
    # ------------------------------------------------------------------

    def _enqueue(self, arrival, width, peak):
        if self.queue_count >= QUEUE_LIMIT:
            self.drop_count = min(self.drop_count + 1, MASK16)
            self.status |= STATUS_QUEUE_DROP
            return
        self.entries.append(arrival)
        self.queue.append((self.t, len(self.entries) - 1, arrival, width, peak))
        self.queue_count += 1
        self.queue_max = max(self.queue_max, self.queue_count)
        self._serve(per_word=False)

    def _decay_point(self):
        decay = self.regs[DECAY] & 0xFF
        if not decay:
            return
        self.decay_count += 1
        if self.decay_count >= decay:
            self.decay_count = 0
            self.queue.append((self.t, None))
            self._serve(per_word=False)

    def _serve(self, per_word):
        timing = self.timing
        service = timing.service
        if service is None:
            if per_word and not timing.queue_delay:
                return
            while self.queue and sdiff(self.t, self.queue[0][0]) >= timing.queue_delay:
                self._process(self.queue.popleft())
            return
        if not per_word:
            return
        if not self.queue:
            self.budget = 0.0
            return
        self.budget += service.cycles_per_word
        while self.queue and sdiff(self.t, self.queue[0][0]) >= timing.queue_delay:
            item = self.queue[0]
            if item[1] is None:
                cost = service.decay
            else:
                count = min(self._differences(), item[1])
                cost = service.fixed + service.per_difference * count
            if self.budget < cost:
                break
            self.budget -= cost
            self._process(self.queue.popleft())
        if not self.queue:
            self.budget = 0.0

    def _differences(self):
        return 16 if self.queue_count <= QUEUE_HALF else 4

    def _process(self, item):
        if item[1] is None:
            self.histogram = [count >> 1 for count in self.histogram]
            self.events.append((self.t, "decay", None))
            return
        _, entry, arrival, width, _ = item
        limit = self._differences()
        self.queue_count -= 1
        shift = self.regs[HIST_CFG] & 0xF
        min_bin = (self.regs[HIST_CFG] >> 8) & 0xFF
        threshold = self.regs[SPAWN_THR] or 1
        tracking = bool(self.regs[CTRL] & TRK_EN)
        for back in range(1, limit + 1):
            if entry - back < 0:
                break
            d = sdiff(arrival, self.entries[entry - back])
            if d <= 0:
                continue
            b = d >> shift
            if b < min_bin or b > 255:
                continue
            count = min(self.histogram[b] + 1, MASK16)
            self.histogram[b] = count
            self.histogram_max = max(self.histogram_max, count)
            if count >= threshold and tracking:
                self.histogram[b] = 0
                self._spawn(arrival, d, width)

    def _spawn(self, arrival, difference, width):
        for index, slot in enumerate(self.slots):
            if not slot.valid:
                break
        else:
            self.skip_count = min(self.skip_count + 1, MASK16)
            self.status |= STATUS_SPAWN_SKIP
            self.events.append((self.t, "skip", None))
            return
        slot.valid = True
        slot.confirmed = False
        slot.pri = (difference << 4) & MASK22
        slot.centre = ((arrival + difference) << 4) & MASK28
        slot.hits = 0
        slot.misses = 0
        slot.width = width
        slot.single = True
        slot.seen = False
        slot.dirty = False
        self.active_slots.append(index)
        self.active_slots.sort()
        self.used.add(index)
        self.records[index] = (arrival, slot.pri, width)
        self.events.append((self.t, "spawn", index, arrival, difference))

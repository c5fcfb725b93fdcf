from .window import (MAX_FRAME, REGION_ROWS, WARPS, InterfaceViolation, WarpWindow, bank_of,
                     bank_row, frame_row, physical_row)

HALF_MASK = (1 << 256) - 1
COUNT_LIMITS = {"call_errors": 0xFF, "forced_grants": 0xFFFF}

# ring addresses in a partition
STATUS = 0x00
CALL_ERRORS = 0x01
FORCED_GRANTS = 0x02
BASE_FIRST = 0x10
START_MAP_FIRST = 0x18


def beat_register(index):
    return index >> 1, index & 1


def beat_half(value, half):
    if value is None:
        return None
    return value >> (256 * half) & HALF_MASK


def join_halves(low, high):
    if low is None or high is None:
        return None
    return (high & HALF_MASK) << 256 | low & HALF_MASK


class Drain:
    def __init__(self, warp, start, size, depth, beats):
        self.warp = warp
        self.start = start
        self.size = size
        self.depth = depth
        self.beats = beats


class CallResult:
    def __init__(self, warp, is_return, size):
        self.warp = warp
        self.is_return = is_return
        self.size = size
        self.error = False
        self.reason = None
        self.drains = []
        self.refused_drain = False
        self.refill = None
        self.refused_refill = False
        self.steps = []

    @property
    def spill(self):
        return bool(self.drains or self.refused_drain or self.refill or self.refused_refill)

    def fail(self, reason):
        self.error = True
        self.reason = reason
        return self


class Partition:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        """Core reset clears windows and counters.

        Rows become unknown, because write-backs in flight may or may not land.
        """
        self.windows = [WarpWindow() for _ in range(WARPS)]
        self.rows = [None] * (WARPS * REGION_ROWS)
        self.call_errors = 0
        self.forced_grants = 0
        self.halves = {}

    # REGISTER ACCESS

    def locate(self, warp, register):
        """Region row, physical row, bank and bank row of a register of the current frame."""
        row = self.windows[warp].region_row(register)
        return row, physical_row(warp, row), bank_of(row), bank_row(warp, row)

    def write(self, warp, register, data):
        self.rows[self.locate(warp, register)[1]] = data

    def read(self, warp, register):
        return self.rows[self.locate(warp, register)[1]]

    def frame_register(self, warp, start, size, register):
        return self.rows[physical_row(warp, frame_row(start, size, register))]

    # SPILL BEATS

    def drain_beats(self, warp, start, size, order=None):
        """Beats of a resident frame as (index, register, half, data)."""
        indices = list(range(2 * size)) if order is None else list(order(2 * size))
        if sorted(indices) != list(range(2 * size)):
            raise InterfaceViolation("drain beat order must name every index once")
        beats = []
        for index in indices:
            register, half = beat_register(index)
            value = self.frame_register(warp, start, size, register)
            beats.append((index, register, half, beat_half(value, half)))
        return beats

    def fill_beat(self, warp, start, size, index, data):
        """Refill beat into the frame that starts at region row start.

        A row is written once both of its halves have arrived, because an unknown half
        makes the whole register unknown.
        """
        register, half = beat_register(index)
        row = physical_row(warp, frame_row(start, size, register))
        halves = self.halves.setdefault(row, {})
        halves[half] = data
        if len(halves) == 2:
            self.rows[row] = join_halves(halves[0], halves[1])
            del self.halves[row]

    # CALLS AND RETURNS

    def count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, COUNT_LIMITS[name]))

    def call(self, warp, size, engine, order=None):
        result = CallResult(warp, False, size)
        window = self.windows[warp]

        if not 1 <= size <= MAX_FRAME:
            self.count("call_errors")
            return result.fail("size")

        while window.free_rows() < size:
            start, frame_size = window.frames()[0]
            handle = engine.open_drain(self.index, warp, frame_size)
            if handle is None:
                result.refused_drain = True
                self.count("call_errors")
                return result.fail("overflow")
            beats = self.drain_beats(warp, start, frame_size, order)
            for index, _, _, data in beats:
                engine.drain_beat(handle, index, data)
            engine.close_drain(handle)
            window.clear_start(start)
            saved = [None] * (2 * frame_size)
            for index, _, _, data in beats:
                saved[index] = data
            result.drains.append(Drain(warp, start, frame_size, handle.depth, saved))
            result.steps.append((window.base, window.start))

        window.set_start(window.base)
        window.base = (window.base + size) % REGION_ROWS
        result.steps.append((window.base, window.start))
        return result

    def ret(self, warp, caller_size, engine, order=None):
        result = CallResult(warp, True, caller_size)
        window = self.windows[warp]

        if window.empty():
            self.count("call_errors")
            return result.fail("empty")

        start = window.current_start()
        popped = window.copy()
        popped.clear_start(start)
        popped.base = start
        if caller_size == 0 or not popped.empty():
            self.windows[warp] = popped
            result.steps.append((popped.base, popped.start))
            return result

        if caller_size > MAX_FRAME:
            self.count("call_errors")
            return result.fail("caller size")
        handle = engine.open_refill(self.index, warp, caller_size)
        if handle is None:
            result.refused_refill = True
            self.count("call_errors")
            return result.fail("underflow")

        self.windows[warp] = popped
        result.steps.append((popped.base, popped.start))
        caller_start = (start - caller_size) % REGION_ROWS
        indices = list(range(2 * caller_size)) if order is None else list(order(2 * caller_size))
        for index in indices:
            self.fill_beat(warp, caller_start, caller_size, index, handle.beats[index])
        engine.close_refill(handle)
        popped.set_start(caller_start)
        result.refill = Drain(warp, caller_start, caller_size, handle.depth, list(handle.beats))
        result.steps.append((popped.base, popped.start))
        return result

    # RING REGISTERS

    def read_register(self, address, status=0):
        if address == STATUS:
            return status
        if address == CALL_ERRORS:
            return self.call_errors
        if address == FORCED_GRANTS:
            return self.forced_grants
        if BASE_FIRST <= address < BASE_FIRST + WARPS:
            return self.windows[address - BASE_FIRST].base
        if START_MAP_FIRST <= address < START_MAP_FIRST + WARPS:
            return self.windows[address - START_MAP_FIRST].start
        return 0

    def write_register(self, address, data):
        if address == CALL_ERRORS:
            self.call_errors = 0
        elif address == FORCED_GRANTS:
            self.forced_grants = 0

import bisect

from .history import Change, History, count_between
from .partition import BASE_FIRST, CALL_ERRORS, COUNT_LIMITS, FORCED_GRANTS, START_MAP_FIRST, STATUS
from .spill import (CACHE_SLOTS, DEPTH_FIRST, DEPTH_LAST, PARTITIONS, SLOT_VALID, SPILL_BASE,
                    SPILL_BASE_MASK, SPILL_STATUS, decode_spill_address)
from .system import CedaredgeRF, hop_sent, node_of_hop
from .timing import CONFLICT_FREE_LIMIT, FORCED_DELAY, SETTLE_CYCLES, Request, in_conflict, latency_bounds
from .trace import replay_order
from .window import WARPS, InterfaceViolation, bank_of

RING_RATIO = 8          # core_clk cycles per ring_clk cycle
RING_SLACK = 2          # ring_clk cycles allowed around a node's own four cycles
RESET_GRACE = 3         # outputs fall no later than this many cycles after core_rst_n falls
SLOT_RELEASE = 8        # cycles after a frame leaves the cache by which its slot is free
INFINITY = float("inf")


class Failure(Exception):
    def __init__(self, event, message, cycle=None):
        self.cycle = event.cycle if cycle is None and event is not None else cycle
        self.number = event.number if event is not None else None
        where = f"cycle {self.cycle}" if self.cycle is not None else "end of trace"
        if self.number is not None:
            where += f", line {self.number}"
        super().__init__(f"{where}: {message}")


def hexadecimal(value):
    return "unknown" if value is None else f"{value:x}"


# RESET PHASES

class ResetTracker:
    def __init__(self):
        self.core_asserted = None
        self.core_released = None
        self.ring_asserted = None
        self.ring_released = None
        self.core_intervals = []

    def update(self, event):
        if event.domain == "core":
            if event.asserted:
                if self.core_asserted is None:
                    self.core_asserted = event.cycle
                    self.core_intervals.append([event.cycle, INFINITY])
            elif self.core_asserted is not None:
                self.core_asserted = None
                self.core_released = event.cycle
                self.core_intervals[-1][1] = event.cycle
        elif event.asserted:
            if self.ring_asserted is None:
                self.ring_asserted = event.cycle
        else:
            self.ring_asserted = None
            self.ring_released = event.cycle

    def core_phase(self, cycle):
        if self.core_asserted is not None:
            return "grace" if cycle <= self.core_asserted + RESET_GRACE else "reset"
        if self.core_released is not None and cycle <= self.core_released:
            return "reset"
        return "normal"

    def ring_in_reset(self, cycle):
        if self.ring_asserted is not None:
            return cycle > self.ring_asserted + RING_RATIO
        return self.ring_released is not None and cycle <= self.ring_released

    def core_reset_throughout(self, low, high):
        return any(asserted + RESET_GRACE <= low and high <= released
                   for asserted, released in self.core_intervals)

    def core_reset_within(self, low, high):
        return any(asserted <= high and released >= low for asserted, released in self.core_intervals)


def ring_window(cycle, hop, ratio):
    """Cycles in which the node at this hop can have sampled a packet seen at ring_out."""
    low = cycle - (20 - 4 * hop + RING_SLACK) * ratio
    high = min(cycle, cycle - (16 - 4 * hop - RING_SLACK) * ratio)
    return low, high


# LOOKAHEAD RECORDS

class CallRecord:
    def __init__(self, event, window_start, epoch):
        self.event = event
        self.partition = event.partition
        self.warp = event.warp
        self.is_return = bool(event.is_return)
        self.size = event.size
        self.window_start = window_start
        self.epoch = epoch
        self.result = None
        self.drain_frames = []
        self.refill_frame = None
        self.refill_reads = 0

    @property
    def cycle(self):
        return self.event.cycle


class FrameRecord:
    def __init__(self, record, drain, order):
        self.record = record
        self.partition = record.partition
        self.warp = drain.warp
        self.depth = drain.depth
        self.size = drain.size
        self.order = order
        self.beats = None
        self.pending = []
        self.evict_next = 0
        self.evict_start = None
        self.evict_base = None
        self.evict_last = None
        self.evict_end = None
        self.stopped = None         # why an eviction that a refill took writes no further beat
        self.stop_cycle = None
        self.refill = None
        self.gone = False

    @property
    def key(self):
        return self.partition, self.warp, self.depth

    @property
    def drain_low(self):
        return self.record.window_start

    @property
    def drain_high(self):
        return self.record.cycle

    def __repr__(self):
        return f"frame (partition {self.partition}, warp {self.warp}, depth {self.depth})"


class AbortSpan:
    def __init__(self, partition, low, high):
        self.partition = partition
        self.low = low
        self.high = high


class Counter:
    """A saturating event counter with clears known only within spans."""

    def __init__(self, limit):
        self.limit = limit
        self.events = []
        self.clears = []

    def possible(self, low, high, exclude=None):
        clears = [clear for clear in self.clears if clear is not exclude]
        points = {low, high}
        points.update(time for time in self.events if low <= time <= high)
        for clear in clears:
            points.update(point for point in (clear.earliest, clear.latest) if low <= point <= high)
        ranges = []
        for point in points:
            started = [clear for clear in clears if clear.earliest <= point]
            if not any(clear.certain and clear.latest <= point for clear in started):
                count = count_between(self.events, -INFINITY, point)
                ranges.append((count, count))
            for clear in started:
                if any(other.certain and other.earliest > clear.latest and other.latest <= point
                       for other in started):
                    continue
                ranges.append((count_between(self.events, min(clear.latest, point), point),
                               count_between(self.events, clear.earliest - 1, point)))
        return [(min(lowest, self.limit), min(highest, self.limit)) for lowest, highest in ranges]


class Lookahead:
    """Calls, frames and register histories, replayed from the CALL, RESET and RING lines alone.

    A call's outcome depends only on the calls of its own warp, so the whole trace
    can be replayed ahead of the cycle-by-cycle check. The check then knows which
    frames a call still in service will drain or refill.
    """

    def __init__(self, events, ratio):
        self.ratio = ratio
        self.records = {}
        self.by_partition = [[] for _ in range(PARTITIONS)]
        self.frames = []
        self.aborts = [[] for _ in range(PARTITIONS)]
        self.histories = {}
        self.call_errors = [Counter(COUNT_LIMITS["call_errors"]) for _ in range(PARTITIONS)]
        self.forced_clears = [[] for _ in range(PARTITIONS)]
        self.read_clears = {}
        self.diverged = None
        self._run(events)
        self.completions = [[record.cycle for record in records] for records in self.by_partition]

    def history(self, *key):
        if key not in self.histories:
            self.histories[key] = History(0)
        return self.histories[key]

    def _run(self, events):
        system = CedaredgeRF()
        resets = ResetTracker()
        epoch = 0
        last_completion = [-INFINITY] * PARTITIONS
        live = {}
        for event in events:
            if event.kind == "RESET":
                resets.update(event)
                if event.domain == "core" and event.asserted and resets.core_intervals[-1][0] == event.cycle:
                    end = event.cycle + RESET_GRACE
                    for partition in range(PARTITIONS):
                        self.aborts[partition].append(AbortSpan(partition, last_completion[partition], end))
                        self.call_errors[partition].clears.append(Change(event.cycle, end, (), True))
                        self.forced_clears[partition].append(Change(event.cycle, end, (), True))
                    for history in self.histories.values():
                        history.add(event.cycle, end, 0)
                    system.reset_core()
                    live.clear()
                    epoch += 1
                    last_completion = [event.cycle] * PARTITIONS
                continue
            if event.kind == "CALL" and resets.core_phase(event.cycle) == "normal" and self.diverged is None:
                record = CallRecord(event, last_completion[event.partition], epoch)
                last_completion[event.partition] = event.cycle
                self.records[event.number] = record
                self.by_partition[event.partition].append(record)
                try:
                    record.result = system.call_or_return(event.partition, event.warp, event.is_return, event.size)
                except InterfaceViolation:
                    self.diverged = event.cycle
                    continue
                if record.result.error != bool(event.error):
                    self.diverged = event.cycle
                self._note_call(record, live)
            elif event.kind == "RING" and event.write:
                self._note_ring_write(event)
            elif event.kind == "RING" and event.done:
                self._note_ring_read(event)

    def _note_call(self, record, live):
        result = record.result
        partition, warp = record.partition, record.warp
        earliest, latest = record.window_start + 1, record.cycle
        for base, start in result.steps:
            self.history("base", partition, warp).add(earliest, latest, base)
            self.history("start", partition, warp).add(earliest, latest, start)
        for drain in result.drains:
            frame = FrameRecord(record, drain, len(self.frames))
            self.frames.append(frame)
            record.drain_frames.append(frame)
            live[frame.key] = frame
            self.history("depth", partition, warp).add(earliest, latest, drain.depth + 1)
        if result.refill is not None:
            frame = live.get((partition, warp, result.refill.depth))
            record.refill_frame = frame
            if frame is not None:
                frame.refill = record
            self.history("depth", partition, warp).add(earliest, latest, result.refill.depth)
        if result.refused_drain:
            self.history("overflow").add(earliest, latest, 1)
        if result.refused_refill:
            self.history("underflow").add(earliest, latest, 1)
        if result.error:
            self.call_errors[partition].events.append(record.cycle)

    def _note_ring_write(self, event):
        hop = hop_sent(event.hop)
        kind, index = node_of_hop(hop)
        if kind is None:
            return
        low, high = ring_window(event.cycle, hop, self.ratio)
        certain = bool(event.done)
        if kind == "top":
            if event.address == SPILL_BASE:
                self.history("spill_base").add(low, high, event.data & SPILL_BASE_MASK, certain)
            elif event.address == SPILL_STATUS:
                if event.data & 1:
                    self.history("overflow").add(low, high, 0, certain)
                if event.data & 2:
                    self.history("underflow").add(low, high, 0, certain)
        elif event.address == CALL_ERRORS:
            self.call_errors[index].clears.append(Change(low, high, (), certain))
        elif event.address == FORCED_GRANTS:
            self.forced_clears[index].append(Change(low, high, (), certain))

    def _note_ring_read(self, event):
        # CALL_ERRORS and FORCED_GRANTS are rc, which can also mean that a read clears them
        hop = hop_sent(event.hop)
        kind, index = node_of_hop(hop)
        if kind != "partition" or event.address not in (CALL_ERRORS, FORCED_GRANTS):
            return
        low, high = ring_window(event.cycle, hop, self.ratio)
        clear = Change(low, high, (), False)
        self.read_clears[event.number] = clear
        if event.address == CALL_ERRORS:
            self.call_errors[index].clears.append(clear)
        else:
            self.forced_clears[index].append(clear)

    # queries
    def spill_windows(self, partition):
        return [(record.window_start, record.cycle) for record in self.by_partition[partition]
                if record.result is not None and record.result.spill]

    def record_in_service(self, partition, cycle):
        records = self.by_partition[partition]
        position = bisect.bisect_left(self.completions[partition], cycle)
        if position < len(records) and records[position].window_start < cycle:
            return records[position]
        return None

    def abort_at(self, partition, low, high):
        return any(span.low < high and span.high >= low for span in self.aborts[partition])


# OPERAND EXPECTATION

class Expected:
    __slots__ = ("event", "tag", "value", "lowest", "highest")

    def __init__(self, event, tag, value, lowest, highest):
        self.event = event
        self.tag = tag
        self.value = value
        self.lowest = lowest
        self.highest = highest


# TRACE CHECKER

class Checker:
    def __init__(self, events, ratio=RING_RATIO):
        self.events = replay_order(events)
        self.ratio = ratio
        self.ahead = Lookahead(self.events, ratio)
        self.system = CedaredgeRF()
        self.resets = ResetTracker()
        self.passed = 0
        self.failure = None

        self.expected = {(partition, port): [] for partition in range(PARTITIONS) for port in (0, 1)}
        self.flush_after = None
        self.last_conflict = [-INFINITY] * PARTITIONS
        self.writebacks = {}
        self.seen = set()
        self.seen_cycle = None
        self.spill_ends = []
        self.spill_windows = []
        for partition in range(PARTITIONS):
            windows = sorted(self.ahead.spill_windows(partition), key=lambda window: window[1])
            windows += [(span.low, span.high) for span in self.ahead.aborts[partition]]
            windows.sort(key=lambda window: window[1])
            self.spill_windows.append(windows)
            self.spill_ends.append([end for _, end in windows])

        self.frames_by_key = {}
        self.frame_queue = sorted(self.ahead.frames, key=lambda frame: (frame.drain_low, frame.order))
        self.frame_next = 0
        self.resident = []
        self.released = []
        self.eviction = None
        self.epoch = 0
        self.memory = {}
        self.reads = []
        self.unverified = 0

    def run(self):
        try:
            for event in self.events:
                self.step(event)
            self.finish()
        except Failure as failure:
            self.failure = failure
        return self.failure is None

    # dispatch of one event
    def step(self, event):
        if event.kind == "RESET":
            self.on_reset(event)
            self.passed += 1
            return
        phase = self.resets.core_phase(event.cycle)
        if self.flush_after is not None and event.cycle > self.flush_after:
            self.flush()
        if phase == "normal":
            self.check_deadlines(event)
        handler = getattr(self, "on_" + event.kind.lower())
        handler(event, phase)
        self.passed += 1

    def forbid_in_reset(self, event, phase, what):
        if phase == "reset":
            raise Failure(event, f"{what} transferred while the level is in core reset")

    def once_per_cycle(self, event, key, what):
        if self.seen_cycle != event.cycle:
            self.seen_cycle = event.cycle
            self.seen.clear()
        if key in self.seen:
            raise Failure(event, f"second {what} in one cycle")
        self.seen.add(key)

    # RESETS

    def on_reset(self, event):
        self.resets.update(event)
        if event.domain != "core" or not event.asserted:
            if event.domain == "core" and not event.asserted:
                self.flush()
            return
        if self.resets.core_intervals[-1][0] != event.cycle:
            return
        self.system.reset_core()
        self.flush_after = event.cycle + RESET_GRACE
        self.last_conflict = [-INFINITY] * PARTITIONS
        self.epoch += 1
        self.frames_by_key = {}
        self.resident = []
        self.released = []
        self.eviction = None
        self.memory = {}

    def flush(self):
        for queue in self.expected.values():
            queue.clear()
        self.reads = []
        self.flush_after = None

    # OPERANDS

    def check_deadlines(self, event):
        for (partition, port), queue in self.expected.items():
            if queue and queue[0].highest is not None:
                head = queue[0]
                if head.event.cycle + head.highest < event.cycle:
                    raise Failure(head.event, f"partition {partition} operand {port} of tag {head.tag} "
                                  f"not given by cycle {head.event.cycle + head.highest}",
                                  cycle=head.event.cycle + head.highest + 1)

    def locate(self, event, partition, warp, register):
        try:
            return self.system.partitions[partition].locate(warp, register)
        except InterfaceViolation as violation:
            raise Failure(event, f"partition {partition} warp {warp}: {violation}") from None

    def on_writeback(self, event, phase):
        self.forbid_in_reset(event, phase, "write-back")
        self.once_per_cycle(event, ("writeback", event.partition), "write-back of a partition")
        if phase == "grace":
            return
        row = self.locate(event, event.partition, event.warp, event.register)[0]
        self.system.write(event.partition, event.warp, event.register, event.data)
        self.writebacks[event.partition] = (event.cycle, Request("writeback", event.warp, event.register,
                                                                 bank_of(row)))

    def on_dispatch(self, event, phase):
        self.forbid_in_reset(event, phase, "dispatch")
        self.once_per_cycle(event, ("dispatch", event.partition), "dispatch of a partition")
        if phase == "grace":
            return
        partition = event.partition
        requests = []
        writeback = self.writebacks.get(partition)
        if writeback is not None and writeback[0] == event.cycle:
            requests.append(writeback[1])
        reads = []
        for port, enable, register in ((0, event.read0_enable, event.read0), (1, event.read1_enable, event.read1)):
            if enable:
                row = self.locate(event, partition, event.warp, register)[0]
                reads.append((port, register, len(requests)))
                requests.append(Request("read", event.warp, register, bank_of(row)))
        if not reads:
            return

        bounds = latency_bounds(requests)
        settled = event.cycle - self.last_conflict[partition] > SETTLE_CYCLES
        if in_conflict(requests):
            self.last_conflict[partition] = event.cycle
        forced = self.spill_near(partition, event.cycle, event.cycle + CONFLICT_FREE_LIMIT)
        for port, register, position in reads:
            lowest, highest = bounds[position]
            if not settled:
                highest = None
            elif forced:
                highest += FORCED_DELAY
            value = self.system.read(partition, event.warp, register)
            self.expected[(partition, port)].append(Expected(event, event.tag, value, lowest, highest))

    def spill_near(self, partition, low, high):
        ends = self.spill_ends[partition]
        position = bisect.bisect_left(ends, low)
        return any(start < high for start, _ in self.spill_windows[partition][position:position + 4])

    def on_operand(self, event, phase):
        self.forbid_in_reset(event, phase, "operand")
        self.once_per_cycle(event, ("operand", event.partition, event.port), "operand on one port")
        queue = self.expected[(event.partition, event.port)]
        name = f"partition {event.partition} operand {event.port}"
        if not queue:
            raise Failure(event, f"{name} with tag {event.tag} has no request")
        head = queue[0]
        if head.tag != event.tag:
            raise Failure(event, f"{name} gave tag {event.tag}, expected tag {head.tag} "
                          f"of the request at cycle {head.event.cycle}")
        latency = event.cycle - head.event.cycle
        if phase == "normal":
            if latency < head.lowest:
                raise Failure(event, f"{name} tag {event.tag} after {latency} cycles, earlier than {head.lowest}")
            if head.highest is not None and latency > head.highest:
                raise Failure(event, f"{name} tag {event.tag} after {latency} cycles, later than {head.highest}")
        if head.value is not None and head.value != event.data:
            raise Failure(event, f"{name} tag {event.tag} data {hexadecimal(event.data)}, "
                          f"expected {hexadecimal(head.value)}")
        queue.pop(0)

    # CALLS AND RETURNS

    def on_call(self, event, phase):
        self.forbid_in_reset(event, phase, "call_ready")
        self.once_per_cycle(event, ("call", event.partition), "call completion of a partition")
        if phase == "grace":
            return
        record = self.ahead.records.get(event.number)
        if record is None:
            raise Failure(event, "call completion that the lookahead did not replay")
        name = "return" if event.is_return else "call"
        try:
            result = self.system.call_or_return(event.partition, event.warp, event.is_return, event.size)
        except InterfaceViolation as violation:
            raise Failure(event, f"partition {event.partition} warp {event.warp} {name}: {violation}") from None
        if result.error != bool(event.error):
            expected = f"call_error ({result.reason})" if result.error else "no call_error"
            raise Failure(event, f"partition {event.partition} warp {event.warp} {name} of size {event.size}: "
                          f"expected {expected}")
        for frame, drain in zip(record.drain_frames, result.drains):
            frame.beats = drain.beats
            for write, index, data in frame.pending:
                self.compare_beat(write, frame, index, data)
            frame.pending = []
        if record.refill_frame is not None:
            self.close_refill(event, record)

    # SPILL CACHE AND L1

    def admit_frames(self, cycle):
        while self.frame_next < len(self.frame_queue) and self.frame_queue[self.frame_next].drain_low < cycle:
            frame = self.frame_queue[self.frame_next]
            self.frame_next += 1
            if frame.record.epoch != self.epoch:
                continue
            self.frames_by_key.setdefault(frame.key, []).append(frame)
            self.resident.append(frame)

    def release(self, frame, cycle):
        frame.gone = True
        if frame in self.resident:
            self.resident.remove(frame)
            self.released.append(cycle)

    def bases(self, cycle):
        return sorted(self.ahead.history("spill_base").possible(cycle, cycle))

    def in_abort(self, partition, cycle):
        return self.ahead.abort_at(partition, cycle, cycle)

    def compare_beat(self, write, frame, index, data):
        expected = frame.beats[index]
        if expected is not None and expected != data:
            raise Failure(write, f"eviction of {frame} beat {index} wrote {hexadecimal(data)}, "
                          f"expected {hexadecimal(expected)}")

    def on_memreq(self, event, phase):
        self.forbid_in_reset(event, phase, "L1 request")
        if phase == "grace":
            return
        self.admit_frames(event.cycle)
        decoded = [(base, decode_spill_address(base, event.address)) for base in self.bases(event.cycle)]
        decoded = [(base, fields) for base, fields in decoded if fields is not None]
        if event.write:
            self.on_l1_write(event, decoded)
        else:
            self.on_l1_read(event, decoded)

    def on_l1_write(self, event, decoded):
        for base, (partition, warp, depth, index) in decoded:
            frames = self.frames_by_key.get((partition, warp, depth), [])
            evicting = [frame for frame in frames if frame.evict_start is not None and frame.evict_end is None]
            waiting = [frame for frame in frames if frame.evict_start is None and not frame.gone]
            if evicting:
                frame = evicting[-1]
                if index != frame.evict_next:
                    raise Failure(event, f"eviction of {frame} wrote beat {index}, expected beat {frame.evict_next}")
            elif index == 0 and waiting:
                frame = waiting[-1]
                frame.evict_base = base
                self.start_eviction(event, frame)
            else:
                continue
            if index >= 2 * frame.size:
                raise Failure(event, f"eviction of {frame} wrote beat {index} of a {frame.size}-register frame")
            if frame.beats is None:
                frame.pending.append((event, index, event.data))
            else:
                self.compare_beat(event, frame, index, event.data)
            self.memory[event.address] = event.data
            frame.evict_next += 1
            frame.evict_last = event.cycle
            if frame.evict_next == 2 * frame.size:
                frame.evict_end = event.cycle
                self.release(frame, event.cycle)
            return
        if any(self.in_abort(partition, event.cycle) for partition in range(PARTITIONS)):
            self.memory[event.address] = event.data
            self.unverified += 1
            return
        self.find_late_write(event)
        raise Failure(event, f"L1 write at {event.address:x} matches no frame in the spill cache")

    def find_late_write(self, event):
        # The write can go to a spill area that SPILL_BASE no longer names, so every base is tried.
        history = self.ahead.history("spill_base")
        bases = {history.initial}.union(*(change.values for change in history.changes))
        for base in sorted(bases):
            fields = decode_spill_address(base, event.address)
            if fields is None:
                continue
            partition, warp, depth, index = fields
            for frame in reversed(self.frames_by_key.get((partition, warp, depth), [])):
                if index != frame.evict_next or frame.evict_base not in (None, base):
                    continue
                if frame.stopped is not None:
                    reason = frame.stopped
                elif frame.evict_end is None and frame.refill is not None and frame.refill.cycle <= event.cycle:
                    reason = f"after the return that refilled it completed at cycle {frame.refill.cycle}"
                else:
                    continue
                raise Failure(event, f"eviction of {frame} wrote beat {index} {reason}")

    def stop_eviction(self, frame, cycle, reason):
        frame.evict_end = frame.evict_last
        frame.stopped = reason
        frame.stop_cycle = cycle
        if self.eviction is frame:
            self.eviction = None

    def start_eviction(self, event, frame):
        frame.evict_start = event.cycle
        aborting = any(self.in_abort(partition, event.cycle) for partition in range(PARTITIONS))

        # evictions run one at a time, and only a refill that takes its frame ends one early
        current = self.eviction
        if current is not None and current.evict_end is None:
            refill = current.refill
            if not aborting and (refill is None or refill.window_start >= event.cycle):
                raise Failure(event, f"eviction of {frame} while the eviction of {current} has written "
                              f"{current.evict_next} of {2 * current.size} beats")
            self.stop_eviction(current, event.cycle, f"after the eviction of {frame} began at cycle {event.cycle}")
        self.eviction = frame

        # a slot can stay busy for a few cycles after its frame has left
        occupied = len(self.resident) + sum(1 for cycle in self.released[-CACHE_SLOTS:]
                                            if cycle >= event.cycle - SLOT_RELEASE)
        if not aborting and occupied < CACHE_SLOTS:
            raise Failure(event, f"eviction of {frame} while at most {occupied} of "
                          f"{CACHE_SLOTS} cache slots can be in use")
        for other in self.resident:
            if other is frame or other.gone or other.evict_start is not None:
                continue
            if other.drain_high >= event.cycle:
                continue
            if other.refill is not None and other.refill.window_start < event.cycle:
                continue
            older = (other.partition == frame.partition and other.order < frame.order) or \
                other.drain_high < frame.drain_low
            if older:
                raise Failure(event, f"eviction of {frame} while the older {other} is still in the cache")

    def on_l1_read(self, event, decoded):
        for _, (partition, warp, depth, index) in decoded:
            record = self.ahead.record_in_service(partition, event.cycle)
            if record is None or record.refill_frame is None:
                continue
            frame = record.refill_frame
            if (frame.warp, frame.depth) != (warp, depth):
                continue
            if frame.stopped is not None:
                raise Failure(event, f"refill reads {frame} from the L1, but its eviction ended after "
                              f"{frame.evict_next} of {2 * frame.size} beats, so the refill took it from the cache")
            if frame.evict_end is None or frame.evict_end >= event.cycle:
                raise Failure(event, f"refill reads {frame} from the L1 before its eviction has finished")
            if index != record.refill_reads:
                raise Failure(event, f"refill of {frame} read beat {index}, expected beat {record.refill_reads}")
            if index >= 2 * record.size:
                raise Failure(event, f"refill of {frame} read beat {index} of a {record.size}-register frame")
            record.refill_reads += 1
            self.reads.append((event.address, event))
            return
        if any(self.in_abort(partition, event.cycle) for partition in range(PARTITIONS)):
            self.reads.append((event.address, event))
            self.unverified += 1
            return
        raise Failure(event, f"L1 read at {event.address:x} matches no refill in service")

    def on_memresp(self, event, phase):
        self.forbid_in_reset(event, phase, "L1 response")
        if phase == "grace":
            return
        if not self.reads:
            raise Failure(event, "L1 response without an outstanding read")
        address, request = self.reads.pop(0)
        written = self.memory.get(address)
        if written is not None and written != event.data:
            raise Failure(event, f"L1 response for {address:x} (read at cycle {request.cycle}) is "
                          f"{hexadecimal(event.data)}, but {hexadecimal(written)} was written there")

    def close_refill(self, event, record):
        frame = record.refill_frame
        if record.refill_reads:
            if record.refill_reads != 2 * record.size:
                raise Failure(event, f"refill of {frame} read {record.refill_reads} of "
                              f"{2 * record.size} beats from the L1")
        elif frame.stopped is None and frame.evict_end is not None and frame.evict_end <= record.window_start:
            raise Failure(event, f"refill of {frame}, evicted at cycle {frame.evict_end}, read nothing from the L1")

        # A refill that took its frame during the eviction completes only after the eviction's last write, so
        # the eviction has ended here, and any later write of the frame fails.
        if frame.evict_start is not None and frame.evict_end is None:
            self.stop_eviction(frame, event.cycle,
                               f"after the return that refilled it completed at cycle {event.cycle}")
        if frame.evict_start is None or frame.stopped is not None:
            self.release(frame, event.cycle)
        else:
            frame.gone = True

    # RING

    def on_ring(self, event, phase):
        if self.resets.ring_in_reset(event.cycle):
            raise Failure(event, "ring packet leaves while ring_rst_n is asserted")
        hop = hop_sent(event.hop)
        kind, index = node_of_hop(hop)
        if kind is None and event.done:
            raise Failure(event, f"done is set on a packet that left ring_out with hop {event.hop}, "
                          f"so it was sent with hop {hop}, which no node takes")
        if not event.done:
            return
        low, high = ring_window(event.cycle, hop, self.ratio)
        if self.resets.core_reset_throughout(low, high):
            raise Failure(event, "ring packet done by a node whose core side is in reset")
        if event.write:
            return
        if kind == "top":
            self.check_top_register(event, low, high)
        else:
            self.check_partition_register(event, index, low, high)

    def expect_one_of(self, event, name, values):
        if event.data not in values:
            listed = ", ".join(hexadecimal(value) for value in sorted(values))
            raise Failure(event, f"ring read of {name} gave {hexadecimal(event.data)}, expected one of {listed}")

    def check_top_register(self, event, low, high):
        address = event.address
        if address == SPILL_BASE:
            self.expect_one_of(event, "SPILL_BASE", self.ahead.history("spill_base").possible(low, high))
        elif address == SPILL_STATUS:
            for bit, name in ((0, "overflow"), (1, "underflow")):
                values = self.ahead.history(name).possible(low, high)
                if (event.data >> bit & 1) not in values:
                    raise Failure(event, f"SPILL_STATUS.{name} read {event.data >> bit & 1}, "
                                  f"expected {sorted(values)}")
            if event.data >> 2:
                raise Failure(event, f"SPILL_STATUS read {event.data:x} with bits above 1 set")
        elif address == SLOT_VALID:
            self.check_slot_valid(event, low, high)
        elif DEPTH_FIRST <= address <= DEPTH_LAST:
            partition, warp = divmod(address - DEPTH_FIRST, WARPS)
            if not self.ahead.abort_at(partition, low, high):
                self.expect_one_of(event, f"DEPTH of partition {partition} warp {warp}",
                                   self.ahead.history("depth", partition, warp).possible(low, high))
        elif event.data != 0:
            raise Failure(event, f"ring read of unmapped top address {address:x} gave {event.data:x}")

    def check_slot_valid(self, event, low, high):
        if event.data >> CACHE_SLOTS:
            raise Failure(event, f"SLOT_VALID read {event.data:x} with bits above slot 15 set")
        if self.resets.core_reset_within(low, high) or any(
                self.ahead.abort_at(partition, low, high) for partition in range(PARTITIONS)):
            return
        self.admit_frames(high)
        most = least = 0
        for frame in self.frames_by_key_values():
            if frame.drain_low >= high:
                continue
            if frame.stopped is not None:
                gone_before = frame.stop_cycle < low
            else:
                gone_before = frame.evict_end is not None and frame.evict_end + SLOT_RELEASE < low
            gone_before = gone_before or (frame.refill is not None and frame.refill.cycle < low)
            if not gone_before:
                most += 1
            touched = (frame.evict_start is not None and frame.evict_start <= high) or \
                (frame.refill is not None and frame.refill.window_start < high)
            if frame.drain_high <= low and not touched:
                least += 1
        count = bin(event.data).count("1")
        if not min(least, CACHE_SLOTS) <= count <= min(most, CACHE_SLOTS):
            raise Failure(event, f"SLOT_VALID read {event.data:x} holds {count} frames, expected "
                          f"{least} to {min(most, CACHE_SLOTS)}")

    def frames_by_key_values(self):
        for frames in self.frames_by_key.values():
            yield from frames

    def check_partition_register(self, event, partition, low, high):
        address = event.address
        aborting = self.ahead.abort_at(partition, low, high)
        if address == STATUS:
            self.check_status(event, partition, low, high, aborting)
        elif address == CALL_ERRORS:
            ranges = self.ahead.call_errors[partition].possible(low, high, self.ahead.read_clears.get(event.number))
            if not any(lowest <= event.data <= highest for lowest, highest in ranges):
                listed = ", ".join(f"{lowest}..{highest}" for lowest, highest in sorted(set(ranges)))
                raise Failure(event, f"CALL_ERRORS of partition {partition} read {event.data}, expected {listed}")
        elif address == FORCED_GRANTS:
            self.check_forced_grants(event, partition, low, high)
        elif BASE_FIRST <= address < BASE_FIRST + WARPS:
            warp = address - BASE_FIRST
            if not aborting:
                self.expect_one_of(event, f"BASE of partition {partition} warp {warp}",
                                   self.ahead.history("base", partition, warp).possible(low, high))
        elif START_MAP_FIRST <= address < START_MAP_FIRST + WARPS:
            warp = address - START_MAP_FIRST
            if not aborting:
                self.expect_one_of(event, f"START_MAP of partition {partition} warp {warp}",
                                   self.ahead.history("start", partition, warp).possible(low, high))
        elif event.data != 0:
            raise Failure(event, f"ring read of unmapped address {address:x} of partition {partition} "
                          f"gave {event.data:x}")

    def check_status(self, event, partition, low, high, aborting):
        if event.data >> 3:
            raise Failure(event, f"STATUS of partition {partition} read {event.data:x} with bits above 2 set")
        if aborting or not event.data:
            return
        overlapping = [record for record in self.ahead.by_partition[partition]
                       if record.window_start < high and record.cycle >= low and record.result is not None]
        needs = {0: "a call or return in service", 1: "a drain", 2: "a refill"}
        for bit, what in needs.items():
            if not event.data >> bit & 1:
                continue
            if bit == 0:
                found = overlapping
            elif bit == 1:
                found = [record for record in overlapping if record.result.drains]
            else:
                found = [record for record in overlapping if record.result.refill is not None]
            if not found:
                raise Failure(event, f"STATUS of partition {partition} read {event.data:x}, "
                              f"but no call with {what} can be in service then")
        if event.data & 6 == 6:
            raise Failure(event, f"STATUS of partition {partition} shows a drain and a refill open together")
        if event.data & 6 and not event.data & 1:
            raise Failure(event, f"STATUS of partition {partition} shows a spill open with no call in service")

    def check_forced_grants(self, event, partition, low, high):
        clears = self.ahead.forced_clears[partition]
        windows = self.spill_windows[partition]
        for clear in clears:
            if clear.certain and clear.latest <= low and not any(
                    start < high and end >= clear.earliest for start, end in windows):
                if event.data:
                    raise Failure(event, f"FORCED_GRANTS of partition {partition} read {event.data}, "
                                  f"but no spill ran since it was cleared")
                break

    # END OF TRACE

    def finish(self):
        for (partition, port), queue in self.expected.items():
            if queue:
                head = queue[0]
                raise Failure(head.event, f"partition {partition} operand {port} of tag {head.tag} "
                              f"was never given")

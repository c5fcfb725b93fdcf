from .window import MAX_FRAME, WARPS, InterfaceViolation

PARTITIONS = 4
DEPTH_LIMIT = 256
CACHE_SLOTS = 16
FRAME_BYTES = 1024
BEAT_BYTES = 32
BEATS_PER_FRAME = 2 * MAX_FRAME
ADDRESS_MASK = 0xFFFFFFFF
SPILL_BASE_MASK = ADDRESS_MASK & ~(FRAME_BYTES - 1)
SPILL_AREA_BYTES = PARTITIONS * WARPS * DEPTH_LIMIT * FRAME_BYTES

# ring addresses at the top
SPILL_BASE = 0x00
SPILL_STATUS = 0x01
SLOT_VALID = 0x02
DEPTH_FIRST = 0x20
DEPTH_LAST = 0x3F


def spill_address(spill_base, partition, warp, depth, index=0):
    offset = ((partition * WARPS + warp) * DEPTH_LIMIT + depth) * FRAME_BYTES + BEAT_BYTES * index
    return (spill_base + offset) & ADDRESS_MASK


def decode_spill_address(spill_base, address):
    """(partition, warp, depth, index) of an address in the spill area, or None."""
    offset = (address - spill_base) & ADDRESS_MASK
    if offset >= SPILL_AREA_BYTES or offset % BEAT_BYTES:
        return None
    frame, byte = divmod(offset, FRAME_BYTES)
    owner, depth = divmod(frame, DEPTH_LIMIT)
    partition, warp = divmod(owner, WARPS)
    return partition, warp, depth, byte // BEAT_BYTES


class SlotUnavailable(Exception):
    pass


# L1

class L1Memory:
    def __init__(self):
        self.data = {}
        self.log = []

    def write(self, address, data):
        self.log.append((1, address, data))
        self.data[address] = data

    def read(self, address):
        self.log.append((0, address, None))
        return self.data.get(address)


# CACHE SLOT

class Slot:
    def __init__(self):
        self.valid = False
        self.busy = 0
        self.filling = False
        self.evicting = False
        self.tag = None
        self.size = 0
        self.beats = [None] * BEATS_PER_FRAME
        self.received = set()
        self.age = 0

    def free(self):
        return not self.valid and self.busy == 0 and not self.filling


class DrainHandle:
    def __init__(self, slot, partition, warp, depth, size):
        self.slot = slot
        self.partition = partition
        self.warp = warp
        self.depth = depth
        self.size = size


class RefillHandle:
    def __init__(self, partition, warp, depth, size, beats, slot, eviction=None):
        self.partition = partition
        self.warp = warp
        self.depth = depth
        self.size = size
        self.beats = beats
        self.slot = slot
        self.eviction = eviction


class Eviction:
    def __init__(self, engine, slot):
        self.engine = engine
        self.slot = slot
        self.tag = engine.slots[slot].tag
        self.size = engine.slots[slot].size
        self.beats = list(engine.slots[slot].beats)
        self.loaded = 0         # beats read from the slot for the L1 port
        self.next = 0           # beats written to the L1
        self.taken = False
        self.ended = False

    def done(self):
        return self.ended

    def load(self):
        if self.taken or self.loaded == 2 * self.size:
            raise ValueError(f"eviction of {self.tag} has no beat left to load")
        self.loaded += 1

    def step(self):
        if self.ended:
            raise ValueError(f"eviction of {self.tag} has ended")
        if self.next == self.loaded:
            self.load()
        partition, warp, depth = self.tag
        address = spill_address(self.engine.spill_base, partition, warp, depth, self.next)
        self.engine.l1.write(address, self.beats[self.next])
        self.next += 1
        self.end_when_written()

    def take(self):
        """A refill took the frame, so only the beats already loaded for the port are still written."""
        self.taken = True
        self.end_when_written()

    def end_when_written(self):
        last = self.loaded if self.taken else 2 * self.size
        if self.ended or self.next < last:
            return
        self.ended = True
        self.engine.active.pop(self.slot, None)
        slot = self.engine.slots[self.slot]
        slot.busy -= 1
        slot.evicting = False
        if slot.tag == self.tag:
            slot.valid = False

    def run(self):
        while not self.done():
            self.step()


# SPILL ENGINE

class SpillEngine:
    def __init__(self, l1=None):
        self.l1 = l1 if l1 is not None else L1Memory()
        self.reset()

    def reset(self):
        self.depth = [[0] * WARPS for _ in range(PARTITIONS)]
        self.spill_base = 0
        self.overflow = 0
        self.underflow = 0
        self.slots = [Slot() for _ in range(CACHE_SLOTS)]
        self.age = 0
        self.evictions = []
        self.active = {}
        self.sizes = {}

    def slot_valid(self):
        return sum(1 << index for index, slot in enumerate(self.slots) if slot.valid)

    def lookup(self, partition, warp, depth):
        for index, slot in enumerate(self.slots):
            if slot.valid and slot.tag == (partition, warp, depth):
                return index
        return None

    def free_slot(self):
        for index, slot in enumerate(self.slots):
            if slot.free():
                return index
        return None

    def oldest_slot(self):
        candidates = [index for index, slot in enumerate(self.slots)
                      if slot.valid and not slot.evicting and not slot.filling]
        if not candidates:
            return None
        return min(candidates, key=lambda index: self.slots[index].age)

    def begin_eviction(self, index=None):
        if index is None:
            index = self.oldest_slot()
        if index is None:
            raise SlotUnavailable("no frame can be evicted")
        slot = self.slots[index]
        slot.busy += 1
        slot.evicting = True
        eviction = Eviction(self, index)
        self.evictions.append(eviction.tag)
        self.active[index] = eviction
        return eviction

    # drains
    def open_drain(self, partition, warp, size):
        """Open a drain, evicting the oldest frame first when no slot is free.

        Returns None when the drain is refused at the depth limit.
        """
        if not 1 <= size <= MAX_FRAME:
            raise InterfaceViolation(f"drain of {size} registers")
        depth = self.depth[partition][warp]
        if depth == DEPTH_LIMIT:
            self.overflow = 1
            return None
        index = self.free_slot()
        if index is None:
            self.begin_eviction().run()
            index = self.free_slot()
        if index is None:
            raise SlotUnavailable("every slot is busy")
        slot = self.slots[index]
        slot.filling = True
        slot.tag = (partition, warp, depth)
        slot.size = size
        slot.beats = [None] * BEATS_PER_FRAME
        slot.received = set()
        self.depth[partition][warp] = depth + 1
        self.sizes[(partition, warp, depth)] = size
        return DrainHandle(index, partition, warp, depth, size)

    def drain_beat(self, handle, index, data):
        slot = self.slots[handle.slot]
        if not 0 <= index < 2 * handle.size or index in slot.received:
            raise InterfaceViolation(f"drain beat {index} of a {handle.size}-register frame")
        slot.received.add(index)
        slot.beats[index] = data

    def close_drain(self, handle):
        slot = self.slots[handle.slot]
        if len(slot.received) != 2 * handle.size:
            raise InterfaceViolation(
                f"drain closed after {len(slot.received)} of {2 * handle.size} beats")
        slot.filling = False
        slot.valid = True
        self.age += 1
        slot.age = self.age

    # refills
    def open_refill(self, partition, warp, size):
        """Start a refill; None when refused at depth 0."""
        if not 1 <= size <= MAX_FRAME:
            raise InterfaceViolation(f"refill of {size} registers")
        depth = self.depth[partition][warp]
        if depth == 0:
            self.underflow = 1
            return None
        depth -= 1
        spilled = self.sizes.get((partition, warp, depth))
        if spilled != size:
            raise InterfaceViolation(
                f"return names a caller of {size} registers, but the frame at depth {depth} "
                f"was spilled with {spilled}")
        self.depth[partition][warp] = depth
        index = self.lookup(partition, warp, depth)
        eviction = None
        if index is not None:
            slot = self.slots[index]
            slot.valid = False
            slot.busy += 1
            beats = slot.beats[:2 * size]
            eviction = self.active.get(index)
            if eviction is not None:
                eviction.take()
        else:
            beats = [self.l1.read(spill_address(self.spill_base, partition, warp, depth, beat))
                     for beat in range(2 * size)]
        return RefillHandle(partition, warp, depth, size, beats, index, eviction)

    def close_refill(self, handle):
        # a frame taken during its eviction returns only after the eviction's last write
        if handle.eviction is not None:
            handle.eviction.run()
        if handle.slot is not None:
            self.slots[handle.slot].busy -= 1

    # ring registers
    def read_register(self, address):
        if address == SPILL_BASE:
            return self.spill_base
        if address == SPILL_STATUS:
            return self.overflow | self.underflow << 1
        if address == SLOT_VALID:
            return self.slot_valid()
        if DEPTH_FIRST <= address <= DEPTH_LAST:
            partition, warp = divmod(address - DEPTH_FIRST, WARPS)
            return self.depth[partition][warp]
        return 0

    def write_register(self, address, data):
        if address == SPILL_BASE:
            self.spill_base = data & SPILL_BASE_MASK
        elif address == SPILL_STATUS:
            if data & 1:
                self.overflow = 0
            if data & 2:
                self.underflow = 0

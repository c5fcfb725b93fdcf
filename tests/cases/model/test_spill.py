import pytest

from cedaredge import CedaredgeRF, InterfaceViolation, SpillEngine, decode_spill_address, spill_address
from cedaredge.spill import SlotUnavailable

SPILL_BASE = 0x4000_0000


def frame_beats(tag, size):
    return [tag << 8 | index for index in range(2 * size)]


def drain(engine, partition, warp, size, tag):
    handle = engine.open_drain(partition, warp, size)
    if handle is None:
        return None
    for index, data in enumerate(frame_beats(tag, size)):
        engine.drain_beat(handle, index, data)
    engine.close_drain(handle)
    return handle.depth


def writes(engine):
    return [(address, data) for write, address, data in engine.l1.log if write]


# L1 ADDRESS

def test_address_formula():
    assert spill_address(SPILL_BASE, 0, 0, 0) == SPILL_BASE
    assert spill_address(SPILL_BASE, 2, 5, 17, 3) == SPILL_BASE + ((2 * 8 + 5) * 256 + 17) * 1024 + 96
    assert decode_spill_address(SPILL_BASE, spill_address(SPILL_BASE, 3, 7, 255, 31)) == (3, 7, 255, 31)
    assert decode_spill_address(SPILL_BASE, SPILL_BASE - 32) is None
    assert decode_spill_address(SPILL_BASE, SPILL_BASE + 8 * 1024 * 1024) is None


def test_spill_base_low_bits_read_zero():
    model = CedaredgeRF()
    model.ring_write(2, 0x00, 0x1234_5FFF)
    assert model.ring_read(2, 0x00) == 0x1234_5C00


# DEPTH LIMIT

def test_depth_limit_at_256_and_neighbour_address():
    model = CedaredgeRF()
    model.ring_write(2, 0x00, SPILL_BASE)
    partition, warp = 1, 3
    model.call(partition, warp, 16)
    model.call(partition, warp, 16)
    for count in range(256):
        result = model.call(partition, warp, 16)
        assert not result.error and result.drains[0].depth == count
    assert model.ring_read(2, 0x20 + partition * 8 + warp) == 256

    frames_before = model.partitions[partition].windows[warp].frames()
    log_before = len(model.engine.l1.log)
    result = model.call(partition, warp, 16)
    assert result.error and result.reason == "overflow" and not result.drains
    assert model.partitions[partition].windows[warp].frames() == frames_before
    assert len(model.engine.l1.log) == log_before
    assert model.ring_read(2, 0x01) == 1 and model.ring_read(1, 0x01) == 1

    # push the last 16 frames of the warp out to the L1
    for _ in range(18):
        model.call(2, 0, 16)
    addresses = {address for address, _ in writes(model.engine)}
    last = spill_address(SPILL_BASE, partition, warp, 255)
    assert {last + 32 * index for index in range(32)} <= addresses
    neighbour = spill_address(SPILL_BASE, partition, warp + 1, 0)
    assert neighbour == last + 1024
    assert not {neighbour + 32 * index for index in range(32)} & addresses
    assert model.engine.depth[partition][warp + 1] == 0

    # every spilled frame comes back, from the L1 or the cache
    assert model.ret(partition, warp, 16).refill is None
    for depth in range(255, -1, -1):
        result = model.ret(partition, warp, 16)
        assert not result.error and result.refill.depth == depth
    assert model.ret(partition, warp, 16).reason == "underflow"
    assert not model.ret(partition, warp, 0).error
    assert model.partitions[partition].windows[warp].empty()


def test_refused_drain_keeps_earlier_drains():
    model = CedaredgeRF()
    engine = model.engine
    model.call(0, 0, 8)
    model.call(0, 0, 8)
    model.call(0, 0, 8)
    model.call(0, 0, 8)
    engine.depth[0][0] = 255
    base_before = model.partitions[0].windows[0].base
    result = model.call(0, 0, 16)
    assert result.error and result.reason == "overflow"
    assert [drain.depth for drain in result.drains] == [255]
    window = model.partitions[0].windows[0]
    assert window.base == base_before and window.frames() == [(8, 8), (16, 8), (24, 8)]
    assert engine.depth[0][0] == 256 and engine.overflow == 1


def test_refill_at_depth_zero_is_refused():
    engine = SpillEngine()
    assert engine.open_refill(0, 0, 4) is None
    assert engine.underflow == 1 and engine.read_register(0x01) == 2


def test_refill_size_must_match_spilled_frame():
    engine = SpillEngine()
    drain(engine, 0, 0, 8, 1)
    with pytest.raises(InterfaceViolation):
        engine.open_refill(0, 0, 6)
    assert engine.depth[0][0] == 1


# SPILL CACHE

def test_eviction_of_oldest_frame_in_index_order():
    engine = SpillEngine()
    engine.spill_base = SPILL_BASE
    for tag in range(16):
        drain(engine, tag % 4, tag // 4, 4, tag)
    assert engine.slot_valid() == 0xFFFF and engine.l1.log == []
    drain(engine, 0, 7, 2, 99)
    assert writes(engine) == [(spill_address(SPILL_BASE, 0, 0, 0, index), data)
                              for index, data in enumerate(frame_beats(0, 4))]
    drain(engine, 0, 7, 2, 100)
    assert writes(engine)[8][0] == spill_address(SPILL_BASE, 1, 0, 0, 0)


def test_refill_hits_cache_then_misses_to_l1():
    engine = SpillEngine()
    drain(engine, 0, 0, 4, 1)
    handle = engine.open_refill(0, 0, 4)
    assert handle.slot is not None and handle.beats == frame_beats(1, 4)
    engine.close_refill(handle)
    assert engine.slot_valid() == 0 and engine.l1.log == []

    for tag in range(17):
        drain(engine, 1, 0, 4, tag)
    handle = engine.open_refill(1, 0, 4)
    assert handle.slot is not None and handle.beats == frame_beats(16, 4)
    engine.close_refill(handle)
    for depth in range(15, 0, -1):
        engine.close_refill(engine.open_refill(1, 0, 4))
    handle = engine.open_refill(1, 0, 4)
    assert handle.slot is None and handle.beats == frame_beats(0, 4)
    assert [write for write, _, _ in engine.l1.log] == [1] * 8 + [0] * 8


def test_refill_hit_during_eviction_holds_the_slot():
    """Design review, finding 5: a slot read by an eviction and a refill is reused only when both are done."""
    engine = SpillEngine()
    for tag in range(16):
        drain(engine, tag // 8, tag % 8, 4, tag)
    eviction = engine.begin_eviction()
    assert eviction.tag == (0, 0, 0)
    eviction.step()
    eviction.load()
    refill = engine.open_refill(0, 0, 4)
    assert refill.slot == eviction.slot and engine.lookup(0, 0, 0) is None
    assert engine.slots[eviction.slot].busy == 2

    # the taken eviction writes only the beat at the port
    eviction.run()
    assert eviction.done() and engine.slots[eviction.slot].busy == 1
    assert writes(engine) == [(spill_address(0, 0, 0, 0, index), index) for index in range(2)]

    depth = drain(engine, 3, 0, 4, 50)
    assert depth == 0
    assert engine.evictions == [(0, 0, 0), (0, 1, 0)]
    assert engine.lookup(3, 0, 0) not in (None, eviction.slot)
    assert engine.slots[eviction.slot].beats == frame_beats(0, 4) + [None] * 24

    assert not engine.slots[eviction.slot].free()
    engine.close_refill(refill)
    assert engine.slots[eviction.slot].free()
    assert refill.beats == frame_beats(0, 4)


@pytest.mark.parametrize("at_port", [0, 1, 2])
def test_refill_hit_ends_the_eviction_before_the_return(at_port):
    engine = SpillEngine()
    engine.spill_base = SPILL_BASE
    for tag in range(16):
        drain(engine, tag // 8, tag % 8, 4, tag)
    eviction = engine.begin_eviction()
    for _ in range(3):
        eviction.step()
    for _ in range(at_port):
        eviction.load()
    refill = engine.open_refill(0, 0, 4)
    assert eviction.done() == (at_port == 0)
    with pytest.raises(ValueError):
        eviction.load()

    # the return closes only after the writes that were at the port
    engine.close_refill(refill)
    assert eviction.done() and engine.slots[eviction.slot].free()
    assert writes(engine) == [(spill_address(SPILL_BASE, 0, 0, 0, index), index) for index in range(3 + at_port)]
    assert engine.slot_valid() == 0xFFFE


def test_drain_waits_when_every_slot_is_busy():
    engine = SpillEngine()
    for tag in range(16):
        drain(engine, 0, tag % 8, 1, tag)
    evictions = [engine.begin_eviction() for _ in range(16)]
    with pytest.raises(SlotUnavailable):
        engine.open_drain(2, 2, 1)
    evictions[3].run()
    assert drain(engine, 2, 2, 1, 77) == 0


def test_slot_valid_and_depth_registers():
    model = CedaredgeRF()
    for _ in range(5):
        model.call(3, 6, 16)
    assert model.ring_read(2, 0x02) == 0b111
    assert model.ring_read(2, 0x20 + 3 * 8 + 6) == 3
    assert model.ring_read(4, 0x16) == model.partitions[3].windows[6].base
    assert model.ring_read(4, 0x18 + 6) == model.partitions[3].windows[6].start
    assert model.ring_read(2, 0x03) == 0 and model.ring_read(4, 0x40) == 0
    model.ring_write(2, 0x02, 0)
    assert model.ring_read(2, 0x02) == 0b111

import random

import pytest

from cedaredge import (CedaredgeRF, InterfaceViolation, WarpWindow, bank_of, bank_row, beat_half, beat_register,
                       physical_row, region_row)


def value(partition, warp, frame, register):
    return (partition << 40 | warp << 32 | frame << 16 | register) * 0x1_0000_0001


def fill(model, partition, warp, frame, size):
    for register in range(size):
        model.write(partition, warp, register, value(partition, warp, frame, register))


def expect(model, partition, warp, frame, size):
    for register in range(size):
        assert model.read(partition, warp, register) == value(partition, warp, frame, register), \
            f"frame {frame} register r{register}"


def rows_of(model, partition, warp, size):
    return {model.partitions[partition].locate(warp, register)[1] for register in range(size)}


# ROW MAPPING

def test_mapping_formulas():
    assert region_row(0, 0) == 31
    assert region_row(16, 3) == 12
    assert physical_row(5, 12) == 172
    assert bank_of(12) == 0 and bank_row(5, 12) == 43
    for base in range(32):
        for register in range(15):
            assert bank_of(region_row(base, register)) != bank_of(region_row(base, register + 1))


def test_window_queries_wrap_around():
    window = WarpWindow()
    assert window.free_rows() == 32 and window.current_start() is None
    window.set_start(8)
    window.set_start(24)
    window.base = 2
    assert window.current_start() == 24 and window.current_size() == 10
    assert window.oldest_start() == 8 and window.oldest_size() == 16
    assert window.free_rows() == 6
    assert window.frames() == [(8, 16), (24, 10)]
    assert window.region_row(9) == 24


def test_frames_fill_region():
    model = CedaredgeRF()
    model.call(0, 0, 16)
    model.call(0, 0, 4)
    model.call(0, 0, 12)
    window = model.partitions[0].windows[0]
    assert window.free_rows() == 0
    assert window.frames() == [(0, 16), (16, 4), (20, 12)]
    assert window.oldest_size() == 16


# NESTED CALLS (design review, finding 1)

@pytest.mark.parametrize("sizes", [(16, 4, 16), (4, 16, 4)])
def test_nested_calls_keep_every_caller_register(sizes):
    model = CedaredgeRF()
    for depth, size in enumerate(sizes):
        if depth:
            caller_rows = rows_of(model, 0, 0, sizes[depth - 1])
        result = model.call(0, 0, size)
        assert not result.error
        if depth:
            assert not rows_of(model, 0, 0, size) & caller_rows, "callee placed over its caller"
        fill(model, 0, 0, depth, size)

    for depth in range(len(sizes) - 1, 0, -1):
        result = model.ret(0, 0, sizes[depth - 1])
        assert not result.error
        expect(model, 0, 0, depth - 1, sizes[depth - 1])


def test_nested_sixteen_four_sixteen_drains_and_refills():
    model = CedaredgeRF()
    model.call(0, 0, 16)
    fill(model, 0, 0, 0, 16)
    model.call(0, 0, 4)
    fill(model, 0, 0, 1, 4)
    result = model.call(0, 0, 16)
    assert [(drain.start, drain.size, drain.depth) for drain in result.drains] == [(0, 16, 0)]
    fill(model, 0, 0, 2, 16)
    assert model.ret(0, 0, 4).refill is None
    expect(model, 0, 0, 1, 4)
    result = model.ret(0, 0, 16)
    assert result.refill is not None and result.refill.start == 0
    expect(model, 0, 0, 0, 16)
    window = model.partitions[0].windows[0]
    assert (window.base, window.start) == (16, 1)


def test_old_mapping_overlaps_the_caller():
    """With row = base + r the callee of 4 lands on caller r4 to r7, which the design mapping avoids."""
    base = 0
    caller = {(base + register) % 32 for register in range(16)}
    callee = {(base + 4 + register) % 32 for register in range(4)}
    assert callee & caller
    model = CedaredgeRF()
    model.call(0, 0, 16)
    caller_rows = rows_of(model, 0, 0, 16)
    model.call(0, 0, 4)
    assert not rows_of(model, 0, 0, 4) & caller_rows


def test_other_warps_untouched_by_spills():
    model = CedaredgeRF()
    model.call(2, 5, 12)
    fill(model, 2, 5, 0, 12)
    for frame in range(6):
        model.call(2, 1, 16)
        fill(model, 2, 1, frame, 16)
    expect(model, 2, 5, 0, 12)
    assert model.engine.depth[2][5] == 0 and model.engine.depth[2][1] == 4


# RETURNS

def test_outermost_return():
    model = CedaredgeRF()
    model.call(3, 7, 8)
    model.call(3, 7, 5)
    result = model.ret(3, 7, 8)
    assert not result.error and result.refill is None
    result = model.ret(3, 7, 0)
    assert not result.error and result.refill is None and not result.spill
    window = model.partitions[3].windows[7]
    assert (window.base, window.start) == (0, 0)
    assert model.ret(3, 7, 0).error and model.ret(3, 7, 4).reason == "empty"
    assert model.engine.l1.log == []


def test_outermost_return_after_spill_leaves_depth():
    model = CedaredgeRF()
    for _ in range(3):
        model.call(0, 2, 16)
    assert model.engine.depth[0][2] == 1
    model.ret(0, 2, 16)
    result = model.ret(0, 2, 0)
    assert not result.error and result.refill is None
    assert model.engine.depth[0][2] == 1 and model.partitions[0].windows[0].empty()


def test_return_at_depth_zero_changes_nothing():
    model = CedaredgeRF()
    model.call(1, 2, 6)
    fill(model, 1, 2, 0, 6)
    before = model.partitions[1].windows[2].copy()
    result = model.ret(1, 2, 6)
    assert result.error and result.reason == "underflow" and result.refused_refill
    window = model.partitions[1].windows[2]
    assert (window.base, window.start) == (before.base, before.start)
    expect(model, 1, 2, 0, 6)
    assert model.engine.underflow == 1 and model.partitions[1].call_errors == 1
    assert model.ring_read(2, 0x01) == 2
    model.ring_write(2, 0x01, 2)
    assert model.ring_read(2, 0x01) == 0


def test_return_with_oversized_caller():
    model = CedaredgeRF()
    model.call(0, 0, 4)
    model.call(0, 0, 4)
    assert not model.ret(0, 0, 20).error
    result = model.ret(0, 0, 20)
    assert result.error and result.reason == "caller size"
    assert model.partitions[0].windows[0].current_size() == 4


@pytest.mark.parametrize("size", [0, 17, 31])
def test_call_size_out_of_range(size):
    model = CedaredgeRF()
    model.call(0, 0, 3)
    result = model.call(0, 0, size)
    assert result.error and result.reason == "size"
    assert model.partitions[0].windows[0].frames() == [(0, 3)]


def test_register_outside_frame_is_refused():
    model = CedaredgeRF()
    with pytest.raises(InterfaceViolation):
        model.write(0, 0, 0, 1)
    model.call(0, 0, 3)
    model.write(0, 0, 2, 1)
    with pytest.raises(InterfaceViolation):
        model.read(0, 0, 3)


# SPILL BEATS

def test_beat_index_register_and_half():
    assert [beat_register(index) for index in (0, 1, 2, 31)] == [(0, 0), (0, 1), (1, 0), (15, 1)]
    data = 0xAAAA << 256 | 0x5555
    assert beat_half(data, 0) == 0x5555 and beat_half(data, 1) == 0xAAAA


def test_drain_beats_carry_register_halves():
    model = CedaredgeRF()
    model.call(0, 4, 3)
    fill(model, 0, 4, 0, 3)
    beats = model.partitions[0].drain_beats(4, 0, 3)
    assert [(index, register, half) for index, register, half, _ in beats] == \
        [(index, index >> 1, index & 1) for index in range(6)]
    for index, register, half, data in beats:
        assert data == beat_half(value(0, 4, 0, register), half)


def test_beats_in_any_order():
    generator = random.Random(7)

    def shuffled(count):
        order = list(range(count))
        generator.shuffle(order)
        return order

    model = CedaredgeRF()
    model.call(0, 0, 16, order=shuffled)
    fill(model, 0, 0, 0, 16)
    model.call(0, 0, 16, order=shuffled)
    model.call(0, 0, 16, order=shuffled)
    model.ret(0, 0, 16, order=shuffled)
    model.ret(0, 0, 16, order=shuffled)
    expect(model, 0, 0, 0, 16)

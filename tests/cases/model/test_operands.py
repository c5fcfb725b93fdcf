from cedaredge import CedaredgeRF, bank_of, latency_bounds
from cedaredge.timing import Request, in_conflict


def read(register, bank, warp=0):
    return Request("read", warp, register, bank)


def writeback(register, bank, warp=0):
    return Request("writeback", warp, register, bank)


def test_conflict_free_in_cycle_four():
    requests = [read(0, 3), read(1, 2)]
    assert latency_bounds(requests) == {0: (4, 4), 1: (4, 4)}
    assert not in_conflict(requests)


def test_split_read_in_cycle_five():
    requests = [read(0, 3), read(4, 3)]
    assert latency_bounds(requests) == {0: (4, 4), 1: (5, 5)}
    assert in_conflict(requests)


def test_two_reads_of_one_register_are_one_bank_read():
    assert latency_bounds([read(2, 1), read(2, 1)]) == {0: (4, 4), 1: (4, 4)}


def test_writeback_goes_first():
    assert latency_bounds([writeback(5, 2), read(5, 2)]) == {1: (5, 5)}
    assert latency_bounds([writeback(5, 2), read(1, 2), read(6, 1)]) == {1: (5, 5), 2: (4, 5)}
    assert latency_bounds([writeback(2, 1), read(2, 1), read(2, 1)]) == {1: (5, 5), 2: (5, 5)}
    assert latency_bounds([writeback(3, 1), read(7, 1), read(11, 1)]) == {1: (5, 5), 2: (6, 6)}


def test_writeback_of_another_warp_shares_the_bank():
    assert latency_bounds([writeback(0, 0, warp=3), read(4, 0, warp=5)]) == {1: (5, 5)}


def test_registers_four_apart_share_a_bank():
    model = CedaredgeRF()
    model.call(0, 0, 8)
    banks = [bank_of(model.partitions[0].locate(0, register)[0]) for register in range(8)]
    assert banks[0] == banks[4] and banks[1] == banks[5]
    assert len(set(banks[:4])) == 4


def test_read_returns_last_write_at_or_before_its_cycle():
    """Design review, finding 4: a held read keeps the value of its own cycle."""
    model = CedaredgeRF()
    model.call(0, 0, 8)
    model.write(0, 0, 4, 0xA4)
    held = model.read(0, 0, 4)
    model.write(0, 0, 4, 0xB4)
    assert held == 0xA4 and model.read(0, 0, 4) == 0xB4

import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

from cedaredge import spill_address
from trace_writer import TraceWriter

HERE = Path(__file__).resolve().parent
CHECKER = HERE.parents[2] / "model" / "check_trace.py"
TRACES = HERE / "traces"
SPILL_BASE = 0x4000_0000
CLOSING = re.compile(r"check_trace: (\d+) passed, (\d+) failed")


def check(path):
    run = subprocess.run([sys.executable, str(CHECKER), str(path)], capture_output=True, text=True, timeout=120)
    lines = run.stdout.strip().splitlines()
    assert lines and CLOSING.fullmatch(lines[-1]), run.stdout + run.stderr
    return run.returncode, run.stdout


def check_text(tmp_path, text, name="run.trace"):
    path = tmp_path / name
    path.write_text(text)
    return check(path)


def value(frame, register):
    return (0xC0DE << 48 | frame << 16 | register) * (1 << 448 | 1 << 192 | 1)


def fill(writer, partition, warp, frame, size):
    for register in range(size):
        writer.writeback(partition, warp, register, value(frame, register))


def read_all(writer, partition, warp, size, tag=0):
    for register in range(0, size, 2):
        second = register + 1 if register + 1 < size else None
        writer.dispatch(partition, warp, tag % 64, register, second)
        tag += 1
    writer.tick(8)
    return tag


def by_cycle(lines):
    """Trace lines in cycle order, other lines last."""
    return sorted(lines, key=lambda line: int(line.split()[1]) if line.startswith("TRACE ") else 1 << 60)


def replace_line(text, pattern, replacement, last=False):
    lines = text.splitlines()
    matches = [position for position, line in enumerate(lines) if re.fullmatch(pattern, line)]
    assert matches, f"no line matches {pattern}"
    position = matches[-1] if last else matches[0]
    lines[position] = replacement(lines[position])
    return "\n".join(lines) + "\n"


# HAND-WRITTEN TRACES

@pytest.mark.parametrize("path", sorted(TRACES.glob("pass_*.trace")), ids=lambda path: path.name)
def test_hand_written_trace_passes(path):
    code, output = check(path)
    assert code == 0, output
    assert CLOSING.search(output).group(2) == "0"


FAILING = {
    "fail_operand_value.trace": "data a6, expected a7",
    "fail_held_read_overtaken.trace": "data b4, expected a4",
    "fail_conflict_free_latency.trace": "not given by cycle 34",
    "fail_unparsed.trace": "unparsed DISPATCH fields",
    "fail_no_bench_pass.trace": "does not end with BENCH PASS",
    "fail_no_trace.trace": "has no TRACE lines",
    "fail_return_at_depth_zero.trace": "expected call_error (underflow)",
}


@pytest.mark.parametrize("name", sorted(FAILING))
def test_hand_written_trace_fails(name):
    code, output = check(TRACES / name)
    assert code != 0
    assert FAILING[name] in output
    assert int(CLOSING.search(output).group(2)) >= 1


def test_every_failing_trace_is_listed():
    assert {path.name for path in TRACES.glob("fail_*.trace")} == set(FAILING)


def test_missing_log_fails(tmp_path):
    code, output = check(tmp_path / "absent.trace")
    assert code != 0 and "cannot read" in output


# NESTED CALLS (design review, finding 1)

def nested_trace(sizes):
    writer = TraceWriter()
    writer.reset()
    tag = 0
    for frame, size in enumerate(sizes):
        assert not writer.call(0, 0, size).error
        fill(writer, 0, 0, frame, size)
        tag = read_all(writer, 0, 0, size, tag)
    for frame in range(len(sizes) - 1, 0, -1):
        assert not writer.ret(0, 0, sizes[frame - 1]).error
        tag = read_all(writer, 0, 0, sizes[frame - 1], tag)
    writer.ret(0, 0, 0)
    writer.ring(0, 0x18)
    return writer


@pytest.mark.parametrize("sizes", [(16, 4, 16), (4, 16, 4)], ids=["16-4-16", "4-16-4"])
def test_nested_calls_trace(tmp_path, sizes):
    writer = nested_trace(sizes)
    code, output = check_text(tmp_path, writer.text())
    assert code == 0, output

    # one caller register read back wrong after the last return
    last = sizes[0] - 1
    bad = replace_line(writer.text(), rf"TRACE \d+ OPERAND 0 [01] \d+ {value(0, last):x}",
                       lambda line: line.replace(f"{value(0, last):x}", f"{value(2, last):x}"), last=True)
    code, output = check_text(tmp_path, bad, "bad.trace")
    assert code != 0 and f"expected {value(0, last):x}" in output


# SPILL DEPTH LIMIT WITH L1 TRAFFIC

@pytest.fixture(scope="module")
def depth_limit_trace():
    writer = TraceWriter()
    writer.reset()
    writer.ring(2, 0x00, write=True, data=SPILL_BASE)
    partition, warp = 1, 3
    for frame in range(258):
        assert not writer.call(partition, warp, 16).error
        fill(writer, partition, warp, frame, 16)
    refused = writer.call(partition, warp, 16)
    assert refused.error and refused.reason == "overflow"
    writer.ring(2, 0x01)
    writer.ring(2, 0x20 + partition * 8 + warp)
    writer.ring(2, 0x20 + partition * 8 + warp + 1)
    writer.ring(1, 0x01)

    # push the warp's last 16 frames out of the cache
    for _ in range(18):
        writer.call(2, 0, 16)
    writer.ret(partition, warp, 16)
    tag = 0
    for frame in range(255, 215, -1):
        assert writer.ret(partition, warp, 16).refill.depth == frame
        tag = read_all(writer, partition, warp, 16, tag)
    writer.ring(2, 0x02)
    return writer


def test_depth_limit_trace_passes(tmp_path, depth_limit_trace):
    text = depth_limit_trace.text()
    code, output = check_text(tmp_path, text)
    assert code == 0, output
    last = spill_address(SPILL_BASE, 1, 3, 255)
    assert f"MEMREQ 1 {last:x} " in text and f"MEMREQ 0 {last:x} " in text
    neighbour = spill_address(SPILL_BASE, 1, 4, 0)
    assert neighbour == last + 1024 and f" {neighbour:x} " not in text
    assert "RING 5 0 2b 100 1" in text and "RING 5 0 2c 0 1" in text


def test_eviction_to_the_neighbour_address_fails(tmp_path, depth_limit_trace):
    last = spill_address(SPILL_BASE, 1, 3, 255)
    neighbour = spill_address(SPILL_BASE, 1, 4, 0)
    bad = replace_line(depth_limit_trace.text(), rf"TRACE \d+ MEMREQ 1 {last:x} .*",
                       lambda line: line.replace(f" {last:x} ", f" {neighbour:x} "))
    code, output = check_text(tmp_path, bad)
    assert code != 0 and "matches no frame" in output


def test_refused_call_reported_as_success_fails(tmp_path, depth_limit_trace):
    bad = replace_line(depth_limit_trace.text(), r"TRACE \d+ CALL 1 3 0 16 1",
                       lambda line: line[:-1] + "0")
    code, output = check_text(tmp_path, bad)
    assert code != 0 and "expected call_error (overflow)" in output


def test_refill_read_out_of_order_fails(tmp_path, depth_limit_trace):
    frame = spill_address(SPILL_BASE, 1, 3, 255)
    bad = replace_line(depth_limit_trace.text(), rf"TRACE \d+ MEMREQ 0 {frame + 32:x} 0",
                       lambda line: line.replace(f"{frame + 32:x}", f"{frame + 64:x}"))
    code, output = check_text(tmp_path, bad)
    assert code != 0 and "expected beat 1" in output


def test_eviction_data_mismatch_fails(tmp_path, depth_limit_trace):
    frame = spill_address(SPILL_BASE, 1, 3, 100)
    bad = replace_line(depth_limit_trace.text(), rf"TRACE \d+ MEMREQ 1 {frame:x} .*",
                       lambda line: line.rsplit(" ", 1)[0] + " 1")
    code, output = check_text(tmp_path, bad)
    assert code != 0 and "eviction of frame (partition 1, warp 3, depth 100) beat 0" in output


def test_wrong_spill_status_read_fails(tmp_path, depth_limit_trace):
    bad = replace_line(depth_limit_trace.text(), r"TRACE \d+ RING 5 0 1 1 1",
                       lambda line: line.replace("RING 5 0 1 1 1", "RING 5 0 1 0 1"))
    code, output = check_text(tmp_path, bad)
    assert code != 0 and "SPILL_STATUS.overflow" in output


# EVICTION ORDER

def test_eviction_of_a_younger_frame_fails(tmp_path):
    writer = TraceWriter()
    writer.reset()
    for warp in range(8):
        writer.call(0, warp, 16)
        writer.call(0, warp, 16)
    for _ in range(3):
        for warp in range(8):
            writer.call(0, warp, 16)
    text = writer.text()
    code, output = check_text(tmp_path, text)
    assert code == 0, output
    first, second = (text.index(f"MEMREQ 1 {spill_address(0, 0, warp, 0):x} ") for warp in (0, 1))
    assert first < second

    swapped = text
    for index in range(32):
        oldest, younger = spill_address(0, 0, 0, 0, index), spill_address(0, 0, 1, 0, index)
        swapped = swapped.replace(f"MEMREQ 1 {oldest:x} ", "MEMREQ 1 PLACEHOLDER ")
        swapped = swapped.replace(f"MEMREQ 1 {younger:x} ", f"MEMREQ 1 {oldest:x} ")
        swapped = swapped.replace("MEMREQ 1 PLACEHOLDER ", f"MEMREQ 1 {younger:x} ")
    code, output = check_text(tmp_path, swapped, "bad.trace")
    assert code != 0 and "while the older frame (partition 0, warp 0, depth 0) is still in the cache" in output


# RESETS

def test_core_reset_drops_outstanding_operands(tmp_path):
    writer = TraceWriter()
    writer.reset()
    writer.call(2, 4, 4)
    fill(writer, 2, 4, 0, 4)
    writer.dispatch(2, 4, 1, 0, 1)
    lines = [line for line in writer.text(bench_pass=False).splitlines() if "OPERAND" not in line]
    cycle = int(lines[-1].split()[1]) + 1
    reset = [f"TRACE {cycle} RESET core 1", f"TRACE {cycle + 40} RESET core 0"]
    after = [f"TRACE {cycle + 45} CALL 2 4 1 0 1", "BENCH PASS"]
    code, output = check_text(tmp_path, "\n".join(lines + reset + after) + "\n")
    assert code == 0, output

    during = reset[:1] + [f"TRACE {cycle + 20} DISPATCH 2 4 2 0 0 0 0"] + reset[1:]
    code, output = check_text(tmp_path, "\n".join(lines + during + after) + "\n", "bad.trace")
    assert code != 0 and "in core reset" in output


def test_operand_never_given_fails(tmp_path):
    writer = TraceWriter()
    writer.reset()
    writer.call(0, 0, 2)
    fill(writer, 0, 0, 0, 2)
    writer.dispatch(0, 0, 5, 0, 1)
    text = "\n".join(line for line in writer.text().splitlines() if "OPERAND 0 1" not in line) + "\n"
    code, output = check_text(tmp_path, text)
    assert code != 0 and "operand 1 of tag 5" in output


# RANDOM TRAFFIC

def random_trace(seed, operations=3000):
    generator = random.Random(seed)
    writer = TraceWriter()
    writer.reset()
    writer.ring(2, 0x00, write=True, data=generator.randrange(1 << 32))
    stacks = {(partition, warp): [] for partition in range(4) for warp in range(8)}
    tag = 0
    for step in range(operations):
        partition, warp = generator.randrange(4), generator.randrange(8)
        stack = stacks[(partition, warp)]
        choice = generator.random()
        if choice < 0.08 or not stack:
            size = generator.randint(1, 16)
            if not writer.call(partition, warp, size).error:
                stack.append(size)
        elif choice < 0.14:
            stack.pop()
            writer.ret(partition, warp, stack[-1] if stack else 0)
        elif choice < 0.5:
            writer.writeback(partition, warp, generator.randrange(stack[-1]), generator.getrandbits(512))
        elif choice < 0.98:
            size = stack[-1]
            first = generator.randrange(size) if generator.random() < 0.9 else None
            second = generator.randrange(size) if generator.random() < 0.9 else None
            same_cycle = None
            if generator.random() < 0.2:
                same_cycle = (warp, generator.randrange(size), generator.getrandbits(512))
            writer.dispatch(partition, warp, tag % 64, first, second, writeback=same_cycle)
            tag += 1
        else:
            hop = generator.choice([0, 1, 2, 3, 4])
            address = generator.choice([0x00, 0x01, 0x02, 0x10 + warp, 0x18 + warp, 0x20 + partition * 8 + warp])
            writer.ring(hop, address)
        if generator.random() < 0.3:
            writer.tick(generator.randrange(1, 12))
    writer.tick(10)
    return writer


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic_passes(tmp_path, seed):
    writer = random_trace(seed)
    code, output = check_text(tmp_path, writer.text())
    assert code == 0, output
    assert sum(result.spill for result in writer.results) > 20


# REFILL DURING EVICTION (design review, finding 5)

def refill_during_eviction(rule="mended", last_write=30, next_start=40, read_at=None):
    """Frame (0, 0, 0) is evicted on a slow L1 while its return takes it from the cache.

    Under the mended rule the eviction writes beat 10, which was at the L1 port when the refill took the frame,
    and stops. The return completes at start + 60. The next-oldest frame (1, 0, 0) is evicted from
    next_start on. Under the old rule the eviction writes every beat, most of them after the return.
    """
    writer = TraceWriter()
    writer.reset()
    writer.call(0, 0, 16)
    fill(writer, 0, 0, 0, 16)
    writer.call(0, 0, 16)
    fill(writer, 0, 0, 1, 16)
    writer.call(0, 0, 16)
    for number in range(15):
        partition, warp = 1 + number // 8, number % 8
        for _ in range(3):
            writer.call(partition, warp, 16)
    writer.call(3, 0, 16)
    writer.call(3, 0, 16)
    engine = writer.model.engine
    start = writer.cycle + 10

    # partition 3 waits for a slot while frame (0, 0, 0) is evicted
    eviction = engine.begin_eviction()
    assert eviction.tag == (0, 0, 0)
    for index in range(10):
        eviction.step()
        writer.emit(start + 2 * index, f"MEMREQ 1 {spill_address(0, 0, 0, 0, index):x} {eviction.beats[index]:x}")
    writer.model.ret(0, 0, 16)
    writer.emit(start + 12, "CALL 0 0 1 16 0")
    eviction.load()
    writer.model.ret(0, 0, 16)
    assert eviction.done() and eviction.next == 11
    writer.emit(start + last_write, f"MEMREQ 1 {spill_address(0, 0, 0, 0, 10):x} {eviction.beats[10]:x}")
    if read_at is not None:
        writer.emit(start + read_at, f"MEMREQ 0 {spill_address(0, 0, 0, 0):x} 0")
    writer.emit(start + 60, "CALL 0 0 1 16 0")
    if rule == "old":
        for index in range(11, 32):
            writer.emit(start + 70 + 2 * index, f"MEMREQ 1 {spill_address(0, 0, 0, 0, index):x} "
                        f"{eviction.beats[index]:x}")
        next_start = 140

    # the refill still holds the slot, so the next-oldest frame goes too
    first = len(engine.l1.log)
    engine.begin_eviction().run()
    for number, (_, address, data) in enumerate(engine.l1.log[first:]):
        assert address == spill_address(0, 1, 0, 0, number)
        writer.emit(start + next_start + 2 * number, f"MEMREQ 1 {address:x} {0 if data is None else data:x}")

    # the caller's registers, then frame (0, 0, 0) drained again and pushed out to the L1
    writer.cycle = start + 220
    tag = read_all(writer, 0, 0, 16)
    writer.call(3, 0, 16)
    writer.call(0, 0, 16)
    fill(writer, 0, 0, 2, 16)
    assert writer.call(0, 0, 16).drains[0].depth == 0
    for _ in range(18):
        writer.call(3, 1, 16)
    assert engine.evictions[-1] == (0, 0, 0)

    # and read back from the L1
    writer.ret(0, 0, 16)
    assert writer.ret(0, 0, 16).refill.depth == 0
    read_all(writer, 0, 0, 16, tag)
    writer.ring(2, 0x02)
    return writer, start


def test_refill_hit_during_eviction_passes(tmp_path):
    writer, start = refill_during_eviction()
    text = writer.text()
    code, output = check_text(tmp_path, text)
    assert code == 0, output
    assert f"TRACE {start + 30} MEMREQ 1 {spill_address(0, 0, 0, 0, 10):x} " in text
    beat_11 = [line for line in text.splitlines() if f" MEMREQ 1 {spill_address(0, 0, 0, 0, 11):x} " in line]
    assert len(beat_11) == 1 and int(beat_11[0].split()[1]) > start + 220
    assert f" MEMREQ 0 {spill_address(0, 0, 0, 0, 31):x} " in text


def test_refill_hit_ends_the_eviction_at_the_return(tmp_path):
    writer, _ = refill_during_eviction(last_write=58, next_start=70)
    code, output = check_text(tmp_path, writer.text())
    assert code == 0, output


def test_eviction_going_on_after_the_return_fails(tmp_path):
    writer, start = refill_during_eviction(rule="old")
    code, output = check_text(tmp_path, writer.text())
    assert code != 0
    assert (f"eviction of frame (partition 0, warp 0, depth 0) wrote beat 11 after the return that refilled it "
            f"completed at cycle {start + 60}") in output


def test_first_eviction_write_after_the_return_fails(tmp_path):
    # every write of the taken eviction held at the port until after the return
    writer, start = refill_during_eviction()
    frame = {f"{spill_address(0, 0, 0, 0, index):x}" for index in range(32)}
    lines = writer.text().splitlines()
    taken = [line for line in lines if " MEMREQ 1 " in line and line.split()[4] in frame
             and int(line.split()[1]) < start + 220]
    lines = [line for line in lines if line not in taken]
    lines.append(f"TRACE {start + 65} {taken[0].split(' ', 2)[2]}")
    code, output = check_text(tmp_path, "\n".join(by_cycle(lines)) + "\n")
    assert code != 0
    assert f"wrote beat 0 after the return that refilled it completed at cycle {start + 60}" in output


def test_eviction_write_in_the_cycle_of_the_return_fails(tmp_path):
    writer, start = refill_during_eviction(last_write=60, next_start=70)
    code, output = check_text(tmp_path, writer.text())
    assert code != 0
    assert f"wrote beat 10 after the return that refilled it completed at cycle {start + 60}" in output


def test_taken_eviction_writing_after_the_next_one_began_fails(tmp_path):
    writer, start = refill_during_eviction(last_write=45)
    code, output = check_text(tmp_path, writer.text())
    assert code != 0
    assert (f"wrote beat 10 after the eviction of frame (partition 1, warp 0, depth 0) began at cycle "
            f"{start + 40}") in output


def test_eviction_ended_early_without_a_refill_fails(tmp_path):
    writer, start = refill_during_eviction()
    bad = replace_line(writer.text(), rf"TRACE {start + 60} CALL 0 0 1 16 0", lambda line: "")
    code, output = check_text(tmp_path, bad)
    assert code != 0
    assert ("eviction of frame (partition 1, warp 0, depth 0) while the eviction of frame (partition 0, warp 0, "
            "depth 0) has written 11 of 32 beats") in output


def test_refill_read_of_a_taken_frame_fails(tmp_path):
    writer, _ = refill_during_eviction(read_at=50)
    code, output = check_text(tmp_path, writer.text())
    assert code != 0 and "its eviction ended after 11 of 32 beats" in output


def test_refill_read_before_eviction_ends_fails(tmp_path):
    writer, _ = refill_during_eviction(read_at=35)
    code, output = check_text(tmp_path, writer.text())
    assert code != 0 and "before its eviction has finished" in output


def test_eviction_with_a_free_slot_fails(tmp_path):
    writer = TraceWriter()
    writer.reset()
    for _ in range(3):
        writer.call(0, 0, 16)
    lines = writer.text(bench_pass=False).splitlines()
    cycle = int(lines[-1].split()[1])
    lines += [f"TRACE {cycle + 10} MEMREQ 1 0 0", "BENCH PASS"]
    code, output = check_text(tmp_path, "\n".join(lines) + "\n")
    assert code != 0 and "cache slots can be in use" in output


# TIMING ALLOWANCES AND RING

def test_forced_grant_allowance_only_during_spills(tmp_path):
    writer = TraceWriter()
    writer.reset()
    writer.call(1, 1, 4)
    fill(writer, 1, 1, 0, 4)
    writer.dispatch(1, 1, 3, 0, 1)
    late = replace_line(writer.text(), r"TRACE \d+ OPERAND 1 0 3 .*",
                        lambda line: line.replace(f"TRACE {line.split()[1]}", f"TRACE {int(line.split()[1]) + 1}"))
    code, output = check_text(tmp_path, "\n".join(by_cycle(late.splitlines())) + "\n")
    assert code != 0 and "not given by cycle" in output

    for _ in range(2):
        writer.call(1, 2, 16)
    spill = writer.call(1, 2, 16)
    assert spill.drains
    completion = writer.cycle - 1
    lines = writer.text(bench_pass=False).splitlines()
    dispatch = completion - 3
    lines = by_cycle(lines + [f"TRACE {dispatch} DISPATCH 1 1 4 1 2 0 0",
                              f"TRACE {dispatch + 5} OPERAND 1 0 4 {value(0, 2):x}", "BENCH PASS"])
    code, output = check_text(tmp_path, "\n".join(lines) + "\n", "spill.trace")
    assert code == 0, output


def test_base_read_during_a_draining_call(tmp_path):
    writer = TraceWriter()
    writer.reset()
    writer.tick(300)
    for _ in range(2):
        writer.call(0, 5, 16)
    before = writer.model.partitions[0].windows[5].start
    result = writer.call(0, 5, 16)
    after = writer.model.partitions[0].windows[5].start
    between = result.steps[0][1]
    assert len({before, between, after}) == 2
    completion = writer.cycle - 1
    lines = writer.text(bench_pass=False).splitlines()
    for data in (before, between, after):
        text = "\n".join(lines + [f"TRACE {completion + 100} RING 3 0 1d {data:x} 1", "BENCH PASS"]) + "\n"
        code, output = check_text(tmp_path, text)
        assert code == 0, output
    text = "\n".join(lines + [f"TRACE {completion + 100} RING 3 0 1d {before | 1 << 31:x} 1", "BENCH PASS"]) + "\n"
    code, output = check_text(tmp_path, text)
    assert code != 0 and "START_MAP of partition 0 warp 5" in output


@pytest.mark.parametrize("line, message", [
    ("TRACE 400 RING 5 0 7 1 1", "unmapped top address"),
    ("TRACE 400 RING 0 0 0 0 1", "no node takes"),
    ("TRACE 400 RING 7 0 3 ff 1", "unmapped address 3 of partition 3"),
    ("TRACE 12 CALL 0 0 0 4 0", "in core reset"),
    ("BENCH FAIL", "reports BENCH FAIL"),
])
def test_directed_bad_lines_fail(tmp_path, line, message):
    lines = ["TRACE 0 RESET core 1", "TRACE 0 RESET ring 1", "TRACE 20 RESET core 0", "TRACE 20 RESET ring 0",
             "TRACE 30 CALL 0 0 0 4 0", line, "BENCH PASS"]
    code, output = check_text(tmp_path, "\n".join(by_cycle(lines)) + "\n")
    assert code != 0 and message in output, output

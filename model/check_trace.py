#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cedaredge.checker import RING_RATIO, Checker  # noqa: E402
from cedaredge.trace import TraceError, read_log  # noqa: E402


def close(passed, failed, messages):
    for message in messages:
        print(f"check_trace: FAIL {message}")
    print(f"check_trace: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Replay the TRACE lines of a testbench log against the Cedaredge-RF reference model.")
    parser.add_argument("log", help="testbench log")
    parser.add_argument("--ring-ratio", type=int, default=RING_RATIO,
                        help="core_clk cycles in one ring_clk cycle (default %(default)s)")
    args = parser.parse_args(argv)

    try:
        with open(args.log, encoding="utf-8", errors="replace") as log:
            lines = log.readlines()
    except OSError as error:
        return close(0, 1, [f"cannot read {args.log}: {error.strerror}"])

    try:
        events, bench_pass, bench_fail = read_log(lines)
    except TraceError as error:
        return close(0, 1, [str(error)])
    if not events:
        return close(0, 1, [f"{args.log} has no TRACE lines"])

    checker = Checker(events, args.ring_ratio)
    checker.run()
    messages = []
    if checker.failure is not None:
        messages.append(str(checker.failure))
    if bench_fail is not None:
        messages.append(f"line {bench_fail}: the testbench reports BENCH FAIL")
    if not bench_pass:
        messages.append("the log does not end with BENCH PASS")
    if checker.unverified:
        print(f"check_trace: note: {checker.unverified} L1 accesses of calls cut by a core reset "
              f"were accepted without a check")
    return close(checker.passed, len(messages), messages)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import glob
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "cases" / "checks" / "xcheck_tb.sv"
MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))

# Bench top and the number of results it reports for each level
LEVELS = {
    "rf_partition": ("xcheck_partition_tb", 12),
    "cedaredge_rf": ("xcheck_top_tb", 49),
}


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-10:]
        raise CheckError(f"{command[0]} exited {result.returncode} (log {log}):\n  " + "\n  ".join(tail))


def sources(level, rtl_root):
    description = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = []
    for pattern in description["files"]:
        matched = sorted(glob.glob(str(rtl_root / pattern)))
        if not matched:
            raise CheckError(f"designs/{level}.json: '{pattern}' matches no file")
        files += [f for f in matched if f not in files]
    return files


def simulate(level, work, patch, timeout):
    top, expected = LEVELS[level]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    rtl_root = ROOT

    # The bad inputs are patches on a copy of the RTL.
    if patch:
        rtl_root = work / "tree"
        shutil.copytree(ROOT / "rtl", rtl_root / "rtl")
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(rtl_root)], stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"patch {patch} does not apply: {result.stdout.strip()}")

    files = sources(level, rtl_root) + [str(m) for m in MODELS] + [str(BENCH)]
    binary = work / f"{top}.vvp"
    run(["iverilog", "-g2012", "-s", top, "-o", str(binary), *files], work / "iverilog.log", timeout, work)
    run(["vvp", "-n", str(binary)], work / "vvp.log", timeout, work)

    results = []
    timeouts = []
    done = False
    for line in (work / "vvp.log").read_text(errors="replace").splitlines():
        match = re.match(r"XCHECK (pass|FAIL) (.*)$", line)
        if match:
            results.append((match.group(1) == "pass", match.group(2)))
        elif line.startswith("XCHECK TIMEOUT "):
            timeouts.append(line[len("XCHECK TIMEOUT "):])
        elif line == "XCHECK DONE":
            done = True
        elif re.match(r"\S+:\d+: \$finish called at \d+", line) or not line.strip():
            continue
        else:
            results.append((False, f"unparsed simulation line: {line}"))
    if timeouts:
        results.append((False, f"{len(timeouts)} transfers timed out, first {timeouts[0]}"))
    if not done:
        results.append((False, f"the bench did not finish (log {work / 'vvp.log'})"))
    reported = sum(1 for ok, text in results if not text.startswith(("unparsed", "the bench", f"{len(timeouts)} transfers")))
    if reported != expected:
        results.append((False, f"{reported} results reported, {expected} expected"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", choices=sorted(LEVELS), default=["rf_partition", "cedaredge_rf"])
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xcheck"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    passed = 0
    failed = 0
    for level in args.level:
        try:
            for tool in ("iverilog", "vvp"):
                if shutil.which(tool) is None:
                    raise CheckError(f"{tool} is not on PATH")
            results = simulate(level, Path(args.work).resolve() / level, args.patch, args.timeout)
        except CheckError as error:
            results = [(False, str(error))]
        for ok, text in results:
            print(f"{'pass' if ok else 'FAIL'}  {level}: {text}")
            passed += ok
            failed += not ok

    print(f"xcheck_sim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

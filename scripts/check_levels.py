#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the specification across both levels
IR_DROP_PCT = 3.0
PARTITIONS = 4
PARTITION_SRAMS = {"fakeram7_64x256": 8}
TOP_SRAMS = {"fakeram_256x128": 4}
SRAM_TOTAL = 36

# Instances of block masters in a database, and whether each is placed
MACRO_SESSION = """
read_db $::env(LEVELS_DB)
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "MACRO [$master getName] [$inst getPlacementStatus] [$inst getName]"
  }
}
puts "MACRO-DONE"
"""


class CheckError(Exception):
    pass


def report_drops(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no report {path}")
    report = json.loads(path.read_text())
    check = (report.get("checks") or {}).get("ir")
    if not check:
        raise CheckError(f"{path} has no ir check (not run: {'ir' in (report.get('not_run') or [])})")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: unparsed drop of {match.group(1)}: '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise CheckError(f"{path}: the ir check has no drop/NET item")
    return drops


def macros(database):
    database = Path(database)
    if not database.exists():
        raise CheckError(f"no database {database}")
    found = []
    if database.suffix == ".def":
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", database.read_text(), re.M | re.S)
        if not components:
            raise CheckError(f"{database} has no COMPONENTS section")
        known = set(PARTITION_SRAMS) | set(TOP_SRAMS) | {"rf_partition"}
        for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components.group(1), re.M | re.S):
            if master in known:
                status = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)", rest)
                found.append((master, status.group(1) if status else "NONE", name))
        return found
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MACRO_SESSION)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name], capture_output=True,
                                text=True, timeout=600, env={**os.environ, "LEVELS_DB": str(database)})
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out reading {database}")
    finally:
        Path(script.name).unlink()
    if result.returncode != 0 or "MACRO-DONE" not in result.stdout:
        raise CheckError(f"openroad could not read {database}: {result.stdout.strip()[-300:]}")
    for line in result.stdout.splitlines():
        if line.startswith("MACRO "):
            found.append(tuple(line.split()[1:4]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-run", default="build/signoff/rf_partition")
    parser.add_argument("--top-run", default="build/signoff/cedaredge_rf")
    parser.add_argument("--partition-report", help="default: PARTITION_RUN/report.json")
    parser.add_argument("--top-report")
    parser.add_argument("--partition-db", help="default: PARTITION_RUN/layout/final.odb; a DEF serves too")
    parser.add_argument("--top-db")
    parser.add_argument("--partition-netlist", help="default: PARTITION_RUN/layout/final.v")
    parser.add_argument("--top-netlist")
    args = parser.parse_args()

    def path(value, run, name):
        chosen = Path(value or Path(run) / name)
        return chosen if chosen.is_absolute() else ROOT / chosen

    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("pass  " if ok else "FAIL  ") + text)
        passed += ok
        failed += not ok

    # IR DROP OF BOTH LEVELS
    # The drops add, since the partition's grid hangs from the top's.
    try:
        partition = report_drops(path(args.partition_report, args.partition_run, "report.json"))
        top = report_drops(path(args.top_report, args.top_run, "report.json"))
        for net in sorted(set(partition) | set(top)):
            if net not in partition or net not in top:
                verdict(False, f"IR drop on {net}: measured at one level only")
                continue
            total = partition[net] + top[net]
            verdict(total <= IR_DROP_PCT, f"IR drop on {net}: partition {partition[net]:.3g}% + top {top[net]:.3g}% "
                                          f"= {total:.3g}% (at most {IR_DROP_PCT:g}%)")
    except (CheckError, ValueError) as error:
        verdict(False, f"IR drop: {error}")

    # MACROS AS PLACED
    try:
        inner = macros(path(args.partition_db, args.partition_run, "layout/final.odb"))
        outer = macros(path(args.top_db, args.top_run, "layout/final.odb"))
        unplaced = [f"{name} ({status})" for _, status, name in inner + outer
                    if status not in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER")]
        inner_count = Counter(master for master, _, _ in inner)
        outer_count = Counter(master for master, _, _ in outer)
        copies = outer_count.pop("rf_partition", 0)
        total = copies * sum(inner_count.values()) + sum(outer_count.values())
        verdict(inner_count == Counter(PARTITION_SRAMS) and outer_count == Counter(TOP_SRAMS) and copies == PARTITIONS
                and total == SRAM_TOTAL and not unplaced,
                f"macros: {copies} partitions of {dict(inner_count)} and {dict(outer_count)} at the top, "
                f"{total} SRAMs (expected {SRAM_TOTAL})" + (f", not placed: {', '.join(unplaced[:4])}" if unplaced else ""))
    except CheckError as error:
        verdict(False, f"macros: {error}")

    # SLVT SHARE AT EACH LEVEL
    for level, value, run in (("rf_partition", args.partition_netlist, args.partition_run),
                              ("cedaredge_rf", args.top_netlist, args.top_run)):
        netlist = path(value, run, "layout/final.v")
        if not netlist.exists():
            verdict(False, f"SLVT share of {level}: no netlist {netlist}")
            continue
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_slvt_share.py"), str(netlist)],
                                capture_output=True, text=True)
        line = next((l for l in result.stdout.splitlines() if l.startswith(f"{netlist}:")), result.stdout.strip())
        verdict(result.returncode == 0, f"SLVT share of {level}: {line.replace(str(netlist) + ': ', '')}")

    print(f"check_levels: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import gzip
import re
import shutil
import sys
from argparse import Namespace
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing
from flat_timing import CheckError, existing, pairs

PORT_GROUPS = ["north=dispatch_*,writeback_*,call_*", "south=operand0_*,operand1_*", "spill=spill_*", "ring=ring_*"]
# Rows of the table, from the port groups and directions of flat_timing.tcl
LABELS = {("north", "input"): "north inputs", ("north", "output"): "north outputs",
          ("south", "output"): "south outputs", ("spill", "input"): "spill in", ("spill", "output"): "spill out",
          ("ring", "input"): "ring", ("ring", "output"): "ring"}
VIEW_FILES = {"SS": "rf_partition_slow.lib", "TT": "rf_partition_typical.lib", "FF": "rf_partition_fast.lib"}
SLACK_ITEM = re.compile(r": (setup WNS|setup TNS|worst hold|hold TNS) -?\d")


def operating_point(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    found = {}
    with opener(path, "rt", errors="replace") as stream:
        for number, line in enumerate(stream):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 400:
                break
    if len(found) != 2:
        raise CheckError(f"no nominal voltage and temperature in {path}")
    return found["voltage"], found["temperature"]


# An SRAM view whose nominal point differs from the corner's cells was characterized at another
# corner, which for the kit's fakeram views is typical.
def typical_only(corner):
    files = flat_timing.liberty(corner)
    cells = next(p for p in files if "_SEQ_RVT_" in p.name)
    reference = operating_point(cells)
    srams = [p for p in files if p.name.startswith("fakeram")]
    other = {p.stem: operating_point(p) for p in srams if operating_point(p) != reference}
    return reference, other


def typical_note(corner, reference, other):
    names = " and ".join(sorted(other))
    points = {f"{v:g} V and {t:g} C" for v, t in other.values()}
    return (f"* {corner}: the SRAM views are typical-only ({names} at {' or '.join(sorted(points))}, the cells at "
            f"{reference[0]:g} V and {reference[1]:g} C). Both columns rest on them, as does the partition's view, "
            f"so the slack of a path through an SRAM is an estimate.")


def label(group, direction):
    return LABELS.get((group, direction), f"{group} {direction}s")


def main():
    parser = argparse.ArgumentParser(
        description="Port slacks of each partition copy with the copies as Liberty views and flat across both "
                    "levels, and their difference.")
    parser.add_argument("--top", default="cedaredge_rf")
    parser.add_argument("--top-run", default="build/signoff/cedaredge_rf",
                        help="the top's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--partition-run", default="build/signoff/rf_partition")
    parser.add_argument("--views", default="build/eco_views", help="folder of the partition's Liberty views")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-spef", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--partition-spef", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--partition-liberty", nargs="+", metavar="CORNER=FILE",
                        help="default VIEWS/rf_partition_slow.lib at SS and _fast.lib at FF")
    parser.add_argument("--instances", nargs="+", default=[f"u_partition{n}" for n in range(4)])
    parser.add_argument("--mode", nargs="+", metavar="NAME=SDC[,SDC]", default=["func=flow/cedaredge_rf/func.sdc"])
    parser.add_argument("--port-group", nargs="+", metavar="NAME=PATTERN[,PATTERN]", default=PORT_GROUPS)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default="build/checks/view_accuracy")
    parser.add_argument("--dry-run", action="store_true", help="resolve the inputs and list the sessions only")
    args = parser.parse_args()

    try:
        if not args.dry_run and shutil.which("sta") is None:
            raise CheckError("sta is not on PATH")

        # INPUTS
        top_netlist = existing(args.top_netlist or f"{args.top_run}/layout/final.v", "top netlist")
        partition_netlist = existing(args.partition_netlist or f"{args.partition_run}/layout/final.v",
                                     "partition netlist")
        given = pairs(args.top_spef, "--top-spef")
        top_spef = {c: existing(given.get(c) or f"{args.top_run}/parasitics/{c}.spef", f"top SPEF of {c}")
                    for c in args.corners}
        given = pairs(args.partition_spef, "--partition-spef")
        partition_spef = {c: existing(given.get(c) or f"{args.partition_run}/parasitics/{c}.spef",
                                      f"partition SPEF of {c}") for c in args.corners}
        given = pairs(args.partition_liberty, "--partition-liberty")
        for corner in args.corners:
            if corner not in given and corner not in VIEW_FILES:
                raise CheckError(f"no partition view for corner {corner}")
        views = {c: existing(given.get(c) or f"{args.views}/{VIEW_FILES[c]}", f"partition view of {c}")
                 for c in args.corners}
        modes = {name: [existing(s, f"SDC of {name}") for s in sdcs.split(",")]
                 for name, sdcs in pairs(args.mode, "--mode").items()}
        typical = {corner: typical_only(corner) for corner in args.corners}

        common = dict(top=args.top, instances=args.instances, partition_exceptions="", port_group=args.port_group,
                      timeout=args.timeout, top_spef=top_spef)
        levels = {
            "view": Namespace(**common, netlists=[top_netlist], partition_spef={}),
            "flat": Namespace(**common, netlists=[partition_netlist, top_netlist], partition_spef=partition_spef),
        }
        print(f"top netlist: {top_netlist}")
        print(f"partition netlist (flat): {partition_netlist}")
        for corner in args.corners:
            print(f"{corner}: top SPEF {top_spef[corner]}, partition view {views[corner]}, "
                  f"partition SPEF (flat) {partition_spef[corner]} under {' '.join(args.instances)}")
        jobs = [(kind, mode, corner) for mode in modes for corner in args.corners for kind in levels]
        if args.dry_run:
            for kind, mode, corner in jobs:
                extra = f" and {views[corner].name}" if kind == "view" else ""
                print(f"session {kind} {mode}_{corner}: sta on {len(levels[kind].netlists)} netlists, "
                      f"{len(flat_timing.liberty(corner))} Liberty files{extra}, {len(modes[mode])} SDC files")
            for corner in args.corners:
                if typical[corner][1]:
                    print(typical_note(corner, *typical[corner]))
            print(f"view_accuracy: dry run, {len(jobs)} sessions, {args.jobs} at once")
            return 0

        work = existing(".", "root") / args.work
        if work.exists():
            shutil.rmtree(work)
        for kind in levels:
            (work / kind).mkdir(parents=True)

        # SESSIONS
        errors = []
        slacks = {}
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {(kind, mode, corner): pool.submit(flat_timing.session, mode, modes[mode], corner, levels[kind],
                                                         work / kind, [views[corner]] if kind == "view" else [])
                       for kind, mode, corner in jobs}
            for (kind, mode, corner), future in futures.items():
                items, rows = future.result()
                errors += [f"{kind} {text}" for ok, text in items if not ok and not SLACK_ITEM.search(text)]
                for _, _, instance, group, direction, setup, hold in rows:
                    for check, value in (("setup", setup), ("hold", hold)):
                        if value == "":
                            continue
                        key = (mode, corner, label(group, direction), instance, check, kind)
                        slack = float(value) * 1000.0
                        slacks[key] = min(slack, slacks.get(key, slack))
    except CheckError as error:
        print(f"view_accuracy: FAIL, {error}")
        return 1

    # TABLE
    def cell(value):
        return "none" if value is None else f"{value:+.1f}"

    found = {key[2] for key in slacks}
    groups = [g for g in dict.fromkeys(LABELS.values()) if g in found] + sorted(found - set(LABELS.values()))
    csv = [["mode", "corner", "group", "copy", "setup_view_ps", "setup_flat_ps", "setup_difference_ps",
            "hold_view_ps", "hold_flat_ps", "hold_difference_ps", "sram_typical_only"]]
    for mode in modes:
        print()
        print(f"Port slacks in ps, mode {mode}: 'view' times the top with the copies as the partition's Liberty "
              f"view, 'flat' across both levels; difference is view minus flat, so a positive one is an optimistic "
              f"view.")
        print(f"{'corner':<7} {'group':<14} {'copy':<14} {'setup view':>10} {'flat':>8} {'diff':>7} "
              f"{'hold view':>10} {'flat':>8} {'diff':>7}")
        for corner in args.corners:
            mark = "*" if typical[corner][1] else ""
            for group in groups:
                for instance in args.instances:
                    values = []
                    for check in ("setup", "hold"):
                        view = slacks.get((mode, corner, group, instance, check, "view"))
                        flat = slacks.get((mode, corner, group, instance, check, "flat"))
                        values += [view, flat, None if view is None or flat is None else view - flat]
                    if all(v is None for v in values):
                        continue
                    print(f"{corner + mark:<7} {group:<14} {instance:<14} {cell(values[0]):>10} {cell(values[1]):>8} "
                          f"{cell(values[2]):>7} {cell(values[3]):>10} {cell(values[4]):>8} {cell(values[5]):>7}")
                    csv.append([mode, corner, group, instance] + ["" if v is None else f"{v:.1f}" for v in values]
                               + ["yes" if mark else "no"])
    for corner in args.corners:
        if typical[corner][1]:
            print(typical_note(corner, *typical[corner]))
    table = work / "view_accuracy.csv"
    table.write_text("\n".join(",".join(row) for row in csv) + "\n")
    print(f"table: {table}")

    for error in errors:
        print(f"FAIL  {error}")
    print(f"view_accuracy: {len(jobs)} sessions, {len(errors)} problems")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

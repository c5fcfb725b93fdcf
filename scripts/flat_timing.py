#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Liberty of each corner: the kit's cells in every threshold voltage, and the SRAMs' one view
CORNER_TAGS = {"SS": "SS", "FF": "FF", "TT": "TT"}
CELL_LIBRARIES = [
    "asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
SRAM_LIBRARIES = ["fakeram7_64x256.lib", "fakeram_256x128.lib"]


class CheckError(Exception):
    pass


def liberty(corner):
    if corner not in CORNER_TAGS:
        raise CheckError(f"unknown corner {corner}; the kit has {', '.join(CORNER_TAGS)}")
    files = [PLATFORM / "lib" / "NLDM" / name.format(vt=vt, tag=CORNER_TAGS[corner])
             for vt in THRESHOLDS for name in CELL_LIBRARIES]
    files += [PLATFORM / "lib" / "NLDM" / name for name in SRAM_LIBRARIES]
    for path in files:
        if not path.exists():
            raise CheckError(f"missing Liberty file {path}")
    return files


# ICG CLOCK ARCS
# The kit's ICG cells put the condition below on the falling arc from CLK to GCLK. With SE held at 1
# by case analysis (scan shift), sta then passes no rising clock edge through the gate, and every
# register behind it goes untimed. Timing is therefore run on copies of the kit's files without
# that one condition, and a kit whose ICG cells no longer carry it stops the run.
ICG_CLOCK_CONDITION = "(ENA) + (!ENA * SE)"
GROUP_HEADER = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
SIMPLE_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = []    # (name, value without quotes, line index)
        self.children = []

    def values(self, attribute):
        return [value for name, value, _ in self.attributes if name == attribute]


def liberty_groups(lines, source):
    root = Group("file", "")
    stack = [root]
    quoted = False
    for index, line in enumerate(lines):
        parts = line.split('"')
        outside = parts[1::2] if quoted else parts[0::2]
        opened = sum(part.count("{") for part in outside)
        closed = sum(part.count("}") for part in outside)
        header = None if quoted else GROUP_HEADER.match(line)
        attribute = None if quoted else SIMPLE_ATTRIBUTE.match(line)
        if line.count('"') % 2:
            quoted = not quoted
        if header:
            group = Group(header.group(1), header.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
            opened -= 1
        elif attribute and not opened and not closed:
            stack[-1].attributes.append((attribute.group(1), attribute.group(2).strip('"'), index))
        for _ in range(opened):
            group = Group("", "")
            stack[-1].children.append(group)
            stack.append(group)
        for _ in range(closed):
            if len(stack) == 1:
                raise CheckError(f"{source}: unbalanced braces at line {index + 1}")
            stack.pop()
    if len(stack) != 1 or quoted:
        raise CheckError(f"{source}: unterminated group or string at the end of the file")
    return root


# Returns the line indices to drop and the ICG cells that they belong to.
def icg_clock_conditions(root, source):
    drops = []
    cells = []
    for library in root.children:
        for cell in (group for group in library.children if group.kind == "cell"):
            if not cell.values("clock_gating_integrated_cell"):
                continue
            pins = [group for group in cell.children if group.kind == "pin"]
            clock_pins = {pin.name for pin in pins if "true" in pin.values("clock_gate_clock_pin")}
            output_pins = [pin for pin in pins if "true" in pin.values("clock_gate_out_pin")]
            found = [line for pin in output_pins
                     for arc in pin.children if arc.kind == "timing" and set(arc.values("related_pin")) & clock_pins
                     for name, value, line in arc.attributes if name == "when" and value == ICG_CLOCK_CONDITION]
            if not clock_pins or not output_pins or len(found) != 1:
                raise CheckError(f"{source}: ICG cell {cell.name} has {len(found)} clock arcs with "
                                 f"when \"{ICG_CLOCK_CONDITION}\", expected exactly 1")
            drops += found
            cells.append(cell.name)
    return drops, cells


# Writes the copy of one Liberty file and returns the cells changed, or None for a file without ICG cells.
def copy_without_icg_condition(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as stream:
        text = stream.read()
    if "clock_gating_integrated_cell" not in text:
        return None
    lines = text.splitlines(keepends=True)
    drops, cells = icg_clock_conditions(liberty_groups(lines, source.name), source.name)
    for index in drops:
        if SIMPLE_ATTRIBUTE.match(lines[index]).group(1) != "when":
            raise CheckError(f"{source.name}: line {index + 1} is not the condition of a clock arc")
        lines[index] = ""
    target.write_text("".join(lines))
    return cells


# A Liberty list with every file that holds ICG cells replaced by its copy in folder, and the
# changes made as (source, copy, cells).
def liberty_copies(paths, folder):
    files = []
    changes = []
    for path in paths:
        target = folder / (path.name[:-3] if path.suffix == ".gz" else path.name)
        cells = copy_without_icg_condition(path, target)
        files.append(path if cells is None else target)
        if cells is not None:
            changes.append((path, target, cells))
    return files, changes


# The corner's Liberty list with its copies in the run's folder. Sessions of one corner share them.
copies = {}
copies_lock = threading.Lock()


def timing_liberty(corner, folder):
    key = (corner, str(folder))
    with copies_lock:
        if key not in copies:
            folder.mkdir(parents=True, exist_ok=True)
            files, changes = liberty_copies(liberty(corner), folder)
            if not changes:
                raise CheckError(f"no ICG cell in the Liberty files of corner {corner}")
            with open(folder / f"icg_clock_arcs_{corner}.log", "w") as stream:
                for path, target, cells in changes:
                    stream.write(f"{path} -> {target}: when \"{ICG_CLOCK_CONDITION}\" removed from the clock arc "
                                 f"of {len(cells)} ICG cells: {' '.join(cells)}\n")
            copies[key] = (files, changes)
        return copies[key]


def pairs(entries, what):
    found = {}
    for entry in entries or []:
        if "=" not in entry:
            raise CheckError(f"{what} '{entry}' is not NAME=VALUE")
        name, value = entry.split("=", 1)
        found[name] = value
    return found


def existing(path, what):
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.exists():
        raise CheckError(f"no {what} {path}")
    return path


# extra_liberty adds views of hardened blocks, so that a level can be timed on its macros' views.
def session(mode, sdcs, corner, args, work, extra_liberty=()):
    name = f"{mode}_{corner}"
    log = work / f"{name}.log"
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(str(p) for p in timing_liberty(corner, work / "liberty")[0] + list(extra_liberty)),
        "FLAT_NETLISTS": " ".join(str(p) for p in args.netlists),
        "FLAT_TOP": args.top,
        "FLAT_TOP_SPEF": str(args.top_spef[corner]) if args.top_spef.get(corner) else "",
        "FLAT_PARTITION_SPEF": str(args.partition_spef.get(corner, "")),
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_SDC": " ".join(str(s) for s in sdcs),
        "FLAT_PARTITION_EXCEPTIONS": str(args.partition_exceptions or ""),
        "FLAT_PORT_GROUPS": " ".join(f"{group} {{{' '.join(patterns.split(','))}}}"
                                     for group, patterns in pairs(args.port_group, "--port-group").items()),
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return [(False, f"{name}: sta timed out after {args.timeout} s (log {log})")], []
    return judge(name, log.read_text(errors="replace"), result.returncode, log, args.instances or [args.top],
                 (mode, corner))


def listed(names):
    return f" ({' '.join(names[:5])}{' ...' if len(names) > 5 else ''})" if names else ""


# Register clock pins without both clock edges, check_setup's unclocked pins and unconstrained
# endpoints, and endpoints without a setup check. A missing section, a count that disagrees with its
# list, or a line that fits no pattern fails.
SETUP_HEADER = re.compile(r"Warning: There (?:is|are) (\d+) (unclocked register/latch pins?|unconstrained endpoints?)\.")


def clock_items(name, text, log):
    results = []

    section = re.search(r"^FLAT-CLOCKS-BEGIN$(.*?)^FLAT-CLOCKS-END (\d+) (\d+)$", text, re.M | re.S)
    if not section:
        results.append((False, f"{name}: the register clock section is missing from {log}"))
    else:
        pins = []
        for line in section.group(1).strip("\n").splitlines():
            match = re.fullmatch(r"FLAT-UNCLOCKED (\S+) (\S+) (\S+)", line)
            if not match:
                results.append((False, f"{name}: unparsed line in the register clock section: {line.strip()}"))
                continue
            pins.append(match.group(1))
        total, count = int(section.group(2)), int(section.group(3))
        if total == 0:
            results.append((False, f"{name}: no register clock pin found"))
        elif count != len(pins):
            results.append((False, f"{name}: {count} register clock pins without a clock but {len(pins)} listed"))
        else:
            results.append((count == 0, f"{name}: {count} of {total} register clock pins without both edges of a "
                                        f"clock{listed(pins)}"))

    section = re.search(r"^FLAT-CHECK-SETUP-BEGIN$(.*?)^FLAT-CHECK-SETUP-END$", text, re.M | re.S)
    if not section:
        results.append((False, f"{name}: the check_setup section is missing from {log}"))
    else:
        found = {}
        kind = None
        for line in section.group(1).strip("\n").splitlines():
            header = SETUP_HEADER.fullmatch(line.strip())
            if header:
                kind = "unclocked" if header.group(2).startswith("unclocked") else "unconstrained"
                found[kind] = (int(header.group(1)), [])
            elif kind and re.fullmatch(r"  \S+", line):
                found[kind][1].append(line.strip())
            elif line.strip():
                results.append((False, f"{name}: unparsed line in the check_setup section: {line.strip()}"))
        for kind, (count, names) in found.items():
            if count != len(names):
                results.append((False, f"{name}: check_setup counts {count} {kind} pins but lists {len(names)}"))
        unclocked = found.get("unclocked", (0, []))[1]
        unconstrained = found.get("unconstrained", (0, []))[1]
        results.append((not unclocked and not unconstrained,
                        f"{name}: check_setup lists {len(unclocked)} unclocked register pins{listed(unclocked)} and "
                        f"{len(unconstrained)} unconstrained endpoints{listed(unconstrained)}"))

    section = re.search(r"^FLAT-ENDPOINTS-BEGIN$(.*?)^FLAT-ENDPOINTS-END (\d+) (\d+) (\d+)$", text, re.M | re.S)
    if not section:
        results.append((False, f"{name}: the unconstrained endpoint section is missing from {log}"))
    else:
        pins = []
        for line in section.group(1).strip("\n").splitlines():
            match = re.fullmatch(r"FLAT-UNCONSTRAINED (\S+)", line)
            if not match:
                results.append((False, f"{name}: unparsed line in the unconstrained endpoint section: {line.strip()}"))
                continue
            pins.append(match.group(1))
        count, clock_ends, unloaded_ends = (int(section.group(n)) for n in (2, 3, 4))
        if count != len(pins):
            results.append((False, f"{name}: {count} endpoints without a setup check but {len(pins)} listed"))
        else:
            results.append((count == 0, f"{name}: {count} endpoints reached without a setup check{listed(pins)}, "
                                        f"not counting {clock_ends} register clock pins and {unloaded_ends} "
                                        f"unloaded cell outputs"))
    return results


# Returns the checked items and the port slack rows of the session.
def judge(name, text, status, log, instances, session_key):
    results = []
    if status != 0 or "FLAT-DONE" not in text:
        tail = "; ".join(text.strip().splitlines()[-3:])
        return [(False, f"{name}: sta exited {status} before the end (log {log}): {tail}")], []

    unit = re.search(r"^FLAT-UNIT (\S+)$", text, re.M)
    if not unit:
        return [(False, f"{name}: no time unit in the log {log}")], []
    to_ns = float(unit.group(1)) * 1e9

    # Every name in the constraints must match something in the flat design.
    sdc = re.search(r"^FLAT-SDC-BEGIN$(.*?)^FLAT-SDC-END$", text, re.M | re.S)
    if not sdc:
        results.append((False, f"{name}: the constraints section is missing from {log}"))
    else:
        warnings = [line for line in sdc.group(1).splitlines() if re.search(r"\b(Warning|Error)\b", line)]
        results.append((not warnings, f"{name}: constraints read with {len(warnings)} warnings"
                        + (f", first: {warnings[0].strip()}" if warnings else "")))

    spef = re.search(r"^FLAT-SPEF-BEGIN$(.*?)^FLAT-SPEF-END$", text, re.M | re.S)
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", spef.group(1)) if spef else []
    loaded = re.search(r"^FLAT-UNANNOTATED-LOADED (\d+)$", spef.group(1), re.M) if spef else None
    if len(counts) != 2 or not loaded:
        results.append((False, f"{name}: no parasitic annotation report in {log}"))
    else:
        missing = int(loaded.group(1)) + int(counts[1][0])
        spef_warnings = [line for line in spef.group(1).splitlines() if re.search(r"\b(Warning|Error)\b", line)]
        results.append((missing == 0 and not spef_warnings,
                        f"{name}: {loaded.group(1)} unannotated drivers with a load ({counts[0][0]} in all) and "
                        f"{counts[1][0]} partially annotated, {len(spef_warnings)} SPEF warnings"
                        + (f", first: {spef_warnings[0].strip()}" if spef_warnings else "")))

    results += clock_items(name, text, log)

    values = {}
    for key, value in re.findall(r"^FLAT-RESULT (\S+) (\S+)$", text, re.M):
        try:
            values[key] = float(value) * to_ns
        except ValueError:
            results.append((False, f"{name}: unparsed result '{key} {value}'"))
    for key, label in (("setup_wns", "setup WNS"), ("setup_tns", "setup TNS"), ("hold_wns", "worst hold"),
                       ("hold_tns", "hold TNS")):
        if key not in values:
            results.append((False, f"{name}: no {label} in {log}"))
        elif abs(values[key]) > 1e6:
            results.append((False, f"{name}: {label} has no constrained path"))
        else:
            results.append((values[key] >= 0, f"{name}: {label} {values[key]:.4f} ns"))

    # Port slacks of each copy, "none" where no path runs through a group.
    rows = []
    ports = re.findall(r"^FLAT-PORT (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    for instance in instances:
        if instance not in {port[0] for port in ports}:
            results.append((False, f"{name}: no port slacks of {instance} in {log}"))
    for instance, group, direction, setup, hold in ports:
        try:
            slacks = ["" if value == "none" else f"{float(value) * to_ns:.4f}" for value in (setup, hold)]
        except ValueError:
            results.append((False, f"{name}: unparsed port slack '{instance} {group} {direction} {setup} {hold}'"))
            continue
        rows.append([*session_key, instance, group, direction, *slacks])
    return results, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="cedaredge_rf")
    parser.add_argument("--top-run", default="build/signoff/cedaredge_rf",
                        help="the top's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--partition-run", default="build/signoff/rf_partition")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-spef", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--partition-spef", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--instances", nargs="*", default=[f"u_partition{n}" for n in range(4)])
    parser.add_argument("--mode", nargs="+", metavar="NAME=SDC[,SDC]",
                        default=["func=flow/cedaredge_rf/func.sdc", "shift=flow/cedaredge_rf/shift.sdc"])
    parser.add_argument("--partition-exceptions", help="Tcl read once for each copy, with ::partition_prefix set")
    parser.add_argument("--port-group", nargs="+", metavar="NAME=PATTERN[,PATTERN]",
                        default=["north=dispatch_*,writeback_*,call_*", "south=operand0_*,operand1_*",
                                 "spill=spill_*", "ring=ring_*"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default="build/checks/flat_timing")
    args = parser.parse_args()

    passed = 0
    failed = 0
    results = []
    port_rows = []
    try:
        if shutil.which("sta") is None:
            raise CheckError("sta is not on PATH")
        work = existing(".", "root") / args.work
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # INPUTS
        top_netlist = existing(args.top_netlist or f"{args.top_run}/layout/final.v", "top netlist")
        args.netlists = [top_netlist]
        args.top_spef = {c: existing(f, f"top SPEF of {c}") for c, f in pairs(args.top_spef, "--top-spef").items()} \
            if args.top_spef else {c: existing(f"{args.top_run}/parasitics/{c}.spef", f"top SPEF of {c}") for c in args.corners}
        given = args.partition_spef
        args.partition_spef = {}
        if args.instances:
            args.netlists.insert(0, existing(args.partition_netlist or f"{args.partition_run}/layout/final.v",
                                             "partition netlist"))
            args.partition_spef = {c: existing(f, f"partition SPEF of {c}")
                                   for c, f in pairs(given, "--partition-spef").items()} \
                if given else {c: existing(f"{args.partition_run}/parasitics/{c}.spef",
                                           f"partition SPEF of {c}") for c in args.corners}
        for corner in args.corners:
            if corner not in args.top_spef or (args.instances and corner not in args.partition_spef):
                raise CheckError(f"no SPEF for corner {corner}")
        if args.partition_exceptions:
            args.partition_exceptions = existing(args.partition_exceptions, "exceptions file")
        modes = {name: [existing(s, f"SDC of {name}") for s in sdcs.split(",")]
                 for name, sdcs in pairs(args.mode, "--mode").items()}
        for name, path in [("top netlist", top_netlist)] + [("partition netlist", n) for n in args.netlists[:-1]]:
            print(f"{name}: {path}")
        for corner in args.corners:
            print(f"{corner}: {args.top_spef[corner]}" + (f", {args.partition_spef[corner]} under "
                                                           f"{' '.join(args.instances)}" if args.instances else ""))

        # LIBERTY
        for corner in args.corners:
            _, changes = timing_liberty(corner, work / "liberty")
            for source, target, cells in changes:
                print(f"{corner}: {target} is {source.name} without the ICG clock arc condition in "
                      f"{len(cells)} cells: {' '.join(cells)}")
            results.append((True, f"{corner}: ICG clock arc condition removed from "
                                  f"{sum(len(cells) for _, _, cells in changes)} cells in {len(changes)} Liberty copies"))

        # SESSIONS
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            futures = [pool.submit(session, mode, sdcs, corner, args, work)
                       for mode, sdcs in modes.items() for corner in args.corners]
            for future in futures:
                items, rows = future.result()
                results += items
                port_rows += rows
    except CheckError as error:
        results.append((False, str(error)))

    if port_rows:
        table = work / "port_slacks.csv"
        with open(table, "w") as stream:
            stream.write("mode,corner,instance,group,direction,setup_ns,hold_ns\n")
            for row in sorted(port_rows):
                stream.write(",".join(row) + "\n")
        print(f"port slacks of each copy: {table}")

    for ok, text in results:
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        passed += ok
        failed += not ok
    print(f"flat_timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

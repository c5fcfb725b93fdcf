#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from flat_timing import CheckError, liberty_copies

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SESSION = r"""
foreach lib $check_libs {
  read_liberty $lib
}
read_db $check_odb
foreach edit $check_edits {
  source $edit
}
set block [ord::get_db_block]

puts "CHECK-SDC-BEGIN"
if {[catch {read_sdc $check_sdc} message]} {
  puts "CHECK-SDC-ERROR $message"
}
puts "CHECK-SDC-END"

puts "CHECK-SETUP-BEGIN"
check_setup -verbose
puts "CHECK-SETUP-END"

if {$check_layout} {
  # MACROS
  puts "CHECK-MACROS-BEGIN"
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "CHECK-FAIL macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "CHECK-FAIL macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "CHECK-FAIL macro $name is off the manufacturing grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [lindex $a 0] [lindex $b 0]] >= 0} continue
      lassign $a na ax0 ay0 ax1 ay1
      lassign $b nb bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        puts "CHECK-FAIL macros $na and $nb overlap"
      }
    }
  }
  puts "CHECK-MACROS-END [llength $macros]"

  # SUPPLIES
  # Every supply pin is on a net of its kind, the block has pins for both nets, and each
  # macro has M4 to M5 vias of both nets over it.
  puts "CHECK-SUPPLY-BEGIN"
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "CHECK-FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "CHECK-FAIL no supply net $net_name"
      continue
    }
    if {![llength [$net getBTerms]]} {
      puts "CHECK-FAIL supply net $net_name has no block pin"
    }
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          lappend vias [list [$box xMin] [$box yMin]]
        }
      }
    }
    foreach macro $macros {
      lassign $macro name x0 y0 x1 y1
      set count 0
      foreach via $vias {
        lassign $via x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr count
        }
      }
      if {!$count} {
        puts "CHECK-FAIL macro $name has no $net_name via from the grid"
      }
    }
  }
  puts "CHECK-SUPPLY-END $pins"
}
puts "CHECK-END"
"""


def flow_setting(level, name):
    result = subprocess.run([os.path.join(ROOT, "flow", "run_flow.sh"), level, "print-" + name],
                            capture_output=True, text=True, check=True)
    match = re.search(rf"^{name}: (.*)$", result.stdout, re.M)
    if not match:
        sys.exit(f"check_flow: no {name} from the flow")
    return match.group(1).split()


def section(log, name):
    match = re.search(rf"^CHECK-{name}-BEGIN$(.*?)^CHECK-{name}-END([^\n]*)$", log, re.M | re.S)
    return (match.group(1), match.group(2).strip()) if match else (None, None)


# The kit's ICG cells pass no clock edge in OpenSTA while SE is held at 1, as scan shift holds it, so
# every register behind a gate would read as unclocked there. The modes are read on copies of the
# Liberty files without that condition, the copies that flat timing uses.
def timing_libraries(libs, folder):
    files, changes = liberty_copies([Path(name) for name in libs], folder)
    if not changes:
        raise CheckError("no ICG cell in the flow's Liberty files")
    return [str(path) for path in files]


def run_mode(args, libs, mode, sdc, layout):
    script = SESSION.replace("$check_libs", "{" + " ".join(libs) + "}")
    script = script.replace("$check_odb", "{" + os.path.abspath(args.odb) + "}")
    script = script.replace("$check_edits", "{" + " ".join(os.path.abspath(e) for e in args.edit) + "}")
    script = script.replace("$check_sdc", "{" + os.path.abspath(sdc) + "}")
    script = script.replace("$check_layout", "1" if layout else "0")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", handle.name], capture_output=True,
                                text=True, timeout=args.timeout, cwd=ROOT)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return [f"{mode}: openroad timed out"], ""
    finally:
        os.unlink(handle.name)

    failures = []
    if "CHECK-END" not in log:
        failures.append(f"{mode}: the session stopped early (exit {result.returncode})")
    body, _ = section(log, "SDC")
    if body is None:
        failures.append(f"{mode}: no SDC section")
    else:
        for line in body.splitlines():
            if re.search(r"WARNING|ERROR|Error|CHECK-SDC-ERROR", line):
                failures.append(f"{mode}: SDC: {line.strip()}")
    body, _ = section(log, "SETUP")
    if body is None:
        failures.append(f"{mode}: no check_setup section")
    else:
        warnings = [line.strip() for line in body.splitlines() if line.startswith("Warning")]
        for warning in warnings:
            failures.append(f"{mode}: check_setup: {warning}")
        # The endpoints that check_setup lists are shown for the first warning only.
        if warnings:
            listed = [line.strip() for line in body.splitlines() if line.startswith("  ")]
            failures.extend(f"{mode}:   {name}" for name in listed[:10])
    if layout:
        for name in ("MACROS", "SUPPLY"):
            body, tail = section(log, name)
            if body is None or not tail.isdigit():
                failures.append(f"{mode}: no {name.lower()} section")
            elif name == "MACROS" and int(tail) != args.macros:
                failures.append(f"{mode}: {tail} macros, expected {args.macros}")
            elif name == "SUPPLY" and int(tail) == 0:
                failures.append(f"{mode}: no supply pins found")
        failures.extend(f"{mode}: {line[len('CHECK-FAIL '):]}" for line in log.splitlines()
                        if line.startswith("CHECK-FAIL "))
    return failures, log


def main():
    parser = argparse.ArgumentParser(description=(
        "Reads each mode's SDC on a placed database in an openroad session of its own and fails "
        "on a warning while the SDC is read, a check_setup warning, an illegal macro or an open "
        "supply pin, or on a session log that lacks one of its sections."))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, the first is the flow's")
    parser.add_argument("--edit", action="append", default=[], help="Tcl sourced on the database first, to plant a fault")
    parser.add_argument("--level", default="rf_partition")
    parser.add_argument("--macros", type=int, default=8)
    parser.add_argument("--log", help="folder for the session logs")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL check_flow: no database {args.odb}")
        return 1
    failures = []
    with tempfile.TemporaryDirectory() as copies:
        try:
            libs = timing_libraries(flow_setting(args.level, "SLOW_LIB_FILES"), Path(copies))
        except (CheckError, OSError) as error:
            print(f"FAIL check_flow: {error}")
            return 1
        for index, entry in enumerate(args.mode):
            mode, sdc = entry.split("=", 1)
            found, log = run_mode(args, libs, mode, sdc, layout=index == 0)
            failures.extend(found)
            if args.log:
                os.makedirs(args.log, exist_ok=True)
                with open(os.path.join(args.log, f"check_flow_{mode}.log"), "w") as handle:
                    handle.write(log)
    for failure in failures:
        print("FAIL " + failure)
    print(f"check_flow: {'FAIL' if failures else 'PASS'} ({len(failures)} problems) on {args.odb}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

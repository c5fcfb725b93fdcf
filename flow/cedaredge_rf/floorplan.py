#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

PARTITION = "rf_partition"
CACHE_SRAM = "fakeram_256x128"
PARTITION_VIEWS = Path(os.environ.get("PARTITION_VIEWS", ROOT / "build/flow/views/rf_partition"))
PARTITION_LEF = PARTITION_VIEWS / "rf_partition.lef"
CACHE_SRAM_LEF = FLOW_HOME / "platforms/asap7/lef/fakeram_256x128.lef"

# KIT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048      # M4 and M5
TRACK_OFFSET = 0.012     # M4 and M5, from the die origin
MIRROR_STEP = 0.432      # common multiple of the site width and the M5 pitch
PIN_ROW_STEP = 2.16      # common multiple of the row height and the M4 pitch
MIN_SPACING = 0.04       # M4 and M5 beside a wide shape

# CHANNELS
CHANNEL_LIMIT = 10.0
EDGE_CHANNEL = 4.5       # die edge to the outer partitions
PARTITION_CHANNEL = 6.5  # between the two partitions of one side
SPINE_CHANNEL = 9.5      # inner partition to the cache column
CACHE_CHANNEL = 25.0     # shared pin channel of a facing SRAM pair, with the engine in it
SOUTH_CHANNEL = 8.64
CACHE_END = 2.16         # die edge to the SRAM pairs; the street between them takes the rest
STRIP_REACH = 8.0        # rows of the spine channels kept open above and below the street
MACRO_HALO = 1.08
# A row whose rail lies on the edge of a partition's halo gets no via from the M5 straps, which end
# at that edge: in run tgrp the VSS rails of the rows beside the partitions' north and south halos
# (y 7.56 and 196.56 um) dropped 427 mV. Half a row more takes that row out, and its neighbour's
# rail lies inside the straps' reach.
PARTITION_HALO_Y = MACRO_HALO + ROW_HEIGHT / 2
CORE_MARGIN_X = 0.432
CORE_MARGIN_Y = 0.54     # keeps the outer rails inside the die

# POWER GRID
RAIL_WIDTH = 0.018
SPINE_STRAPS = dict(width=0.12, spacing=0.072, pitch=5.4, offset=0.3)        # M5
# Sign-off feeds each partition strap's current in at the strap's middle, so one VSS and one VDD strap
# of M8 stand either side of that line, 0.2 um apart (offset set in render). Most of the current then
# takes the stacks nearest that line, and their cut rows set the drop.
MESH_M8 = dict(width=1.2, spacing=0.2, pitch=10.8)
MESH_M9 = dict(width=1.6, spacing=1.6, pitch=21.6, offset=5.4)
STACK_CUT_PITCH = "0.34 0.08"   # V5 to V7 under the M8 straps
STACK_ROWS = 8                  # cut rows of each V5 to V7 stack
TOP_CUT_PITCH = "0.114 0.114"   # V8

# PINS
PIN_DEPTH = 0.192
MEMORY_PIN_PITCH = TRACK_PITCH
CONTROL_PIN_PITCH = 8 * TRACK_PITCH


def lef_size(path, macro):
    text = Path(path).read_text()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def snap_up(value, step, offset=0.0):
    return round(math.ceil((value - offset) / step - 1e-9) * step + offset, 4)


def snap_down(value, step, offset=0.0):
    return round(math.floor((value - offset) / step + 1e-9) * step + offset, 4)


def plan(partition_lef, sram_lef):
    partition_width, partition_height = lef_size(partition_lef, PARTITION)
    sram_width, sram_height = lef_size(sram_lef, CACHE_SRAM)
    for size, step in ((partition_width, MIRROR_STEP), (partition_height, 2 * ROW_HEIGHT)):
        if abs(size / step - round(size / step)) > 1e-6:
            sys.exit(f"floorplan: partition size {size} is not a multiple of {step}")

    # West to east: P0 and P1 (MY), the cache column, P2 and P3 (R0). A mirrored copy sits half an
    # M5 pitch off the R0 grid, so that its pins land on the top's tracks.
    mirrored = MIRROR_STEP / 2
    x0 = snap_up(EDGE_CHANNEL, MIRROR_STEP, mirrored)
    x1 = snap_up(x0 + partition_width + PARTITION_CHANNEL, MIRROR_STEP, mirrored)
    cache_west = snap_up(x1 + partition_width + SPINE_CHANNEL, SITE_WIDTH)
    cache_east = snap_up(cache_west + sram_width + CACHE_CHANNEL, SITE_WIDTH)
    x2 = snap_up(cache_east + sram_width + SPINE_CHANNEL, MIRROR_STEP)
    x3 = snap_up(x2 + partition_width + PARTITION_CHANNEL, MIRROR_STEP)
    die_width = snap_up(x3 + partition_width + EDGE_CHANNEL, MIRROR_STEP)

    # Partitions and SRAMs start on the row and M4 grid; the die is as tall as the channel limit allows.
    y = snap_down(SOUTH_CHANNEL, PIN_ROW_STEP)
    die_height = snap_down(y + partition_height + CHANNEL_LIMIT, ROW_HEIGHT)
    # The street between the pairs carries the spine's east-west traffic, so it takes all the height
    # that the column leaves.
    cache_south = snap_up(CACHE_END, PIN_ROW_STEP)
    cache_north = snap_down(die_height - CACHE_END - sram_height, PIN_ROW_STEP)
    if cache_north < cache_south + sram_height:
        sys.exit("floorplan: the cache column is taller than the die")

    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": (CORE_MARGIN_X, CORE_MARGIN_Y, round(die_width - CORE_MARGIN_X, 4),
                 round(die_height - CORE_MARGIN_Y, 4)),
        "partition_size": (partition_width, partition_height),
        "sram_size": (sram_width, sram_height),
        "partitions": [(x0, y, "MY"), (x1, y, "MY"), (x2, y, "R0"), (x3, y, "R0")],
        # pair, half: pair 0 north, the low half west facing east
        "srams": [(0, "low", cache_west, cache_north, "MY"), (0, "high", cache_east, cache_north, "R0"),
                  (1, "low", cache_west, cache_south, "MY"), (1, "high", cache_east, cache_south, "R0")],
        "cache_column": (cache_west, 0.0, round(cache_east + sram_width, 4), die_height),
        "street": (round(cache_south + sram_height, 4), cache_north),
        "spine": (round(x1 + partition_width, 4), x2),
    }


def channels(layout):
    _, _, die_width, die_height = layout["die"]
    width, height = layout["partition_size"]
    xs = [x for x, _, _ in layout["partitions"]]
    y = layout["partitions"][0][1]
    cache_west, _, cache_east, _ = layout["cache_column"]
    return {
        "west edge": xs[0],
        "P0 to P1": xs[1] - xs[0] - width,
        "P1 to cache": cache_west - xs[1] - width,
        "cache to P2": xs[2] - cache_east,
        "P2 to P3": xs[3] - xs[2] - width,
        "east edge": die_width - xs[3] - width,
        "south edge": y,
        "north edge": die_height - y - height,
    }


TCL_FLOORPLAN = """\
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::die_x2 {die_x2}
set ::die_y2 {die_y2}

proc instances_of {{master}} {{
  set names {{}}
  foreach inst [[ord::get_db_block] getInsts] {{
    if {{[[$inst getMaster] getName] eq $master}} {{
      lappend names [$inst getName]
    }}
  }}
  return [lsort -dictionary $names]
}}

# PARTITIONS
# x y orientation, west to east
set partition_slots {{
{partition_slots}
}}
set partitions [instances_of {partition}]
if {{[llength $partitions] != [llength $partition_slots]}} {{
  error "expected [llength $partition_slots] {partition} instances, found [llength $partitions]"
}}
foreach name $partitions slot $partition_slots {{
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}}

# SPILL CACHE
# pair half x y orientation
set cache_slots {{
{sram_slots}
}}
set srams [instances_of {sram}]
if {{[llength $srams] != [llength $cache_slots]}} {{
  error "expected [llength $cache_slots] {sram} instances, found [llength $srams]"
}}
foreach name $srams {{
  if {{![regexp {{pair\\D*(\\d+)\\D.*(low|high)}} $name -> pair half]}} {{
    error "cannot tell the pair and half of SRAM $name"
  }}
  set slot [lsearch -inline -index 1 [lsearch -all -inline -index 0 $cache_slots $pair] $half]
  if {{$slot eq ""}} {{
    error "no slot for pair $pair $half ($name)"
  }}
  lassign $slot - - x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}}

# The rows that the halos cut end half a row inside a partition's north and south halo, where the
# spine straps still reach the outermost rail left beside it.
foreach name $partitions {{
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst {halo_dbu} {partition_halo_y_dbu} {halo_dbu} {partition_halo_y_dbu}
}}
foreach name $srams {{
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst {halo_dbu} {halo_dbu} {halo_dbu} {halo_dbu}
}}

# SPINE CHANNELS
# The cache column blocks M1 to M4, so the spine's east-west traffic crosses it in the street
# between the pairs. The rows of the spine channels far above or below the street are taken out
# before the taps go in, so that only logic that reaches the street without a long detour stands
# beside the column.
foreach box {{
{strip_closures}
}} {{
  lassign [lmap value $box {{expr {{round($value * $dbu)}}}}] x1 y1 x2 y2
  foreach row [$block getRows] {{
    set bounds [$row getBBox]
    if {{[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2}} {{
      continue
    }}
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set left [$bounds xMin]
    set right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set count [expr {{($x1 - $left) / $step}}]
    if {{$count > 0}} {{
      odb::dbRow_create $block ${{name}}_west $site $left $y $orient HORIZONTAL $count $step
    }}
    set start [expr {{$left + (($x2 - $left + $step - 1) / $step) * $step}}]
    set count [expr {{($right - $start) / $step}}]
    if {{$count > 0}} {{
      odb::dbRow_create $block ${{name}}_east $site $start $y $orient HORIZONTAL $count $step
    }}
  }}
}}

# PIN TRACKS
# A top pin takes an M5 or M4 track that no other pin holds and that keeps clear of the top's
# M5 supply straps, which repeat every {strap_pitch} um.
proc strap_clear {{x}} {{
  set phase [expr {{fmod($x - {strap_start}, {strap_pitch})}}]
  if {{$phase < 0}} {{
    set phase [expr {{$phase + {strap_pitch}}}]
  }}
  return [expr {{$phase >= {strap_band}}}]
}}

proc take_track {{edge position}} {{
  global taken
  set track [expr {{round(($position - {track_offset}) / {track_pitch})}}]
  for {{set step 0}} {{$step < 64}} {{incr step}} {{
    foreach candidate [list [expr {{$track + $step}}] [expr {{$track - $step}}]] {{
      set x [expr {{$candidate * {track_pitch} + {track_offset}}}]
      if {{[info exists taken($edge,$candidate)]}} {{
        continue
      }}
      if {{($edge eq "north" || $edge eq "south") && ![strap_clear $x]}} {{
        continue
      }}
      set taken($edge,$candidate) 1
      return $x
    }}
  }}
  error "no free track near $position on the $edge edge"
}}

proc place_port {{port edge position}} {{
  set along [take_track $edge $position]
  switch $edge {{
    north {{place_pin -pin_name $port -layer M5 -location [list $along $::die_y2] -pin_size {{0.024 {pin_depth}}}}}
    south {{place_pin -pin_name $port -layer M5 -location [list $along 0] -pin_size {{0.024 {pin_depth}}}}}
    west  {{place_pin -pin_name $port -layer M4 -location [list 0 $along] -pin_size {{{pin_depth} 0.024}}}}
    east  {{place_pin -pin_name $port -layer M4 -location [list $::die_x2 $along] -pin_size {{{pin_depth} 0.024}}}}
  }}
}}

# PARTITION PINS
# Every top port wired straight to a partition pin is placed in line with it: the dispatch and
# operand ports on M5 above or below it, and the ring ports on M4 at its height.
set off_grid 0
foreach name $partitions {{
  set inst [$block findInst $name]
  set middle [expr {{([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}}]
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net eq "NULL" || [$net getSigType] ne "SIGNAL"}} {{
      continue
    }}
    set pin [$iterm getBBox]
    set x [expr {{([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}}]
    set y [expr {{([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}}]
    foreach bterm [$net getBTerms] {{
      set port [$bterm getName]
      if {{[string match subcore* $port]}} {{
        set track [expr {{($x - {track_offset}) / {track_pitch}}}]
        if {{abs($track - round($track)) > 1e-3}} {{
          puts "$name/[[$iterm getMTerm] getName] is off the M5 grid at $x"
          incr off_grid
        }}
        place_port $port [expr {{$y > $middle ? "north" : "south"}}] $x
      }} elseif {{[string match ring_in_* $port]}} {{
        place_port $port west $y
      }} elseif {{[string match ring_out_* $port]}} {{
        place_port $port east $y
      }}
    }}
  }}
}}
if {{$off_grid > 0}} {{
  error "$off_grid partition pins are off the top's M5 grid"
}}

# SPINE PINS
# Clocks, resets and scan enter north in the middle of the spine; the L1 port leaves south below
# the cache.
proc place_band {{patterns edge start pitch}} {{
  set position $start
  foreach pattern $patterns {{
    set names {{}}
    foreach port [get_ports $pattern] {{
      lappend names [get_full_name $port]
    }}
    foreach port [lsort -dictionary $names] {{
      place_port $port $edge $position
      set position [expr {{$position + $pitch}}]
    }}
  }}
}}
place_band {{core_clk ring_clk core_rst_n ring_rst_n scan_en scan_in* scan_out*}} north {control_start} {control_pitch}
place_band {{mem_request_* mem_response_*}} south {memory_start} {memory_pitch}

set unplaced 0
foreach bterm [$block getBTerms] {{
  if {{[$bterm getFirstPinPlacementStatus] eq "NONE"}} {{
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }}
}}
if {{$unplaced > 0}} {{
  error "$unplaced top ports have no place in the floorplan"
}}
"""


TCL_ROUTING = """\
# Over the partitions and the cache column M6 is the only horizontal signal layer, and the outer
# partitions' spill buses cross the inner ones on it. M6 and M7 hold no cell pins, so they keep
# more of their tracks than the layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
"""


TCL_PDN = """\
# SUPPLIES
add_global_connection -net VDD -inst_pattern {{.*}} -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -inst_pattern {{.*}} -pin_pattern {{^VSS$}} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH AND SPINE
# M1 and M2 rails and M5 straps serve the rows of the spine and channels; M8 and M9 span the die.
define_pdn_grid -name top -voltage_domains CORE -pins {{M9}}
add_pdn_stripe -grid top -layer M1 -width {rail} -pitch {rail_pitch} -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width {rail} -pitch {rail_pitch} -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width {m5[width]} -spacing {m5[spacing]} -pitch {m5[pitch]} -offset {m5[offset]}
add_pdn_stripe -grid top -layer M8 -width {m8[width]} -spacing {m8[spacing]} -pitch {m8[pitch]} -offset {m8[offset]}
add_pdn_stripe -grid top -layer M9 -width {m9[width]} -spacing {m9[spacing]} -pitch {m9[pitch]} -offset {m9[offset]}
add_pdn_connect -grid top -layers {{M1 M2}}
add_pdn_connect -grid top -layers {{M2 M5}}
# Default cut arrays break the V6 and V8 spacing, so the stacks get explicit cut pitches.
# A stack as tall as the M8 strap cuts every M6 track under it at each M5 strap, and M6 is the only
# horizontal signal layer over the partitions and the cache column, so the stacks are kept to {stack_rows}
# cut rows.
add_pdn_connect -grid top -layers {{M5 M8}} -cut_pitch {{{stack_cut}}} -max_rows {stack_rows}
add_pdn_connect -grid top -layers {{M8 M9}} -cut_pitch {{{top_cut}}}

# PARTITIONS
# The partition's M5 straps are its supply pins; every M8 strap drops a stack onto each of them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {partition} -halo {{0 0 0 0}}
add_pdn_connect -grid partition -layers {{M5 M8}} -cut_pitch {{{stack_cut}}} -max_rows {stack_rows}

# SPILL CACHE
define_pdn_grid -name cache -voltage_domains CORE -macro -cells {sram} -halo {{{halo} {halo} {halo} {halo}}}
add_pdn_connect -grid cache -layers {{M4 M5}}
"""


def render(layout):
    _, _, die_x2, die_y2 = layout["die"]
    spine_west, spine_east = layout["spine"]

    partition_slots = "\n".join(f"  {{{x} {y} {orient}}}" for x, y, orient in layout["partitions"])
    sram_slots = "\n".join(f"  {{{pair} {half} {x} {y} {orient}}}" for pair, half, x, y, orient in layout["srams"])

    # The L1 port takes every free track below the cache channel, where its wires can run north
    # between the SRAM pin rows.
    memory_ports = 1 + 1 + 1 + 32 + 256 + 1 + 1 + 256
    column_x1, _, column_x2, _ = layout["cache_column"]
    straps = SPINE_STRAPS
    clearance = MIN_SPACING + 0.012
    strap_start = straps["offset"] - clearance
    strap_band = 2 * straps["width"] + straps["spacing"] + 2 * clearance
    free_share = 1 - strap_band / straps["pitch"]
    memory_start = (column_x1 + column_x2 - memory_ports * MEMORY_PIN_PITCH / free_share) / 2
    control_ports = 4 + 1 + 5 + 5
    control_start = (spine_west + spine_east - control_ports * CONTROL_PIN_PITCH) / 2

    street_south, street_north = layout["street"]
    cache_x1, _, cache_x2, _ = layout["cache_column"]
    strips = ((spine_west, cache_x1), (cache_x2, spine_east))
    strip_closures = "\n".join(
        f"  {{{x1} {y1} {x2} {y2}}}"
        for x1, x2 in strips
        for y1, y2 in ((0.0, round(street_south - STRIP_REACH, 4)), (round(street_north + STRIP_REACH, 4), die_y2)))

    floorplan = TCL_FLOORPLAN.format(
        die_x2=die_x2, die_y2=die_y2, partition=PARTITION, sram=CACHE_SRAM,
        partition_slots=partition_slots, sram_slots=sram_slots, strip_closures=strip_closures, halo_dbu=round(MACRO_HALO * 1000),
        partition_halo_y_dbu=round(PARTITION_HALO_Y * 1000),
        strap_start=round(strap_start, 4), strap_pitch=straps["pitch"], strap_band=round(strap_band, 4),
        track_offset=TRACK_OFFSET, track_pitch=TRACK_PITCH,
        pin_depth=PIN_DEPTH, control_start=round(control_start, 3), control_pitch=CONTROL_PIN_PITCH,
        memory_start=round(memory_start, 3), memory_pitch=MEMORY_PIN_PITCH)

    routing = TCL_ROUTING

    # M8 offsets count from the core's edge to a strap's centre line.
    _, partition_y, _ = layout["partitions"][0]
    strap_middle = partition_y + layout["partition_size"][1] / 2
    first_centre = strap_middle - (MESH_M8["width"] + MESH_M8["spacing"]) / 2
    mesh_m8 = dict(MESH_M8, offset=round((first_centre - layout["core"][1]) % MESH_M8["pitch"], 4))

    pdn = TCL_PDN.format(
        rail=RAIL_WIDTH, rail_pitch=2 * ROW_HEIGHT, m5=SPINE_STRAPS, m8=mesh_m8, m9=MESH_M9,
        stack_cut=STACK_CUT_PITCH, stack_rows=STACK_ROWS, top_cut=TOP_CUT_PITCH, partition=PARTITION, sram=CACHE_SRAM,
        halo=MACRO_HALO)

    outline = ("export DIE_AREA  = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*layout["die"])
               + "export CORE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*layout["core"]))
    header = "# Generated by flow/cedaredge_rf/floorplan.py from the partition's abstract\n"
    return {"outline.mk": header + outline, "floorplan.tcl": header + floorplan,
            "routing.tcl": header + routing, "pdn.tcl": header + pdn}


def cell_area(reports):
    # The top's own cells, from the synthesis report, for the printout only.
    path = Path(reports) / "synth_stat.txt"
    if not path.exists():
        return None
    chip = re.findall(r"Chip area for module '\\cedaredge_rf': ([\d.]+)", path.read_text())
    return float(chip[-1]) if chip else None


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for outline.mk and the floorplan hooks")
    parser.add_argument("--reports", help="ORFS reports folder of the synthesis")
    parser.add_argument("--partition-lef", default=str(PARTITION_LEF))
    parser.add_argument("--sram-lef", default=str(CACHE_SRAM_LEF))
    parser.add_argument("--unchanged-exit", type=int, default=0)
    args = parser.parse_args()

    layout = plan(args.partition_lef, args.sram_lef)
    widths = channels(layout)
    for name, width in widths.items():
        if width > CHANNEL_LIMIT + 1e-6 or width < 0:
            sys.exit(f"floorplan: channel {name} is {width:.3f} um")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    changed = False
    for name, text in render(layout).items():
        changed |= write_if_changed(out / name, text)

    _, _, width, height = layout["die"]
    print(f"floorplan: die {width:.3f} x {height:.3f} um, channels "
          + ", ".join(f"{name} {value:.3f}" for name, value in widths.items())
          + f" ({'new' if changed else 'unchanged'})")
    area = cell_area(args.reports) if args.reports else None
    if area is not None:
        macros = 4 * math.prod(layout["partition_size"]) + 4 * math.prod(layout["sram_size"])
        print(f"floorplan: synthesized area {area:.1f} um2, macros {macros:.1f} um2 of "
              f"{width * height:.1f} um2 of die")
    return 0 if changed else args.unchanged_exit


if __name__ == "__main__":
    sys.exit(main())

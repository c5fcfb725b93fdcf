# Timing repair on the routed database with extracted parasitics, then a new detailed route. run_flow.sh runs
# it as target eco between the detailed route and fill, first with ROUTE_ECO_EXTRACT_ONLY = 1 for the
# extraction and then for the rest, and it rewrites 5_2_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] allow_congestion.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction, read for each corner, so that the fast corner's hold sees the routed wires too. It runs in a
# session of its own, because extract_parasitics changes the router's patch shapes on the wires in memory,
# and the wires that the ECO keeps must reach the detailed route as they were routed.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
if {[info exists ::env(ROUTE_ECO_EXTRACT_ONLY)] && $::env(ROUTE_ECO_EXTRACT_ONLY)} {
  eco_extract $spef
  puts ROUTE-ECO-EXTRACTED
  exit
}
eco_read_spef $spef

proc eco_summary {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}
eco_summary before

# Each net's connections and each instance's master and place before the repair.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[eco_signal_net $net]} {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}

# REPAIR
# The flow's stages each set the barred cells themselves, and a session of its own does not.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
# Every net is routed again after the repair, so the design rules are repaired with a margin for the
# new wires: run rcg's sign-off found 19 pins over the slew limit at SS after a repair without one.
repair_design -slew_margin 20 -cap_margin 20
# Sign-off read run rbg's worst setup 16.8 ps below this session's own extraction (-34.7 against -17.9 ps
# at SS), so setup is repaired with 20 ps beyond the flow's margin.
repair_timing -setup -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 20}] -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal

# LEGALIZATION
# Only new and resized cells may move, so the rest keep their wires.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
global_connect
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# TOUCHED NETS
# A net is touched when its connections changed or when one of its cells is new, resized or moved. The nets of
# the cells beside such a cell are touched too: the first route of this kind stopped on DRT-1231, because a new
# hold buffer beside a kept scan flop took the access points of its scan-enable pin.
set ::touched [dict create]
proc eco_touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [eco_signal_net $net]} {
      dict set ::touched [$net getName] $net
    }
  }
}
set margin_x [ord::microns_to_dbu 0.216]
set margin_y [ord::microns_to_dbu 0.27]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  eco_touch_inst $inst
  set box [$inst getBBox]
  lappend changed [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set bin [ord::microns_to_dbu 5.4]
set bins [dict create]
foreach box $changed {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  if {![dict exists $bins $key]} continue
  foreach other [dict get $bins $key] {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      eco_touch_inst $inst
      incr neighbours
      break
    }
  }
}
foreach net [$block getNets] {
  if {![eco_signal_net $net]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set touched $name $net
  }
}
utl::info FLW 960 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells,\
  $neighbours cells beside changed ones, [dict size $touched] touched nets."

# WIRES
# With ROUTE_ECO_KEEP_WIRES = 1 the touched nets lose their wires before the incremental global route, which
# then guides them, and every other net keeps its wires and loses its guides, because the detailed router lays
# track-assignment wires along every guide and would give a kept net a second route. On run rcf's route that
# left 9,057 violations and broken timing (3,197 new hold buffers, most of the violations in the street), so by
# default every signal wire is destroyed after the incremental global route and the detailed route lays every
# net again on the guides.
set keep_wires [expr {[info exists ::env(ROUTE_ECO_KEEP_WIRES)] && $::env(ROUTE_ECO_KEEP_WIRES)}]
set cleared 0
if {$keep_wires} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
global_route -end_incremental
set kept 0
foreach net [$block getNets] {
  if {![eco_signal_net $net]} continue
  if {$keep_wires} {
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 961 "ECO: $kept nets keep their wires, $cleared nets lose theirs."

# DETAILED ROUTE
# ROUTE_ECO_END_ITERATION, where a level sets it, caps this route apart from the stage's own, which
# then only has to give the ECO's extraction its wires.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_ECO_END_ITERATION)] && $::env(ROUTE_ECO_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_ECO_END_ITERATION)
} elseif {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# RESULT
# The database is written before the extraction, which drops the router's patch shapes.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_extract $spef
eco_read_spef $spef
eco_summary after

puts ROUTE-ECO-DONE

# Timing repair on the routed database with extracted parasitics, then a new detailed route.
# run_flow.sh runs it as target eco between the detailed route and fill, and it rewrites 5_2_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] allow_congestion.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction, read for each corner, so that the fast corner's hold sees the routed wires too.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract $spef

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
repair_design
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
# A net is touched when its connections changed or when one of its cells is new, resized or moved.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [eco_signal_net $net]} {
      dict set touched [$net getName] $net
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
  [dict size $touched] touched nets."
global_route -end_incremental

# WIRES
# With ROUTE_ECO_KEEP_WIRES = 1 only the touched nets lose their wires and guides stay on them alone,
# since the detailed router lays track-assignment wires along every guide and would give each kept
# net a second route. On run rbg's route that still reported 1.28 million violations a third of the
# way through the first pass and crashed on broken nets at its end, so by default every signal wire
# is destroyed and the detailed route lays every net afresh on the kept guides.
set keep_wires [expr {[info exists ::env(ROUTE_ECO_KEEP_WIRES)] && $::env(ROUTE_ECO_KEEP_WIRES)}]
set cleared 0
foreach net [$block getNets] {
  if {![eco_signal_net $net]} continue
  if {$keep_wires && ![dict exists $touched [$net getName]]} {
    $net clearGuides
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 961 "ECO: wires destroyed on $cleared nets."

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# RESULT
# The database is written before the extraction, which drops the router's patch shapes.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_extract $spef
eco_summary after

puts ROUTE-ECO-DONE

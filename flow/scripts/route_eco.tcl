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
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_summary {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}
eco_summary before

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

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
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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

utl::info FLW 960 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells."
global_route -end_incremental

# With only the touched nets cleared, the detailed route reported millions of violations in its first
# pass on the routed partition. Every signal wire is therefore destroyed and the guides are kept, so
# that the detailed route lays every net afresh.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# RESULT
# The estimate of the new wires is replaced by a second extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_summary after

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

puts ROUTE-ECO-DONE

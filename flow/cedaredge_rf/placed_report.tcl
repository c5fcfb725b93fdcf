# LOAD
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)

# ENDPOINT CLASSES
# The top's own logic ends at its registers and cache SRAMs; the other classes are the ports of
# the top and the pins of the partitions, which carry the partition's budgets.
set block [ord::get_db_block]
set own {}
set partition_pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "rf_partition"} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      lappend partition_pins $pin
    }
  }
}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "rf_partition"} {
    lappend own $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "direction == input"] {
  lappend own $pin
}

proc worst {delay corner endpoints} {
  set paths [find_timing_paths -to $endpoints -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set summary [open $reports/placed_timing.txt w]
foreach corner {slow fast} {
  puts $summary "corner $corner"
  foreach delay {max min} check {setup hold} {
    set wns [sta::worst_slack -corner $corner -$delay]
    set tns [sta::total_negative_slack -corner $corner -$delay]
    puts $summary "  $check wns [format %.1f $wns] tns [format %.1f $tns]"
  }
  puts $summary "  setup own registers and cache [worst max $corner $own]"
  puts $summary "  setup partition pins [worst max $corner $partition_pins]"
  puts $summary "  setup top outputs [worst max $corner [all_outputs]]"
  puts $summary "  hold own registers and cache [worst min $corner $own]"
}
close $summary
puts [exec cat $reports/placed_timing.txt]

# WORST PATHS
report_checks -path_delay max -corner slow -to $own -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/placed_own_paths_slow.txt
report_checks -path_delay max -corner slow -to $partition_pins -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/placed_partition_paths_slow.txt
report_checks -path_delay max -corner slow -to [all_outputs] -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/placed_output_paths_slow.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $reports/placed_hold_fast.txt
report_design_area

# CONGESTION
# A trial global route with the spine's layer limits shows the overflow before the tree is built.
source $::env(TOP_FLOORPLAN)/routing.tcl
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/placed_congestion.rpt -verbose

# PICTURE AND DEF
write_def $reports/3_place.def
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $outline -resolution 0.4 $::env(TOP_IMAGE)

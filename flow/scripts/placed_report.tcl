# The committed SDC is read, not the copy that ORFS rewrites at each stage.
source $::env(SCRIPTS_DIR)/util.tcl
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "3_place.odb"}]
set report_dir $::env(REPORTS_DIR)/placed
file mkdir $report_dir

# CONGESTION
# A few rip-up rounds (REPORT_ROUTE_ROUNDS, 3 by default) show where the overflow stands; the
# flow's own global route runs them all, with the stage's settings and SRAM routing view. This
# session loads no timing.
if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set rounds [expr {[info exists ::env(REPORT_ROUTE_ROUNDS)] ? $::env(REPORT_ROUTE_ROUNDS) : 3}]
  global_route -congestion_iterations $rounds -congestion_report_file $report_dir/congestion.rpt \
    -allow_congestion -verbose
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$odb
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
# Worst slack of each corner, and the total negative slack over every endpoint's worst path.
proc corner_slack {corner side} {
  set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
  set total 0.0
  set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}
foreach corner $::env(CORNERS) {
  lassign [corner_slack $corner max] setup_wns setup_tns setup_count
  lassign [corner_slack $corner min] hold_wns hold_tns hold_count
  puts [format "SUMMARY %s setup_wns %.1f setup_tns %.1f failing %d hold_wns %.1f hold_tns %.1f failing %d" \
    $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
}
report_design_area

# PATH GROUPS
# Paths are bucketed by start and end register, with bit indices and the mapped cell suffix
# taken off the names, so that each bucket names one RTL register pair.
proc register_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc path_table {name paths} {
  global report_dir
  set buckets {}
  foreach path $paths {
    set key [list [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set stages [expr {[llength [get_property $path points]] / 2}]
    if {![dict exists $buckets $key]} {
      dict set buckets $key [list $slack 0 $stages]
    }
    lassign [dict get $buckets $key] worst count deepest
    dict set buckets $key [list [expr {min($worst, $slack)}] [incr count] [expr {max($deepest, $stages)}]]
  }
  set rows {}
  dict for {key value} $buckets {
    lappend rows [concat $value $key]
  }
  set file [open $report_dir/$name.txt w]
  puts $file [format "%9s %6s %6s  %s -> %s" slack_ps paths stages start end]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack count stages start end
    puts $file [format "%9.1f %6d %6d  %s -> %s" $slack $count $stages $start $end]
  }
  close $file
  puts "PATHS $name: [llength $paths] endpoints, [dict size $buckets] register pairs"
}

# Every endpoint within 300 ps of the worst, and apart from that the register to register
# paths, which the ports' budgets do not hide.
set worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
path_table paths_slow [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                         -endpoint_path_count 1 -slack_max [expr {$worst + 300}]]
set registers [all_registers]
set internal [find_timing_paths -path_delay max -scenes slow -from $registers -to $registers \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
set internal_worst [get_property [lindex $internal 0] slack]
path_table registers_slow [find_timing_paths -path_delay max -scenes slow -from $registers -to $registers \
                             -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$internal_worst + 150}]]
report_checks -path_delay max -scenes slow -from $registers -to $registers -group_path_count 3 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/worst_register_slow.txt

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} > $report_dir/worst_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $report_dir/worst_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/worst_hold_slow.txt


# SRAM CLOCK PINS
# Each detached macro clock pin joins the leaf net of its former clock net's tree whose driver is
# nearest to the pin. The walk passes only buffers, which the tree is built of; clock gates and
# registers end it. A level that defines the procedure sram_clock_connect (ITERM ROOT LEAVES)
# connects its pins itself instead.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|HB)} [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          incr buffers
        }
      }
    }
    if {!$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::detached_sram_clocks {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 951 "Clock net $net_name of [[$iterm getInst] getName] is gone after the tree."
  }
  if {[llength [info procs sram_clock_connect]]} {
    sram_clock_connect $iterm $root [clock_leaf_nets $root]
    continue
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best $root
  set best_distance inf
  foreach leaf [clock_leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 952 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver."
}

# REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists once the tree is
# built, so the constraints are read again before the repair that the stage skipped. SDC_FILE is
# unset by now, hence BLOCK_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set shared_hook [file join [file dirname [file dirname [info script]]] scripts post_cts.tcl]
set ::corners {slow fast}
set tolerance 10.0            ;# ps at the slow corner
set driver_cell BUFx24_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_R

# PARTITION CLOCK LATENCY
# The latency inside a partition, from its clock pin to its registers, is the insertion delay of its
# Liberty view (max_clock_tree_path, rising). A view written before the partition has a tree gives a
# min_clock_tree_path of 0 and a max that is no tree's, so PARTITION_CLOCK_LATENCY (ps at the slow
# and the fast corner) stands in for it, or else 0.
proc view_latency {library pin} {
  if {[info exists ::view_latencies($library,$pin)]} {
    return $::view_latencies($library,$pin)
  }
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 960 "No pin $pin in $library."
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
  foreach side {min max} {
    if {![regexp "${side}$pattern" $body -> value($side)]} {
      utl::error FLW 961 "No ${side}_clock_tree_path on $pin in $library."
    }
  }
  set ::view_latencies($library,$pin) [expr {$value(min) > 0 ? $value(max) : ""}]
  return $::view_latencies($library,$pin)
}

proc partition_latency {pin corner} {
  if {[llength $::env(PARTITION_CLOCK_LATENCY)] == 2} {
    return [lindex $::env(PARTITION_CLOCK_LATENCY) [lsearch $::corners $corner]]
  }
  set latency [view_latency $::env(PARTITION_[string toupper $corner]_LIB) $pin]
  return [expr {$latency eq "" ? 0.0 : $latency}]
}

# ARRIVALS
# Times in ps, midway between early and late, as the port budgets count them.
proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pin $pin] vertices] 0] rise 1]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# The mean over every register is kept until the next forget_means, since each call walks the
# whole tree. A partition pin that moves up loads the trunk, so the mean is taken again after each
# move.
proc register_mean {clock corner} {
  if {![info exists ::register_means($clock,$corner)]} {
    lassign [::clock_arrival::measure $clock] - - means
    dict for {name value} $means {
      set ::register_means($clock,$name) [expr {$value * 1e12}]
    }
  }
  return $::register_means($clock,$corner)
}

proc forget_means {} {
  array unset ::register_means
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rf_partition"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set name [$iterm getName]
      if {[sta::is_clock [get_pin $name]]} {
        lappend pins $name
      }
    }
  }
  return $pins
}

proc clock_of {pin} {
  sta::worst_slack_cmd max
  return [lindex [dict keys [::clock_arrival::at_vertex [lindex [[get_pin $pin] vertices] 0] rise 1]] 0]
}

proc pin_error {pin corner} {
  set clock [clock_of $pin]
  set local [lindex [split $pin /] end]
  return [expr {[pin_arrival $pin $clock $corner] + [partition_latency $local $corner] \
                  - [register_mean $clock $corner]}]
}

proc report_partition_clocks {title} {
  forget_means
  puts "PARTITION CLOCKS $title"
  puts [format "%-28s %-9s %9s %9s %9s %9s" pin clock corner arrival latency error]
  foreach pin [partition_clock_pins] {
    set clock [clock_of $pin]
    set local [lindex [split $pin /] end]
    foreach corner $::corners {
      puts [format "%-28s %-9s %9s %9.1f %9.1f %9.1f" $pin $clock $corner [pin_arrival $pin $clock $corner] \
              [partition_latency $local $corner] [pin_error $pin $corner]]
    }
  }
  foreach clock [lsort [dict keys [::clock_arrival::latencies [::clock_arrival::macros]]]] {
    foreach corner $::corners {
      puts [format "registers %-9s %-5s mean %.1f ps" $clock $corner [register_mean $clock $corner]]
    }
  }
}

# CLOCK NETS SPREAD WIDE
# Split before the balance and the repair, so that both see the final leaves (clock_leaves.tcl).
# On trial ctsc's tree, by placement estimate, the split took the clock pins over 60 ps at TT from
# 26 (worst 137.7 ps) to none (worst 57.1 ps) with 129 driver copies on 72 nets, and moved the worst
# hold at FF from -36.4 to -104.0 ps (TNS -2.79 to -4.37 ns, 564 to 428 endpoints), which the
# repair after it takes up.
source [file join [file dirname [file dirname [info script]]] scripts clock_leaves.tcl]
set clock_split_span 30.0
split_clock_nets $clock_split_span
detailed_placement

# BALANCE
# Each partition clock pin gets a driver of its own at the pin, so that its load leaves the tree.
# While a pin arrives late, that driver's input moves up its tree one buffer at a time. A pin that
# arrives early gets delay buffers ahead of the driver, one at a time, while each brings it nearer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_partition_clocks "after the tree"

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A tree buffer left without a load goes, and so does its own driver if that then has none.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    utl::info FLW 964 "Removed [$inst getName], which drove nothing."
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $input
  }
}

foreach pin [partition_clock_pins] {
  set iterm [$block findITerm $pin]
  insert_buffer -buffer_cell $driver_cell -load_pins [get_pin $pin] -location [pin_location $iterm] \
    -buffer_name partition_clock_driver
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} {
      set driver_input $input
    }
  }
  estimate_parasitics -placement

  forget_means
  set error [pin_error $pin slow]
  while {$error > $tolerance} {
    set leaf [$driver_input getNet]
    set source [$leaf getFirstOutput]
    if {$source eq "NULL"} break
    set parent ""
    foreach other [[$source getInst] getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set parent [$other getNet]
      }
    }
    if {$parent eq ""} break
    $driver_input disconnect
    $driver_input connect $parent
    remove_unloaded_buffers $leaf
    estimate_parasitics -placement
    forget_means
    set error [pin_error $pin slow]
    utl::info FLW 962 "$pin moved up to [$parent getName], now [format %.1f $error] ps off."
  }

  set inserted 0
  set error [pin_error $pin slow]
  while {$error < -$tolerance && $inserted < 20} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pin [$driver_input getName]] \
      -location [pin_location $driver_input] -buffer_name partition_clock_delay
    estimate_parasitics -placement
    set after [pin_error $pin slow]
    if {abs($after) > abs($error)} {
      remove_buffers [[[[$driver_input getNet] getFirstOutput] getInst] getName]
      estimate_parasitics -placement
      break
    }
    set error $after
    incr inserted
  }
  if {$inserted} {
    utl::info FLW 963 "$pin delayed by $inserted buffers, now [format %.1f $error] ps off."
  }
}
report_partition_clocks "balanced"

# A leaf that also drove a partition's clock pin was left whole by the first split, which takes no
# net with a block on it. Once the pin has its driver of its own the leaf is split too: in trial tsc
# (placed views) clknet_leaf_3_ring_clk kept 28 of the ring node's registers over 185 x 10 um, and
# their clock pins reached 192 ps of slew at SS at global route.
split_clock_nets $clock_split_span
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_partition_clocks "split again"

# SRAM CLOCK PINS
# In run trg the shared hook joined g_pair[1].u_high to the nearest leaf, one that feeds clock gates,
# and it clocked at 601 ps at SS against 909 ps at the registers (hold -44.3 ps on its read data into
# the evict queue). Trial fix (branch trial-fix) joined the pins to the nearest leaf that drives
# registers: SS hold went to -5.9 ps, but one pin landed 48.2 um from that leaf's driver and the
# clock slew of the leaf's registers rose. Each pin now gets a driver of its own (sram_clocks.tcl).
source [file join [file dirname [file dirname [info script]]] scripts sram_clocks.tcl]

# SHARED TREE REPAIR
source $shared_hook
report_partition_clocks "after repair"

# DESIGN RULES
# Timing repair builds the scan enable's buffer tree again for setup alone, and nothing repaired its
# slew after that: in run tgrp 1,286 pins were over the slew limit at SS after routing, worst
# 1.28 ns on the ring node's scan enables, behind BUFx24 branches of up to 154 loads fed by BUFx2.
# The design rules are repaired here with a margin for the routed wires, and hold again after it.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_partition_clocks "after design rules"

# SCAN_CHAINS gives each clock and its chain count ("core_clk:8 ring_clk:1"), numbered in that
# order on scan_in and scan_out. With SCAN_CHAIN_FROM = scan_out, as at the top, the RTL already
# runs scan_in[c] through the partitions' chains, and the level's own flops go between that chain's
# end and scan_out[c].
set block [ord::get_db_block]
set ::scan_band_height [$block micronsToDbu 5.4]
set chain_from [expr {[info exists ::env(SCAN_CHAIN_FROM)] ? $::env(SCAN_CHAIN_FROM) : "scan_in"}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_single_input {inst} {
  set inputs [lsearch -all -inline -not [lmap t [$inst getITerms] {
    expr {[$t isInputSignal] ? $t : ""}}] ""]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The pin that scan_out[c] takes its value from: the port itself, or the input of its buffer.
proc scan_chain_sink {port} {
  set net [$port getNet]
  set driver [scan_driver $net]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [scan_single_input $inst]
    }
  }
  return $port
}

# Clock port behind a flop, through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [scan_single_input $inst]
      if {$iterm eq "NULL"} {
        return ""
      }
    }
  }
  return ""
}

# Flops whose D is reached from this flop's QN through at most three gates.
proc scan_followers {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } elseif {![[$load getMaster] isSequential]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [scan_clock_root [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $flops ""]} {
  utl::error FLW 910 "[llength [dict get $flops {}]] scan flops have no clock port behind them."
}

# SYNCHRONIZER PAIRS
# A first stage is always followed by its own second stage, so it feeds that flop alone and
# never ends a chain.
set follower {}
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set next [scan_followers $inst]
    if {[llength $next] != 1} {
      utl::error FLW 911 "Synchronizer stage [$inst getName] feeds [llength $next] flops."
    }
    dict set follower $inst [lindex $next 0]
    lappend second_stages [lindex $next 0]
  }
}

# SCAN ENABLE
# After port buffering the flops take the enable behind the port's buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set scan_enable [$iterm getNet]
    }
  }
}

# CHAINS
# Each clock's flops are taken gate by gate, the flops behind one clock gate (or on the free tree)
# together, since a shift between branches of the tree misses hold by the branches' skew and its
# derate. The groups follow a serpentine over bands of the core by their centres, as do the flops
# inside a group, and the order is cut into equal lengths. SDFH has only QN, so every stage
# inverts the shifted data.
proc scan_place_key {x y} {
  set band [expr {int($y / $::scan_band_height)}]
  return [list $band [expr {$band % 2 ? -int($x) : int($x)}]]
}

set chain 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $flops $clock]} {
    utl::error FLW 912 "No scan flops on clock $clock."
  }
  set groups {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $second_stages} continue
    lassign [$inst getLocation] x y
    set members [expr {[dict exists $follower $inst] ? [list $inst [dict get $follower $inst]] : [list $inst]}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list {*}[scan_place_key $x $y] $x $y $members]
  }
  set ranked {}
  dict for {name units} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 2}]] / [llength $units]}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 3}]] / [llength $units]}]
    set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
    lappend ranked [list {*}[scan_place_key $x $y] [lmap unit $units {lindex $unit 4}]]
  }
  set order [concat {*}[lmap group [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $group 2}]]
  set total [llength [concat {*}$order]]
  set placed 0
  for {set part 0} {$part < $count} {incr part; incr chain} {
    set limit [expr {($part + 1) * $total / $count}]
    set members {}
    while {[llength $order] && $placed < $limit} {
      set unit [lindex $order 0]
      set order [lrange $order 1 end]
      lappend members {*}$unit
      incr placed [llength $unit]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$chain_from eq "scan_out"} {
      set sink [scan_chain_sink $port]
      set previous [$sink getNet]
      if {$previous eq "NULL" || [scan_driver $previous] eq "NULL"} {
        utl::error FLW 914 "scan_out\[$chain\] is not driven by a partition chain."
      }
    } else {
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    foreach inst $members {
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }

    if {$chain_from eq "scan_out"} {
      $sink disconnect
      $sink connect $previous
    } else {
      # scan_out is tied low in the RTL, so a tie cell left with no load goes.
      set tied [$port getNet]
      $port disconnect
      if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set iterms [$tied getITerms]
        if {[llength $iterms] == 1 && [string match TIELO* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
          odb::dbInst_destroy [[lindex $iterms 0] getInst]
          odb::dbNet_destroy $tied
        }
      }
      $port connect $previous
    }
    utl::info FLW 913 "Chain $chain on $clock: [llength $members] flops in [dict size $groups] clock groups."
  }
}

# The RTL already runs scan_in[c] through the partitions' chains to scan_out[c]. This inserts the
# top's own SDFH flops between the last partition chain of each clock and scan_out[c], ordered by
# their global placement. SCAN_CHAINS lists each clock with its chain count, numbered in that
# order on scan_out. It runs after global placement, so a port may already have its buffer.
set block [ord::get_db_block]
set band_height [$block micronsToDbu 5.4]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Clock port behind a flop, through buffers, inverters and clock gates.
proc clock_root {iterm} {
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
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [single_input $inst]
      if {$iterm eq "NULL"} {
        return ""
      }
    }
  }
  return ""
}

# Flops whose D is reached from this flop's QN through at most three gates.
proc followers {inst} {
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

# The pin that scan_out[c] takes its value from: the port itself, or the input of its port buffer.
proc chain_sink {port} {
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] ne "BLOCK" && [single_input $inst] ne "NULL"} {
      return [single_input $inst]
    }
  }
  return $port
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $flops ""]} {
  utl::error FLW 930 "[llength [dict get $flops {}]] scan flops of the top have no clock port behind them."
}

# SYNCHRONIZER PAIRS
# A first stage is followed by its own second stage, so it never ends a chain.
set follower {}
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set next [followers $inst]
    if {[llength $next] != 1} {
      utl::error FLW 931 "Synchronizer stage [$inst getName] feeds [llength $next] flops."
    }
    dict set follower $inst [lindex $next 0]
    lappend second_stages [lindex $next 0]
  }
}

# SCAN ENABLE
# After port buffering, the flops take the enable behind the buffer, as the partitions do.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getType] ne "BLOCK"} {
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set scan_enable [$iterm getNet]
    }
  }
}

# CHAINS
set chain 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $flops $clock]} {
    utl::error FLW 932 "No scan flops of the top on clock $clock."
  }
  set units {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $second_stages} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    set members [expr {[dict exists $follower $inst] ? [list $inst [dict get $follower $inst]] : [list $inst]}]
    lappend units [list $band $key $members]
  }
  set order [lmap unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {lindex $unit 2}]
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

    set sink [chain_sink [$block findBTerm "scan_out\[$chain\]"]]
    set previous [$sink getNet]
    if {$previous eq "NULL" || [net_driver $previous] eq "NULL"} {
      utl::error FLW 933 "scan_out\[$chain\] is not driven by a partition chain."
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
    $sink disconnect
    $sink connect $previous
    utl::info FLW 934 "Top chain $chain on $clock: [llength $members] flops after the partitions."
  }
}

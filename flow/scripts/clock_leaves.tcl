# CLOCK NET SPLITTING
# The tree builder leaves some clock nets spread wide: in trial ctsc one buffer of the L1 port's
# request branch drove 16 registers over 17 x 64 um and another 13 over 64 x 133 um, since a branch
# of 28 sinks is not clustered, leaves of the evict queue's gated branches spanned 63 x 9 um, and
# two registers hung on a level of the tree that spans 35 x 147 um. At global route their clock
# pins reached up to 135 ps of slew at TT, against 60 ps.
# A leaf net (a tree buffer driving cells that are not buffers) whose loads span more than
# clock_split_span (um, half perimeter of their locations) is split in two at the median of its
# longer side: a copy of the driver, fed from the driver's own input, takes the upper half, and each
# driver moves to the middle of its half. The halves are split again until each is within the span.
# A net of the tree that drives buffers and cells both, and spans more, hands its cells to a copy of
# its driver, which is then split as a leaf. Every copy stays at its driver's level, so no register
# gains a stage; trunk nets, which drive buffers only, are left as the tree builder made them.

proc clock_split_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

proc clock_split_net {net span depth} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend cells $iterm
      }
    }
  }
  if {[llength $loads] < 2 || [llength [$net getBTerms]] || ![llength $cells] || $depth > 6} {
    return 0
  }
  lassign [clock_split_location $loads] xs ys
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[ord::dbu_to_microns [expr {$width + $height}]] <= $span} {
    return 0
  }
  if {[llength $cells] < [llength $loads]} {
    # A level of the tree with cells on it: the cells go to a copy of their own.
    set lower {}
    set upper $cells
  } else {
    # A leaf: sort the loads along the longer side and cut at the median.
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
      lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set lower [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
    set upper [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  }

  # The copy of the driver, on the driver's input net.
  set master [$inst getMaster]
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
      set input_name [[$iterm getMTerm] getName]
    }
  }
  if {$input_net eq "" || $input_net eq "NULL"} {
    return 0
  }
  set index 0
  while {[$block findInst "[$inst getName]_split$index"] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block $master "[$inst getName]_split$index"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq $input_name} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach iterm $upper {
    $iterm disconnect
    $iterm connect $copy_net
  }
  # Each driver of a leaf goes to the middle of its loads; a driver of a level stays.
  foreach buffer [list $inst $copy] group [list $lower $upper] {
    if {![llength $group]} continue
    lassign [clock_split_location $group] gx gy
    set cx [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2}]
    $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  set copies 1
  if {[llength $lower]} {
    incr copies [clock_split_net $net $span [expr {$depth + 1}]]
  }
  incr copies [clock_split_net $copy_net $span [expr {$depth + 1}]]
  return $copies
}

# Nets of the clock network (as the timer traces it from the clocks, through the clock gates) that a
# buffer drives, whose loads are not blocks: the partitions' clock pins have drivers of their own and
# the SRAM clock pins join the tree after it. In run trg the split took only the tree builder's
# clkbuf_* drivers and left wire16894, a buffer that the builder's clock-net repair put on the L1
# port's write gate, driving registers at 184 ps of slew at TT; every buffer is taken now.
proc split_clock_nets {span} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {!$macro} {
      lappend nets $net
    }
  }
  set split 0
  set copies 0
  foreach net $nets {
    set added [clock_split_net $net $span 0]
    if {$added} {
      incr split
      incr copies $added
    }
  }
  utl::info FLW 970 "Split $split clock nets over $span um with $copies driver copies."
  return $copies
}

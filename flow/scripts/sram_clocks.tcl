# SRAM CLOCK PINS AS SINKS OF THE REGISTER TREE
# The shared hook (post_cts.tcl) calls sram_clock_connect for each SRAM clock pin that pre_cts.tcl
# detached. The pin gets a copy of the driver of the nearest leaf of its tree that drives registers,
# fed from that driver's own input and placed at the pin, so the SRAM clocks at the registers' level
# of the tree and no register's leaf carries the SRAM's wire.
# Joined to the nearest leaf instead, a pin could hang on a leaf of clock gates ahead of the
# registers (the top's run trg: 601 ps against 909 ps at SS), or, once wide nets are split, on a
# copy at an upper level of the tree (the partition at global route: g_bank[2].u_low at 154 ps
# against a register mean of 366 ps at SS) or on a leaf 36.9 um away (g_bank[3].u_high, 141 ps of
# clock slew at SS).
proc sram_clock_connect {iterm root leaves} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set registers 0
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal] && [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    lassign [$driver getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "No leaf of [$root getName] drives registers for [[$iterm getInst] getName]."
  }
  set inst [[$best getFirstOutput] getInst]
  set master [$inst getMaster]
  set input_net "NULL"
  foreach other [$inst getITerms] {
    if {[$other isInputSignal]} {
      set input_net [$other getNet]
      set input_name [[$other getMTerm] getName]
    }
  }
  if {$input_net eq "NULL"} {
    utl::error FLW 966 "The driver [$inst getName] of [$best getName] has no input net."
  }
  set name "sram_clock_driver_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]"
  set copy [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  foreach pin [$copy getITerms] {
    if {[[$pin getMTerm] getName] eq $input_name} {
      $pin connect $input_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $copy setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  utl::info FLW 967 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, a copy of the\
    driver of [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from the pin."
}


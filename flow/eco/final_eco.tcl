# Final ECO of a level, run by flow/eco/run_eco.sh in the flow's variant eco. It reads the finished
# database of the base variant (ECO_SOURCE) with the extraction of its final report, repairs design
# rules, setup and hold there, places the new and resized cells, routes the nets that the repair
# touched while every other net keeps its wires (or, with ECO_KEEP_WIRES at 0, every net again), and
# writes 5_route.odb of the variant, for fill and the final report.
#
# The routed ECO of flow/run_flow.sh repairs before a full new route, which then moves every wire:
# on the top of fb8fab2 it repaired hold to 25 ps and sign-off read -6.1 ps on the same ports. This
# one repairs on the extraction of the wires that sign-off reads; with ECO_KEEP_WIRES at 0 its route
# then lays every net again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# PARASITICS
# Every net is first given the placement's estimate and then its extracted parasitics, so that a
# net the repair makes or changes is estimated from its placement, and every other net keeps the
# extraction. Without the estimate a new net has no wire (EST-0027).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# CONSTRAINTS
# The SDC is read after the parasitics: the port budgets count from the registers' mean clock
# arrival, and read before the extraction that mean is taken on clock nets without wires (on the
# top of fb8fab2 it put the north inputs' hold 7 ps above sign-off's figure). Functional mode holds
# scan_en at 0 here, as sign-off does; the flow's stages leave it free.
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
proc eco_read_mode {mode} {
  if {$mode eq "shift"} {
    set ::scan_shift 1
    read_sdc [file join [file dirname $::env(BLOCK_SDC_FILE)] shift.sdc]
  } else {
    set ::scan_shift 0
    read_sdc $::env(BLOCK_SDC_FILE)
  }
  set_propagated_clock [all_clocks]
}
eco_read_mode func

proc eco_summary {label} {
  puts "FINAL ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}
eco_summary before

# STATE BEFORE THE REPAIR
# Each net's connections and each instance's master and place.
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
# With ECO_KEEP_WIRES at 0 every signal net loses its wires here, before the incremental global
# route starts, and the detailed route lays every net again on the guides of the flow's route where
# its pins did not change. With the other wires kept, the route can stop on a kept pin that has no
# access point left (DRT-1231). The repair times the nets on the extraction, which stays read. Both
# levels set it to 0 (flow/eco/run_eco.sh); the default, 1, keeps the other wires.
if {![eco_env ECO_KEEP_WIRES 1]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[eco_signal_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 972 "Final ECO: every signal net is routed again ($destroyed lose their wires)."
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
# The margins cover the new nets, which are timed on the placement's estimate until they are routed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [eco_env ECO_SETUP_MARGIN 10] -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin [eco_env ECO_HOLD_MARGIN 10] -skip_buffer_removal
# ECO_PORT_HOLD_PORTS names input ports whose paths get ECO_PORT_HOLD_EXTRA ps more hold margin:
# their minimum input delay is lowered by that much for one more hold repair, and the SDC is read
# again after it. On the top these are the inputs into the partitions, whose Liberty view reads
# hold more optimistically than the flat timing of both levels.
set port_patterns [eco_env ECO_PORT_HOLD_PORTS ""]
if {$port_patterns ne ""} {
  set extra [eco_env ECO_PORT_HOLD_EXTRA 0]
  set ports {}
  foreach port [get_ports $port_patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend ports $port
    }
  }
  puts "FINAL ECO: [llength $ports] input ports get $extra ps more hold margin"
  # The same reference pin as the SDC's own budgets (core_clk ports only).
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$extra}] $ports
  repair_timing -hold -hold_margin [eco_env ECO_HOLD_MARGIN 10] -skip_buffer_removal
  eco_read_mode func
}
# Scan shift: hold of the scan paths.
eco_read_mode shift
repair_timing -hold -hold_margin [eco_env ECO_HOLD_MARGIN 10] -skip_buffer_removal
eco_read_mode func
eco_summary repaired

# LEGALIZATION
# Only new and resized cells may move, so the rest keep their wires. The fillers leave first and are
# placed again after.
remove_fillers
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
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# TOUCHED NETS
# A net is touched when its connections changed or when one of its cells is new, resized or moved,
# and so are the nets of the cells beside such a cell, whose pin access the new cell may take.
set ::touched [dict create]
proc eco_touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [eco_signal_net $net]} {
      dict set ::touched [$net getName] $net
    }
  }
}
set margin_x [ord::microns_to_dbu 0.216]
set margin_y [ord::microns_to_dbu 0.27]
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  eco_touch_inst $inst
  set box [$inst getBBox]
  lappend changed [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set bin [ord::microns_to_dbu 5.4]
set bins [dict create]
foreach box $changed {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  if {![dict exists $bins $key]} continue
  foreach other [dict get $bins $key] {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      eco_touch_inst $inst
      incr neighbours
      break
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
utl::info FLW 970 "Final ECO: [llength $changed] new, resized or moved cells,\
  $neighbours cells beside them, [dict size $touched] touched nets."

# WIRES
# The touched nets lose their wires before the incremental global route, which then guides them.
# Every other net keeps its wires and loses its guides, since the detailed router lays wires along
# every guide and would give a kept net a second route. With ECO_KEEP_WIRES at 0 the wires are
# already gone (REPAIR), and every net keeps its guides.
set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
set kept 0
foreach net [$block getNets] {
  if {![eco_signal_net $net]} continue
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 971 "Final ECO: $kept nets keep their wires, $cleared nets lose theirs."

# DETAILED ROUTE
# The route's search and repair also works on the violations that the flow's route left.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_final_eco_drc.rpt -verbose 1 \
  -droute_end_iter [eco_env ECO_ROUTE_END_ITERATION 10]
if {![design_is_routed]} {
  error "Final ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts FINAL-ECO-DONE

set scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $scripts route_view.tcl]

# PIN-EDGE STRIPS
# The SRAM obstructs M4 up to its edge, so a pin's net can go up to M5 only outside the macro. The
# global router sees M5 open over the macro and let many pin nets go up in the gcell of their pin
# (61 of the 256 read nets of g_bank[3].u_low in run rcie), where the detailed router then laid M4
# inside the macro's obstruction to reach M5. For the global route alone, M5 is closed over a strip
# of each macro along its pin edge, two gcells (1.14 um) wide, so that every pin net leaves the macro on M4
# first. route_view_restore.tcl removes the strips with the other obstructions.
set m5 [[ord::get_db_tech] findLayer M5]
set strip [ord::microns_to_dbu 1.14]
foreach name $::route_view_insts {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $strip}]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $strip}]
  }
  lappend ::route_view_obstructions [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
}
utl::info FLW 948 "Closed M5 over the pin edges of [llength $::route_view_insts] SRAMs for the global route."

# LAYER ADJUSTMENTS
# The platform's 0.25 on every layer is replaced, see ROUTE_LAYER_ADJUSTMENTS.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# INCREMENTAL ROUTES
source [file join $scripts allow_congestion.tcl]

# CLOCK NET RULES
# The tree's double-spacing rule made the global router give up the rule net by net, each time
# after another full set of rip-up rounds. The rule is taken off before global routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 946 "Took the non-default rule off $cleared nets."

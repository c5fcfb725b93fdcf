set scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $scripts route_view.tcl]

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

# The stage's incremental routes take no -allow_congestion of their own and stop on the overflow
# that GLOBAL_ROUTE_ARGS allows, so the flag is added to each of them.
if {[llength [info commands ::allow_congestion_global_route]] == 0} {
  rename ::global_route ::allow_congestion_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::allow_congestion_global_route {*}$args]
  }
}

source $::env(FLOORPLAN_DIR)/geometry.tcl
set block [ord::get_db_block]

# PIN SIDES
# The ring, scan, clock and reset pins share the west (spine) edge with the spill port, above
# the upper bank row. place_pins then puts M4 on the west edge and M5 on the north and south.
set pin_groups [dict create \
  north {dispatch_* writeback_* call_*} \
  south {operand0_* operand1_*} \
  spill {spill_*} \
  control {ring_* scan_* core_clk ring_clk core_rst_n ring_rst_n}]

set grouped {}
dict for {group patterns} $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 930 "No pins for group $group."
  }
  set_io_pin_constraint -pin_names $names -region [join [dict get $floorplan_pin_regions $group] :]
  lappend grouped {*}$names
}

# A pin that no group names would be placed anywhere, so the flow stops.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    utl::error FLW 931 "Pin [$bterm getName] has no side."
  }
}

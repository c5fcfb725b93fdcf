# FROZEN PINS
# The top is routed to the pins of run rbge, so every pin is placed there and fixed, and place_pins
# finds nothing left to place. pins.tcl holds the pin sides that placed them.
source [file join [file dirname [file normalize [info script]]] pin_placement.tcl]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "FIXED"} {
    utl::error FLW 932 "Pin [$bterm getName] is not in the frozen pin placement."
  }
}

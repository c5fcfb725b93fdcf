# Bad input for scripts/check_flow.py: the low half of bank 2 is pushed past the core's west edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *bank*2*u_low* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}

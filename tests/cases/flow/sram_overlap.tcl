# Bad input for scripts/check_flow.py: the high half of bank 0 is moved onto its low half.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *bank*0*u_low* [$inst getName]]} {
    set low $inst
  }
  if {[string match *bank*0*u_high* [$inst getName]]} {
    set high $inst
  }
}
$high setPlacementStatus PLACED
$high setLocation [expr {[[$low getBBox] xMin] + 2000}] [[$low getBBox] yMin]
$high setPlacementStatus FIRM

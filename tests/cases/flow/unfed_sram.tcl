# Bad input for scripts/check_flow.py: the grid's VSS vias over one SRAM are removed, so its
# pins stay on the net without reaching the straps.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *bank*3*u_low* [$inst getName]]} {
    set box [$inst getBBox]
  }
}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
        && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
      odb::dbSBox_destroy $wire
    }
  }
}

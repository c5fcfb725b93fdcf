source $::env(FLOORPLAN_DIR)/geometry.tcl
set block [ord::get_db_block]

# SRAM SLOTS
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $floorplan_sram_master} continue
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)\D.*(low|high)} $name -> bank half]} {
    utl::error FLW 920 "Can't tell the bank and half of SRAM $name."
  }
  set slot [lsearch -inline -index 0 [lsearch -all -inline -index 1 $floorplan_slots $half] $bank]
  if {$slot eq ""} {
    utl::error FLW 921 "No slot for bank $bank $half ($name)."
  }
  lassign $slot - - x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  incr placed
}
if {$placed != [llength $floorplan_slots]} {
  utl::error FLW 922 "Placed $placed SRAMs for [llength $floorplan_slots] slots."
}

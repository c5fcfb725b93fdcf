# The kit's SRAM view goes back before the database is written. Its pins match the routing
# view's, so the routes and guides stay valid.
set block [ord::get_db_block]
foreach obstruction $::route_view_obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]]} {
  utl::error FLW 947 "[llength [$block getObstructions]] routing obstructions are left in the block."
}
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
foreach name $::route_view_insts {
  set inst [$block findInst $name]
  if {![$inst swapMaster $master]} {
    utl::error FLW 943 "Can't swap $name back to $::env(SRAM_MASTER)."
  }
}
foreach inst [$block getInsts] {
  if {[string match "*_route" [[$inst getMaster] getName]]} {
    utl::error FLW 944 "[$inst getName] is still on the routing view."
  }
}
utl::info FLW 945 "[llength $::route_view_insts] SRAMs back on $::env(SRAM_MASTER)."

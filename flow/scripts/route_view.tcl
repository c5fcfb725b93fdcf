# LAYER ADJUSTMENTS
# The congestion reading takes the global-route stage's own layer adjustments.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# SRAM ROUTING VIEW
# The global router blocks the layer above an SRAM's top obstruction over the whole macro, so
# with M5 as the top layer it sees no track over the banks, although the SRAM obstructs only
# M1 to M4 and the detailed router uses M5 there. For a congestion reading the SRAMs are
# swapped to a run-time copy of their view with obstructions on M1 to M3 alone, and M4 over
# them is taken out by a region adjustment. The copy has no Liberty cell, so this serves
# global routing without timing, and the database must not be written afterwards.
set block [ord::get_db_block]
set sram $::env(SRAM_MASTER)
set view_name ${sram}_route
set view_lef $::env(OBJECTS_DIR)/$view_name.lef

set source [open $::env(FLOW_HOME)/platforms/asap7/lef/$sram.lef]
set text [read $source]
close $source
regsub -all "\\m$sram\\M" $text $view_name text
regsub {(\n  OBS\n.*?)\n    LAYER M4 ;\n[^\n]*\n} $text {\1} text
set copy [open $view_lef w]
puts -nonewline $copy $text
close $copy
read_lef $view_lef

set view [[ord::get_db] findMaster $view_name]
foreach obstruction [$view getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M4"} {
    utl::error FLW 940 "The run-time SRAM view still obstructs M4."
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![$inst swapMaster $view]} {
    utl::error FLW 941 "Can't swap [$inst getName] to the run-time view."
  }
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  set_global_routing_region_adjustment $area -layer M4 -adjustment 1.0
}

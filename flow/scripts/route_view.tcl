# SRAM ROUTING VIEW
# The global router blocks the layer above an SRAM's top obstruction over the whole macro, so
# with M5 as the top layer it sees no track over the banks, although the SRAM obstructs only
# M1 to M4 and the detailed router uses M5 there (M5 capacity 669,739 against 1,106,641). Global
# routing therefore runs on a run-time copy of the SRAM view with obstructions on M1 to M3 alone,
# and M4 over each macro is closed by a routing obstruction of the block with the macro's outline,
# which the router does not extend upwards. Its pin-edge gcells keep the M4 tracks outside the
# outline, as in the kit's view that the detailed router uses. A renamed copy of the SRAM's Liberty
# view keeps the repairs of the stage timed, and route_view_restore.tcl swaps the kit's macro back
# and removes the obstructions before the database is written.
set block [ord::get_db_block]
set sram $::env(SRAM_MASTER)
set view_name ${sram}_route
set view_lef $::env(OBJECTS_DIR)/$view_name.lef
set view_lib $::env(OBJECTS_DIR)/$view_name.lib

proc route_view_copy {source_path copy_path sram view_name {edit {}}} {
  set source [open $source_path]
  set text [read $source]
  close $source
  regsub -all "\\m$sram\\M" $text $view_name text
  if {$edit ne ""} {
    set text [{*}$edit $text]
  }
  set copy [open $copy_path w]
  puts -nonewline $copy $text
  close $copy
}

proc route_view_open_m4 {text} {
  regsub {(\n  OBS\n.*?)\n    LAYER M4 ;\n[^\n]*\n} $text {\1} text
  return $text
}

route_view_copy $::env(FLOW_HOME)/platforms/asap7/lef/$sram.lef $view_lef $sram $view_name route_view_open_m4
read_lef $view_lef

# A session without timing, such as the congestion reading, takes no Liberty copy.
set timed [llength [get_lib_cells -quiet */$sram]]
if {$timed} {
  route_view_copy $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib $view_lib $sram $view_name
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_liberty -corner $corner $view_lib
    }
  } else {
    read_liberty $view_lib
  }
}

set view [[ord::get_db] findMaster $view_name]
foreach obstruction [$view getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M4"} {
    utl::error FLW 940 "The run-time SRAM view still obstructs M4."
  }
}
set ::route_view_insts {}
set ::route_view_obstructions {}
set m4 [[ord::get_db_tech] findLayer M4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![$inst swapMaster $view]} {
    utl::error FLW 941 "Can't swap [$inst getName] to the run-time view."
  }
  lappend ::route_view_insts [$inst getName]
  set box [$inst getBBox]
  lappend ::route_view_obstructions \
    [odb::dbObstruction_create $block $m4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The SRAM keeps its derate on the copy.
if {$timed} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$view_name]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$view_name]
}
utl::info FLW 942 "[llength $::route_view_insts] SRAMs on the routing view."

# odb's swapMaster refuses a master with more pins, so each DFFHQN is rebuilt as the SDFH of
# its drive and threshold voltage under its own name, on its D, CLK and QN nets. SE and SI are
# left open for the stitcher.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set refused {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "No scan twin for $name."
    }
    set old_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${old_name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    if {[$inst isPlaced]} {
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|SDFH)} $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}

# A flop without a scan twin would leave a chain short, so the flow stops here.
if {[llength $refused]} {
  utl::error FLW 902 "Flops without a scan twin: [join $refused {, }]"
}
utl::info FLW 903 "Swapped $swapped flops to SDFH."

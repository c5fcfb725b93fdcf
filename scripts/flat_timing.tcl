# LIBRARIES
# sta passes no arguments to a script, so scripts/flat_timing.py sets FLAT_* in the environment.
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
puts "FLAT-UNIT [sta::time_ui_sta 1.0]"

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# Every copy of the partition takes the partition's own SPEF under its instance path. The SPEF is
# read again after the SDC, because a load that the SDC sets later is otherwise timed wrongly.
# Without a partition SPEF the copies are Liberty macros.
proc read_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_PARTITION_SPEF) ne ""} {
    foreach instance $::env(FLAT_INSTANCES) {
      read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    }
  }
}
read_parasitics

# CONSTRAINTS
# The mode's SDC of the top, then the partition's own exceptions once for each copy, with
# ::partition_prefix naming the copy.
set ::clock_tree_built 1
puts "FLAT-SDC-BEGIN"
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$::env(FLAT_PARTITION_EXCEPTIONS) ne ""} {
  foreach instance $::env(FLAT_INSTANCES) {
    set ::partition_prefix $instance/
    read_sdc $::env(FLAT_PARTITION_EXCEPTIONS)
  }
}
puts "FLAT-SDC-END"
set_propagated_clock [all_clocks]

puts "FLAT-SPEF-BEGIN"
read_parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation

# The tree's dummy loads and other drivers without a load have no wire to annotate, so only loaded
# drivers count. A name that sta cannot find counts too.
set loaded 0
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "unannotated"} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {![llength $loads] && ![llength $outputs]} continue
  }
  puts "FLAT-UNANNOTATED $name"
  incr loaded
}
puts "FLAT-UNANNOTATED-LOADED $loaded"
puts "FLAT-SPEF-END"

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}

# PORT SLACKS
# Worst setup and hold slack through each copy's port groups, for the partition's budget record.
# With no copies, a level alone is timed and the groups are its own ports.
set port_groups $::env(FLAT_PORT_GROUPS)
proc path_slack {pins side} {
  set path [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    return none
  }
  return [get_property $path slack]
}
set port_owners [expr {[llength $::env(FLAT_INSTANCES)] ? $::env(FLAT_INSTANCES) : [list $::env(FLAT_TOP)]}]
foreach owner $port_owners {
  foreach {group patterns} $port_groups {
    foreach direction {input output} {
      if {$owner eq $::env(FLAT_TOP)} {
        set pins [get_ports -quiet -filter "direction == $direction" $patterns]
      } else {
        set pins [get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns {string cat $owner/ $pattern}]]
      }
      if {![llength $pins]} continue
      puts "FLAT-PORT $owner $group $direction [path_slack $pins max] [path_slack $pins min]"
    }
  }
}

# REGISTER CLOCKS
# A register or macro counts as clocked only when both edges of a clock reach its clock pin. A gate
# that passes one edge alone leaves a clock name on the pin but no active edge, and check_setup
# does not report such a pin.
puts "FLAT-CLOCKS-BEGIN"
set clock_pins [all_registers -clock_pins]
set unclocked 0
foreach pin $clock_pins {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {[llength [get_property $pin clocks]] && ![string match *INF $rise] && ![string match *INF $fall]} continue
  puts "FLAT-UNCLOCKED [get_full_name $pin] $rise $fall"
  incr unclocked
}
puts "FLAT-CLOCKS-END [llength $clock_pins] $unclocked"

# CHECK SETUP
puts "FLAT-CHECK-SETUP-BEGIN"
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
puts -nonewline [sta::redirect_string_end]
puts "FLAT-CHECK-SETUP-END"

# UNCONSTRAINED ENDPOINTS
# Every endpoint that an arrival reaches without a setup check. A register clock pin ends the clock
# tree and is held to both edges above, and a cell output without a load ends no path, so neither
# is counted here. Only paths of infinite slack are kept, and the limit lies above the pin count.
puts "FLAT-ENDPOINTS-BEGIN"
set path_limit [expr {[sta::network_leaf_pin_count] + 1}]
set ends [find_timing_paths -path_delay max -unconstrained -slack_min 1e20 -group_path_count $path_limit \
            -endpoint_path_count 1]
set unconstrained 0
set clock_ends 0
set unloaded_ends 0
foreach end $ends {
  if {![$end is_unconstrained]} continue
  set pin [$end pin]
  if {[get_property $pin is_register_clock]} {
    incr clock_ends
  } elseif {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
    incr unloaded_ends
  } else {
    puts "FLAT-UNCONSTRAINED [get_full_name $pin]"
    incr unconstrained
  }
}
puts "FLAT-ENDPOINTS-END $unconstrained $clock_ends $unloaded_ends"

# SLACK
puts "FLAT-RESULT setup_wns [worst_slack -max]"
puts "FLAT-RESULT setup_tns [total_negative_slack -max]"
puts "FLAT-RESULT hold_wns [worst_slack -min]"
puts "FLAT-RESULT hold_tns [total_negative_slack -min]"
puts "FLAT-DONE"

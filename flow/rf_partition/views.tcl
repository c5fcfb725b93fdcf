# VIEW_KIND is lef, or the corner of the Liberty view; every corner is written in a session of its own,
# since with several corners loaded the fast view takes the slow clock-to-output.
set kind $::env(VIEW_KIND)
set output $::env(VIEW_OUTPUT)

if {$kind ne "lef"} {
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DATABASE)

if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# CONSTRAINTS
# The partition's views.sdc leaves out set_driving_cell, which write_timing_model would otherwise
# count into every arc of the view.
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
report_clock_properties

# The top adds its own source latency, so the model carries only the insertion inside the partition.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rf_partition_$kind $output

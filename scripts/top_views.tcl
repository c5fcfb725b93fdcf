# VIEW_KIND is lef, or the corner of the Liberty view. Each corner runs in a session of its own,
# because with several corners loaded the fast view takes the slow clock-to-output.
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

# PARASITICS AND CONSTRAINTS
# The SPEF goes in first, so that the register nearest the mean clock arrival is chosen on the
# extracted tree, and again after the SDC, whose output loads are otherwise timed wrongly.
read_spef $::env(VIEW_SPEF)

# views.sdc leaves out set_driving_cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_clock_properties

# The chip adds its own source latency, so the model carries only the insertion inside the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cedaredge_rf_$kind $output

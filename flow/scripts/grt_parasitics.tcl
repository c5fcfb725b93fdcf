# Netlist and global-route parasitics of a level's 5_1_grt.odb, for flat timing before the detailed
# route has finished. ESTIMATE_DIR names the output folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

file mkdir $::env(ESTIMATE_DIR)
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_DIR)/grt.spef
write_verilog $::env(ESTIMATE_DIR)/grt.v
report_worst_slack -max
report_worst_slack -min

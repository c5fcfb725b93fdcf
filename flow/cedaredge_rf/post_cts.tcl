# Port budgets count from the mean clock arrival at the registers, which exists once the tree is
# built, so the SDC is read again before the repair that the flow skipped.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

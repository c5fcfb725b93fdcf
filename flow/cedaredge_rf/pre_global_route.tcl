source $::env(FLOORPLAN_DIR)/routing.tcl
source $::env(REPOSITORY_FLOW_SCRIPTS)/allow_congestion.tcl

export DESIGN_NAME     = rf_partition
export DESIGN_NICKNAME = rf_partition
export PLATFORM        = asap7

PARTITION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(PARTITION_DIR)/../..)
FLOW_SCRIPTS  := $(PROJECT_ROOT)/flow/scripts

export WORK_HOME = $(PROJECT_ROOT)/build/flow

# SOURCES
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                             $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PARTITION_DIR)/func.sdc
export PARTITION_SDC       = $(PARTITION_DIR)/func.sdc

# SRAM MACROS
export SRAM_MASTER        = fakeram7_64x256
export ADDITIONAL_LEFS    += $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS    += $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM_MASTER).lib

# CORNERS
# Synthesis maps at the slow corner, and the later stages time and repair both corners.
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and the RVT-first library set are slow at this size, so adders are left
# to ABC and the flops come from LVT. DFFHQx4 has no scan twin and is barred on make's command
# line by the wrapper, because the platform file overwrites DONT_USE_CELLS.
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
# The generator writes the outline and the geometry that the hooks below read.
FLOW_VARIANT              ?= base
export FLOORPLAN_DIR       = $(WORK_HOME)/floorplan/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
-include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
# The bank channels hold no rows. Each channel end carries about 520 nets on 777 vertical tracks,
# every M4 track along the pin edge carries a pin, and run rbg's detailed route left 2,300 of its
# 4,074 violations at the read pins of the lower row and the mouths below them, where the rows and
# their supply vias took tracks. So the row halo beside a macro (8.64 um) reaches across the whole
# 16.2 um channel, and the halo above and below a macro row is four row pairs (2.16 um), where the
# read data turn into the bands.
export MACRO_ROWS_HALO_X   = 8.64
export MACRO_ROWS_HALO_Y   = 2.16
export TAPCELL_TCL         = $(PARTITION_DIR)/tapcell.tcl
export PDN_TCL             = $(PARTITION_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# PLACEMENT
export PLACE_DENSITY       = 0.40
export PRE_IO_PLACEMENT_TCL = $(PARTITION_DIR)/pins_frozen.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL     = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS         = core_clk:8 ring_clk:1

# TIMING REPAIR
# func.sdc holds scan_en at 0 unless this is set. The flow leaves it free, so that hold is also
# repaired on the shift paths.
export SCAN_ENABLE_FREE    = 1
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100

# CLOCK TREE
# Port budgets count from the built tree, so the stage's own repair is skipped and post_cts.tcl
# reads the constraints again before repairing (BLOCK_SDC_FILE, since SDC_FILE is unset by then).
# SLVT buffers of moderate size gave 376 ps of mean insertion and 49 ps between the 5th and 95th
# percentile of the register latencies, against 434 ps and 102 ps with the platform's BUFx24.
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# The clock gates are sinks of the tree builder's macro tree. Its default clusters of four gates over
# up to 93.6 um gave leaf nets that the route takes round the macro rows (M4 is closed over them), and
# in run rcf the spill sequencer's gated branches then came 130 ps late at FF after global route.
# Clusters of two within 20 um took the global route's worst hold at FF from -109.2 to -26.3 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                                -macro_clustering_size 2 -macro_clustering_max_diameter 20
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PARTITION_DIR)/clocks.tcl
export BLOCK_SDC_FILE         = $(PARTITION_DIR)/func.sdc

# ROUTING
# The platform's 0.25 on every layer left 15,453 of overflow after five rounds of the stage's
# global route; these read 5,868 on the same placement. Adjustments of 0.05 on M2 and M3 and none
# above read 234 in the end, but the detailed route then had 11,879 violations after its second
# pass, against 9,243 with these.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.15 M3 0.15 M4 0.10 M5 0.10
export PRE_GLOBAL_ROUTE_TCL   = $(PARTITION_DIR)/global_route.tcl
# The rounds stop after the tenth with the rest of the overflow, which sits beside the SRAM pins.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Timing is repaired after the tree. Each repair at global route rerouted incrementally through
# the same rounds again, for over 20 minutes a time.
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair at global route found no violation and then left the stage without routes
# (EST-0005) after a route with overflow. The repair after detailed routing stays.
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_view_restore.tcl
# The detailed route does not converge beside the SRAM read pins (run adj: 3,828 violations after ten
# passes, slowly falling; without the channel rows, 25,271 and 8,184 after the first two passes against
# run rbg's 25,677 and 8,162). The route and the routed ECO stop after iteration 3, their fourth pass,
# and the partition goes to GDS with its violations, which stay open.
export DETAILED_ROUTE_END_ITERATION = 3

# FINISH
# The kit's fakeram views have no layout, so their cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY        = fakeram.*

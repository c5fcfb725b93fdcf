TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY   := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR

export PLATFORM        = asap7
export DESIGN_NAME     = cedaredge_rf
export DESIGN_NICKNAME = cedaredge_rf
export WORK_HOME       = $(REPOSITORY)/build/flow
export NUM_CORES       = 8
# The placed report of this folder gives the figures, and the stock metrics take minutes a stage.
export SKIP_REPORT_METRICS = 1

# HARDENED PARTITION AND CACHE SRAM
export PARTITION_VIEWS    = $(WORK_HOME)/views/rf_partition
export PARTITION_LEF      = $(PARTITION_VIEWS)/rf_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/rf_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/rf_partition_fast.lib
export CACHE_SRAM_LEF     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export CACHE_SRAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

ifeq ($(wildcard $(PARTITION_LEF)),)
  $(error $(PARTITION_LEF) is missing: run 'make -C $(TOP_FLOW_DIR) views' first)
endif

export ADDITIONAL_LEFS = $(PARTITION_LEF) $(CACHE_SRAM_LEF)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIB) $(CACHE_SRAM_LIB)

# CORNERS
# Synthesis maps at the slow corner; later stages time and repair both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CACHE_SRAM_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CACHE_SRAM_LIB) $(PARTITION_FAST_LIB)

# SYNTHESIS
# The partition is a black box given by its Liberty view, so its RTL and its SRAM wrapper stay out.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/sram_64x256.sv,$(sort $(wildcard $(REPOSITORY)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(REPOSITORY)/rtl/top/*.sv))
export SDC_FILE         = $(TOP_FLOW_DIR)/func.sdc
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   :=
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0

# FLOORPLAN
# flow/run_flow.sh runs floorplan.py after synthesis; it writes the outline and the hooks below
# from the partition's abstract.
export FLOORPLAN_DIR     = $(WORK_HOME)/floorplan/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL     = $(FLOORPLAN_DIR)/floorplan.tcl
export PDN_TCL           = $(FLOORPLAN_DIR)/pdn.tcl
export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(REPOSITORY)/flow/scripts/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = core_clk:4 ring_clk:1
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(REPOSITORY)/flow/scripts/connect_supplies.tcl
export SETUP_SLACK_MARGIN     = 0

# CLOCK TREE
# Port budgets count from the built tree, so the SDC is read again before repair (TOP_SDC_FILE, since
# SDC_FILE is unset by then).
export TOP_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# ROUTING AND REPORTS
export PRE_GLOBAL_ROUTE_TCL = $(FLOORPLAN_DIR)/routing.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/upper_metal_rc.tcl

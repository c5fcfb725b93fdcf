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
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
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
export PRE_IO_PLACEMENT_TCL = $(PARTITION_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL     = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS         = core_clk:8 ring_clk:1

# TIMING REPAIR
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100

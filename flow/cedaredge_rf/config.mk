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
# PARTITION_VIEWS may come from the environment, so that a trial can hold a copy of the views while
# the partition writes new ones. floorplan.py reads the same variable.
export PARTITION_VIEWS    ?= $(WORK_HOME)/views/rf_partition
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
# The global placer puts a few cells where the spine channels have no rows: on run rch's views it put
# u_spill_engine.u_slots.older[0][29] beside the cache column at y 166.8 um, 40 um above the nearest
# row, beyond the detailed placer's default reach of 27 um, and the stage stopped (DPL-0036). A
# placement blockage over those closed rows did not keep it out. The reach is 60 um in both directions.
export DETAIL_PLACEMENT_ARGS   = -max_displacement {60 60}
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(REPOSITORY)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_FROM        = scan_out
export SCAN_CHAINS            = core_clk:4 ring_clk:1
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(REPOSITORY)/flow/scripts/connect_supplies.tcl
export SETUP_SLACK_MARGIN     = 0
# func.sdc holds scan_en at 0 unless this is set. The flow leaves it free, so that hold is also
# repaired on the shift paths.
export SCAN_ENABLE_FREE       = 1

# CLOCK TREE
# Port budgets count from the built tree, so the shared hooks read the SDC again before the repair
# that the stage skips (BLOCK_SDC_FILE, since SDC_FILE is unset by then). The cache SRAMs leave the
# tree builder's macro tree and join the register tree. The partitions' clock pins are balanced
# against the top's registers with the insertion delay of the partition's Liberty view, or with
# PARTITION_CLOCK_LATENCY (ps, slow and fast) where the view has no tree yet.
export BLOCK_SDC_FILE         = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(REPOSITORY)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/partition_clocks.tcl
# The placed partition's views have no tree; its own tree gave a mean register latency of 421 ps
# at SS and 296 ps at FF after its clock-tree stage.
export PARTITION_CLOCK_LATENCY ?= 421 296
# With final views the tree builder takes each partition's insertion delay from the view's
# max_clock_tree_path and delays the top's registers to match. A view written before the partition
# has a tree carries 1.5 ns there that is no tree's, and the builder then held the top's registers
# back by 4 ns, so with PARTITION_CLOCK_LATENCY set the balance is left to the hook alone.
# SLVT buffers of moderate size, as in the partition, where they halved the spread of the register
# latencies against the platform's BUFx24.
# The clock gates are clustered in twos within 20 um, as in the partition, where the default fours
# over up to 94 um left gated branches 130 ps late after the route. Register clusters stay within
# 20 um too: in run tir one leaf of the L1 port's request branch spread 16 registers over 40 um and
# reached 96 ps of slew at TT.
CTS_INSERTION = $(if $(strip $(PARTITION_CLOCK_LATENCY)),-no_insertion_delay,)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_INSERTION) \
                  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 20 -sink_clustering_max_diameter 20
# Timing repair after the tree cloned clock gates: in trial tsc clone_1_g_spill_port[3].u_registers.
# u_drain_gate.u_icg hung on its original's leaf from 171 um away, behind two wire buffers of the
# design-rule repair. A clone is no sink of the tree, so gates are not cloned at the top.
export SKIP_GATE_CLONING      = 1
# Scan chains go clock gate by clock gate, since shifts between branches of the tree missed hold by
# up to 115 ps and took most of 8,188 hold buffers.
# After the routed ECO had repaired hold to 10 ps, run tfc's sign-off read -10.4 ps at FF on three spine
# endpoints and flat timing -12.1 ps on the inner copies' spill outputs, so the top repairs to 25 ps.
export HOLD_SLACK_MARGIN      = 25

# ROUTING
# Signals use M2 to M7 everywhere. Over the cache column the SRAMs block M1 to M4, so M6 is the only
# horizontal layer left there, and the column overflowed without it.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export REPOSITORY_FLOW_SCRIPTS = $(REPOSITORY)/flow/scripts
# The rounds leave a few overflows over the inner partitions, which the detailed router resolves.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Timing is repaired after the tree; repairs at global route reroute through the same rounds. The
# antenna repair there left the partition's stage without routes after a route with overflow, and
# the repair after detailed routing stays.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1
# The routed ECO routes every net again, so the stage's own detailed route only gives the ECO's
# extraction its wires: it stops after its first pass. The ECO's route stops after iteration 7, its
# eighth pass (run trg's ECO: 29,886 and 2,578 violations after its first two passes), and the top
# goes to GDS with what is left.
export DETAILED_ROUTE_END_ITERATION = 0
export ROUTE_ECO_END_ITERATION      = 7
# The routed ECO routes every net again. With the other wires kept (run tir), its 525 new cells and
# the nets beside them took the route from 2,381 to 8,572 violations a third into its first pass.

# FINISH
# The cache SRAMs have no layout in the kit. The partition's GDS is merged once it exists, and its
# cell stays empty until then (PARTITION_GDS empty for a trial on older views).
export PARTITION_GDS   ?= $(REPOSITORY)/build/views/rf_partition.gds
export ADDITIONAL_GDS   = $(wildcard $(PARTITION_GDS))
export GDS_ALLOW_EMPTY  = $(if $(ADDITIONAL_GDS),fakeram.*,fakeram.*|rf_partition)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/upper_metal_rc.tcl

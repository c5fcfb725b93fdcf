TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY   := $(abspath $(TOP_FLOW_DIR)/../..)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad -exit -no_init -threads 8
WORK_HOME    := $(REPOSITORY)/build/flow

# PARTITION VIEWS
# flow/rf_partition/write_views.sh writes them; the top reads the folder that PARTITION_VIEWS names.
PARTITION_RESULTS := $(WORK_HOME)/results/asap7/rf_partition/base
PARTITION_VIEWS   ?= $(WORK_HOME)/views/rf_partition

# TOP FLOW
# Stages run through the shared wrapper, which bars the flops without a scan twin and writes the
# floorplan hooks before the floorplan.
.PHONY: synth floorplan place cts grt route finish
synth floorplan place cts grt route finish:
	$(REPOSITORY)/flow/run_flow.sh cedaredge_rf $@

# PLACED LAYOUT
TOP_RESULTS := $(WORK_HOME)/results/asap7/cedaredge_rf/base
TOP_REPORTS := $(WORK_HOME)/reports/asap7/cedaredge_rf/base
TOP_SDC     ?= $(TOP_FLOW_DIR)/func.sdc

.PHONY: placed-report
placed-report:
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_REPORTS=$(TOP_REPORTS) TOP_FLOORPLAN=$(WORK_HOME)/floorplan/cedaredge_rf/base \
	  TOP_IMAGE=$(TOP_REPORTS)/3_place.png TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIB_FILES="$(call top_variable,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call top_variable,FAST_LIB_FILES)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui $(TOP_FLOW_DIR)/placed_report.tcl > $(TOP_REPORTS)/placed_report.log 2>&1 \
	  || (tail -20 $(TOP_REPORTS)/placed_report.log; exit 1)
	cat $(TOP_REPORTS)/placed_timing.txt

top_variable = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

# The placed report's DEF by default; sign-off's floorplan step gives the routed one.
TOP_DEF ?= $(TOP_REPORTS)/3_place.def

.PHONY: check
check:
	$(PYTHON) $(REPOSITORY)/scripts/check_top_floorplan.py --def $(TOP_DEF) \
	  --lef $(PARTITION_VIEWS)/rf_partition.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --partition-netlist $(PARTITION_RESULTS)/1_2_yosys.v

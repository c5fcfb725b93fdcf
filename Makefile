# Cedaredge-RF build. Every stage reruns when the content of its inputs changes (scripts/stage.py).

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export TMPDIR ?= /tmp
STAGE := python3 scripts/stage.py
# The flow's own make must not join this make's job server, or its stages run side by side. The
# thread counts are those of the recorded runs; detailed routing differs with the count.
FLOW_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL
PARTITION_ENV := $(FLOW_ENV) NUM_CORES=12
TOP_ENV := $(FLOW_ENV) NUM_CORES=12
PARTITION_RESULTS := build/flow/results/asap7/rf_partition/base
TOP_RESULTS := build/flow/results/asap7/cedaredge_rf/base
PARTITION_INPUTS := rtl/common rtl/partition flow/rf_partition flow/scripts flow/run_flow.sh
TOP_INPUTS := rtl flow/cedaredge_rf flow/scripts flow/run_flow.sh
VIEW_INPUTS := flow/rf_partition/write_views.sh flow/rf_partition/views.tcl flow/rf_partition/views.sdc \
               flow/rf_partition/func.sdc flow/rf_partition/config.mk
VIEW_FILES := rf_partition.lef rf_partition_slow.lib rf_partition_typical.lib rf_partition_fast.lib rf_partition.gds
FINAL_VIEWS := build/views
PLACED_VIEWS := build/flow/views/rf_partition
# The final ECO of each level (flow/eco) writes the flow's variant eco; sign-off, the own checks and the
# hand-off read it, and the top's ECO reads the partition's views from it.
PARTITION_ECO_ENV := $(FLOW_ENV) NUM_CORES=7
TOP_ECO_ENV := $(FLOW_ENV) NUM_CORES=12
PARTITION_ECO := build/flow/results/asap7/rf_partition/eco
TOP_ECO := build/flow/results/asap7/cedaredge_rf/eco
ECO_FILES := 6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.def
ECO_VIEWS := build/eco_views

.PHONY: help ci test model-test function flow-check early-partition early-top model clean \
        partition-place partition-final partition-views partition-placed-views top-synth-placed top-final \
        partition-eco partition-eco-views top-eco \
        signoff signoff-partition signoff-top own-checks flat-timing scan-shift four-state floorplans levels full-drc full-drc-partition full-drc-top handoff

help:
	@echo "make ci          what CI runs: model tests, signoff function checks with coverage and mutants on both levels,"
	@echo "                 the partition flow through placement with its checks, and early sign-off of both levels"
	@echo "make test        model tests and signoff lock,design,bench,coverage,mutants on both levels"
	@echo "make model       the Murphi protocol models (outside CI, about 6 minutes)"
	@echo "make partition-place   the partition's flow through detailed placement"
	@echo "make top-final         both levels to GDS: the partition, its views, then the top"
	@echo "make top-eco           the final ECO of both levels after top-final: the partition, its views, then the top"
	@echo "make signoff           both levels to GDS, signoff on each, then the project's own checks"
	@echo "make full-drc          the flow's rule deck and the gaps at short edges on the whole die of both levels' GDS"
	@echo "make handoff           hand-off views of both levels into build/handoff from the final databases of"
	@echo "                       make signoff; HANDOFF_PARTITION_RUN and HANDOFF_TOP_RUN name the runs in its MANIFEST"

# TESTS
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/cases/model

function:
	signoff run signoff/rf_partition.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/rf_partition.function
	signoff run signoff/cedaredge_rf.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/cedaredge_rf.function

test: model-test function

# PARTITION FLOW
partition-place:
	$(STAGE) partition-place --input $(PARTITION_INPUTS) --output $(PARTITION_RESULTS)/3_place.odb \
	  -- $(PARTITION_ENV) flow/run_flow.sh rf_partition place

# The routed ECO runs between the detailed route and fill (flow/run_flow.sh, target eco-finish).
partition-final:
	$(STAGE) partition-final --input $(PARTITION_INPUTS) \
	  --output $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.gds $(PARTITION_RESULTS)/6_final.spef \
	  -- $(PARTITION_ENV) flow/run_flow.sh rf_partition eco-finish

# The top is built on the final views and merges the partition's final GDS. The placed views serve
# the early checks of CI.
partition-views: partition-final
	$(STAGE) partition-views --input $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.spef \
	  $(PARTITION_RESULTS)/6_final.gds $(VIEW_INPUTS) --output $(addprefix $(FINAL_VIEWS)/,$(VIEW_FILES)) \
	  -- flow/rf_partition/write_views.sh 6_final $(FINAL_VIEWS)

partition-placed-views: partition-place
	$(STAGE) partition-placed-views --input $(PARTITION_RESULTS)/3_place.odb $(VIEW_INPUTS) \
	  --output $(addprefix $(PLACED_VIEWS)/,$(filter %.lef %.lib,$(VIEW_FILES))) \
	  -- flow/rf_partition/write_views.sh 3_place $(PLACED_VIEWS)

# TOP FLOW
top-synth-placed: partition-placed-views
	$(STAGE) top-synth-placed --input $(TOP_INPUTS) $(PLACED_VIEWS) --output $(TOP_RESULTS)/1_2_yosys.v \
	  -- $(TOP_ENV) flow/run_flow.sh cedaredge_rf synth PARTITION_VIEWS=$(CURDIR)/$(PLACED_VIEWS)

# A top built on the clock-tree views failed sign-off's macro check, since that LEF differs from the
# final one, so the top now waits for the final views. Its final stage also ends with the routed ECO.
top-final: partition-views
	$(STAGE) top-final --input $(TOP_INPUTS) $(addprefix $(FINAL_VIEWS)/,$(VIEW_FILES)) \
	  --output $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.spef \
	  -- $(TOP_ENV) flow/run_flow.sh cedaredge_rf eco-finish PARTITION_VIEWS=$(CURDIR)/$(FINAL_VIEWS) \
	  PARTITION_CLOCK_LATENCY= PARTITION_GDS=$(CURDIR)/$(FINAL_VIEWS)/rf_partition.gds

# FINAL ECO
# Repair of each level's finished database on its own extraction, with an incremental route of the
# touched nets (flow/eco/run_eco.sh). Its scripts lie outside the flow's folders, so that a change to
# them leaves the flow's results as they are. The top is placed and routed on the partition's views
# before the ECO and is repaired and merged with those after it.
partition-eco: partition-final
	$(STAGE) partition-eco --input $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.spef \
	  $(PARTITION_RESULTS)/5_1_grt.sdc flow/eco flow/rf_partition/func.sdc flow/rf_partition/shift.sdc \
	  --output $(addprefix $(PARTITION_ECO)/,$(ECO_FILES)) -- $(PARTITION_ECO_ENV) flow/eco/run_eco.sh rf_partition

partition-eco-views: partition-eco
	$(STAGE) partition-eco-views --input $(PARTITION_ECO)/6_final.odb $(PARTITION_ECO)/6_final.spef \
	  $(PARTITION_ECO)/6_final.gds $(VIEW_INPUTS) --output $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES)) \
	  -- env FLOW_VARIANT=eco flow/rf_partition/write_views.sh 6_final $(ECO_VIEWS)

top-eco: top-final partition-eco-views
	$(STAGE) top-eco --input $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/5_1_grt.sdc \
	  flow/eco flow/cedaredge_rf/func.sdc flow/cedaredge_rf/shift.sdc $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES)) \
	  --output $(addprefix $(TOP_ECO)/,$(ECO_FILES)) -- $(TOP_ECO_ENV) flow/eco/run_eco.sh cedaredge_rf \
	  PARTITION_VIEWS=$(CURDIR)/$(ECO_VIEWS) PARTITION_CLOCK_LATENCY= PARTITION_GDS=$(CURDIR)/$(ECO_VIEWS)/rf_partition.gds

# CHECKS ON THE PLACED PARTITION
flow-check: partition-place
	python3 scripts/check_flow.py --odb $(PARTITION_RESULTS)/3_3_place_gp.odb \
	  --mode func=flow/rf_partition/func.sdc --mode shift=flow/rf_partition/shift.sdc
	openroad -python -exit scripts/check_floorplan.py -- $(PARTITION_RESULTS)/3_place.odb
	python3 scripts/xcheck_sim.py
	scripts/selftest_checks.sh

early-partition: partition-place
	signoff run signoff/rf_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j 4 --out build/signoff/rf_partition.early

early-top: top-synth-placed
	signoff run signoff/cedaredge_rf.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/cedaredge_rf.early

# SIGN-OFF
# Both levels to GDS, signoff on each level, then the project's own checks. Every step runs even
# after a failure, and the target fails if any did. The failure is kept in a file, so that only the
# line that calls make is run by 'make -n'.
SIGNOFF_RUNS := build/signoff
CHECKS := build/checks
SIGNOFF_FAILED := $(CHECKS)/signoff_failed

# The partition's sign-off runs beside the top's flow (12 threads), so it takes three jobs; the top's
# sign-off runs alone and takes eight.
signoff:
	mkdir -p $(CHECKS) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) -j 2 signoff-partition signoff-top
	$(MAKE) -k own-checks || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

signoff-partition: partition-eco-views
	signoff run signoff/rf_partition.toml -j 3 --record --out $(SIGNOFF_RUNS)/rf_partition || touch $(SIGNOFF_FAILED)

signoff-top: top-eco
	signoff run signoff/cedaredge_rf.toml -j 8 --record --out $(SIGNOFF_RUNS)/cedaredge_rf || touch $(SIGNOFF_FAILED)

own-checks: flat-timing scan-shift four-state floorplans levels full-drc

flat-timing:
	python3 scripts/flat_timing.py --jobs 4 --work $(CHECKS)/flat_timing \
	  --top-run $(SIGNOFF_RUNS)/cedaredge_rf --partition-run $(SIGNOFF_RUNS)/rf_partition

scan-shift:
	python3 scripts/scan_shift_sim.py --level rf_partition --odb $(PARTITION_ECO)/6_final.odb \
	  --work $(CHECKS)/scan_shift/rf_partition
	python3 scripts/scan_shift_sim.py --level cedaredge_rf --odb $(TOP_ECO)/6_final.odb \
	  --partition-odb $(PARTITION_ECO)/6_final.odb --work $(CHECKS)/scan_shift/cedaredge_rf

four-state:
	python3 scripts/xcheck_sim.py --work $(CHECKS)/xcheck

# The flow's rule deck on the whole die of each level's GDS, with the gaps at short edges that its
# spacing rules leave out; sign-off runs the deck on a draw of windows. Each rule's markers are counted
# against the places of the final ECO's route violations.
full-drc: full-drc-partition full-drc-top

full-drc-partition:
	python3 scripts/full_drc.py --gds $(PARTITION_ECO)/6_final.gds --work $(CHECKS)/full_drc/rf_partition \
	  --router build/flow/reports/asap7/rf_partition/eco/5_4_final_eco_drc.rpt

full-drc-top:
	python3 scripts/full_drc.py --gds $(TOP_ECO)/6_final.gds --work $(CHECKS)/full_drc/cedaredge_rf \
	  --router build/flow/reports/asap7/cedaredge_rf/eco/5_4_final_eco_drc.rpt

floorplans:
	openroad -python -exit scripts/check_floorplan.py -- $(PARTITION_ECO)/6_final.odb
	$(FLOW_ENV) make -C flow/cedaredge_rf check PARTITION_VIEWS=$(CURDIR)/$(ECO_VIEWS) \
	  TOP_DEF=$(CURDIR)/$(TOP_ECO)/6_final.def

levels:
	python3 scripts/check_levels.py --partition-run $(SIGNOFF_RUNS)/rf_partition --top-run $(SIGNOFF_RUNS)/cedaredge_rf

# HAND-OFF
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both levels, from
# what make signoff leaves. It does not rebuild them, and it fails on a missing input. The top's
# abstract and timing views are written from its final database, one session per corner.
HANDOFF_PARTITION_RUN ?=
HANDOFF_TOP_RUN ?=

handoff:
	$(FLOW_ENV) python3 scripts/handoff.py --out build/handoff --partition-run "$(HANDOFF_PARTITION_RUN)" \
	  --top-run "$(HANDOFF_TOP_RUN)"

ci: model-test
	$(MAKE) -j 2 function partition-place
	$(MAKE) flow-check early-partition early-top

model:
	$(MAKE) -C model/murphi all

clean:
	rm -rf build/*

# Cedaredge-RF build. Every stage reruns when the content of its inputs changes (scripts/stage.py).

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export TMPDIR ?= /tmp
STAGE := python3 scripts/stage.py
# The flow's own make must not join this make's job server, or its stages run side by side.
FLOW_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL NUM_CORES=8
PARTITION_RESULTS := build/flow/results/asap7/rf_partition/base
TOP_RESULTS := build/flow/results/asap7/cedaredge_rf/base
PARTITION_INPUTS := rtl flow/rf_partition flow/scripts flow/run_flow.sh
TOP_INPUTS := rtl flow/cedaredge_rf flow/scripts flow/run_flow.sh build/flow/views/rf_partition/rf_partition.lef

.PHONY: help ci test model-test function flow-check early-partition early-top model clean \
        partition-place partition-views top-synth top-place

help:
	@echo "make ci          what CI runs: model tests, signoff function checks with mutants on both levels,"
	@echo "                 the partition flow through placement with its checks, and early sign-off of both levels"
	@echo "make test        model tests and signoff lock,design,bench,mutants on both levels"
	@echo "make model       the Murphi protocol models (outside CI, about 6 minutes)"
	@echo "make partition-place, make top-place   the flow of each level through detailed placement"

# TESTS
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/cases/model

function:
	signoff run signoff/rf_partition.toml --only lock,design,bench,mutants -j 6 --out build/signoff/rf_partition.function
	signoff run signoff/cedaredge_rf.toml --only lock,design,bench,mutants -j 6 --out build/signoff/cedaredge_rf.function

test: model-test function

# PARTITION FLOW
partition-place:
	$(STAGE) partition-place --input $(PARTITION_INPUTS) --output $(PARTITION_RESULTS)/3_place.odb \
	  -- $(FLOW_ENV) flow/run_flow.sh rf_partition place

partition-views: partition-place
	$(STAGE) partition-views --input $(PARTITION_RESULTS)/3_place.odb flow/cedaredge_rf/partition_views.tcl \
	  flow/rf_partition/views.sdc --output build/flow/views/rf_partition/rf_partition.lef \
	  -- $(FLOW_ENV) make -C flow/cedaredge_rf views

# TOP FLOW
top-synth: partition-views
	$(STAGE) top-synth --input $(TOP_INPUTS) --output $(TOP_RESULTS)/1_2_yosys.v \
	  -- $(FLOW_ENV) flow/run_flow.sh cedaredge_rf synth

top-place: partition-views
	$(STAGE) top-place --input $(TOP_INPUTS) --output $(TOP_RESULTS)/3_place.odb \
	  -- $(FLOW_ENV) flow/run_flow.sh cedaredge_rf place

# CHECKS ON THE PLACED PARTITION
flow-check: partition-place
	python3 scripts/check_flow.py --odb $(PARTITION_RESULTS)/3_3_place_gp.odb \
	  --mode func=flow/rf_partition/func.sdc --mode shift=flow/rf_partition/shift.sdc
	openroad -python -exit scripts/check_floorplan.py -- $(PARTITION_RESULTS)/3_place.odb
	python3 scripts/xcheck_sim.py
	scripts/selftest_checks.sh

early-partition: partition-place
	signoff run signoff/rf_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j 4 --out build/signoff/rf_partition.early

early-top: top-synth
	signoff run signoff/cedaredge_rf.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/cedaredge_rf.early

ci: model-test
	$(MAKE) -j 2 function partition-place
	$(MAKE) flow-check early-partition early-top

model:
	$(MAKE) -C model/murphi all

clean:
	rm -rf build/*

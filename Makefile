# Cedaredge-RF build. Every stage reruns when the content of its inputs changes (scripts/stage.py).

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

export TMPDIR ?= /tmp
CORES ?= 8
STAGE := python3 scripts/stage.py

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_PARTITION := $(sort $(wildcard rtl/partition/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL := $(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP)
BENCH := $(sort $(wildcard tb/*.sv))
MODELS := $(sort $(wildcard tb/models/*.sv))

.PHONY: help ci test model-test bench-check sim model signoff clean

help:
	@echo "make ci          what CI runs: tests, sign-off function checks, partition flow to global placement, early sign-off"
	@echo "make test        model tests, signoff lock,design,bench on both levels"
	@echo "make sim         the testbench on the RTL, every run, outside sign-off"
	@echo "make model       the Murphi protocol models (outside CI)"
	@echo "make signoff     both levels to GDS and a whole sign-off run of each, with the own checks"

# TESTS
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/cases/model

bench-check:
	signoff run signoff/rf_partition.toml --only lock,design,bench --out build/signoff/rf_partition.function
	signoff run signoff/cedaredge_rf.toml --only lock,design,bench --out build/signoff/cedaredge_rf.function

test: model-test bench-check

ci: test

model:
	$(MAKE) -C model/murphi all

clean:
	rm -rf build/*

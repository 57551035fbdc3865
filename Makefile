# Rayong-CABAC top-level make file
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_OUT ?= build/signoff-runs
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
# Cores of CI's function checks, which run beside the flow's global placement (.ci/run); the
# command takes every core by default, and the placement took 1,351 s at 4 threads beside it.
CI_FUNCTION_CORES ?= 6

include $(sort $(wildcard mk/*.mk))

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: help lint bench ci-function ci-early ci

help:
	@echo "targets: lint bench model model-test cases decode-check synth floorplan place check-floorplan ci"

# RTL lint
lint:
	verilator --lint-only -Wall --top-module cabac_top rtl/lint.vlt -f rtl/files.f models/*.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Testbench through the sign-off command
bench:
	signoff run signoff/cabac_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# CI steps
ci-function:
	signoff run signoff/cabac_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(SIGNOFF_OUT)/function

ci-early: place
	signoff run signoff/cabac_top.toml --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

ci: ci-function check-xprop check-tail
	$(MAKE) --no-print-directory ci-global-place
	$(MAKE) --no-print-directory ci-early-global
	$(MAKE) --no-print-directory ci-floorplan

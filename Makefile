# Rayong-CABAC top-level make file
SHELL := /bin/bash
.DEFAULT_GOAL := help

export PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff-runs

include $(sort $(wildcard mk/*.mk))

.PHONY: help lint bench ci-function ci-early ci-floorplan ci

help:
	@echo "targets: lint bench model cases decode-check synth floorplan place ci"

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module cabac_top -f rtl/files.f $(wildcard models/*.sv)

# Testbench, mutants and coverage through the sign-off command
bench:
	signoff run signoff/cabac_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci-function:
	signoff run signoff/cabac_top.toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

ci-early: place
	signoff run signoff/cabac_top.toml --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

ci-floorplan: place
	$(FLOORPLAN_CHECK)

ci: ci-function ci-early ci-floorplan

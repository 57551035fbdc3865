# Physical flow of cabac_top to GDS (OpenROAD-flow-scripts)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/cabac_top
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/base

STAMPS = python3 scripts/flow_stamps.py
ORFS = $(STAMPS) restore $(FLOW_RESULTS) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place cts cts-resume grt route finish check-floorplan

synth:
	$(ORFS) synth
	$(STAMPS) record $(FLOW_RESULTS) synth

floorplan: synth
	$(ORFS) floorplan
	$(STAMPS) record $(FLOW_RESULTS) floorplan

place: floorplan
	$(ORFS) place
	$(STAMPS) record $(FLOW_RESULTS) place

check-floorplan: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

cts: place
	$(ORFS) cts
	$(STAMPS) record $(FLOW_RESULTS) cts

# The post-tree work alone, from the tree's snapshot, after a change to flow/cts_post.tcl
cts-resume:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_resume.tcl) RUN_LOG_NAME_STEM=4_1_cts_resume
	$(ORFS) do-4_cts
	$(STAMPS) record $(FLOW_RESULTS) cts

grt: cts
	$(ORFS) grt
	$(STAMPS) record $(FLOW_RESULTS) grt

route: grt
	$(ORFS) route
	$(STAMPS) record $(FLOW_RESULTS) route

finish: route
	$(ORFS) finish
	$(STAMPS) record $(FLOW_RESULTS) finish

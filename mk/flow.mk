# Physical flow of cabac_top through placement (OpenROAD-flow-scripts)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/cabac_top
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place check-floorplan

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

check-floorplan: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

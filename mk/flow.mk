# Physical flow of cabac_top to GDS (OpenROAD-flow-scripts)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/cabac_top
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/base

STAMPS = python3 scripts/flow_stamps.py
ORFS = $(STAMPS) restore $(FLOW_RESULTS) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place cts cts-resume grt route finish eco check-floorplan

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

# ECO on the routed database, written as the variant eco (6_final.* there); it runs again when the
# routed database or flow/eco.tcl changes.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/eco
# The database that is signed off and handed on: the routed one, until the ECO stage routes clean
FINAL_RESULTS = $(FLOW_RESULTS)
# The ECO is timed on extracted wires, so its hold repair needs none of the flow's allowance for
# the change from estimated to extracted parasitics.
ECO_HOLD_MARGIN = 5
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=eco

eco: finish
	@want=$$(cat $(FLOW_RESULTS)/stamps/finish.sha256 flow/eco.tcl eco/tile_edges.tcl | sha256sum | cut -c1-64); \
	if [ -s $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.sha256 2>/dev/null)" = "$$want" ]; then \
	  echo "eco: routed database and script unchanged"; exit 0; fi; \
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	cp $(FLOW_RESULTS)/5_2_route.odb $(ECO_RESULTS)/6_0_eco_start.odb && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_start.sdc && \
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
	test -s $(ECO_RESULTS)/6_1_fill.odb && \
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds && \
	echo $$want > $(ECO_RESULTS)/eco.sha256

# Physical flow of cabac_top to GDS (OpenROAD-flow-scripts)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/cabac_top
# The thread counts are pinned, since a run is repeated exactly only at the same count. Detailed
# routing runs alone and takes 14: in rel14 its first iteration took 34.7 min at 14 threads against
# 50.9 min at 10, with the same violations, wire and vias, and 31.5 GB at its peak against 30.7 GB.
FLOW_THREADS ?= 10
ROUTE_THREADS ?= 14
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/base

STAMPS = python3 scripts/flow_stamps.py
ORFS = $(STAMPS) restore $(FLOW_RESULTS) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place cts cts-resume grt route finish eco check-floorplan flow-timing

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

# Detailed routing starts only on a tree that the tree-stage clock-slew check passes
# (checks/tree_clock_slew.tcl); a pass is kept with the tree stage's stamp, so it runs once a tree.
TREE_CHECK_OUT ?= build/checks/tree
TREE_CHECK_THREADS ?= 4
TREE_CHECK = CHECK_ODB=$(FLOW_RESULTS)/4_cts.odb CHECK_OUT=$(TREE_CHECK_OUT) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -threads $(TREE_CHECK_THREADS) -exit checks/tree_clock_slew.tcl

.PHONY: check-tree-clock-slew

check-tree-clock-slew:
	$(TREE_CHECK)

route: grt
	@if [ -s $(FLOW_RESULTS)/stamps/cts.sha256 ] && \
	  cmp -s $(FLOW_RESULTS)/stamps/cts.sha256 $(TREE_CHECK_OUT)/tree_clock_slew.pass; then \
	  echo "tree clock slew: passed on this tree stage ($(TREE_CHECK_OUT)/tree_clock_slew.rpt)"; \
	else $(TREE_CHECK) && cp $(FLOW_RESULTS)/stamps/cts.sha256 $(TREE_CHECK_OUT)/tree_clock_slew.pass; fi
	$(ORFS) route NUM_CORES=$(ROUTE_THREADS)
	$(STAMPS) record $(FLOW_RESULTS) route

# ORFS's GDS merge has a phony prerequisite (check-klayout), so it would merge again on every call.
finish: route
	@if $(STAMPS) current $(FLOW_RESULTS) finish && [ -s $(FLOW_RESULTS)/6_final.gds ]; then \
	  echo "finish: routed database and final stage unchanged"; \
	else $(ORFS) finish && $(STAMPS) record $(FLOW_RESULTS) finish; fi

# ECO on the routed database, written as the variant eco (6_final.* there): threshold swaps for
# the last setup misses, with no cell moved and no wire changed (flow/eco.tcl). It runs again when
# the routed database, the script or the constraints that it times with change.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/eco
# The A-stepping's database that is signed off, handed on and taken to the B-stepping
FINAL_RESULTS = $(ECO_RESULTS)
# Over sign-off's limit of 0: the flow read route-2's worst path 5.5 ps later than sign-off did,
# because of the launch register that the input budget counts from; the rest is for the
# extraction after the swaps.
ECO_SETUP_MARGIN = 10
ECO_INPUTS = flow/eco.tcl flow/eco_apply.py constraints/func.sdc constraints/boundary.sdc
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=eco

eco: finish
	@want=$$( (cat $(FLOW_RESULTS)/stamps/finish.sha256 $(ECO_INPUTS); echo $(ECO_SETUP_MARGIN)) | sha256sum | cut -c1-64); \
	if [ -s $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.sha256 2>/dev/null)" = "$$want" ]; then \
	  echo "eco: routed database and ECO unchanged"; exit 0; fi; \
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_start.odb && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SDC=constraints/func.sdc ECO_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SWAPS=$(abspath $(ECO_RESULTS))/eco_swaps.txt && \
	openroad -python -no_splash -exit flow/eco_apply.py $(ECO_RESULTS)/6_0_eco_start.odb \
	  $(ECO_RESULTS)/eco_swaps.txt $(ECO_RESULTS)/6_1_fill.odb > $(FLOW_WORK)/logs/asap7/cabac_top/eco/6_0_eco_apply.log 2>&1 && \
	tail -n 1 $(FLOW_WORK)/logs/asap7/cabac_top/eco/6_0_eco_apply.log && \
	test -s $(ECO_RESULTS)/6_1_fill.odb && \
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds && \
	echo $$want > $(ECO_RESULTS)/eco.sha256

# The flow's last timing figures of the A-stepping's database: each corner in a session of its own,
# on the flow's extraction, with the functional SDC read after it (flow/final_timing.tcl).
FLOW_TIMING_OUT ?= $(FLOW_WORK)/reports/asap7/cabac_top/eco
FLOW_TIMING_THREADS ?= 2

flow-timing: eco
	@mkdir -p $(FLOW_TIMING_OUT); status=0; \
	for corner in SS FF; do \
	  TIMING_ODB=$(FINAL_RESULTS)/6_final.odb TIMING_SPEF=$(FINAL_RESULTS)/6_final.spef TIMING_CORNER=$$corner \
	    TIMING_SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -threads $(FLOW_TIMING_THREADS) -exit flow/final_timing.tcl \
	    > $(FLOW_TIMING_OUT)/final_timing_$$corner.rpt 2>&1 || status=1; \
	  grep -q "^final_timing $$corner func: worst setup" $(FLOW_TIMING_OUT)/final_timing_$$corner.rpt || status=1; \
	  grep "^final_timing" $(FLOW_TIMING_OUT)/final_timing_$$corner.rpt; \
	done; exit $$status

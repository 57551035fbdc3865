# B-stepping: the timing ECO on the routed A database, written as the variant b (6_final.* there)

B_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/b
B_INPUTS = eco/b_stepping.tcl eco/b_route.tcl eco/tile_edges.tcl eco/b_flow.sdc constraints/b/func.sdc \
	constraints/b/shift.sdc constraints/func.sdc constraints/shift.sdc constraints/boundary.sdc
# The ECO is timed on A's extracted wires, which the reroute below changes. With 5 ps over the
# limit, one scan link still missed hold at FF by 0.5 ps after the reroute (eco-b-5), and slews
# repaired to the limit came out up to 8% over it, so both repairs keep a margin. The flow's 20%
# took 6,266 buffers in a trial of the repair session, so the slew margin is 10%.
B_HOLD_MARGIN = 10
B_SLEW_MARGIN = 10
# The changed nets and those near them with a pin just over a router tile edge are routed again (0). Every
# signal net routed afresh from its guides (1) is the fallback should a pin still stop the router,
# at about the time of a full detailed route.
B_REROUTE_SIGNALS ?= 0
# Routing attempts: each one that a pin stops (DRT-1231) gives that pin's net to the next
B_ROUTE_ATTEMPTS = 6
B_LOGS = $(FLOW_WORK)/logs/asap7/cabac_top/b
# The requirements freeze the clock wires. The router may still rip up clock nets beside its
# violations, and the stage fails on any that it changed, after writing every result.
B_CLOCK_WIRES = if [ ! -e $(B_RESULTS)/6_0_b_clock_nets_rerouted.txt ]; then echo "eco-b: no clock-wire list"; false; \
	elif [ -s $(B_RESULTS)/6_0_b_clock_nets_rerouted.txt ]; then \
	echo "eco-b: $$(wc -l < $(B_RESULTS)/6_0_b_clock_nets_rerouted.txt) clock nets were routed again ($(B_RESULTS)/6_0_b_clock_nets_rerouted.txt)"; false; fi
B_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=b

.PHONY: eco-b eco-modes

# It runs again when the A database or any of its own inputs changes.
eco-b: eco
	@want=$$( (cat $(FINAL_RESULTS)/6_final.odb $(B_INPUTS); echo $(B_REROUTE_SIGNALS) $(B_HOLD_MARGIN) $(B_SLEW_MARGIN)) | sha256sum | cut -c1-64); \
	if [ -s $(B_RESULTS)/6_final.gds ] && [ "$$(cat $(B_RESULTS)/eco_b.sha256 2>/dev/null)" = "$$want" ]; then \
	  echo "eco-b: A database and ECO unchanged"; $(B_CLOCK_WIRES); exit $$?; fi; \
	rm -rf $(B_RESULTS) && mkdir -p $(B_RESULTS) && \
	cp $(FINAL_RESULTS)/6_final.odb $(B_RESULTS)/6_0_b_start.odb && \
	cp $(FINAL_RESULTS)/6_final.sdc $(B_RESULTS)/6_0_b_start.sdc && \
	$(B_ORFS) run RUN_SCRIPT=$(abspath eco/b_stepping.tcl) RUN_LOG_NAME_STEM=6_0_eco_b \
	  B_SDC=eco/b_flow.sdc B_SPEF=$(abspath $(FINAL_RESULTS)/6_final.spef) B_HOLD_MARGIN=$(B_HOLD_MARGIN) B_SLEW_MARGIN=$(B_SLEW_MARGIN) B_REROUTE_SIGNALS=$(B_REROUTE_SIGNALS) && \
	test -s $(B_RESULTS)/6_0_b_grt.odb && \
	: > $(B_RESULTS)/retry_pins.txt && { \
	attempt=1; while :; do \
	  if $(B_ORFS) run RUN_SCRIPT=$(abspath eco/b_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_b_route_$$attempt \
	       B_RETRY_PINS=$(abspath $(B_RESULTS))/retry_pins.txt; then break; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(B_LOGS)/6_0_eco_b_route_$$attempt.log | head -n 1); \
	  if [ -z "$$pin" ]; then echo "eco-b: routing attempt $$attempt failed (log $(B_LOGS)/6_0_eco_b_route_$$attempt.log)"; exit 1; fi; \
	  if [ $$attempt -ge $(B_ROUTE_ATTEMPTS) ]; then echo "eco-b: $$attempt routing attempts stopped at pins without access point"; exit 1; fi; \
	  echo "eco-b: routing attempt $$attempt stopped at $$pin, whose net is routed afresh in the next"; \
	  printf '%s\n' "$$pin" >> $(B_RESULTS)/retry_pins.txt; attempt=$$((attempt + 1)); \
	done; } && \
	test -s $(B_RESULTS)/6_1_fill.odb && \
	$(B_ORFS) do-6_final.sdc do-6_report do-gds && \
	echo $$want > $(B_RESULTS)/eco_b.sha256 && \
	$(B_CLOCK_WIRES)

# Timing of an ECO variant's final database in both modes, at the slow and fast corners
# (make eco-modes REPORT_VARIANT=eco for the A-stepping's ECO)
REPORT_VARIANT ?= b
REPORT_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/$(REPORT_VARIANT)
REPORT_SDC_DIR = $(if $(filter b,$(REPORT_VARIANT)),constraints/b,constraints)

eco-modes:
	@for mode in func shift; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(REPORT_VARIANT) \
	    run RUN_SCRIPT=$(abspath eco/mode_report.tcl) RUN_LOG_NAME_STEM=6_modes_$$mode \
	    REPORT_ODB=$(abspath $(REPORT_RESULTS)/6_final.odb) REPORT_SPEF=$(abspath $(REPORT_RESULTS)/6_final.spef) \
	    REPORT_SDC=$(REPORT_SDC_DIR)/$$mode.sdc REPORT_NAME=$$mode REPORT_DIR=$(abspath $(REPORT_RESULTS)) \
	    > /dev/null || exit 1; \
	  grep -h "^MODE" $(FLOW_WORK)/logs/asap7/cabac_top/$(REPORT_VARIANT)/6_modes_$$mode.log || exit 1; \
	done

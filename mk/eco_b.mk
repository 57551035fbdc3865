# B-stepping: the timing ECO on the routed A database, written as the variant b (6_final.* there)

B_RESULTS = $(FLOW_WORK)/results/asap7/cabac_top/b
B_INPUTS = eco/b_rounds.sh eco/b_stepping.tcl eco/b_route.tcl eco/b_drc.tcl eco/b_drc_repair.tcl eco/check_placement.tcl eco/clock_hold.py eco/clock_keepout.py eco/tile_edges.tcl flow/eco.tcl \
	flow/eco_apply.py eco/b_flow.sdc constraints/b/func.sdc constraints/b/shift.sdc constraints/func.sdc \
	constraints/shift.sdc constraints/boundary.sdc
# The ECO is timed on A's extracted wires, which the reroute below changes. With 5 ps over the
# limit, one scan link still missed hold at FF by 0.5 ps after the reroute (eco-b-5), and slews
# repaired to the limit came out up to 8% over it, so both repairs keep a margin. The flow's 20%
# took 6,266 buffers in a trial of the repair session, so the slew margin is 10%.
B_HOLD_MARGIN = 10
B_SLEW_MARGIN = 10
# A second round takes the nets that the first round's route lengthened past its margin (eco-b-10:
# three nets, 13 pins), on the routed database's own extraction, with no slew margin, so that only
# those nets change (eco-b-11's repair session: 4 buffers in 3 nets). It runs only where pins are
# left over the limit after the first round's threshold swaps.
B_SLEW_MARGIN_2 = 0
B_ROUNDS = 2
# The changed nets and those near them with a pin just over a router tile edge are routed again (0). Every
# signal net routed afresh from its guides (1) is the fallback should a pin still stop the router,
# at about the time of a full detailed route.
B_REROUTE_SIGNALS ?= 0
# Routing attempts: each one that a pin stops (DRT-1231) gives that pin's net to the next. The pins
# are taken from the router's own lines in each attempt, never from an earlier run.
B_ROUTE_ATTEMPTS = 6
# The held route did not see the corner spacing between signal nets and the held clock wires
# before they were copied as obstructions (eco-b-13: 0 in the router's count, 324 signal-clock
# violations in drt::check_drc on the released database). The router's check runs on each released database in strips, at 4 threads (the whole
# die in one call took 45.6 GB at 8; four strips at 4 took 35.4 GB and 7.5 minutes), and each pass
# routes the listed signal nets again beside blockages on the violations, with the nets that have a
# pin across a tile edge within B_DRC_MARGIN GCells of a violation. Within one router tile of
# the repaired nets (eco-b-14's first pass: 27,800 such nets) their new wires made 160 new
# violations beside clock wires, half as many as were repaired.
B_DRC_PASSES = 3
B_DRC_STRIPS = 4
B_DRC_THREADS = 4
B_DRC_MARGIN = 1
B_LOGS = $(FLOW_WORK)/logs/asap7/cabac_top/b
# The requirements freeze the clock wires, and the router rips up any net beside its violations
# (eco-b-5 and eco-b-8 changed the wires of 367 and 294 clock nets). So every clock net is held as
# a special net through each routing session (eco/clock_hold.py), with the access points that the
# database stored from A's route removed, on which the router crashed in eco-b-7, and with their
# metal above M1 copied as routing obstructions, since the router keeps corner spacing from an
# obstruction but not from a special net's shapes (eco-b-13). The release removes the copies,
# compares each wire with the one held, and eco/b_rounds.sh fails on any that changed.
CLOCK_HOLD = openroad -python -no_splash -exit eco/clock_hold.py
# New and moved cells are kept off the sites under the clock wires on M2 while they are legalized
# (eco-b-12's third attempt left 4 M2 shorts at new buffers' outputs under held leaf wires).
CLOCK_KEEPOUT = openroad -python -no_splash -exit eco/clock_keepout.py
# Thread counts, pinned since the router's result depends on them: the repair and routing sessions
# of eco-b-8 ran at 12, the threshold-swap stage and final report of eco-b-9 at 8.
B_THREADS ?= 12
B_VT_THREADS ?= 8
B_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(B_THREADS) FLOW_VARIANT=b
B_ORFS_VT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(B_VT_THREADS) FLOW_VARIANT=b
B_CLOCK_WIRES = if [ ! -e $(B_RESULTS)/6_0_b_clock_nets_rerouted.txt ]; then echo "eco-b: no clock-wire list"; false; \
	elif [ -s $(B_RESULTS)/6_0_b_clock_nets_rerouted.txt ]; then \
	echo "eco-b: $$(wc -l < $(B_RESULTS)/6_0_b_clock_nets_rerouted.txt) clock nets were routed again ($(B_RESULTS)/6_0_b_clock_nets_rerouted.txt)"; false; fi

.PHONY: eco-b eco-modes

# It runs again when the A database or any of its own inputs changes (eco/b_rounds.sh).
eco-b: eco
	@want=$$( (cat $(FINAL_RESULTS)/6_final.odb $(B_INPUTS); echo $(B_REROUTE_SIGNALS) $(B_HOLD_MARGIN) $(B_SLEW_MARGIN) \
	  $(B_SLEW_MARGIN_2) $(B_ROUNDS) $(ECO_SETUP_MARGIN) $(B_DRC_PASSES) $(B_DRC_STRIPS) $(B_DRC_THREADS) $(B_DRC_MARGIN)) | sha256sum | cut -c1-64); \
	if [ -s $(B_RESULTS)/6_final.gds ] && [ "$$(cat $(B_RESULTS)/eco_b.sha256 2>/dev/null)" = "$$want" ]; then \
	  echo "eco-b: A database and ECO unchanged"; $(B_CLOCK_WIRES); exit $$?; fi; \
	rm -rf $(B_RESULTS) && mkdir -p $(B_RESULTS) && \
	cp $(FINAL_RESULTS)/6_final.odb $(B_RESULTS)/6_0_b_start.odb && \
	cp $(FINAL_RESULTS)/6_final.sdc $(B_RESULTS)/6_0_b_start.sdc && \
	B_RESULTS=$(abspath $(B_RESULTS)) B_LOGS=$(abspath $(B_LOGS)) B_ORFS="$(B_ORFS)" B_ORFS_VT="$(B_ORFS_VT)" \
	CLOCK_HOLD="$(CLOCK_HOLD)" CLOCK_KEEPOUT="$(CLOCK_KEEPOUT)" B_SDC=eco/b_flow.sdc B_SPEF=$(abspath $(FINAL_RESULTS)/6_final.spef) \
	B_HOLD_MARGIN=$(B_HOLD_MARGIN) B_SLEW_MARGIN=$(B_SLEW_MARGIN) B_SLEW_MARGIN_2=$(B_SLEW_MARGIN_2) \
	B_REROUTE_SIGNALS=$(B_REROUTE_SIGNALS) B_ROUTE_ATTEMPTS=$(B_ROUTE_ATTEMPTS) B_ROUNDS=$(B_ROUNDS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) B_DRC_PASSES=$(B_DRC_PASSES) B_DRC_STRIPS=$(B_DRC_STRIPS) \
	B_DRC_THREADS=$(B_DRC_THREADS) B_DRC_MARGIN=$(B_DRC_MARGIN) bash eco/b_rounds.sh && \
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

# The clock hold on A's database: the lawful hold and release keeps every wire, a start database
# with a clock wire taken away stops the hold and is listed by the compare that the default route
# uses, and wires swapped between two nets at the release are both listed.
CLOCK_HOLD_SELFTEST = $(OWN_CHECKS_OUT)/clock_hold_selftest

.PHONY: check-clock-hold-selftest

check-clock-hold-selftest: eco
	@mkdir -p $(CLOCK_HOLD_SELFTEST); cd $(CLOCK_HOLD_SELFTEST) && rm -f *.odb *.txt *.log; cd $(CURDIR); \
	dir=$(CLOCK_HOLD_SELFTEST); start=$(FINAL_RESULTS)/6_final.odb; failed=""; \
	if $(CLOCK_HOLD) hold $$start $$dir/held.odb $$dir/held.txt $$start > $$dir/lawful_hold.log 2>&1 && \
	   $(CLOCK_HOLD) release $$dir/held.odb $$dir/released.odb $$dir/held.txt $$dir/lawful.txt > $$dir/lawful_release.log 2>&1 && \
	   [ -e $$dir/lawful.txt ] && [ ! -s $$dir/lawful.txt ]; then echo "lawful: $$(tail -n 1 $$dir/lawful_release.log)"; \
	else echo "lawful: does not pass"; failed="$$failed lawful"; fi; \
	openroad -python -no_splash -exit scripts/eco_audit_faults.py $$start $$dir/no_wire.odb clock_wire > $$dir/no_wire_plant.log 2>&1; \
	if [ ! -s $$dir/no_wire.odb ]; then echo "no_wire: not planted"; failed="$$failed no_wire"; \
	elif $(CLOCK_HOLD) hold $$start $$dir/no_wire_held.odb $$dir/no_wire_held.txt $$dir/no_wire.odb > $$dir/no_wire.log 2>&1; then \
	  echo "no_wire: not caught"; failed="$$failed no_wire"; \
	elif grep -q "clock wires differ from the start" $$dir/no_wire.log; then echo "no_wire: caught, $$(tail -n 1 $$dir/no_wire.log)"; \
	else echo "no_wire: failed otherwise"; tail -n 3 $$dir/no_wire.log; failed="$$failed no_wire"; fi; \
	if [ ! -s $$dir/no_wire.odb ]; then :; \
	elif ! $(CLOCK_HOLD) compare $$dir/no_wire.odb $$start $$dir/no_wire_compare.txt > $$dir/no_wire_compare.log 2>&1; then \
	  echo "no_wire compare: failed otherwise"; tail -n 3 $$dir/no_wire_compare.log; failed="$$failed no_wire_compare"; \
	elif [ "$$(wc -l < $$dir/no_wire_compare.txt)" = 1 ]; then echo "no_wire compare: caught, $$(tail -n 1 $$dir/no_wire_compare.log)"; \
	else echo "no_wire compare: not caught"; failed="$$failed no_wire_compare"; fi; \
	awk 'NR == 1 { first = $$2 } NR == 2 { second = $$2; $$2 = first } { lines[NR] = $$0 } \
	  END { split(lines[1], a, " "); lines[1] = a[1] " " second " " a[3]; for (i = 1; i <= NR; i++) print lines[i] }' \
	  $$dir/held.txt > $$dir/swapped.txt; \
	if ! $(CLOCK_HOLD) release $$dir/held.odb $$dir/swapped.odb $$dir/swapped.txt $$dir/swapped_rerouted.txt > $$dir/swapped.log 2>&1; then \
	  echo "swapped: failed otherwise"; tail -n 3 $$dir/swapped.log; failed="$$failed swapped"; \
	elif [ "$$(wc -l < $$dir/swapped_rerouted.txt)" = 2 ]; then echo "swapped: caught, $$(tail -n 1 $$dir/swapped.log)"; \
	else echo "swapped: not caught"; failed="$$failed swapped"; fi; \
	rm -f $$dir/*.odb; \
	if [ -n "$$failed" ]; then echo "check-clock-hold-selftest: FAILED:$$failed"; exit 1; fi; \
	echo "check-clock-hold-selftest: passed"

# Sign-off of both steppings: the sign-off command and our own checks on each routed database

SIGNOFF_RUNS ?= build/signoff
SIGNOFF_FLAGS ?=
OWN_CHECKS_OUT ?= build/checks

# A is the flow's final database, B the ECO's variant beside it (mk/eco_b.mk).
STEPPING_RESULTS_a = $(FINAL_RESULTS)
STEPPING_RESULTS_b = $(B_RESULTS)

ECO_AUDIT = FLOW_HOME=$(FLOW_HOME) openroad -python -no_splash -exit scripts/eco_record.py \
	--start $(STEPPING_RESULTS_a)/6_final.odb --eco $(STEPPING_RESULTS_b)/6_final.odb \
	--start-report $(SIGNOFF_RUNS)/cabac_top/report.json --eco-report $(SIGNOFF_RUNS)/cabac_top_b/report.json \
	--start-clock-slew $(OWN_CHECKS_OUT)/a/clock_slew.rpt --eco-clock-slew $(OWN_CHECKS_OUT)/b/clock_slew.rpt

.PHONY: signoff release signoff-steps signoff-run-a signoff-run-b own-checks own-checks-a own-checks-b \
	eco-audit eco-record check-eco-audit-selftest

# Every step runs even after one fails, and the target fails at the end. The steps run one after
# another: the B-stepping's detailed route takes 33 GB, and a sign-off run beside it, or two
# sign-off runs side by side, were killed for memory on a 47 GB machine. The ECO audit comes
# last, because its record takes the figures of both sign-off runs and both clock-slew checks.
SIGNOFF_LOGS = $(OWN_CHECKS_OUT)/steps

signoff: eco
	@$(MAKE) --no-print-directory signoff-steps

# A release run compares its figures with runs/signoff.csv and may not write it: the sign-off command
# refuses --release with --record, so the record is written by a run of its own before the release.
release: eco
	@$(MAKE) --no-print-directory signoff-steps SIGNOFF_FLAGS=--release SIGNOFF_RUNS=$(SIGNOFF_RUNS)/release \
	  SIGNOFF_LOGS=$(OWN_CHECKS_OUT)/release-steps

signoff-steps:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.failed; \
	run() { for step in "$$@"; do \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || touch $(SIGNOFF_LOGS)/$$step.failed; \
	  echo "$$step: $$( [ -e $(SIGNOFF_LOGS)/$$step.failed ] && echo FAILED || echo passed)"; done; }; \
	run eco-b signoff-run-a flow-timing check-xprop check-tail own-checks-a signoff-run-b own-checks-b eco-audit; \
	failed=$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/[.]failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "make $(if $(SIGNOFF_FLAGS),release,signoff): FAILED: $$failed(logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "make $(if $(SIGNOFF_FLAGS),release,signoff): passed"

signoff-run-a:
	signoff run signoff/cabac_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/cabac_top

signoff-run-b:
	signoff run signoff/cabac_top_b.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/cabac_top_b

# Own checks on one stepping's database
# The clock-slew check reads A's SDC by mode in either stepping. B's files change only hold
# uncertainty and the transition limit, which do not enter the slew that it measures.
stepping_checks = $(MAKE) --no-print-directory -k check-scan-shift layout-checks \
	FINAL_ODB=$(STEPPING_RESULTS_$(1))/6_final.odb FINAL_SPEF=$(STEPPING_RESULTS_$(1))/6_final.spef \
	LAYOUT_CHECKS_OUT=$(OWN_CHECKS_OUT)/$(1) SCAN_SHIFT_DIR=$(OWN_CHECKS_OUT)/$(1)/scan_shift

own-checks-a:
	@$(call stepping_checks,a)

own-checks-b:
	@$(call stepping_checks,b)

own-checks: check-xprop check-tail own-checks-a own-checks-b

# ECO audit and record
eco-audit:
	mkdir -p $(OWN_CHECKS_OUT)/eco
	$(ECO_AUDIT) --record $(OWN_CHECKS_OUT)/eco/eco_record.rst --faults $(OWN_CHECKS_OUT)/eco/faults.txt

# The record of a run, to be committed with it
eco-record:
	$(ECO_AUDIT) --record runs/eco_record.rst

# The audit on planted ECOs of A's database: the lawful one passes, each with a fault fails on it.
ECO_AUDIT_FAULTS = function:function wrong_net:connection not_buffer:added clock_buffer:clock removed:removed \
	register:flop moved:moved clock_wire:clock supply:supply macro:macro
ECO_AUDIT_SELFTEST = $(OWN_CHECKS_OUT)/eco_audit_selftest

check-eco-audit-selftest:
	@mkdir -p $(ECO_AUDIT_SELFTEST); \
	start=$(STEPPING_RESULTS_a)/6_final.odb; \
	audit() { FLOW_HOME=$(FLOW_HOME) openroad -python -no_splash -exit scripts/eco_record.py --start $$start \
	  --eco $(ECO_AUDIT_SELFTEST)/$$1.odb > $(ECO_AUDIT_SELFTEST)/$$1.log 2>&1; }; \
	plant() { openroad -python -no_splash -exit scripts/eco_audit_faults.py $$start \
	  $(ECO_AUDIT_SELFTEST)/$$1.odb $$1 > $(ECO_AUDIT_SELFTEST)/$$1.plant.log 2>&1 \
	  || { tail -n 5 $(ECO_AUDIT_SELFTEST)/$$1.plant.log; return 1; }; }; \
	failed=""; \
	if plant lawful && audit lawful; then echo "lawful: passes"; \
	else echo "lawful: does not pass"; failed="$$failed lawful"; fi; \
	rm -f $(ECO_AUDIT_SELFTEST)/lawful.odb; \
	for pair in $(ECO_AUDIT_FAULTS); do \
	  case=$${pair%%:*}; kind=$${pair#*:}; \
	  if ! plant $$case; then failed="$$failed $$case"; continue; fi; \
	  if audit $$case; then echo "$$case: not caught"; failed="$$failed $$case"; \
	  elif grep -q "^FAULT $$kind: " $(ECO_AUDIT_SELFTEST)/$$case.log; then \
	    echo "$$case: caught, $$(grep -m1 "^FAULT $$kind: " $(ECO_AUDIT_SELFTEST)/$$case.log)"; \
	  else echo "$$case: failed without a $$kind fault"; tail -n 3 $(ECO_AUDIT_SELFTEST)/$$case.log; \
	    failed="$$failed $$case"; fi; \
	  rm -f $(ECO_AUDIT_SELFTEST)/$$case.odb; \
	done; \
	if [ -n "$$failed" ]; then echo "check-eco-audit-selftest: FAILED:$$failed"; exit 1; fi; \
	echo "check-eco-audit-selftest: passed"

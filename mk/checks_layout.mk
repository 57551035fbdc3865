# Own layout checks on the final database: clock slew, hold buffers, SLVT share, utilization, notch

FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
LAYOUT_CHECKS_OUT ?= build/checks
LAYOUT_CHECKS_THREADS ?= 2
LAYOUT_CHECKS := clock-slew hold-buffers cell-mix utilization notch sram-clock

LAYOUT_CHECK = CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_OUT=$(LAYOUT_CHECKS_OUT) \
	openroad -no_init -no_splash -threads $(LAYOUT_CHECKS_THREADS) -exit checks/$(subst -,_,$(1)).tcl

.PHONY: layout-checks $(LAYOUT_CHECKS:%=check-%)

$(LAYOUT_CHECKS:%=check-%): check-%:
	$(call LAYOUT_CHECK,$*)

# Every check runs even after one fails, and the target fails at the end.
layout-checks:
	@failed=""; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "layout checks failed:$$failed"; exit 1; fi; \
	echo "layout checks passed"

# Density picture of the final database, coloured against the 70% bin limit
DENSITY_IMAGE ?= $(LAYOUT_CHECKS_OUT)/density.png
PYTHON_EXE ?= python3

.PHONY: density-map

density-map:
	mkdir -p $(dir $(DENSITY_IMAGE))
	$(PYTHON_EXE) scripts/density_map.py $(FINAL_ODB) $(DENSITY_IMAGE) $(if $(DENSITY_TITLE),"$(DENSITY_TITLE)")

# Hand-off views of the routed cabac_top, one set for each stepping

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_STEPPINGS = a b

# Results and constraints of each stepping
VIEWS_RESULTS_a = $(FINAL_RESULTS)
VIEWS_RESULTS_b = $(STEPPING_RESULTS_b)
VIEWS_SDC_a = constraints
VIEWS_SDC_b = constraints/b

VIEWS_FILES = cabac_top.gds cabac_top.lef cabac_top_slow.lib cabac_top_fast.lib cabac_top.v cabac_top.spef \
	cabac_top_func.sdc cabac_top_shift.sdc

# $(call views_openroad,script,log folder,log)
views_openroad = $(VIEWS_ENV) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/$(1).tcl \
	> $(2)/$(3).log 2>&1 || { tail -n 20 $(2)/$(3).log; exit 1; }

# $(call views_libraries,CORNER), the library list of flow/config.mk for that corner
# ORFS only prints here, and writes nothing under its work folder.
views_libraries = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(VIEWS_DIR)/orfs print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

.PHONY: views $(VIEWS_STEPPINGS:%=views-%)

views: $(VIEWS_STEPPINGS:%=views-%)

# $(call stepping_views,STEPPING)
define stepping_views
views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES))
	@missing=0; \
	for view in $$^; do \
	  if [ -s $$$$view ]; then printf '%12s  %s\n' $$$$(stat -c %s $$$$view) $$$$view; \
	  else echo "views: $$$$view is missing or empty"; missing=1; fi; \
	done; \
	exit $$$$missing
	tclsh scripts/views/check_liberty.tcl $(VIEWS_DIR)/$(1)/cabac_top_slow.lib $(VIEWS_DIR)/$(1)/cabac_top_fast.lib

# Copies
$(VIEWS_DIR)/$(1)/cabac_top.gds: $(VIEWS_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/cabac_top.spef: $(VIEWS_RESULTS_$(1))/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@

# Abstract and netlist
$(VIEWS_DIR)/$(1)/cabac_top.lef: VIEWS_ENV = VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEWS_OUT=$$@.partial
$(VIEWS_DIR)/$(1)/cabac_top.lef: $(VIEWS_RESULTS_$(1))/6_final.odb scripts/views/abstract.tcl scripts/views/check_lef.tcl \
		rtl/cabac_top.sv flow/outline.tcl
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$(call views_openroad,abstract,$(VIEWS_DIR)/$(1)/logs,abstract)
	tclsh scripts/views/check_lef.tcl $$@.partial
	mv $$@.partial $$@

$(VIEWS_DIR)/$(1)/cabac_top.v: VIEWS_ENV = VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEWS_OUT=$$@.partial
$(VIEWS_DIR)/$(1)/cabac_top.v: $(VIEWS_RESULTS_$(1))/6_final.odb scripts/views/netlist.tcl
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$(call views_openroad,netlist,$(VIEWS_DIR)/$(1)/logs,netlist)
	mv $$@.partial $$@

# Liberty, one corner a session
# A session holding both corners gives the fast model the slow clock-to-output times.
$(VIEWS_DIR)/$(1)/cabac_top_%.lib: VIEWS_ENV = VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	VIEWS_SPEF=$(VIEWS_RESULTS_$(1))/6_final.spef VIEWS_SDC=$(VIEWS_SDC_$(1))/func.sdc VIEWS_CORNER=$$* \
	VIEWS_LIBS="$$(call views_libraries,$$(shell echo $$* | tr a-z A-Z))" VIEWS_REPORTS=$(VIEWS_DIR)/$(1)/logs \
	VIEWS_ALLOWANCE=$(VIEWS_DIR)/$(1)/cabac_top_$$*_derate.rpt VIEWS_OUT=$$@.partial
$(VIEWS_DIR)/$(1)/cabac_top_%.lib: $(VIEWS_RESULTS_$(1))/6_final.odb $(VIEWS_RESULTS_$(1))/6_final.spef \
		$(VIEWS_SDC_$(1))/func.sdc constraints/func.sdc constraints/boundary.sdc flow/config.mk \
		scripts/views/liberty.tcl scripts/views/parasitics.tcl
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$(call views_openroad,liberty,$(VIEWS_DIR)/$(1)/logs,liberty_$$*)
	mv $$@.partial $$@

# Constraints by mode
$(VIEWS_DIR)/$(1)/cabac_top_%.sdc: VIEWS_ENV = VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	VIEWS_SPEF=$(VIEWS_RESULTS_$(1))/6_final.spef VIEWS_SDC=$(VIEWS_SDC_$(1))/$$*.sdc \
	VIEWS_SLOW_LIBS="$$(call views_libraries,SLOW)" VIEWS_FAST_LIBS="$$(call views_libraries,FAST)" VIEWS_OUT=$$@.partial
$(VIEWS_DIR)/$(1)/cabac_top_%.sdc: $(VIEWS_RESULTS_$(1))/6_final.odb $(VIEWS_RESULTS_$(1))/6_final.spef \
		$(VIEWS_SDC_$(1))/%.sdc constraints/%.sdc constraints/boundary.sdc flow/config.mk \
		scripts/views/constraints.tcl scripts/views/parasitics.tcl
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	$$(call views_openroad,constraints,$(VIEWS_DIR)/$(1)/logs,constraints_$$*)
	mv $$@.partial $$@
endef

$(foreach stepping,$(VIEWS_STEPPINGS),$(eval $(call stepping_views,$(stepping))))

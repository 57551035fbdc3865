# Hand-off views of the routed cabac_top

FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
FINAL_GDS ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2

VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS = $(addprefix $(VIEWS_DIR)/cabac_top,.gds .lef _slow.lib _fast.lib .v .spef .sdc)
VIEWS_TIMING_INPUTS = $(FINAL_ODB) $(FINAL_SPEF) constraints/func.sdc constraints/boundary.sdc flow/config.mk \
	scripts/views/parasitics.tcl

# $(call views_openroad,script,log)
views_openroad = $(VIEWS_ENV) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/$(1).tcl \
	> $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(2).log; exit 1; }

# $(call views_libraries,CORNER), the library list of flow/config.mk for that corner
# ORFS only prints here, and writes nothing under its work folder.
views_libraries = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(VIEWS_DIR)/orfs print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

.PHONY: views

views: $(VIEWS)
	@missing=0; \
	for view in $(VIEWS); do \
	  if [ -s $$view ]; then printf '%12s  %s\n' $$(stat -c %s $$view) $$view; \
	  else echo "views: $$view is missing or empty"; missing=1; fi; \
	done; \
	exit $$missing
	tclsh scripts/views/check_liberty.tcl $(VIEWS_DIR)/cabac_top_slow.lib $(VIEWS_DIR)/cabac_top_fast.lib

# Copies
$(VIEWS_DIR)/cabac_top.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cabac_top.spef: $(FINAL_SPEF)
	mkdir -p $(@D)
	cp $< $@

# Abstract and netlist
$(VIEWS_DIR)/cabac_top.lef: VIEWS_ENV = VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$@.partial
$(VIEWS_DIR)/cabac_top.lef: $(FINAL_ODB) scripts/views/abstract.tcl scripts/views/check_lef.tcl rtl/cabac_top.sv flow/outline.tcl
	mkdir -p $(VIEWS_LOGS)
	$(call views_openroad,abstract,abstract)
	tclsh scripts/views/check_lef.tcl $@.partial
	mv $@.partial $@

$(VIEWS_DIR)/cabac_top.v: VIEWS_ENV = VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$@.partial
$(VIEWS_DIR)/cabac_top.v: $(FINAL_ODB) scripts/views/netlist.tcl
	mkdir -p $(VIEWS_LOGS)
	$(call views_openroad,netlist,netlist)
	mv $@.partial $@

# Liberty, one corner a session
# A session holding both corners gives the fast model the slow clock-to-output times.
$(VIEWS_DIR)/cabac_top_%.lib: VIEWS_ENV = VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF=$(FINAL_SPEF) VIEWS_CORNER=$* \
	VIEWS_LIBS="$(call views_libraries,$(shell echo $* | tr a-z A-Z))" VIEWS_REPORTS=$(VIEWS_LOGS) VIEWS_OUT=$@.partial
$(VIEWS_DIR)/cabac_top_%.lib: $(VIEWS_TIMING_INPUTS) constraints/views.sdc scripts/views/liberty.tcl
	mkdir -p $(VIEWS_LOGS)
	$(call views_openroad,liberty,liberty_$*)
	mv $@.partial $@

# Constraints
$(VIEWS_DIR)/cabac_top.sdc: VIEWS_ENV = VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF=$(FINAL_SPEF) \
	VIEWS_SLOW_LIBS="$(call views_libraries,SLOW)" VIEWS_FAST_LIBS="$(call views_libraries,FAST)" VIEWS_OUT=$@.partial
$(VIEWS_DIR)/cabac_top.sdc: $(VIEWS_TIMING_INPUTS) scripts/views/constraints.tcl
	mkdir -p $(VIEWS_LOGS)
	$(call views_openroad,constraints,constraints)
	mv $@.partial $@

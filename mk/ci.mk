# CI's part of the flow: synthesis, floorplan and global placement

GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci-global-place ci-early-global ci-floorplan

# Global placement runs after scan stitching and pin placement, so its database holds the chains and
# the pins that the checks below read. It is not stamped, because the place stage's stamp stands for
# the detailed placement, which a later make place still has to run.
ci-global-place: floorplan
	$(ORFS) 3_3_place_gp

# These two read the database that ci-global-place left and do not remake it: the stamps redate
# the floorplan's results, which would send ORFS through global placement again for each of them
# (13 and 12 minutes of a CI run). A missing database fails them.
ci-early-global:
	signoff run signoff/cabac_top.toml --early $(GLOBAL_PLACED_ODB) --out $(SIGNOFF_OUT)/early

ci-floorplan:
	PLACED_ODB=$(GLOBAL_PLACED_ODB) PLACEMENT_LEGAL=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

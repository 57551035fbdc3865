# Scan shift simulation of the final layout

FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_THREADS ?= 2

.PHONY: check-scan-shift

check-scan-shift:
	CHECK_ODB=$(FINAL_ODB) SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR) SCAN_SHIFT_THREADS=$(SCAN_SHIFT_THREADS) \
	  checks/scan_shift/run.sh

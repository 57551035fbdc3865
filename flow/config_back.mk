# ORFS settings of cabac_top from the clock tree to GDS

# Clock tree and repair
# One BUFx12 tree a clock, sized against M5 wires (cts_pre.tcl); the SRAM clock pins join the
# register tree after it, and the earlier tree is delayed at its root (cts_post.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# The SRAM tap search's clock wire estimate and how close it aims (cts_post.tcl): resistance
# (kOhm/um) and capacitance (fF/um) fitted to route-2's extracted SRAM clock offsets, and a 2 ps
# aim (tap-3, release 1.1). Empty and 4 ps (the M5 estimate) build release 1.0's tree.
export CABAC_TAP_CLOCK_RC ?= 0.0097 0.15
export CABAC_TAP_TOLERANCE_PS ?= 2
# Hold at FF lost 8.8 ps between the global-route estimate and extraction on route-1 (+4.8 to
# -4.0 ps, scan links from the ungated tree into gated branches), so repair aims 14 ps over.
export HOLD_SLACK_MARGIN = 14

# Global and detailed routing
# Clock nets route on M4 and above (also the platform's default), close to the M5 wires that the
# tree was sized against.
export MIN_CLK_ROUTING_LAYER = M4

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

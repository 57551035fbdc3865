# ORFS settings of cabac_top from the clock tree to GDS

# Clock tree and repair
# One BUFx12 tree a clock, sized against M5 wires (cts_pre.tcl); the SRAM clock pins join the
# register tree after it, and the earlier tree is delayed at its root (cts_post.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# No dummy loads: the builder's clkload cells balanced the gated sub-trees with area in the densest
# bins (run record Closure of the A-stepping, Density, eighth attempt). CTS_ARGS replaces the
# builder's arguments, so the buffer list is given again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
# The gated clocks' sub-trees take a smaller buffer after the tree (cts_post.tcl).
export CABAC_GATED_TREE_BUFFER ?= BUFx4f_ASAP7_75t_R
# but the sub-trees' roots, on the clock gates' outputs, a stronger one: on the release build's tree
# snapshot (trial t15, placement estimate at SS) the 64 roots' nets read 73.3 to 91.7 ps as BUFx4f,
# 54.2 to 71.1 ps as BUFx6f and 47.9 to 65.5 ps as BUFx8, against our clock-slew check's 80 ps.
export CABAC_GATED_ROOT_BUFFER ?= BUFx6f_ASAP7_75t_R
# An SRAM clock pin that the tap search leaves outside its aim tries these masters for its buffer
# (cts_post.tcl), down to BUFx6f for the pin's 25 fF.
export CABAC_SRAM_TRIM_MASTERS ?= BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
# The matching's last step tries these masters for the chain's last buffer (cts_post.tcl).
export CABAC_MATCH_TRIM_MASTERS ?= BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
	BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Spreading of the dense bins (spread.tcl, whose header gives each parameter): its passes,
# threshold, goal, padding, rounds (one after the tree builder: three cost 315 ps of setup in the
# A-stepping's first try; five after repair, before and after global route, each repaired after
# it), the tree's share before the tree and the reserve.
export CABAC_SPREAD_WHERE ?= tree repair grt
export CABAC_SPREAD_PCT ?= 55
export CABAC_SPREAD_GOAL ?= 65
export CABAC_SPREAD_FRACTION ?= 0.27
export CABAC_SPREAD_ROUNDS ?= 1
export CABAC_SPREAD_REPAIR_ROUNDS ?= 5
export CABAC_SPREAD_TREE ?= 0.12
export CABAC_SPREAD_RESERVE ?= $(FLOW_DIR)/spread_reserve.txt
# Clock buffers farther than this (um) from their loads' median go there after the tree builder,
# leaves first (cts_post.tcl).
export CABAC_CLOCK_CENTER_UM ?= 10
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# The SRAM tap search's clock wire estimate and how close it aims (cts_post.tcl): resistance
# (kOhm/um) and capacitance (fF/um) fitted to route-2's extracted SRAM clock offsets, and a 2 ps
# aim (tap-3, release 1.1). Empty and 4 ps (the M5 estimate) build release 1.0's tree.
export CABAC_TAP_CLOCK_RC ?= 0.0097 0.15
export CABAC_TAP_TOLERANCE_PS ?= 2
# The two looks with all taps in place search again only for a pin more than 4 ps off: the taps and
# buffer masters are about 3 to 5 ps apart, and each trial estimates the whole design (the release
# build's first try of release 1.2 spent about 3 min a pin at 10 threads looking for 2 ps).
export CABAC_TAP_LOOK_TOLERANCE_PS ?= 4
# Looks with all taps in place, at most; they end when a look keeps no change (cts_post.tcl). Two
# left four pins 12.5 to 13.4 ps early in the release build's first tree at 05bc60e.
export CABAC_TAP_LOOKS ?= 4
# The SRAM tap search's aim before the register mean, by its own estimate (cts_post.tcl): 5 ps short
# of the window's middle, for the 4.5 ps by which extraction put the pins earlier on average (rel12-1).
export CABAC_SRAM_AIM_PS ?= 45
# The SRAM buffers' input slew on the M5 estimate that the tap search keeps under (cts_post.tcl):
# rel12-1's worst, 82.0 ps there, came out 76.3 ps once extracted, against our clock-slew check's
# 80 ps and the B-stepping's extra capacitance on the clock nets (trial t16).
export CABAC_TAP_SLEW_PS ?= 78
# Hold at FF lost 8.8 ps between the global-route estimate and extraction on route-1 (+4.8 to
# -4.0 ps, scan links from the ungated tree into gated branches), so repair aims 14 ps over.
export HOLD_SLACK_MARGIN = 14

# Global and detailed routing
# Slew repair and a spreading pass before global route (grt_pre.tcl); the stage's repairs, in place
# of ORFS's, and the densest bin and the pins over the transition limit after them (grt_post.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# Clock nets route on M4 and above (also the platform's default), close to the M5 wires that the
# tree was sized against.
export MIN_CLK_ROUTING_LAYER = M4

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# ORFS configuration of cabac_top (ASAP7, 850 MHz)

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = cabac_top
export DESIGN_NICKNAME = cabac_top

# Sources
CABAC_RTL_LIST ?= $(PROJECT_DIR)/rtl/files.f
ifeq ($(wildcard $(CABAC_RTL_LIST)),)
  $(error RTL list $(CABAC_RTL_LIST) is missing)
endif
export VERILOG_FILES = $(foreach file,$(shell sed -e 's/[#].*//' -e 's|//.*||' $(CABAC_RTL_LIST)),$(abspath $(file)))
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow times the functional mode with scan_en released, so that shift paths get hold repair too.
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export CABAC_SDC = $(SDC_FILE)
export CABAC_FLOW_DIR = $(FLOW_DIR)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Macros
CABAC_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(CABAC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CABAC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# RVT comes first, so flops and clock buffers are RVT. The SLVT share (at most 32% of cells)
# is counted from the placed and final databases by master name (*_ASAP7_75t_SL).
export ASAP7_USE_VT = RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so synthesis must map flops to DFFHQN, which the scan script swaps for SDFH.
# The platform assigns this list after us, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow at this clock, and yosys's own abc pass is skipped
# in favour of the flow's, which maps against the 1176 ps target. The area script stays off: it also
# maps for delay, and has cost over 50% more area and more than the allowed SLVT share elsewhere.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
export DIE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl core)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(FLOW_DIR)/rows_check.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers
# M1 carries the cell pins and rails, so signal routing starts on M2, within the M1 to M7 allowed.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# 0.55 rather than 0.60 (run record Release 1.2, trial spread-13): the placer leaves fewer dense bins
# for the spreading step (117 over 55% at global route, against 164 at 0.60 in the A-stepping's fourth
# try), global route's wire falls from 977,949 to 856,001 um and its repair from 1,491 slew buffers to 282.
export PLACE_DENSITY = 0.55
# Hold and setup repair load nets after repair_design, and run cts-2 left 26 pins at 162 to
# 196 ps (limit 160) at global route, so repair_design keeps 20% of the limit in hand.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl

# Clock tree, routing and finishing
include $(FLOW_DIR)/config_back.mk

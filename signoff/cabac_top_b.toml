# Sign-off configuration of the B-stepping, the timing ECO on the routed A database
include = "signoff/cabac_top.limits.toml"
design = "design.json"
patience = 4

# The A results are those that signoff/cabac_top.toml signs off (the A-stepping's threshold ECO on
# the routed database), and the B-stepping's ECO writes the variant b beside them.
[vars]
synth_results = "build/cabac_top/results/asap7/cabac_top/base"
a_results = "build/cabac_top/results/asap7/cabac_top/eco"
b_results = "build/cabac_top/results/asap7/cabac_top/b"

# The ECO changes no logic, so the B netlist is proved against A's synthesized netlist.
[files]
synth = "$synth_results/1_2_yosys.v"
odb = "$b_results/6_final.odb"
gds = "$b_results/6_final.gds"

# Aging margins of the B-stepping
[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "clk_core"
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_ctrl"
uncertainty_ns = [0.010, 0.035]

[[mode]]
name = "func"
sdc = ["constraints/b/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b/shift.sdc"]

# Frozen against the routed A database
# Placement is not kept, because resized cells may move (2% of the instances at most, the goal
# below). The macros, supply shapes and clock wires that this table cannot name are compared by
# the ECO audit of make signoff.
[frozen]
start = "$a_results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B-stepping may add buffers and resize or re-threshold cells, and nothing else"

[[goal]]
figure = "moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# Scan ports stand in the RTL with their outputs tied low, and the chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by our own odb scripts"

# AXI4-Lite responses are always OKAY (Interface, Ports and Registers)
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response of the register file is OKAY by the interface's definition"

# Equivalence of the B netlist with the frozen RTL must catch a late ECO's wrong change. Each fault
# is planted in a copy of the B database by scripts/eco_audit_faults.py, together with its lawful
# changes (threshold swaps, like-function resizes, a swap of a NAND's inputs, buffers on data nets).
[[fault]]
name = "eco_buffer_on_wrong_net"
build = "openroad -python -no_splash -exit scripts/eco_audit_faults.py build/cabac_top/results/asap7/cabac_top/b/6_final.odb build/cabac_top/results/asap7/cabac_top/b/6_final.odb wrong_net"
fails = "rtl"

[[fault]]
name = "eco_resize_to_other_function"
build = "openroad -python -no_splash -exit scripts/eco_audit_faults.py build/cabac_top/results/asap7/cabac_top/b/6_final.odb build/cabac_top/results/asap7/cabac_top/b/6_final.odb function"
fails = "rtl"

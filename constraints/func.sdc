# cabac_top functional mode

# Clocks
# clk_ctrl is clk_core divided by two outside the block, with rising edges aligned at our pins,
# so both are created here from one origin and timed together.
create_clock -name clk_core -period 1176 -waveform {0 588} [get_ports clk_core]
create_clock -name clk_ctrl -period 2352 -waveform {0 1176} [get_ports clk_ctrl]

source constraints/boundary.sdc

# Budgets count from the mean clock arrival at the registers, and are set again after the tree.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# Core reset and syntax links
set syntax_inputs [get_ports {rst_core_n syn0_valid syn0_data[*] syn1_valid syn1_data[*]}]
set syntax_outputs [get_ports {syn0_ready syn0_restart_* syn1_ready syn1_restart_*}]
set_input_delay {*}$core_outside -max 470 $syntax_inputs
set_input_delay {*}$core_outside -min 0 $syntax_inputs
set_output_delay {*}$core_outside -max 470 $syntax_outputs
set_output_delay {*}$core_outside -min 0 $syntax_outputs

# NAL links
set nal_inputs [get_ports {nal0_tready nal1_tready}]
set nal_outputs [get_ports {nal0_tvalid nal0_tdata[*] nal0_tkeep[*] nal0_tlast nal1_tvalid nal1_tdata[*] nal1_tkeep[*] nal1_tlast}]
set_input_delay {*}$core_outside -max 590 $nal_inputs
set_input_delay {*}$core_outside -min 0 $nal_inputs
set_output_delay {*}$core_outside -max 590 $nal_outputs
set_output_delay {*}$core_outside -min 0 $nal_outputs

# Control reset, AXI4-Lite and interrupt
set control_inputs [get_ports {rst_ctrl_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}$ctrl_outside -max 1060 $control_inputs
set_input_delay {*}$ctrl_outside -min 0 $control_inputs
set_output_delay {*}$ctrl_outside -max 1060 $control_outputs
set_output_delay {*}$ctrl_outside -min 0 $control_outputs

# Test ports
# The chip holds scan_en and test_mode low in functional mode, and scan_en changes only in shift
# mode, which has its own constraints at 10 ns. Every test port still gets its budget, counted from
# clk_core: its window (706 ps) is also the tighter one for a chain on clk_ctrl, whose edges fall on
# clk_core edges.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 470.4 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 470.4 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

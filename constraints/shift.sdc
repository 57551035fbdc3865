# cabac_top scan mode at the tester's clock: shift and capture

# Clocks
# Both clock ports carry the tester's 100 MHz clock in shift.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_ctrl -period 10000 -waveform {0 5000} [get_ports clk_ctrl]

# Test mode
# test_mode holds every clock gate open throughout a test. scan_en is left free, because it changes
# before every capture and every shift: its path to the scan flops' SE pins is timed against its
# budget below, and the functional paths are timed at the tester's period beside the scan paths.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc

# Budgets, 40% of the period on every port
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

set core_inputs [get_ports {rst_core_n syn0_valid syn0_data[*] syn1_valid syn1_data[*] nal0_tready nal1_tready}]
set core_outputs [get_ports {syn0_ready syn0_restart_* syn1_ready syn1_restart_* nal0_tvalid nal0_tdata[*] nal0_tkeep[*] nal0_tlast nal1_tvalid nal1_tdata[*] nal1_tkeep[*] nal1_tlast}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set control_inputs [get_ports {rst_ctrl_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}$ctrl_outside -max 4000 $control_inputs
set_input_delay {*}$ctrl_outside -min 0 $control_inputs
set_output_delay {*}$ctrl_outside -max 4000 $control_outputs
set_output_delay {*}$ctrl_outside -min 0 $control_outputs

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 4000 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports clk]

# The tester drives s_axi_aclk at the shift rate in phase with clk, with the divider bypassed outside the block.
create_clock -name scan_aclk -period 40.0 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins may arrive up to 150 ps apart at the block, so that skew is added between the two clocks.
set_clock_uncertainty -from scan_clk -to scan_aclk -setup 0.41
set_clock_uncertainty -from scan_aclk -to scan_clk -setup 0.41
set_clock_uncertainty -from scan_clk -to scan_aclk -hold 0.20
set_clock_uncertainty -from scan_aclk -to scan_clk -hold 0.20

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival scan_clk]
set axi [at_mean_arrival scan_aclk]

# CORE CLOCK PORTS
set core_inputs [get_ports {ld_valid ld_data* ld_last res_ready scan_en test_mode scan_in*}]
set core_outputs [get_ports {ld_ready res_valid res_data* res_last irq scan_out*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# RESETS
# Through the bypass the raw resets reach every register of their domain. They are held still during shift and carry
# no edge to meet, so they are bounded at 30 ns, what a 10 ns input budget leaves of the shift period.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# A reset edge is not timed against the shift clocks, so no hold or removal check applies.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

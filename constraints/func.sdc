source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]

# s_axi_aclk is divided from clk outside the block with rising edges aligned, so the two are timed together.
create_clock -name s_axi_aclk -period 17.39 -waveform {0 8.695} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The clk and s_axi_aclk pins may arrive up to 150 ps apart at the block, so that skew is added between the two clocks.
set_clock_uncertainty -from clk -to s_axi_aclk -setup 0.41
set_clock_uncertainty -from s_axi_aclk -to clk -setup 0.41
set_clock_uncertainty -from clk -to s_axi_aclk -hold 0.20
set_clock_uncertainty -from s_axi_aclk -to clk -hold 0.20

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# LOAD STREAM
set load_inputs [get_ports {ld_valid ld_data* ld_last}]
set_input_delay {*}$core -max 3.5 $load_inputs
set_input_delay {*}$core -min 0.0 $load_inputs
set_output_delay {*}$core -max 3.5 [get_ports ld_ready]
set_output_delay {*}$core -min 0.0 [get_ports ld_ready]

# RESULT STREAM
set result_outputs [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core -max 3.9 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs
set_input_delay {*}$core -max 3.9 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# INTERRUPT
set_output_delay {*}$core -max 3.9 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 7.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# TEST PORTS
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 3.5 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 3.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESETS
# rst_n and s_axi_aresetn are asynchronous and feed only the first stage of their synchronizers, so they have no edge
# to meet. They are bounded at 5 ns, about what a 3.5 ns input budget leaves of the core period, to keep the raw nets short.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# The synchronizer's first stage may go metastable on a reset edge, so no hold check applies there.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# Port budgets of the ECO revision, read after constraints/func.sdc. A set_input_delay or
# set_output_delay without -add_delay replaces the base value on the same port, clock and edge.
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

# LOAD STREAM, SOUTH EDGE
set load_inputs [get_ports {ld_valid ld_data* ld_last}]
set_input_delay {*}$core -max 4.8 $load_inputs
set_input_delay {*}$core -min 0.0 $load_inputs
set_output_delay {*}$core -max 4.3 [get_ports ld_ready]
set_output_delay {*}$core -min 0.0 [get_ports ld_ready]

# RESULT STREAM
set result_outputs [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core -max 4.8 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

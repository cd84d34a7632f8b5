source $::env(SCRIPTS_DIR)/synth.tcl

# Some flops leave mapping with private names; they take the name of the register they drive, so
# equivalence, scan and timing reports name every register.
yosys rename -wire -suffix _reg t:sg13g2_*df*
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# NORTH EDGE, AXI CHANNEL
# Each group is listed in placement order: west to east on the north and south edges, south to
# north on the east and west edges.
set pin_order(axi) [concat \
  rst_n clk s_axi_aresetn s_axi_aclk \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bus s_axi_wstrb 4] [bus s_axi_wdata 32] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bus s_axi_rresp 2] [bus s_axi_rdata 32] \
  irq]

# WEST EDGE, NORTH OF THE KEEP-OUT
set pin_order(load) [concat ld_ready ld_valid ld_last [bus ld_data 64]]

# EAST EDGE
set pin_order(result) [concat res_ready res_valid res_last [bus res_data 64]]

# EAST EDGE, SOUTH OF THE RESULT STREAM
set pin_order(test) [list scan_en test_mode]
for {set i 0} {$i < 8} {incr i} {
  lappend pin_order(test) "scan_in\[$i\]" "scan_out\[$i\]"
}

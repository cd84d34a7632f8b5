# The power table is generated from the grid (scripts/power_sources.tcl): the block is fed where the
# top level's TopMetal2 straps would cross its TopMetal1 straps, at a 100 um pitch for each net.
include = ["signoff/oolong_qp.limits.toml", "signoff/oolong_qp.power.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"], ["scan_clk", "scan_aclk"]]   # each pair from one source, rising edges aligned

# A layout in another build folder is judged with -D layout=FOLDER.
[vars]
layout = "oolong_qp"

[files]
synth = "build/oolong_qp/1_synth.v"
odb = "build/$layout/final.odb"
gds = "build/$layout/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/case_func.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0 (AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word is not decoded"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two flops of qp_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the tester drives the resets straight to their domains and holds them still while it shifts"

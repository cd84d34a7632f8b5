# The ECO revision: the base's routed database with the load stream moved to the south edge and
# three port budgets tightened (eco/load_south.tcl). Same limits as the base, with the ECO's budgets
# ahead of them.
include = ["signoff/oolong_qp_eco.limits.toml", "signoff/oolong_qp.limits.toml", "signoff/oolong_qp.power.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"], ["scan_clk", "scan_aclk"]]   # each pair from one source, rising edges aligned

# The base's layout folder and the ECO's are set with -D base=FOLDER and -D layout=FOLDER.
[vars]
layout = "oolong_qp_eco"
base = "oolong_qp"

[files]
synth = "build/$base/1_synth.v"
odb = "build/$layout/final.odb"
gds = "build/$layout/final.gds"

# FROZEN
# The base's sign-off database is the start. Only the load-stream pins move. The clock tree, the
# outline, the other pins, the logic and the supply wiring on TopMetal1 and TopVia1 stay, and the
# cells that the ECO adds, resizes or moves are counted against 3% of the placed cells below.
# Signals route on Metal2 to Metal5, so those two layers carry only the grid. The macros and the
# Metal5 straps are left to scripts/check_eco_frozen.tcl, since a keep that held the macros would
# hold every cell's place as well.
[frozen]
start = "build/$base/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
except = ["ld_valid", "ld_ready", "ld_last", "ld_data*"]
reason = "the ECO moves the four load-stream ports to the south edge, and every other pin keeps its place and order. TopVia1 and TopMetal1 carry only the supply grid, which the ECO leaves as it is"

[[goal]]
figure = "eco_touched_pct"                 # cells added, removed, resized or moved, of the placed cells
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/case_func.sdc", "constraints/func.sdc", "eco/func_budgets.sdc"]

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

include = "signoff/oolong_qp.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"], ["scan_clk", "scan_aclk"]]   # each pair from one source, rising edges aligned

[files]
synth = "build/oolong_qp/1_synth.v"
odb = "build/oolong_qp/final.odb"
gds = "build/oolong_qp/final.gds"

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

# POWER
# The block is fed where the top level's TopMetal2 straps cross its TopMetal1 pins. The top level's
# grid is not drawn yet, so its straps are taken as east-west at a 100 um pitch for each net, VDD at
# y = 50 + 100k um and VSS at y = 100 + 100k um from the block's origin. Each row below is one such
# strap, with a point on every TopMetal1 strap of its net (pitch 100.32 um).
[power]
sources.VDD = [
  ["TopMetal1", 137.360, 50.0], ["TopMetal1", 237.680, 50.0], ["TopMetal1", 338.000, 50.0], ["TopMetal1", 438.320, 50.0], ["TopMetal1", 538.640, 50.0], ["TopMetal1", 638.960, 50.0], ["TopMetal1", 739.280, 50.0], ["TopMetal1", 839.600, 50.0], ["TopMetal1", 939.920, 50.0], ["TopMetal1", 1040.240, 50.0], ["TopMetal1", 1140.560, 50.0], ["TopMetal1", 1240.880, 50.0], ["TopMetal1", 1341.200, 50.0], ["TopMetal1", 1441.520, 50.0], ["TopMetal1", 1541.840, 50.0], ["TopMetal1", 1642.160, 50.0], ["TopMetal1", 1742.480, 50.0], ["TopMetal1", 1842.800, 50.0], ["TopMetal1", 1943.120, 50.0], ["TopMetal1", 2043.440, 50.0], ["TopMetal1", 2143.760, 50.0], ["TopMetal1", 2244.080, 50.0], ["TopMetal1", 2344.400, 50.0], ["TopMetal1", 2444.720, 50.0], ["TopMetal1", 2545.040, 50.0], ["TopMetal1", 2645.360, 50.0],
  ["TopMetal1", 137.360, 150.0], ["TopMetal1", 237.680, 150.0], ["TopMetal1", 338.000, 150.0], ["TopMetal1", 438.320, 150.0], ["TopMetal1", 538.640, 150.0], ["TopMetal1", 638.960, 150.0], ["TopMetal1", 739.280, 150.0], ["TopMetal1", 839.600, 150.0], ["TopMetal1", 939.920, 150.0], ["TopMetal1", 1040.240, 150.0], ["TopMetal1", 1140.560, 150.0], ["TopMetal1", 1240.880, 150.0], ["TopMetal1", 1341.200, 150.0], ["TopMetal1", 1441.520, 150.0], ["TopMetal1", 1541.840, 150.0], ["TopMetal1", 1642.160, 150.0], ["TopMetal1", 1742.480, 150.0], ["TopMetal1", 1842.800, 150.0], ["TopMetal1", 1943.120, 150.0], ["TopMetal1", 2043.440, 150.0], ["TopMetal1", 2143.760, 150.0], ["TopMetal1", 2244.080, 150.0], ["TopMetal1", 2344.400, 150.0], ["TopMetal1", 2444.720, 150.0], ["TopMetal1", 2545.040, 150.0], ["TopMetal1", 2645.360, 150.0],
  ["TopMetal1", 137.360, 250.0], ["TopMetal1", 237.680, 250.0], ["TopMetal1", 338.000, 250.0], ["TopMetal1", 438.320, 250.0], ["TopMetal1", 538.640, 250.0], ["TopMetal1", 638.960, 250.0], ["TopMetal1", 739.280, 250.0], ["TopMetal1", 839.600, 250.0], ["TopMetal1", 939.920, 250.0], ["TopMetal1", 1040.240, 250.0], ["TopMetal1", 1140.560, 250.0], ["TopMetal1", 1240.880, 250.0], ["TopMetal1", 1341.200, 250.0], ["TopMetal1", 1441.520, 250.0], ["TopMetal1", 1541.840, 250.0], ["TopMetal1", 1642.160, 250.0], ["TopMetal1", 1742.480, 250.0], ["TopMetal1", 1842.800, 250.0], ["TopMetal1", 1943.120, 250.0], ["TopMetal1", 2043.440, 250.0], ["TopMetal1", 2143.760, 250.0], ["TopMetal1", 2244.080, 250.0], ["TopMetal1", 2344.400, 250.0], ["TopMetal1", 2444.720, 250.0], ["TopMetal1", 2545.040, 250.0], ["TopMetal1", 2645.360, 250.0],
  ["TopMetal1", 137.360, 350.0], ["TopMetal1", 237.680, 350.0], ["TopMetal1", 338.000, 350.0], ["TopMetal1", 438.320, 350.0], ["TopMetal1", 538.640, 350.0], ["TopMetal1", 638.960, 350.0], ["TopMetal1", 739.280, 350.0], ["TopMetal1", 839.600, 350.0], ["TopMetal1", 939.920, 350.0], ["TopMetal1", 1040.240, 350.0], ["TopMetal1", 1140.560, 350.0], ["TopMetal1", 1240.880, 350.0], ["TopMetal1", 1341.200, 350.0], ["TopMetal1", 1441.520, 350.0], ["TopMetal1", 1541.840, 350.0], ["TopMetal1", 1642.160, 350.0], ["TopMetal1", 1742.480, 350.0], ["TopMetal1", 1842.800, 350.0], ["TopMetal1", 1943.120, 350.0], ["TopMetal1", 2043.440, 350.0], ["TopMetal1", 2143.760, 350.0], ["TopMetal1", 2244.080, 350.0], ["TopMetal1", 2344.400, 350.0], ["TopMetal1", 2444.720, 350.0], ["TopMetal1", 2545.040, 350.0], ["TopMetal1", 2645.360, 350.0],
  ["TopMetal1", 137.360, 450.0], ["TopMetal1", 237.680, 450.0], ["TopMetal1", 338.000, 450.0], ["TopMetal1", 438.320, 450.0], ["TopMetal1", 538.640, 450.0], ["TopMetal1", 638.960, 450.0], ["TopMetal1", 739.280, 450.0], ["TopMetal1", 839.600, 450.0], ["TopMetal1", 939.920, 450.0], ["TopMetal1", 1040.240, 450.0], ["TopMetal1", 1140.560, 450.0], ["TopMetal1", 1240.880, 450.0], ["TopMetal1", 1341.200, 450.0], ["TopMetal1", 1441.520, 450.0], ["TopMetal1", 1541.840, 450.0], ["TopMetal1", 1642.160, 450.0], ["TopMetal1", 1742.480, 450.0], ["TopMetal1", 1842.800, 450.0], ["TopMetal1", 1943.120, 450.0], ["TopMetal1", 2043.440, 450.0], ["TopMetal1", 2143.760, 450.0], ["TopMetal1", 2244.080, 450.0], ["TopMetal1", 2344.400, 450.0], ["TopMetal1", 2444.720, 450.0], ["TopMetal1", 2545.040, 450.0], ["TopMetal1", 2645.360, 450.0],
  ["TopMetal1", 137.360, 550.0], ["TopMetal1", 237.680, 550.0], ["TopMetal1", 338.000, 550.0], ["TopMetal1", 438.320, 550.0], ["TopMetal1", 538.640, 550.0], ["TopMetal1", 638.960, 550.0], ["TopMetal1", 739.280, 550.0], ["TopMetal1", 839.600, 550.0], ["TopMetal1", 939.920, 550.0], ["TopMetal1", 1040.240, 550.0], ["TopMetal1", 1140.560, 550.0], ["TopMetal1", 1240.880, 550.0], ["TopMetal1", 1341.200, 550.0], ["TopMetal1", 1441.520, 550.0], ["TopMetal1", 1541.840, 550.0], ["TopMetal1", 1642.160, 550.0], ["TopMetal1", 1742.480, 550.0], ["TopMetal1", 1842.800, 550.0], ["TopMetal1", 1943.120, 550.0], ["TopMetal1", 2043.440, 550.0], ["TopMetal1", 2143.760, 550.0], ["TopMetal1", 2244.080, 550.0], ["TopMetal1", 2344.400, 550.0], ["TopMetal1", 2444.720, 550.0], ["TopMetal1", 2545.040, 550.0], ["TopMetal1", 2645.360, 550.0],
  ["TopMetal1", 137.360, 650.0], ["TopMetal1", 237.680, 650.0], ["TopMetal1", 338.000, 650.0], ["TopMetal1", 438.320, 650.0], ["TopMetal1", 538.640, 650.0], ["TopMetal1", 638.960, 650.0], ["TopMetal1", 739.280, 650.0], ["TopMetal1", 839.600, 650.0], ["TopMetal1", 939.920, 650.0], ["TopMetal1", 1040.240, 650.0], ["TopMetal1", 1140.560, 650.0], ["TopMetal1", 1240.880, 650.0], ["TopMetal1", 1341.200, 650.0], ["TopMetal1", 1441.520, 650.0], ["TopMetal1", 1541.840, 650.0], ["TopMetal1", 1642.160, 650.0], ["TopMetal1", 1742.480, 650.0], ["TopMetal1", 1842.800, 650.0], ["TopMetal1", 1943.120, 650.0], ["TopMetal1", 2043.440, 650.0], ["TopMetal1", 2143.760, 650.0], ["TopMetal1", 2244.080, 650.0], ["TopMetal1", 2344.400, 650.0], ["TopMetal1", 2444.720, 650.0], ["TopMetal1", 2545.040, 650.0], ["TopMetal1", 2645.360, 650.0],
  ["TopMetal1", 137.360, 750.0], ["TopMetal1", 237.680, 750.0], ["TopMetal1", 338.000, 750.0], ["TopMetal1", 438.320, 750.0], ["TopMetal1", 538.640, 750.0], ["TopMetal1", 638.960, 750.0], ["TopMetal1", 739.280, 750.0], ["TopMetal1", 839.600, 750.0], ["TopMetal1", 939.920, 750.0], ["TopMetal1", 1040.240, 750.0], ["TopMetal1", 1140.560, 750.0], ["TopMetal1", 1240.880, 750.0], ["TopMetal1", 1341.200, 750.0], ["TopMetal1", 1441.520, 750.0], ["TopMetal1", 1541.840, 750.0], ["TopMetal1", 1642.160, 750.0], ["TopMetal1", 1742.480, 750.0], ["TopMetal1", 1842.800, 750.0], ["TopMetal1", 1943.120, 750.0], ["TopMetal1", 2043.440, 750.0], ["TopMetal1", 2143.760, 750.0], ["TopMetal1", 2244.080, 750.0], ["TopMetal1", 2344.400, 750.0], ["TopMetal1", 2444.720, 750.0], ["TopMetal1", 2545.040, 750.0], ["TopMetal1", 2645.360, 750.0],
  ["TopMetal1", 137.360, 850.0], ["TopMetal1", 237.680, 850.0], ["TopMetal1", 338.000, 850.0], ["TopMetal1", 438.320, 850.0], ["TopMetal1", 538.640, 850.0], ["TopMetal1", 638.960, 850.0], ["TopMetal1", 739.280, 850.0], ["TopMetal1", 839.600, 850.0], ["TopMetal1", 939.920, 850.0], ["TopMetal1", 1040.240, 850.0], ["TopMetal1", 1140.560, 850.0], ["TopMetal1", 1240.880, 850.0], ["TopMetal1", 1341.200, 850.0], ["TopMetal1", 1441.520, 850.0], ["TopMetal1", 1541.840, 850.0], ["TopMetal1", 1642.160, 850.0], ["TopMetal1", 1742.480, 850.0], ["TopMetal1", 1842.800, 850.0], ["TopMetal1", 1943.120, 850.0], ["TopMetal1", 2043.440, 850.0], ["TopMetal1", 2143.760, 850.0], ["TopMetal1", 2244.080, 850.0], ["TopMetal1", 2344.400, 850.0], ["TopMetal1", 2444.720, 850.0], ["TopMetal1", 2545.040, 850.0], ["TopMetal1", 2645.360, 850.0],
  ["TopMetal1", 137.360, 950.0], ["TopMetal1", 237.680, 950.0], ["TopMetal1", 338.000, 950.0], ["TopMetal1", 438.320, 950.0], ["TopMetal1", 538.640, 950.0], ["TopMetal1", 638.960, 950.0], ["TopMetal1", 739.280, 950.0], ["TopMetal1", 839.600, 950.0], ["TopMetal1", 939.920, 950.0], ["TopMetal1", 1040.240, 950.0], ["TopMetal1", 1140.560, 950.0], ["TopMetal1", 1240.880, 950.0], ["TopMetal1", 1341.200, 950.0], ["TopMetal1", 1441.520, 950.0], ["TopMetal1", 1541.840, 950.0], ["TopMetal1", 1642.160, 950.0], ["TopMetal1", 1742.480, 950.0], ["TopMetal1", 1842.800, 950.0], ["TopMetal1", 1943.120, 950.0], ["TopMetal1", 2043.440, 950.0], ["TopMetal1", 2143.760, 950.0], ["TopMetal1", 2244.080, 950.0], ["TopMetal1", 2344.400, 950.0], ["TopMetal1", 2444.720, 950.0], ["TopMetal1", 2545.040, 950.0], ["TopMetal1", 2645.360, 950.0],
  ["TopMetal1", 137.360, 1050.0], ["TopMetal1", 237.680, 1050.0], ["TopMetal1", 338.000, 1050.0], ["TopMetal1", 438.320, 1050.0], ["TopMetal1", 538.640, 1050.0], ["TopMetal1", 638.960, 1050.0], ["TopMetal1", 739.280, 1050.0], ["TopMetal1", 839.600, 1050.0], ["TopMetal1", 939.920, 1050.0], ["TopMetal1", 1040.240, 1050.0], ["TopMetal1", 1140.560, 1050.0], ["TopMetal1", 1240.880, 1050.0], ["TopMetal1", 1341.200, 1050.0], ["TopMetal1", 1441.520, 1050.0], ["TopMetal1", 1541.840, 1050.0], ["TopMetal1", 1642.160, 1050.0], ["TopMetal1", 1742.480, 1050.0], ["TopMetal1", 1842.800, 1050.0], ["TopMetal1", 1943.120, 1050.0], ["TopMetal1", 2043.440, 1050.0], ["TopMetal1", 2143.760, 1050.0], ["TopMetal1", 2244.080, 1050.0], ["TopMetal1", 2344.400, 1050.0], ["TopMetal1", 2444.720, 1050.0], ["TopMetal1", 2545.040, 1050.0], ["TopMetal1", 2645.360, 1050.0],
  ["TopMetal1", 137.360, 1150.0], ["TopMetal1", 237.680, 1150.0], ["TopMetal1", 338.000, 1150.0], ["TopMetal1", 438.320, 1150.0], ["TopMetal1", 538.640, 1150.0], ["TopMetal1", 638.960, 1150.0], ["TopMetal1", 739.280, 1150.0], ["TopMetal1", 839.600, 1150.0], ["TopMetal1", 939.920, 1150.0], ["TopMetal1", 1040.240, 1150.0], ["TopMetal1", 1140.560, 1150.0], ["TopMetal1", 1240.880, 1150.0], ["TopMetal1", 1341.200, 1150.0], ["TopMetal1", 1441.520, 1150.0], ["TopMetal1", 1541.840, 1150.0], ["TopMetal1", 1642.160, 1150.0], ["TopMetal1", 1742.480, 1150.0], ["TopMetal1", 1842.800, 1150.0], ["TopMetal1", 1943.120, 1150.0], ["TopMetal1", 2043.440, 1150.0], ["TopMetal1", 2143.760, 1150.0], ["TopMetal1", 2244.080, 1150.0], ["TopMetal1", 2344.400, 1150.0], ["TopMetal1", 2444.720, 1150.0], ["TopMetal1", 2545.040, 1150.0], ["TopMetal1", 2645.360, 1150.0],
  ["TopMetal1", 137.360, 1250.0], ["TopMetal1", 237.680, 1250.0], ["TopMetal1", 338.000, 1250.0], ["TopMetal1", 438.320, 1250.0], ["TopMetal1", 538.640, 1250.0], ["TopMetal1", 638.960, 1250.0], ["TopMetal1", 739.280, 1250.0], ["TopMetal1", 839.600, 1250.0], ["TopMetal1", 939.920, 1250.0], ["TopMetal1", 1040.240, 1250.0], ["TopMetal1", 1140.560, 1250.0], ["TopMetal1", 1240.880, 1250.0], ["TopMetal1", 1341.200, 1250.0], ["TopMetal1", 1441.520, 1250.0], ["TopMetal1", 1541.840, 1250.0], ["TopMetal1", 1642.160, 1250.0], ["TopMetal1", 1742.480, 1250.0], ["TopMetal1", 1842.800, 1250.0], ["TopMetal1", 1943.120, 1250.0], ["TopMetal1", 2043.440, 1250.0], ["TopMetal1", 2143.760, 1250.0], ["TopMetal1", 2244.080, 1250.0], ["TopMetal1", 2344.400, 1250.0], ["TopMetal1", 2444.720, 1250.0], ["TopMetal1", 2545.040, 1250.0], ["TopMetal1", 2645.360, 1250.0],
  ["TopMetal1", 137.360, 1350.0], ["TopMetal1", 237.680, 1350.0], ["TopMetal1", 338.000, 1350.0], ["TopMetal1", 438.320, 1350.0], ["TopMetal1", 538.640, 1350.0], ["TopMetal1", 638.960, 1350.0], ["TopMetal1", 739.280, 1350.0], ["TopMetal1", 839.600, 1350.0], ["TopMetal1", 939.920, 1350.0], ["TopMetal1", 1040.240, 1350.0], ["TopMetal1", 1140.560, 1350.0], ["TopMetal1", 1240.880, 1350.0], ["TopMetal1", 1341.200, 1350.0], ["TopMetal1", 1441.520, 1350.0], ["TopMetal1", 1541.840, 1350.0], ["TopMetal1", 1642.160, 1350.0], ["TopMetal1", 1742.480, 1350.0], ["TopMetal1", 1842.800, 1350.0], ["TopMetal1", 1943.120, 1350.0], ["TopMetal1", 2043.440, 1350.0], ["TopMetal1", 2143.760, 1350.0], ["TopMetal1", 2244.080, 1350.0], ["TopMetal1", 2344.400, 1350.0], ["TopMetal1", 2444.720, 1350.0], ["TopMetal1", 2545.040, 1350.0], ["TopMetal1", 2645.360, 1350.0],
  ["TopMetal1", 137.360, 1450.0], ["TopMetal1", 237.680, 1450.0], ["TopMetal1", 338.000, 1450.0], ["TopMetal1", 438.320, 1450.0], ["TopMetal1", 538.640, 1450.0], ["TopMetal1", 638.960, 1450.0], ["TopMetal1", 739.280, 1450.0], ["TopMetal1", 839.600, 1450.0], ["TopMetal1", 939.920, 1450.0], ["TopMetal1", 1040.240, 1450.0], ["TopMetal1", 1140.560, 1450.0], ["TopMetal1", 1240.880, 1450.0], ["TopMetal1", 1341.200, 1450.0], ["TopMetal1", 1441.520, 1450.0], ["TopMetal1", 1541.840, 1450.0], ["TopMetal1", 1642.160, 1450.0], ["TopMetal1", 1742.480, 1450.0], ["TopMetal1", 1842.800, 1450.0], ["TopMetal1", 1943.120, 1450.0], ["TopMetal1", 2043.440, 1450.0], ["TopMetal1", 2143.760, 1450.0], ["TopMetal1", 2244.080, 1450.0], ["TopMetal1", 2344.400, 1450.0], ["TopMetal1", 2444.720, 1450.0], ["TopMetal1", 2545.040, 1450.0], ["TopMetal1", 2645.360, 1450.0],
  ["TopMetal1", 137.360, 1550.0], ["TopMetal1", 237.680, 1550.0], ["TopMetal1", 338.000, 1550.0], ["TopMetal1", 438.320, 1550.0], ["TopMetal1", 538.640, 1550.0], ["TopMetal1", 638.960, 1550.0], ["TopMetal1", 739.280, 1550.0], ["TopMetal1", 839.600, 1550.0], ["TopMetal1", 939.920, 1550.0], ["TopMetal1", 1040.240, 1550.0], ["TopMetal1", 1140.560, 1550.0], ["TopMetal1", 1240.880, 1550.0], ["TopMetal1", 1341.200, 1550.0], ["TopMetal1", 1441.520, 1550.0], ["TopMetal1", 1541.840, 1550.0], ["TopMetal1", 1642.160, 1550.0], ["TopMetal1", 1742.480, 1550.0], ["TopMetal1", 1842.800, 1550.0], ["TopMetal1", 1943.120, 1550.0], ["TopMetal1", 2043.440, 1550.0], ["TopMetal1", 2143.760, 1550.0], ["TopMetal1", 2244.080, 1550.0], ["TopMetal1", 2344.400, 1550.0], ["TopMetal1", 2444.720, 1550.0], ["TopMetal1", 2545.040, 1550.0], ["TopMetal1", 2645.360, 1550.0],
]
sources.VSS = [
  ["TopMetal1", 107.120, 100.0], ["TopMetal1", 207.440, 100.0], ["TopMetal1", 307.760, 100.0], ["TopMetal1", 408.080, 100.0], ["TopMetal1", 508.400, 100.0], ["TopMetal1", 608.720, 100.0], ["TopMetal1", 709.040, 100.0], ["TopMetal1", 809.360, 100.0], ["TopMetal1", 909.680, 100.0], ["TopMetal1", 1010.000, 100.0], ["TopMetal1", 1110.320, 100.0], ["TopMetal1", 1210.640, 100.0], ["TopMetal1", 1310.960, 100.0], ["TopMetal1", 1411.280, 100.0], ["TopMetal1", 1511.600, 100.0], ["TopMetal1", 1611.920, 100.0], ["TopMetal1", 1712.240, 100.0], ["TopMetal1", 1812.560, 100.0], ["TopMetal1", 1912.880, 100.0], ["TopMetal1", 2013.200, 100.0], ["TopMetal1", 2113.520, 100.0], ["TopMetal1", 2213.840, 100.0], ["TopMetal1", 2314.160, 100.0], ["TopMetal1", 2414.480, 100.0], ["TopMetal1", 2514.800, 100.0], ["TopMetal1", 2615.120, 100.0],
  ["TopMetal1", 107.120, 200.0], ["TopMetal1", 207.440, 200.0], ["TopMetal1", 307.760, 200.0], ["TopMetal1", 408.080, 200.0], ["TopMetal1", 508.400, 200.0], ["TopMetal1", 608.720, 200.0], ["TopMetal1", 709.040, 200.0], ["TopMetal1", 809.360, 200.0], ["TopMetal1", 909.680, 200.0], ["TopMetal1", 1010.000, 200.0], ["TopMetal1", 1110.320, 200.0], ["TopMetal1", 1210.640, 200.0], ["TopMetal1", 1310.960, 200.0], ["TopMetal1", 1411.280, 200.0], ["TopMetal1", 1511.600, 200.0], ["TopMetal1", 1611.920, 200.0], ["TopMetal1", 1712.240, 200.0], ["TopMetal1", 1812.560, 200.0], ["TopMetal1", 1912.880, 200.0], ["TopMetal1", 2013.200, 200.0], ["TopMetal1", 2113.520, 200.0], ["TopMetal1", 2213.840, 200.0], ["TopMetal1", 2314.160, 200.0], ["TopMetal1", 2414.480, 200.0], ["TopMetal1", 2514.800, 200.0], ["TopMetal1", 2615.120, 200.0],
  ["TopMetal1", 107.120, 300.0], ["TopMetal1", 207.440, 300.0], ["TopMetal1", 307.760, 300.0], ["TopMetal1", 408.080, 300.0], ["TopMetal1", 508.400, 300.0], ["TopMetal1", 608.720, 300.0], ["TopMetal1", 709.040, 300.0], ["TopMetal1", 809.360, 300.0], ["TopMetal1", 909.680, 300.0], ["TopMetal1", 1010.000, 300.0], ["TopMetal1", 1110.320, 300.0], ["TopMetal1", 1210.640, 300.0], ["TopMetal1", 1310.960, 300.0], ["TopMetal1", 1411.280, 300.0], ["TopMetal1", 1511.600, 300.0], ["TopMetal1", 1611.920, 300.0], ["TopMetal1", 1712.240, 300.0], ["TopMetal1", 1812.560, 300.0], ["TopMetal1", 1912.880, 300.0], ["TopMetal1", 2013.200, 300.0], ["TopMetal1", 2113.520, 300.0], ["TopMetal1", 2213.840, 300.0], ["TopMetal1", 2314.160, 300.0], ["TopMetal1", 2414.480, 300.0], ["TopMetal1", 2514.800, 300.0], ["TopMetal1", 2615.120, 300.0],
  ["TopMetal1", 107.120, 400.0], ["TopMetal1", 207.440, 400.0], ["TopMetal1", 307.760, 400.0], ["TopMetal1", 408.080, 400.0], ["TopMetal1", 508.400, 400.0], ["TopMetal1", 608.720, 400.0], ["TopMetal1", 709.040, 400.0], ["TopMetal1", 809.360, 400.0], ["TopMetal1", 909.680, 400.0], ["TopMetal1", 1010.000, 400.0], ["TopMetal1", 1110.320, 400.0], ["TopMetal1", 1210.640, 400.0], ["TopMetal1", 1310.960, 400.0], ["TopMetal1", 1411.280, 400.0], ["TopMetal1", 1511.600, 400.0], ["TopMetal1", 1611.920, 400.0], ["TopMetal1", 1712.240, 400.0], ["TopMetal1", 1812.560, 400.0], ["TopMetal1", 1912.880, 400.0], ["TopMetal1", 2013.200, 400.0], ["TopMetal1", 2113.520, 400.0], ["TopMetal1", 2213.840, 400.0], ["TopMetal1", 2314.160, 400.0], ["TopMetal1", 2414.480, 400.0], ["TopMetal1", 2514.800, 400.0], ["TopMetal1", 2615.120, 400.0],
  ["TopMetal1", 107.120, 500.0], ["TopMetal1", 207.440, 500.0], ["TopMetal1", 307.760, 500.0], ["TopMetal1", 408.080, 500.0], ["TopMetal1", 508.400, 500.0], ["TopMetal1", 608.720, 500.0], ["TopMetal1", 709.040, 500.0], ["TopMetal1", 809.360, 500.0], ["TopMetal1", 909.680, 500.0], ["TopMetal1", 1010.000, 500.0], ["TopMetal1", 1110.320, 500.0], ["TopMetal1", 1210.640, 500.0], ["TopMetal1", 1310.960, 500.0], ["TopMetal1", 1411.280, 500.0], ["TopMetal1", 1511.600, 500.0], ["TopMetal1", 1611.920, 500.0], ["TopMetal1", 1712.240, 500.0], ["TopMetal1", 1812.560, 500.0], ["TopMetal1", 1912.880, 500.0], ["TopMetal1", 2013.200, 500.0], ["TopMetal1", 2113.520, 500.0], ["TopMetal1", 2213.840, 500.0], ["TopMetal1", 2314.160, 500.0], ["TopMetal1", 2414.480, 500.0], ["TopMetal1", 2514.800, 500.0], ["TopMetal1", 2615.120, 500.0],
  ["TopMetal1", 107.120, 600.0], ["TopMetal1", 207.440, 600.0], ["TopMetal1", 307.760, 600.0], ["TopMetal1", 408.080, 600.0], ["TopMetal1", 508.400, 600.0], ["TopMetal1", 608.720, 600.0], ["TopMetal1", 709.040, 600.0], ["TopMetal1", 809.360, 600.0], ["TopMetal1", 909.680, 600.0], ["TopMetal1", 1010.000, 600.0], ["TopMetal1", 1110.320, 600.0], ["TopMetal1", 1210.640, 600.0], ["TopMetal1", 1310.960, 600.0], ["TopMetal1", 1411.280, 600.0], ["TopMetal1", 1511.600, 600.0], ["TopMetal1", 1611.920, 600.0], ["TopMetal1", 1712.240, 600.0], ["TopMetal1", 1812.560, 600.0], ["TopMetal1", 1912.880, 600.0], ["TopMetal1", 2013.200, 600.0], ["TopMetal1", 2113.520, 600.0], ["TopMetal1", 2213.840, 600.0], ["TopMetal1", 2314.160, 600.0], ["TopMetal1", 2414.480, 600.0], ["TopMetal1", 2514.800, 600.0], ["TopMetal1", 2615.120, 600.0],
  ["TopMetal1", 107.120, 700.0], ["TopMetal1", 207.440, 700.0], ["TopMetal1", 307.760, 700.0], ["TopMetal1", 408.080, 700.0], ["TopMetal1", 508.400, 700.0], ["TopMetal1", 608.720, 700.0], ["TopMetal1", 709.040, 700.0], ["TopMetal1", 809.360, 700.0], ["TopMetal1", 909.680, 700.0], ["TopMetal1", 1010.000, 700.0], ["TopMetal1", 1110.320, 700.0], ["TopMetal1", 1210.640, 700.0], ["TopMetal1", 1310.960, 700.0], ["TopMetal1", 1411.280, 700.0], ["TopMetal1", 1511.600, 700.0], ["TopMetal1", 1611.920, 700.0], ["TopMetal1", 1712.240, 700.0], ["TopMetal1", 1812.560, 700.0], ["TopMetal1", 1912.880, 700.0], ["TopMetal1", 2013.200, 700.0], ["TopMetal1", 2113.520, 700.0], ["TopMetal1", 2213.840, 700.0], ["TopMetal1", 2314.160, 700.0], ["TopMetal1", 2414.480, 700.0], ["TopMetal1", 2514.800, 700.0], ["TopMetal1", 2615.120, 700.0],
  ["TopMetal1", 107.120, 800.0], ["TopMetal1", 207.440, 800.0], ["TopMetal1", 307.760, 800.0], ["TopMetal1", 408.080, 800.0], ["TopMetal1", 508.400, 800.0], ["TopMetal1", 608.720, 800.0], ["TopMetal1", 709.040, 800.0], ["TopMetal1", 809.360, 800.0], ["TopMetal1", 909.680, 800.0], ["TopMetal1", 1010.000, 800.0], ["TopMetal1", 1110.320, 800.0], ["TopMetal1", 1210.640, 800.0], ["TopMetal1", 1310.960, 800.0], ["TopMetal1", 1411.280, 800.0], ["TopMetal1", 1511.600, 800.0], ["TopMetal1", 1611.920, 800.0], ["TopMetal1", 1712.240, 800.0], ["TopMetal1", 1812.560, 800.0], ["TopMetal1", 1912.880, 800.0], ["TopMetal1", 2013.200, 800.0], ["TopMetal1", 2113.520, 800.0], ["TopMetal1", 2213.840, 800.0], ["TopMetal1", 2314.160, 800.0], ["TopMetal1", 2414.480, 800.0], ["TopMetal1", 2514.800, 800.0], ["TopMetal1", 2615.120, 800.0],
  ["TopMetal1", 107.120, 900.0], ["TopMetal1", 207.440, 900.0], ["TopMetal1", 307.760, 900.0], ["TopMetal1", 408.080, 900.0], ["TopMetal1", 508.400, 900.0], ["TopMetal1", 608.720, 900.0], ["TopMetal1", 709.040, 900.0], ["TopMetal1", 809.360, 900.0], ["TopMetal1", 909.680, 900.0], ["TopMetal1", 1010.000, 900.0], ["TopMetal1", 1110.320, 900.0], ["TopMetal1", 1210.640, 900.0], ["TopMetal1", 1310.960, 900.0], ["TopMetal1", 1411.280, 900.0], ["TopMetal1", 1511.600, 900.0], ["TopMetal1", 1611.920, 900.0], ["TopMetal1", 1712.240, 900.0], ["TopMetal1", 1812.560, 900.0], ["TopMetal1", 1912.880, 900.0], ["TopMetal1", 2013.200, 900.0], ["TopMetal1", 2113.520, 900.0], ["TopMetal1", 2213.840, 900.0], ["TopMetal1", 2314.160, 900.0], ["TopMetal1", 2414.480, 900.0], ["TopMetal1", 2514.800, 900.0], ["TopMetal1", 2615.120, 900.0],
  ["TopMetal1", 107.120, 1000.0], ["TopMetal1", 207.440, 1000.0], ["TopMetal1", 307.760, 1000.0], ["TopMetal1", 408.080, 1000.0], ["TopMetal1", 508.400, 1000.0], ["TopMetal1", 608.720, 1000.0], ["TopMetal1", 709.040, 1000.0], ["TopMetal1", 809.360, 1000.0], ["TopMetal1", 909.680, 1000.0], ["TopMetal1", 1010.000, 1000.0], ["TopMetal1", 1110.320, 1000.0], ["TopMetal1", 1210.640, 1000.0], ["TopMetal1", 1310.960, 1000.0], ["TopMetal1", 1411.280, 1000.0], ["TopMetal1", 1511.600, 1000.0], ["TopMetal1", 1611.920, 1000.0], ["TopMetal1", 1712.240, 1000.0], ["TopMetal1", 1812.560, 1000.0], ["TopMetal1", 1912.880, 1000.0], ["TopMetal1", 2013.200, 1000.0], ["TopMetal1", 2113.520, 1000.0], ["TopMetal1", 2213.840, 1000.0], ["TopMetal1", 2314.160, 1000.0], ["TopMetal1", 2414.480, 1000.0], ["TopMetal1", 2514.800, 1000.0], ["TopMetal1", 2615.120, 1000.0],
  ["TopMetal1", 107.120, 1100.0], ["TopMetal1", 207.440, 1100.0], ["TopMetal1", 307.760, 1100.0], ["TopMetal1", 408.080, 1100.0], ["TopMetal1", 508.400, 1100.0], ["TopMetal1", 608.720, 1100.0], ["TopMetal1", 709.040, 1100.0], ["TopMetal1", 809.360, 1100.0], ["TopMetal1", 909.680, 1100.0], ["TopMetal1", 1010.000, 1100.0], ["TopMetal1", 1110.320, 1100.0], ["TopMetal1", 1210.640, 1100.0], ["TopMetal1", 1310.960, 1100.0], ["TopMetal1", 1411.280, 1100.0], ["TopMetal1", 1511.600, 1100.0], ["TopMetal1", 1611.920, 1100.0], ["TopMetal1", 1712.240, 1100.0], ["TopMetal1", 1812.560, 1100.0], ["TopMetal1", 1912.880, 1100.0], ["TopMetal1", 2013.200, 1100.0], ["TopMetal1", 2113.520, 1100.0], ["TopMetal1", 2213.840, 1100.0], ["TopMetal1", 2314.160, 1100.0], ["TopMetal1", 2414.480, 1100.0], ["TopMetal1", 2514.800, 1100.0], ["TopMetal1", 2615.120, 1100.0],
  ["TopMetal1", 107.120, 1200.0], ["TopMetal1", 207.440, 1200.0], ["TopMetal1", 307.760, 1200.0], ["TopMetal1", 408.080, 1200.0], ["TopMetal1", 508.400, 1200.0], ["TopMetal1", 608.720, 1200.0], ["TopMetal1", 709.040, 1200.0], ["TopMetal1", 809.360, 1200.0], ["TopMetal1", 909.680, 1200.0], ["TopMetal1", 1010.000, 1200.0], ["TopMetal1", 1110.320, 1200.0], ["TopMetal1", 1210.640, 1200.0], ["TopMetal1", 1310.960, 1200.0], ["TopMetal1", 1411.280, 1200.0], ["TopMetal1", 1511.600, 1200.0], ["TopMetal1", 1611.920, 1200.0], ["TopMetal1", 1712.240, 1200.0], ["TopMetal1", 1812.560, 1200.0], ["TopMetal1", 1912.880, 1200.0], ["TopMetal1", 2013.200, 1200.0], ["TopMetal1", 2113.520, 1200.0], ["TopMetal1", 2213.840, 1200.0], ["TopMetal1", 2314.160, 1200.0], ["TopMetal1", 2414.480, 1200.0], ["TopMetal1", 2514.800, 1200.0], ["TopMetal1", 2615.120, 1200.0],
  ["TopMetal1", 107.120, 1300.0], ["TopMetal1", 207.440, 1300.0], ["TopMetal1", 307.760, 1300.0], ["TopMetal1", 408.080, 1300.0], ["TopMetal1", 508.400, 1300.0], ["TopMetal1", 608.720, 1300.0], ["TopMetal1", 709.040, 1300.0], ["TopMetal1", 809.360, 1300.0], ["TopMetal1", 909.680, 1300.0], ["TopMetal1", 1010.000, 1300.0], ["TopMetal1", 1110.320, 1300.0], ["TopMetal1", 1210.640, 1300.0], ["TopMetal1", 1310.960, 1300.0], ["TopMetal1", 1411.280, 1300.0], ["TopMetal1", 1511.600, 1300.0], ["TopMetal1", 1611.920, 1300.0], ["TopMetal1", 1712.240, 1300.0], ["TopMetal1", 1812.560, 1300.0], ["TopMetal1", 1912.880, 1300.0], ["TopMetal1", 2013.200, 1300.0], ["TopMetal1", 2113.520, 1300.0], ["TopMetal1", 2213.840, 1300.0], ["TopMetal1", 2314.160, 1300.0], ["TopMetal1", 2414.480, 1300.0], ["TopMetal1", 2514.800, 1300.0], ["TopMetal1", 2615.120, 1300.0],
  ["TopMetal1", 107.120, 1400.0], ["TopMetal1", 207.440, 1400.0], ["TopMetal1", 307.760, 1400.0], ["TopMetal1", 408.080, 1400.0], ["TopMetal1", 508.400, 1400.0], ["TopMetal1", 608.720, 1400.0], ["TopMetal1", 709.040, 1400.0], ["TopMetal1", 809.360, 1400.0], ["TopMetal1", 909.680, 1400.0], ["TopMetal1", 1010.000, 1400.0], ["TopMetal1", 1110.320, 1400.0], ["TopMetal1", 1210.640, 1400.0], ["TopMetal1", 1310.960, 1400.0], ["TopMetal1", 1411.280, 1400.0], ["TopMetal1", 1511.600, 1400.0], ["TopMetal1", 1611.920, 1400.0], ["TopMetal1", 1712.240, 1400.0], ["TopMetal1", 1812.560, 1400.0], ["TopMetal1", 1912.880, 1400.0], ["TopMetal1", 2013.200, 1400.0], ["TopMetal1", 2113.520, 1400.0], ["TopMetal1", 2213.840, 1400.0], ["TopMetal1", 2314.160, 1400.0], ["TopMetal1", 2414.480, 1400.0], ["TopMetal1", 2514.800, 1400.0], ["TopMetal1", 2615.120, 1400.0],
  ["TopMetal1", 107.120, 1500.0], ["TopMetal1", 207.440, 1500.0], ["TopMetal1", 307.760, 1500.0], ["TopMetal1", 408.080, 1500.0], ["TopMetal1", 508.400, 1500.0], ["TopMetal1", 608.720, 1500.0], ["TopMetal1", 709.040, 1500.0], ["TopMetal1", 809.360, 1500.0], ["TopMetal1", 909.680, 1500.0], ["TopMetal1", 1010.000, 1500.0], ["TopMetal1", 1110.320, 1500.0], ["TopMetal1", 1210.640, 1500.0], ["TopMetal1", 1310.960, 1500.0], ["TopMetal1", 1411.280, 1500.0], ["TopMetal1", 1511.600, 1500.0], ["TopMetal1", 1611.920, 1500.0], ["TopMetal1", 1712.240, 1500.0], ["TopMetal1", 1812.560, 1500.0], ["TopMetal1", 1912.880, 1500.0], ["TopMetal1", 2013.200, 1500.0], ["TopMetal1", 2113.520, 1500.0], ["TopMetal1", 2213.840, 1500.0], ["TopMetal1", 2314.160, 1500.0], ["TopMetal1", 2414.480, 1500.0], ["TopMetal1", 2514.800, 1500.0], ["TopMetal1", 2615.120, 1500.0],
  ["TopMetal1", 107.120, 1600.0], ["TopMetal1", 207.440, 1600.0], ["TopMetal1", 307.760, 1600.0], ["TopMetal1", 408.080, 1600.0], ["TopMetal1", 508.400, 1600.0], ["TopMetal1", 608.720, 1600.0], ["TopMetal1", 709.040, 1600.0], ["TopMetal1", 809.360, 1600.0], ["TopMetal1", 909.680, 1600.0], ["TopMetal1", 1010.000, 1600.0], ["TopMetal1", 1110.320, 1600.0], ["TopMetal1", 1210.640, 1600.0], ["TopMetal1", 1310.960, 1600.0], ["TopMetal1", 1411.280, 1600.0], ["TopMetal1", 1511.600, 1600.0], ["TopMetal1", 1611.920, 1600.0], ["TopMetal1", 1712.240, 1600.0], ["TopMetal1", 1812.560, 1600.0], ["TopMetal1", 1912.880, 1600.0], ["TopMetal1", 2013.200, 1600.0], ["TopMetal1", 2113.520, 1600.0], ["TopMetal1", 2213.840, 1600.0], ["TopMetal1", 2314.160, 1600.0], ["TopMetal1", 2414.480, 1600.0], ["TopMetal1", 2514.800, 1600.0], ["TopMetal1", 2615.120, 1600.0],
]

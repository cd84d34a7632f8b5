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
  ["TopMetal1", 61.040, 50.0], ["TopMetal1", 161.360, 50.0], ["TopMetal1", 261.680, 50.0], ["TopMetal1", 362.000, 50.0], ["TopMetal1", 462.320, 50.0], ["TopMetal1", 562.640, 50.0], ["TopMetal1", 662.960, 50.0], ["TopMetal1", 763.280, 50.0], ["TopMetal1", 863.600, 50.0], ["TopMetal1", 963.920, 50.0], ["TopMetal1", 1064.240, 50.0], ["TopMetal1", 1164.560, 50.0], ["TopMetal1", 1264.880, 50.0], ["TopMetal1", 1365.200, 50.0], ["TopMetal1", 1465.520, 50.0], ["TopMetal1", 1565.840, 50.0], ["TopMetal1", 1666.160, 50.0], ["TopMetal1", 1766.480, 50.0], ["TopMetal1", 1866.800, 50.0], ["TopMetal1", 1967.120, 50.0], ["TopMetal1", 2067.440, 50.0], ["TopMetal1", 2167.760, 50.0], ["TopMetal1", 2268.080, 50.0], ["TopMetal1", 2368.400, 50.0], ["TopMetal1", 2468.720, 50.0],
  ["TopMetal1", 61.040, 150.0], ["TopMetal1", 161.360, 150.0], ["TopMetal1", 261.680, 150.0], ["TopMetal1", 362.000, 150.0], ["TopMetal1", 462.320, 150.0], ["TopMetal1", 562.640, 150.0], ["TopMetal1", 662.960, 150.0], ["TopMetal1", 763.280, 150.0], ["TopMetal1", 863.600, 150.0], ["TopMetal1", 963.920, 150.0], ["TopMetal1", 1064.240, 150.0], ["TopMetal1", 1164.560, 150.0], ["TopMetal1", 1264.880, 150.0], ["TopMetal1", 1365.200, 150.0], ["TopMetal1", 1465.520, 150.0], ["TopMetal1", 1565.840, 150.0], ["TopMetal1", 1666.160, 150.0], ["TopMetal1", 1766.480, 150.0], ["TopMetal1", 1866.800, 150.0], ["TopMetal1", 1967.120, 150.0], ["TopMetal1", 2067.440, 150.0], ["TopMetal1", 2167.760, 150.0], ["TopMetal1", 2268.080, 150.0], ["TopMetal1", 2368.400, 150.0], ["TopMetal1", 2468.720, 150.0],
  ["TopMetal1", 61.040, 250.0], ["TopMetal1", 161.360, 250.0], ["TopMetal1", 261.680, 250.0], ["TopMetal1", 362.000, 250.0], ["TopMetal1", 462.320, 250.0], ["TopMetal1", 562.640, 250.0], ["TopMetal1", 662.960, 250.0], ["TopMetal1", 763.280, 250.0], ["TopMetal1", 863.600, 250.0], ["TopMetal1", 963.920, 250.0], ["TopMetal1", 1064.240, 250.0], ["TopMetal1", 1164.560, 250.0], ["TopMetal1", 1264.880, 250.0], ["TopMetal1", 1365.200, 250.0], ["TopMetal1", 1465.520, 250.0], ["TopMetal1", 1565.840, 250.0], ["TopMetal1", 1666.160, 250.0], ["TopMetal1", 1766.480, 250.0], ["TopMetal1", 1866.800, 250.0], ["TopMetal1", 1967.120, 250.0], ["TopMetal1", 2067.440, 250.0], ["TopMetal1", 2167.760, 250.0], ["TopMetal1", 2268.080, 250.0], ["TopMetal1", 2368.400, 250.0], ["TopMetal1", 2468.720, 250.0],
  ["TopMetal1", 61.040, 350.0], ["TopMetal1", 161.360, 350.0], ["TopMetal1", 261.680, 350.0], ["TopMetal1", 362.000, 350.0], ["TopMetal1", 462.320, 350.0], ["TopMetal1", 562.640, 350.0], ["TopMetal1", 662.960, 350.0], ["TopMetal1", 763.280, 350.0], ["TopMetal1", 863.600, 350.0], ["TopMetal1", 963.920, 350.0], ["TopMetal1", 1064.240, 350.0], ["TopMetal1", 1164.560, 350.0], ["TopMetal1", 1264.880, 350.0], ["TopMetal1", 1365.200, 350.0], ["TopMetal1", 1465.520, 350.0], ["TopMetal1", 1565.840, 350.0], ["TopMetal1", 1666.160, 350.0], ["TopMetal1", 1766.480, 350.0], ["TopMetal1", 1866.800, 350.0], ["TopMetal1", 1967.120, 350.0], ["TopMetal1", 2067.440, 350.0], ["TopMetal1", 2167.760, 350.0], ["TopMetal1", 2268.080, 350.0], ["TopMetal1", 2368.400, 350.0], ["TopMetal1", 2468.720, 350.0],
  ["TopMetal1", 61.040, 450.0], ["TopMetal1", 161.360, 450.0], ["TopMetal1", 261.680, 450.0], ["TopMetal1", 362.000, 450.0], ["TopMetal1", 462.320, 450.0], ["TopMetal1", 562.640, 450.0], ["TopMetal1", 662.960, 450.0], ["TopMetal1", 763.280, 450.0], ["TopMetal1", 863.600, 450.0], ["TopMetal1", 963.920, 450.0], ["TopMetal1", 1064.240, 450.0], ["TopMetal1", 1164.560, 450.0], ["TopMetal1", 1264.880, 450.0], ["TopMetal1", 1365.200, 450.0], ["TopMetal1", 1465.520, 450.0], ["TopMetal1", 1565.840, 450.0], ["TopMetal1", 1666.160, 450.0], ["TopMetal1", 1766.480, 450.0], ["TopMetal1", 1866.800, 450.0], ["TopMetal1", 1967.120, 450.0], ["TopMetal1", 2067.440, 450.0], ["TopMetal1", 2167.760, 450.0], ["TopMetal1", 2268.080, 450.0], ["TopMetal1", 2368.400, 450.0], ["TopMetal1", 2468.720, 450.0],
  ["TopMetal1", 61.040, 550.0], ["TopMetal1", 161.360, 550.0], ["TopMetal1", 261.680, 550.0], ["TopMetal1", 362.000, 550.0], ["TopMetal1", 462.320, 550.0], ["TopMetal1", 562.640, 550.0], ["TopMetal1", 662.960, 550.0], ["TopMetal1", 763.280, 550.0], ["TopMetal1", 863.600, 550.0], ["TopMetal1", 963.920, 550.0], ["TopMetal1", 1064.240, 550.0], ["TopMetal1", 1164.560, 550.0], ["TopMetal1", 1264.880, 550.0], ["TopMetal1", 1365.200, 550.0], ["TopMetal1", 1465.520, 550.0], ["TopMetal1", 1565.840, 550.0], ["TopMetal1", 1666.160, 550.0], ["TopMetal1", 1766.480, 550.0], ["TopMetal1", 1866.800, 550.0], ["TopMetal1", 1967.120, 550.0], ["TopMetal1", 2067.440, 550.0], ["TopMetal1", 2167.760, 550.0], ["TopMetal1", 2268.080, 550.0], ["TopMetal1", 2368.400, 550.0], ["TopMetal1", 2468.720, 550.0],
  ["TopMetal1", 61.040, 650.0], ["TopMetal1", 161.360, 650.0], ["TopMetal1", 261.680, 650.0], ["TopMetal1", 362.000, 650.0], ["TopMetal1", 462.320, 650.0], ["TopMetal1", 562.640, 650.0], ["TopMetal1", 662.960, 650.0], ["TopMetal1", 763.280, 650.0], ["TopMetal1", 863.600, 650.0], ["TopMetal1", 963.920, 650.0], ["TopMetal1", 1064.240, 650.0], ["TopMetal1", 1164.560, 650.0], ["TopMetal1", 1264.880, 650.0], ["TopMetal1", 1365.200, 650.0], ["TopMetal1", 1465.520, 650.0], ["TopMetal1", 1565.840, 650.0], ["TopMetal1", 1666.160, 650.0], ["TopMetal1", 1766.480, 650.0], ["TopMetal1", 1866.800, 650.0], ["TopMetal1", 1967.120, 650.0], ["TopMetal1", 2067.440, 650.0], ["TopMetal1", 2167.760, 650.0], ["TopMetal1", 2268.080, 650.0], ["TopMetal1", 2368.400, 650.0], ["TopMetal1", 2468.720, 650.0],
  ["TopMetal1", 61.040, 750.0], ["TopMetal1", 161.360, 750.0], ["TopMetal1", 261.680, 750.0], ["TopMetal1", 362.000, 750.0], ["TopMetal1", 462.320, 750.0], ["TopMetal1", 562.640, 750.0], ["TopMetal1", 662.960, 750.0], ["TopMetal1", 763.280, 750.0], ["TopMetal1", 863.600, 750.0], ["TopMetal1", 963.920, 750.0], ["TopMetal1", 1064.240, 750.0], ["TopMetal1", 1164.560, 750.0], ["TopMetal1", 1264.880, 750.0], ["TopMetal1", 1365.200, 750.0], ["TopMetal1", 1465.520, 750.0], ["TopMetal1", 1565.840, 750.0], ["TopMetal1", 1666.160, 750.0], ["TopMetal1", 1766.480, 750.0], ["TopMetal1", 1866.800, 750.0], ["TopMetal1", 1967.120, 750.0], ["TopMetal1", 2067.440, 750.0], ["TopMetal1", 2167.760, 750.0], ["TopMetal1", 2268.080, 750.0], ["TopMetal1", 2368.400, 750.0], ["TopMetal1", 2468.720, 750.0],
  ["TopMetal1", 61.040, 850.0], ["TopMetal1", 161.360, 850.0], ["TopMetal1", 261.680, 850.0], ["TopMetal1", 362.000, 850.0], ["TopMetal1", 462.320, 850.0], ["TopMetal1", 562.640, 850.0], ["TopMetal1", 662.960, 850.0], ["TopMetal1", 763.280, 850.0], ["TopMetal1", 863.600, 850.0], ["TopMetal1", 963.920, 850.0], ["TopMetal1", 1064.240, 850.0], ["TopMetal1", 1164.560, 850.0], ["TopMetal1", 1264.880, 850.0], ["TopMetal1", 1365.200, 850.0], ["TopMetal1", 1465.520, 850.0], ["TopMetal1", 1565.840, 850.0], ["TopMetal1", 1666.160, 850.0], ["TopMetal1", 1766.480, 850.0], ["TopMetal1", 1866.800, 850.0], ["TopMetal1", 1967.120, 850.0], ["TopMetal1", 2067.440, 850.0], ["TopMetal1", 2167.760, 850.0], ["TopMetal1", 2268.080, 850.0], ["TopMetal1", 2368.400, 850.0], ["TopMetal1", 2468.720, 850.0],
  ["TopMetal1", 61.040, 950.0], ["TopMetal1", 161.360, 950.0], ["TopMetal1", 261.680, 950.0], ["TopMetal1", 362.000, 950.0], ["TopMetal1", 462.320, 950.0], ["TopMetal1", 562.640, 950.0], ["TopMetal1", 662.960, 950.0], ["TopMetal1", 763.280, 950.0], ["TopMetal1", 863.600, 950.0], ["TopMetal1", 963.920, 950.0], ["TopMetal1", 1064.240, 950.0], ["TopMetal1", 1164.560, 950.0], ["TopMetal1", 1264.880, 950.0], ["TopMetal1", 1365.200, 950.0], ["TopMetal1", 1465.520, 950.0], ["TopMetal1", 1565.840, 950.0], ["TopMetal1", 1666.160, 950.0], ["TopMetal1", 1766.480, 950.0], ["TopMetal1", 1866.800, 950.0], ["TopMetal1", 1967.120, 950.0], ["TopMetal1", 2067.440, 950.0], ["TopMetal1", 2167.760, 950.0], ["TopMetal1", 2268.080, 950.0], ["TopMetal1", 2368.400, 950.0], ["TopMetal1", 2468.720, 950.0],
  ["TopMetal1", 61.040, 1050.0], ["TopMetal1", 161.360, 1050.0], ["TopMetal1", 261.680, 1050.0], ["TopMetal1", 362.000, 1050.0], ["TopMetal1", 462.320, 1050.0], ["TopMetal1", 562.640, 1050.0], ["TopMetal1", 662.960, 1050.0], ["TopMetal1", 763.280, 1050.0], ["TopMetal1", 863.600, 1050.0], ["TopMetal1", 963.920, 1050.0], ["TopMetal1", 1064.240, 1050.0], ["TopMetal1", 1164.560, 1050.0], ["TopMetal1", 1264.880, 1050.0], ["TopMetal1", 1365.200, 1050.0], ["TopMetal1", 1465.520, 1050.0], ["TopMetal1", 1565.840, 1050.0], ["TopMetal1", 1666.160, 1050.0], ["TopMetal1", 1766.480, 1050.0], ["TopMetal1", 1866.800, 1050.0], ["TopMetal1", 1967.120, 1050.0], ["TopMetal1", 2067.440, 1050.0], ["TopMetal1", 2167.760, 1050.0], ["TopMetal1", 2268.080, 1050.0], ["TopMetal1", 2368.400, 1050.0], ["TopMetal1", 2468.720, 1050.0],
  ["TopMetal1", 61.040, 1150.0], ["TopMetal1", 161.360, 1150.0], ["TopMetal1", 261.680, 1150.0], ["TopMetal1", 362.000, 1150.0], ["TopMetal1", 462.320, 1150.0], ["TopMetal1", 562.640, 1150.0], ["TopMetal1", 662.960, 1150.0], ["TopMetal1", 763.280, 1150.0], ["TopMetal1", 863.600, 1150.0], ["TopMetal1", 963.920, 1150.0], ["TopMetal1", 1064.240, 1150.0], ["TopMetal1", 1164.560, 1150.0], ["TopMetal1", 1264.880, 1150.0], ["TopMetal1", 1365.200, 1150.0], ["TopMetal1", 1465.520, 1150.0], ["TopMetal1", 1565.840, 1150.0], ["TopMetal1", 1666.160, 1150.0], ["TopMetal1", 1766.480, 1150.0], ["TopMetal1", 1866.800, 1150.0], ["TopMetal1", 1967.120, 1150.0], ["TopMetal1", 2067.440, 1150.0], ["TopMetal1", 2167.760, 1150.0], ["TopMetal1", 2268.080, 1150.0], ["TopMetal1", 2368.400, 1150.0], ["TopMetal1", 2468.720, 1150.0],
  ["TopMetal1", 61.040, 1250.0], ["TopMetal1", 161.360, 1250.0], ["TopMetal1", 261.680, 1250.0], ["TopMetal1", 362.000, 1250.0], ["TopMetal1", 462.320, 1250.0], ["TopMetal1", 562.640, 1250.0], ["TopMetal1", 662.960, 1250.0], ["TopMetal1", 763.280, 1250.0], ["TopMetal1", 863.600, 1250.0], ["TopMetal1", 963.920, 1250.0], ["TopMetal1", 1064.240, 1250.0], ["TopMetal1", 1164.560, 1250.0], ["TopMetal1", 1264.880, 1250.0], ["TopMetal1", 1365.200, 1250.0], ["TopMetal1", 1465.520, 1250.0], ["TopMetal1", 1565.840, 1250.0], ["TopMetal1", 1666.160, 1250.0], ["TopMetal1", 1766.480, 1250.0], ["TopMetal1", 1866.800, 1250.0], ["TopMetal1", 1967.120, 1250.0], ["TopMetal1", 2067.440, 1250.0], ["TopMetal1", 2167.760, 1250.0], ["TopMetal1", 2268.080, 1250.0], ["TopMetal1", 2368.400, 1250.0], ["TopMetal1", 2468.720, 1250.0],
  ["TopMetal1", 61.040, 1350.0], ["TopMetal1", 161.360, 1350.0], ["TopMetal1", 261.680, 1350.0], ["TopMetal1", 362.000, 1350.0], ["TopMetal1", 462.320, 1350.0], ["TopMetal1", 562.640, 1350.0], ["TopMetal1", 662.960, 1350.0], ["TopMetal1", 763.280, 1350.0], ["TopMetal1", 863.600, 1350.0], ["TopMetal1", 963.920, 1350.0], ["TopMetal1", 1064.240, 1350.0], ["TopMetal1", 1164.560, 1350.0], ["TopMetal1", 1264.880, 1350.0], ["TopMetal1", 1365.200, 1350.0], ["TopMetal1", 1465.520, 1350.0], ["TopMetal1", 1565.840, 1350.0], ["TopMetal1", 1666.160, 1350.0], ["TopMetal1", 1766.480, 1350.0], ["TopMetal1", 1866.800, 1350.0], ["TopMetal1", 1967.120, 1350.0], ["TopMetal1", 2067.440, 1350.0], ["TopMetal1", 2167.760, 1350.0], ["TopMetal1", 2268.080, 1350.0], ["TopMetal1", 2368.400, 1350.0], ["TopMetal1", 2468.720, 1350.0],
  ["TopMetal1", 61.040, 1450.0], ["TopMetal1", 161.360, 1450.0], ["TopMetal1", 261.680, 1450.0], ["TopMetal1", 362.000, 1450.0], ["TopMetal1", 462.320, 1450.0], ["TopMetal1", 562.640, 1450.0], ["TopMetal1", 662.960, 1450.0], ["TopMetal1", 763.280, 1450.0], ["TopMetal1", 863.600, 1450.0], ["TopMetal1", 963.920, 1450.0], ["TopMetal1", 1064.240, 1450.0], ["TopMetal1", 1164.560, 1450.0], ["TopMetal1", 1264.880, 1450.0], ["TopMetal1", 1365.200, 1450.0], ["TopMetal1", 1465.520, 1450.0], ["TopMetal1", 1565.840, 1450.0], ["TopMetal1", 1666.160, 1450.0], ["TopMetal1", 1766.480, 1450.0], ["TopMetal1", 1866.800, 1450.0], ["TopMetal1", 1967.120, 1450.0], ["TopMetal1", 2067.440, 1450.0], ["TopMetal1", 2167.760, 1450.0], ["TopMetal1", 2268.080, 1450.0], ["TopMetal1", 2368.400, 1450.0], ["TopMetal1", 2468.720, 1450.0],
  ["TopMetal1", 61.040, 1550.0], ["TopMetal1", 161.360, 1550.0], ["TopMetal1", 261.680, 1550.0], ["TopMetal1", 362.000, 1550.0], ["TopMetal1", 462.320, 1550.0], ["TopMetal1", 562.640, 1550.0], ["TopMetal1", 662.960, 1550.0], ["TopMetal1", 763.280, 1550.0], ["TopMetal1", 863.600, 1550.0], ["TopMetal1", 963.920, 1550.0], ["TopMetal1", 1064.240, 1550.0], ["TopMetal1", 1164.560, 1550.0], ["TopMetal1", 1264.880, 1550.0], ["TopMetal1", 1365.200, 1550.0], ["TopMetal1", 1465.520, 1550.0], ["TopMetal1", 1565.840, 1550.0], ["TopMetal1", 1666.160, 1550.0], ["TopMetal1", 1766.480, 1550.0], ["TopMetal1", 1866.800, 1550.0], ["TopMetal1", 1967.120, 1550.0], ["TopMetal1", 2067.440, 1550.0], ["TopMetal1", 2167.760, 1550.0], ["TopMetal1", 2268.080, 1550.0], ["TopMetal1", 2368.400, 1550.0], ["TopMetal1", 2468.720, 1550.0],
]
sources.VSS = [
  ["TopMetal1", 30.800, 100.0], ["TopMetal1", 131.120, 100.0], ["TopMetal1", 231.440, 100.0], ["TopMetal1", 331.760, 100.0], ["TopMetal1", 432.080, 100.0], ["TopMetal1", 532.400, 100.0], ["TopMetal1", 632.720, 100.0], ["TopMetal1", 733.040, 100.0], ["TopMetal1", 833.360, 100.0], ["TopMetal1", 933.680, 100.0], ["TopMetal1", 1034.000, 100.0], ["TopMetal1", 1134.320, 100.0], ["TopMetal1", 1234.640, 100.0], ["TopMetal1", 1334.960, 100.0], ["TopMetal1", 1435.280, 100.0], ["TopMetal1", 1535.600, 100.0], ["TopMetal1", 1635.920, 100.0], ["TopMetal1", 1736.240, 100.0], ["TopMetal1", 1836.560, 100.0], ["TopMetal1", 1936.880, 100.0], ["TopMetal1", 2037.200, 100.0], ["TopMetal1", 2137.520, 100.0], ["TopMetal1", 2237.840, 100.0], ["TopMetal1", 2338.160, 100.0], ["TopMetal1", 2438.480, 100.0],
  ["TopMetal1", 30.800, 200.0], ["TopMetal1", 131.120, 200.0], ["TopMetal1", 231.440, 200.0], ["TopMetal1", 331.760, 200.0], ["TopMetal1", 432.080, 200.0], ["TopMetal1", 532.400, 200.0], ["TopMetal1", 632.720, 200.0], ["TopMetal1", 733.040, 200.0], ["TopMetal1", 833.360, 200.0], ["TopMetal1", 933.680, 200.0], ["TopMetal1", 1034.000, 200.0], ["TopMetal1", 1134.320, 200.0], ["TopMetal1", 1234.640, 200.0], ["TopMetal1", 1334.960, 200.0], ["TopMetal1", 1435.280, 200.0], ["TopMetal1", 1535.600, 200.0], ["TopMetal1", 1635.920, 200.0], ["TopMetal1", 1736.240, 200.0], ["TopMetal1", 1836.560, 200.0], ["TopMetal1", 1936.880, 200.0], ["TopMetal1", 2037.200, 200.0], ["TopMetal1", 2137.520, 200.0], ["TopMetal1", 2237.840, 200.0], ["TopMetal1", 2338.160, 200.0], ["TopMetal1", 2438.480, 200.0],
  ["TopMetal1", 30.800, 300.0], ["TopMetal1", 131.120, 300.0], ["TopMetal1", 231.440, 300.0], ["TopMetal1", 331.760, 300.0], ["TopMetal1", 432.080, 300.0], ["TopMetal1", 532.400, 300.0], ["TopMetal1", 632.720, 300.0], ["TopMetal1", 733.040, 300.0], ["TopMetal1", 833.360, 300.0], ["TopMetal1", 933.680, 300.0], ["TopMetal1", 1034.000, 300.0], ["TopMetal1", 1134.320, 300.0], ["TopMetal1", 1234.640, 300.0], ["TopMetal1", 1334.960, 300.0], ["TopMetal1", 1435.280, 300.0], ["TopMetal1", 1535.600, 300.0], ["TopMetal1", 1635.920, 300.0], ["TopMetal1", 1736.240, 300.0], ["TopMetal1", 1836.560, 300.0], ["TopMetal1", 1936.880, 300.0], ["TopMetal1", 2037.200, 300.0], ["TopMetal1", 2137.520, 300.0], ["TopMetal1", 2237.840, 300.0], ["TopMetal1", 2338.160, 300.0], ["TopMetal1", 2438.480, 300.0],
  ["TopMetal1", 30.800, 400.0], ["TopMetal1", 131.120, 400.0], ["TopMetal1", 231.440, 400.0], ["TopMetal1", 331.760, 400.0], ["TopMetal1", 432.080, 400.0], ["TopMetal1", 532.400, 400.0], ["TopMetal1", 632.720, 400.0], ["TopMetal1", 733.040, 400.0], ["TopMetal1", 833.360, 400.0], ["TopMetal1", 933.680, 400.0], ["TopMetal1", 1034.000, 400.0], ["TopMetal1", 1134.320, 400.0], ["TopMetal1", 1234.640, 400.0], ["TopMetal1", 1334.960, 400.0], ["TopMetal1", 1435.280, 400.0], ["TopMetal1", 1535.600, 400.0], ["TopMetal1", 1635.920, 400.0], ["TopMetal1", 1736.240, 400.0], ["TopMetal1", 1836.560, 400.0], ["TopMetal1", 1936.880, 400.0], ["TopMetal1", 2037.200, 400.0], ["TopMetal1", 2137.520, 400.0], ["TopMetal1", 2237.840, 400.0], ["TopMetal1", 2338.160, 400.0], ["TopMetal1", 2438.480, 400.0],
  ["TopMetal1", 30.800, 500.0], ["TopMetal1", 131.120, 500.0], ["TopMetal1", 231.440, 500.0], ["TopMetal1", 331.760, 500.0], ["TopMetal1", 432.080, 500.0], ["TopMetal1", 532.400, 500.0], ["TopMetal1", 632.720, 500.0], ["TopMetal1", 733.040, 500.0], ["TopMetal1", 833.360, 500.0], ["TopMetal1", 933.680, 500.0], ["TopMetal1", 1034.000, 500.0], ["TopMetal1", 1134.320, 500.0], ["TopMetal1", 1234.640, 500.0], ["TopMetal1", 1334.960, 500.0], ["TopMetal1", 1435.280, 500.0], ["TopMetal1", 1535.600, 500.0], ["TopMetal1", 1635.920, 500.0], ["TopMetal1", 1736.240, 500.0], ["TopMetal1", 1836.560, 500.0], ["TopMetal1", 1936.880, 500.0], ["TopMetal1", 2037.200, 500.0], ["TopMetal1", 2137.520, 500.0], ["TopMetal1", 2237.840, 500.0], ["TopMetal1", 2338.160, 500.0], ["TopMetal1", 2438.480, 500.0],
  ["TopMetal1", 30.800, 600.0], ["TopMetal1", 131.120, 600.0], ["TopMetal1", 231.440, 600.0], ["TopMetal1", 331.760, 600.0], ["TopMetal1", 432.080, 600.0], ["TopMetal1", 532.400, 600.0], ["TopMetal1", 632.720, 600.0], ["TopMetal1", 733.040, 600.0], ["TopMetal1", 833.360, 600.0], ["TopMetal1", 933.680, 600.0], ["TopMetal1", 1034.000, 600.0], ["TopMetal1", 1134.320, 600.0], ["TopMetal1", 1234.640, 600.0], ["TopMetal1", 1334.960, 600.0], ["TopMetal1", 1435.280, 600.0], ["TopMetal1", 1535.600, 600.0], ["TopMetal1", 1635.920, 600.0], ["TopMetal1", 1736.240, 600.0], ["TopMetal1", 1836.560, 600.0], ["TopMetal1", 1936.880, 600.0], ["TopMetal1", 2037.200, 600.0], ["TopMetal1", 2137.520, 600.0], ["TopMetal1", 2237.840, 600.0], ["TopMetal1", 2338.160, 600.0], ["TopMetal1", 2438.480, 600.0],
  ["TopMetal1", 30.800, 700.0], ["TopMetal1", 131.120, 700.0], ["TopMetal1", 231.440, 700.0], ["TopMetal1", 331.760, 700.0], ["TopMetal1", 432.080, 700.0], ["TopMetal1", 532.400, 700.0], ["TopMetal1", 632.720, 700.0], ["TopMetal1", 733.040, 700.0], ["TopMetal1", 833.360, 700.0], ["TopMetal1", 933.680, 700.0], ["TopMetal1", 1034.000, 700.0], ["TopMetal1", 1134.320, 700.0], ["TopMetal1", 1234.640, 700.0], ["TopMetal1", 1334.960, 700.0], ["TopMetal1", 1435.280, 700.0], ["TopMetal1", 1535.600, 700.0], ["TopMetal1", 1635.920, 700.0], ["TopMetal1", 1736.240, 700.0], ["TopMetal1", 1836.560, 700.0], ["TopMetal1", 1936.880, 700.0], ["TopMetal1", 2037.200, 700.0], ["TopMetal1", 2137.520, 700.0], ["TopMetal1", 2237.840, 700.0], ["TopMetal1", 2338.160, 700.0], ["TopMetal1", 2438.480, 700.0],
  ["TopMetal1", 30.800, 800.0], ["TopMetal1", 131.120, 800.0], ["TopMetal1", 231.440, 800.0], ["TopMetal1", 331.760, 800.0], ["TopMetal1", 432.080, 800.0], ["TopMetal1", 532.400, 800.0], ["TopMetal1", 632.720, 800.0], ["TopMetal1", 733.040, 800.0], ["TopMetal1", 833.360, 800.0], ["TopMetal1", 933.680, 800.0], ["TopMetal1", 1034.000, 800.0], ["TopMetal1", 1134.320, 800.0], ["TopMetal1", 1234.640, 800.0], ["TopMetal1", 1334.960, 800.0], ["TopMetal1", 1435.280, 800.0], ["TopMetal1", 1535.600, 800.0], ["TopMetal1", 1635.920, 800.0], ["TopMetal1", 1736.240, 800.0], ["TopMetal1", 1836.560, 800.0], ["TopMetal1", 1936.880, 800.0], ["TopMetal1", 2037.200, 800.0], ["TopMetal1", 2137.520, 800.0], ["TopMetal1", 2237.840, 800.0], ["TopMetal1", 2338.160, 800.0], ["TopMetal1", 2438.480, 800.0],
  ["TopMetal1", 30.800, 900.0], ["TopMetal1", 131.120, 900.0], ["TopMetal1", 231.440, 900.0], ["TopMetal1", 331.760, 900.0], ["TopMetal1", 432.080, 900.0], ["TopMetal1", 532.400, 900.0], ["TopMetal1", 632.720, 900.0], ["TopMetal1", 733.040, 900.0], ["TopMetal1", 833.360, 900.0], ["TopMetal1", 933.680, 900.0], ["TopMetal1", 1034.000, 900.0], ["TopMetal1", 1134.320, 900.0], ["TopMetal1", 1234.640, 900.0], ["TopMetal1", 1334.960, 900.0], ["TopMetal1", 1435.280, 900.0], ["TopMetal1", 1535.600, 900.0], ["TopMetal1", 1635.920, 900.0], ["TopMetal1", 1736.240, 900.0], ["TopMetal1", 1836.560, 900.0], ["TopMetal1", 1936.880, 900.0], ["TopMetal1", 2037.200, 900.0], ["TopMetal1", 2137.520, 900.0], ["TopMetal1", 2237.840, 900.0], ["TopMetal1", 2338.160, 900.0], ["TopMetal1", 2438.480, 900.0],
  ["TopMetal1", 30.800, 1000.0], ["TopMetal1", 131.120, 1000.0], ["TopMetal1", 231.440, 1000.0], ["TopMetal1", 331.760, 1000.0], ["TopMetal1", 432.080, 1000.0], ["TopMetal1", 532.400, 1000.0], ["TopMetal1", 632.720, 1000.0], ["TopMetal1", 733.040, 1000.0], ["TopMetal1", 833.360, 1000.0], ["TopMetal1", 933.680, 1000.0], ["TopMetal1", 1034.000, 1000.0], ["TopMetal1", 1134.320, 1000.0], ["TopMetal1", 1234.640, 1000.0], ["TopMetal1", 1334.960, 1000.0], ["TopMetal1", 1435.280, 1000.0], ["TopMetal1", 1535.600, 1000.0], ["TopMetal1", 1635.920, 1000.0], ["TopMetal1", 1736.240, 1000.0], ["TopMetal1", 1836.560, 1000.0], ["TopMetal1", 1936.880, 1000.0], ["TopMetal1", 2037.200, 1000.0], ["TopMetal1", 2137.520, 1000.0], ["TopMetal1", 2237.840, 1000.0], ["TopMetal1", 2338.160, 1000.0], ["TopMetal1", 2438.480, 1000.0],
  ["TopMetal1", 30.800, 1100.0], ["TopMetal1", 131.120, 1100.0], ["TopMetal1", 231.440, 1100.0], ["TopMetal1", 331.760, 1100.0], ["TopMetal1", 432.080, 1100.0], ["TopMetal1", 532.400, 1100.0], ["TopMetal1", 632.720, 1100.0], ["TopMetal1", 733.040, 1100.0], ["TopMetal1", 833.360, 1100.0], ["TopMetal1", 933.680, 1100.0], ["TopMetal1", 1034.000, 1100.0], ["TopMetal1", 1134.320, 1100.0], ["TopMetal1", 1234.640, 1100.0], ["TopMetal1", 1334.960, 1100.0], ["TopMetal1", 1435.280, 1100.0], ["TopMetal1", 1535.600, 1100.0], ["TopMetal1", 1635.920, 1100.0], ["TopMetal1", 1736.240, 1100.0], ["TopMetal1", 1836.560, 1100.0], ["TopMetal1", 1936.880, 1100.0], ["TopMetal1", 2037.200, 1100.0], ["TopMetal1", 2137.520, 1100.0], ["TopMetal1", 2237.840, 1100.0], ["TopMetal1", 2338.160, 1100.0], ["TopMetal1", 2438.480, 1100.0],
  ["TopMetal1", 30.800, 1200.0], ["TopMetal1", 131.120, 1200.0], ["TopMetal1", 231.440, 1200.0], ["TopMetal1", 331.760, 1200.0], ["TopMetal1", 432.080, 1200.0], ["TopMetal1", 532.400, 1200.0], ["TopMetal1", 632.720, 1200.0], ["TopMetal1", 733.040, 1200.0], ["TopMetal1", 833.360, 1200.0], ["TopMetal1", 933.680, 1200.0], ["TopMetal1", 1034.000, 1200.0], ["TopMetal1", 1134.320, 1200.0], ["TopMetal1", 1234.640, 1200.0], ["TopMetal1", 1334.960, 1200.0], ["TopMetal1", 1435.280, 1200.0], ["TopMetal1", 1535.600, 1200.0], ["TopMetal1", 1635.920, 1200.0], ["TopMetal1", 1736.240, 1200.0], ["TopMetal1", 1836.560, 1200.0], ["TopMetal1", 1936.880, 1200.0], ["TopMetal1", 2037.200, 1200.0], ["TopMetal1", 2137.520, 1200.0], ["TopMetal1", 2237.840, 1200.0], ["TopMetal1", 2338.160, 1200.0], ["TopMetal1", 2438.480, 1200.0],
  ["TopMetal1", 30.800, 1300.0], ["TopMetal1", 131.120, 1300.0], ["TopMetal1", 231.440, 1300.0], ["TopMetal1", 331.760, 1300.0], ["TopMetal1", 432.080, 1300.0], ["TopMetal1", 532.400, 1300.0], ["TopMetal1", 632.720, 1300.0], ["TopMetal1", 733.040, 1300.0], ["TopMetal1", 833.360, 1300.0], ["TopMetal1", 933.680, 1300.0], ["TopMetal1", 1034.000, 1300.0], ["TopMetal1", 1134.320, 1300.0], ["TopMetal1", 1234.640, 1300.0], ["TopMetal1", 1334.960, 1300.0], ["TopMetal1", 1435.280, 1300.0], ["TopMetal1", 1535.600, 1300.0], ["TopMetal1", 1635.920, 1300.0], ["TopMetal1", 1736.240, 1300.0], ["TopMetal1", 1836.560, 1300.0], ["TopMetal1", 1936.880, 1300.0], ["TopMetal1", 2037.200, 1300.0], ["TopMetal1", 2137.520, 1300.0], ["TopMetal1", 2237.840, 1300.0], ["TopMetal1", 2338.160, 1300.0], ["TopMetal1", 2438.480, 1300.0],
  ["TopMetal1", 30.800, 1400.0], ["TopMetal1", 131.120, 1400.0], ["TopMetal1", 231.440, 1400.0], ["TopMetal1", 331.760, 1400.0], ["TopMetal1", 432.080, 1400.0], ["TopMetal1", 532.400, 1400.0], ["TopMetal1", 632.720, 1400.0], ["TopMetal1", 733.040, 1400.0], ["TopMetal1", 833.360, 1400.0], ["TopMetal1", 933.680, 1400.0], ["TopMetal1", 1034.000, 1400.0], ["TopMetal1", 1134.320, 1400.0], ["TopMetal1", 1234.640, 1400.0], ["TopMetal1", 1334.960, 1400.0], ["TopMetal1", 1435.280, 1400.0], ["TopMetal1", 1535.600, 1400.0], ["TopMetal1", 1635.920, 1400.0], ["TopMetal1", 1736.240, 1400.0], ["TopMetal1", 1836.560, 1400.0], ["TopMetal1", 1936.880, 1400.0], ["TopMetal1", 2037.200, 1400.0], ["TopMetal1", 2137.520, 1400.0], ["TopMetal1", 2237.840, 1400.0], ["TopMetal1", 2338.160, 1400.0], ["TopMetal1", 2438.480, 1400.0],
  ["TopMetal1", 30.800, 1500.0], ["TopMetal1", 131.120, 1500.0], ["TopMetal1", 231.440, 1500.0], ["TopMetal1", 331.760, 1500.0], ["TopMetal1", 432.080, 1500.0], ["TopMetal1", 532.400, 1500.0], ["TopMetal1", 632.720, 1500.0], ["TopMetal1", 733.040, 1500.0], ["TopMetal1", 833.360, 1500.0], ["TopMetal1", 933.680, 1500.0], ["TopMetal1", 1034.000, 1500.0], ["TopMetal1", 1134.320, 1500.0], ["TopMetal1", 1234.640, 1500.0], ["TopMetal1", 1334.960, 1500.0], ["TopMetal1", 1435.280, 1500.0], ["TopMetal1", 1535.600, 1500.0], ["TopMetal1", 1635.920, 1500.0], ["TopMetal1", 1736.240, 1500.0], ["TopMetal1", 1836.560, 1500.0], ["TopMetal1", 1936.880, 1500.0], ["TopMetal1", 2037.200, 1500.0], ["TopMetal1", 2137.520, 1500.0], ["TopMetal1", 2237.840, 1500.0], ["TopMetal1", 2338.160, 1500.0], ["TopMetal1", 2438.480, 1500.0],
]

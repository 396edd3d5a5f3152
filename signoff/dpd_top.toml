include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_top_func.sdc"]
vars = { DPD_CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top_shift.sdc"]
vars = { DPD_CORE_PERIOD = "8.0" }

# POWER
# Feed points where the chip's TopMetal2 rows (taken at y = 200, 550 and 900 um) cross the block's TopMetal1
# straps. The strap positions come from the grid script: VDD every 60 um from x = 55.08, VSS from x = 25.08.
[power]
sources.VDD = [["TopMetal1", 55.08, 200.0], ["TopMetal1", 55.08, 550.0], ["TopMetal1", 55.08, 900.0], ["TopMetal1", 115.08, 200.0], ["TopMetal1", 115.08, 550.0], ["TopMetal1", 115.08, 900.0], ["TopMetal1", 175.08, 200.0], ["TopMetal1", 175.08, 550.0], ["TopMetal1", 175.08, 900.0], ["TopMetal1", 235.08, 200.0], ["TopMetal1", 235.08, 550.0], ["TopMetal1", 235.08, 900.0], ["TopMetal1", 295.08, 200.0], ["TopMetal1", 295.08, 550.0], ["TopMetal1", 295.08, 900.0], ["TopMetal1", 355.08, 200.0], ["TopMetal1", 355.08, 550.0], ["TopMetal1", 355.08, 900.0], ["TopMetal1", 415.08, 200.0], ["TopMetal1", 415.08, 550.0], ["TopMetal1", 415.08, 900.0], ["TopMetal1", 475.08, 200.0], ["TopMetal1", 475.08, 550.0], ["TopMetal1", 475.08, 900.0], ["TopMetal1", 535.08, 200.0], ["TopMetal1", 535.08, 550.0], ["TopMetal1", 535.08, 900.0], ["TopMetal1", 595.08, 200.0], ["TopMetal1", 595.08, 550.0], ["TopMetal1", 595.08, 900.0], ["TopMetal1", 655.08, 200.0], ["TopMetal1", 655.08, 550.0], ["TopMetal1", 655.08, 900.0], ["TopMetal1", 715.08, 200.0], ["TopMetal1", 715.08, 550.0], ["TopMetal1", 715.08, 900.0], ["TopMetal1", 775.08, 200.0], ["TopMetal1", 775.08, 550.0], ["TopMetal1", 775.08, 900.0], ["TopMetal1", 835.08, 200.0], ["TopMetal1", 835.08, 550.0], ["TopMetal1", 835.08, 900.0], ["TopMetal1", 895.08, 200.0], ["TopMetal1", 895.08, 550.0], ["TopMetal1", 895.08, 900.0], ["TopMetal1", 955.08, 200.0], ["TopMetal1", 955.08, 550.0], ["TopMetal1", 955.08, 900.0], ["TopMetal1", 1015.08, 200.0], ["TopMetal1", 1015.08, 550.0], ["TopMetal1", 1015.08, 900.0], ["TopMetal1", 1075.08, 200.0], ["TopMetal1", 1075.08, 550.0], ["TopMetal1", 1075.08, 900.0], ["TopMetal1", 1135.08, 200.0], ["TopMetal1", 1135.08, 550.0], ["TopMetal1", 1135.08, 900.0], ["TopMetal1", 1195.08, 200.0], ["TopMetal1", 1195.08, 550.0], ["TopMetal1", 1195.08, 900.0], ["TopMetal1", 1255.08, 200.0], ["TopMetal1", 1255.08, 550.0], ["TopMetal1", 1255.08, 900.0], ["TopMetal1", 1315.08, 200.0], ["TopMetal1", 1315.08, 550.0], ["TopMetal1", 1315.08, 900.0], ["TopMetal1", 1375.08, 200.0], ["TopMetal1", 1375.08, 550.0], ["TopMetal1", 1375.08, 900.0], ["TopMetal1", 1435.08, 200.0], ["TopMetal1", 1435.08, 550.0], ["TopMetal1", 1435.08, 900.0], ["TopMetal1", 1495.08, 200.0], ["TopMetal1", 1495.08, 550.0], ["TopMetal1", 1495.08, 900.0], ["TopMetal1", 1555.08, 200.0], ["TopMetal1", 1555.08, 550.0], ["TopMetal1", 1555.08, 900.0], ["TopMetal1", 1615.08, 200.0], ["TopMetal1", 1615.08, 550.0], ["TopMetal1", 1615.08, 900.0], ["TopMetal1", 1675.08, 200.0], ["TopMetal1", 1675.08, 550.0], ["TopMetal1", 1675.08, 900.0], ["TopMetal1", 1735.08, 200.0], ["TopMetal1", 1735.08, 550.0], ["TopMetal1", 1735.08, 900.0], ["TopMetal1", 1795.08, 200.0], ["TopMetal1", 1795.08, 550.0], ["TopMetal1", 1795.08, 900.0], ["TopMetal1", 1855.08, 200.0], ["TopMetal1", 1855.08, 550.0], ["TopMetal1", 1855.08, 900.0], ["TopMetal1", 1915.08, 200.0], ["TopMetal1", 1915.08, 550.0], ["TopMetal1", 1915.08, 900.0], ["TopMetal1", 1975.08, 200.0], ["TopMetal1", 1975.08, 550.0], ["TopMetal1", 1975.08, 900.0], ["TopMetal1", 2035.08, 200.0], ["TopMetal1", 2035.08, 550.0], ["TopMetal1", 2035.08, 900.0], ["TopMetal1", 2095.08, 200.0], ["TopMetal1", 2095.08, 550.0], ["TopMetal1", 2095.08, 900.0], ["TopMetal1", 2155.08, 200.0], ["TopMetal1", 2155.08, 550.0], ["TopMetal1", 2155.08, 900.0], ["TopMetal1", 2215.08, 200.0], ["TopMetal1", 2215.08, 550.0], ["TopMetal1", 2215.08, 900.0]]
sources.VSS = [["TopMetal1", 25.08, 200.0], ["TopMetal1", 25.08, 550.0], ["TopMetal1", 25.08, 900.0], ["TopMetal1", 85.08, 200.0], ["TopMetal1", 85.08, 550.0], ["TopMetal1", 85.08, 900.0], ["TopMetal1", 145.08, 200.0], ["TopMetal1", 145.08, 550.0], ["TopMetal1", 145.08, 900.0], ["TopMetal1", 205.08, 200.0], ["TopMetal1", 205.08, 550.0], ["TopMetal1", 205.08, 900.0], ["TopMetal1", 265.08, 200.0], ["TopMetal1", 265.08, 550.0], ["TopMetal1", 265.08, 900.0], ["TopMetal1", 325.08, 200.0], ["TopMetal1", 325.08, 550.0], ["TopMetal1", 325.08, 900.0], ["TopMetal1", 385.08, 200.0], ["TopMetal1", 385.08, 550.0], ["TopMetal1", 385.08, 900.0], ["TopMetal1", 445.08, 200.0], ["TopMetal1", 445.08, 550.0], ["TopMetal1", 445.08, 900.0], ["TopMetal1", 505.08, 200.0], ["TopMetal1", 505.08, 550.0], ["TopMetal1", 505.08, 900.0], ["TopMetal1", 565.08, 200.0], ["TopMetal1", 565.08, 550.0], ["TopMetal1", 565.08, 900.0], ["TopMetal1", 625.08, 200.0], ["TopMetal1", 625.08, 550.0], ["TopMetal1", 625.08, 900.0], ["TopMetal1", 685.08, 200.0], ["TopMetal1", 685.08, 550.0], ["TopMetal1", 685.08, 900.0], ["TopMetal1", 745.08, 200.0], ["TopMetal1", 745.08, 550.0], ["TopMetal1", 745.08, 900.0], ["TopMetal1", 805.08, 200.0], ["TopMetal1", 805.08, 550.0], ["TopMetal1", 805.08, 900.0], ["TopMetal1", 865.08, 200.0], ["TopMetal1", 865.08, 550.0], ["TopMetal1", 865.08, 900.0], ["TopMetal1", 925.08, 200.0], ["TopMetal1", 925.08, 550.0], ["TopMetal1", 925.08, 900.0], ["TopMetal1", 985.08, 200.0], ["TopMetal1", 985.08, 550.0], ["TopMetal1", 985.08, 900.0], ["TopMetal1", 1045.08, 200.0], ["TopMetal1", 1045.08, 550.0], ["TopMetal1", 1045.08, 900.0], ["TopMetal1", 1105.08, 200.0], ["TopMetal1", 1105.08, 550.0], ["TopMetal1", 1105.08, 900.0], ["TopMetal1", 1165.08, 200.0], ["TopMetal1", 1165.08, 550.0], ["TopMetal1", 1165.08, 900.0], ["TopMetal1", 1225.08, 200.0], ["TopMetal1", 1225.08, 550.0], ["TopMetal1", 1225.08, 900.0], ["TopMetal1", 1285.08, 200.0], ["TopMetal1", 1285.08, 550.0], ["TopMetal1", 1285.08, 900.0], ["TopMetal1", 1345.08, 200.0], ["TopMetal1", 1345.08, 550.0], ["TopMetal1", 1345.08, 900.0], ["TopMetal1", 1405.08, 200.0], ["TopMetal1", 1405.08, 550.0], ["TopMetal1", 1405.08, 900.0], ["TopMetal1", 1465.08, 200.0], ["TopMetal1", 1465.08, 550.0], ["TopMetal1", 1465.08, 900.0], ["TopMetal1", 1525.08, 200.0], ["TopMetal1", 1525.08, 550.0], ["TopMetal1", 1525.08, 900.0], ["TopMetal1", 1585.08, 200.0], ["TopMetal1", 1585.08, 550.0], ["TopMetal1", 1585.08, 900.0], ["TopMetal1", 1645.08, 200.0], ["TopMetal1", 1645.08, 550.0], ["TopMetal1", 1645.08, 900.0], ["TopMetal1", 1705.08, 200.0], ["TopMetal1", 1705.08, 550.0], ["TopMetal1", 1705.08, 900.0], ["TopMetal1", 1765.08, 200.0], ["TopMetal1", 1765.08, 550.0], ["TopMetal1", 1765.08, 900.0], ["TopMetal1", 1825.08, 200.0], ["TopMetal1", 1825.08, 550.0], ["TopMetal1", 1825.08, 900.0], ["TopMetal1", 1885.08, 200.0], ["TopMetal1", 1885.08, 550.0], ["TopMetal1", 1885.08, 900.0], ["TopMetal1", 1945.08, 200.0], ["TopMetal1", 1945.08, 550.0], ["TopMetal1", 1945.08, 900.0], ["TopMetal1", 2005.08, 200.0], ["TopMetal1", 2005.08, 550.0], ["TopMetal1", 2005.08, 900.0], ["TopMetal1", 2065.08, 200.0], ["TopMetal1", 2065.08, 550.0], ["TopMetal1", 2065.08, 900.0], ["TopMetal1", 2125.08, 200.0], ["TopMetal1", 2125.08, 550.0], ["TopMetal1", 2125.08, 900.0], ["TopMetal1", 2185.08, 200.0], ["TopMetal1", 2185.08, 550.0], ["TopMetal1", 2185.08, 900.0], ["TopMetal1", 2245.08, 200.0], ["TopMetal1", 2245.08, 550.0], ["TopMetal1", 2245.08, 900.0]]

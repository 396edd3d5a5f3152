include = "signoff/dpd_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top_shift.sdc"]

# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset from outside, asserted asynchronously and released through the reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["*.meta"]
modes = ["func"]
reason = "the core sees the fabric reset only through the synchronizer in the handshake that it ends"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the AHB slave takes hresetn directly; the fabric releases it in step with hclk, and recovery and removal are timed to hclk"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["*.request_flag", "*.acknowledge_flag", "*.held"]
to = ["*.meta"]
reason = "request and acknowledge flags of the four-phase handshakes, and each side's synchronized reset, into two-stage synchronizers"

# The held request word of a handshake is named after its destination_data port in the synthesized netlist
[[crossing]]
scheme = "qualified"
from = ["*.destination_data", "*.response_hold"]
reason = "request and response words of the four-phase handshakes, held for the whole handshake and taken on the synchronized request or acknowledge"

# UNUSED AHB-LITE INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, protection is not used, and ahb_htrans[1] alone tells an active transfer from IDLE or BUSY"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch of scan chain 7 between its hclk and core_clk flops, which drives only a scan data input"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the eight chains are stitched after placement"

# POWER
# Feed points where the chip's TopMetal2 rows (taken at y = 200, 550 and 900 um) cross the block's TopMetal1
# straps. The strap positions come from the grid script: VDD every 60 um from x = 55.08, VSS from x = 25.08.
[power]
sources.VDD = [["TopMetal1", 55.08, 200.0], ["TopMetal1", 55.08, 550.0], ["TopMetal1", 55.08, 900.0], ["TopMetal1", 115.08, 200.0], ["TopMetal1", 115.08, 550.0], ["TopMetal1", 115.08, 900.0], ["TopMetal1", 175.08, 200.0], ["TopMetal1", 175.08, 550.0], ["TopMetal1", 175.08, 900.0], ["TopMetal1", 235.08, 200.0], ["TopMetal1", 235.08, 550.0], ["TopMetal1", 235.08, 900.0], ["TopMetal1", 295.08, 200.0], ["TopMetal1", 295.08, 550.0], ["TopMetal1", 295.08, 900.0], ["TopMetal1", 355.08, 200.0], ["TopMetal1", 355.08, 550.0], ["TopMetal1", 355.08, 900.0], ["TopMetal1", 415.08, 200.0], ["TopMetal1", 415.08, 550.0], ["TopMetal1", 415.08, 900.0], ["TopMetal1", 475.08, 200.0], ["TopMetal1", 475.08, 550.0], ["TopMetal1", 475.08, 900.0], ["TopMetal1", 535.08, 200.0], ["TopMetal1", 535.08, 550.0], ["TopMetal1", 535.08, 900.0], ["TopMetal1", 595.08, 200.0], ["TopMetal1", 595.08, 550.0], ["TopMetal1", 595.08, 900.0], ["TopMetal1", 655.08, 200.0], ["TopMetal1", 655.08, 550.0], ["TopMetal1", 655.08, 900.0], ["TopMetal1", 715.08, 200.0], ["TopMetal1", 715.08, 550.0], ["TopMetal1", 715.08, 900.0], ["TopMetal1", 775.08, 200.0], ["TopMetal1", 775.08, 550.0], ["TopMetal1", 775.08, 900.0], ["TopMetal1", 835.08, 200.0], ["TopMetal1", 835.08, 550.0], ["TopMetal1", 835.08, 900.0], ["TopMetal1", 895.08, 200.0], ["TopMetal1", 895.08, 550.0], ["TopMetal1", 895.08, 900.0], ["TopMetal1", 955.08, 200.0], ["TopMetal1", 955.08, 550.0], ["TopMetal1", 955.08, 900.0], ["TopMetal1", 1015.08, 200.0], ["TopMetal1", 1015.08, 550.0], ["TopMetal1", 1015.08, 900.0], ["TopMetal1", 1075.08, 200.0], ["TopMetal1", 1075.08, 550.0], ["TopMetal1", 1075.08, 900.0], ["TopMetal1", 1135.08, 200.0], ["TopMetal1", 1135.08, 550.0], ["TopMetal1", 1135.08, 900.0], ["TopMetal1", 1195.08, 200.0], ["TopMetal1", 1195.08, 550.0], ["TopMetal1", 1195.08, 900.0], ["TopMetal1", 1255.08, 200.0], ["TopMetal1", 1255.08, 550.0], ["TopMetal1", 1255.08, 900.0], ["TopMetal1", 1315.08, 200.0], ["TopMetal1", 1315.08, 550.0], ["TopMetal1", 1315.08, 900.0], ["TopMetal1", 1375.08, 200.0], ["TopMetal1", 1375.08, 550.0], ["TopMetal1", 1375.08, 900.0], ["TopMetal1", 1435.08, 200.0], ["TopMetal1", 1435.08, 550.0], ["TopMetal1", 1435.08, 900.0], ["TopMetal1", 1495.08, 200.0], ["TopMetal1", 1495.08, 550.0], ["TopMetal1", 1495.08, 900.0], ["TopMetal1", 1555.08, 200.0], ["TopMetal1", 1555.08, 550.0], ["TopMetal1", 1555.08, 900.0], ["TopMetal1", 1615.08, 200.0], ["TopMetal1", 1615.08, 550.0], ["TopMetal1", 1615.08, 900.0], ["TopMetal1", 1675.08, 200.0], ["TopMetal1", 1675.08, 550.0], ["TopMetal1", 1675.08, 900.0], ["TopMetal1", 1735.08, 200.0], ["TopMetal1", 1735.08, 550.0], ["TopMetal1", 1735.08, 900.0], ["TopMetal1", 1795.08, 200.0], ["TopMetal1", 1795.08, 550.0], ["TopMetal1", 1795.08, 900.0], ["TopMetal1", 1855.08, 200.0], ["TopMetal1", 1855.08, 550.0], ["TopMetal1", 1855.08, 900.0], ["TopMetal1", 1915.08, 200.0], ["TopMetal1", 1915.08, 550.0], ["TopMetal1", 1915.08, 900.0], ["TopMetal1", 1975.08, 200.0], ["TopMetal1", 1975.08, 550.0], ["TopMetal1", 1975.08, 900.0], ["TopMetal1", 2035.08, 200.0], ["TopMetal1", 2035.08, 550.0], ["TopMetal1", 2035.08, 900.0], ["TopMetal1", 2095.08, 200.0], ["TopMetal1", 2095.08, 550.0], ["TopMetal1", 2095.08, 900.0], ["TopMetal1", 2155.08, 200.0], ["TopMetal1", 2155.08, 550.0], ["TopMetal1", 2155.08, 900.0], ["TopMetal1", 2215.08, 200.0], ["TopMetal1", 2215.08, 550.0], ["TopMetal1", 2215.08, 900.0]]
sources.VSS = [["TopMetal1", 25.08, 200.0], ["TopMetal1", 25.08, 550.0], ["TopMetal1", 25.08, 900.0], ["TopMetal1", 85.08, 200.0], ["TopMetal1", 85.08, 550.0], ["TopMetal1", 85.08, 900.0], ["TopMetal1", 145.08, 200.0], ["TopMetal1", 145.08, 550.0], ["TopMetal1", 145.08, 900.0], ["TopMetal1", 205.08, 200.0], ["TopMetal1", 205.08, 550.0], ["TopMetal1", 205.08, 900.0], ["TopMetal1", 265.08, 200.0], ["TopMetal1", 265.08, 550.0], ["TopMetal1", 265.08, 900.0], ["TopMetal1", 325.08, 200.0], ["TopMetal1", 325.08, 550.0], ["TopMetal1", 325.08, 900.0], ["TopMetal1", 385.08, 200.0], ["TopMetal1", 385.08, 550.0], ["TopMetal1", 385.08, 900.0], ["TopMetal1", 445.08, 200.0], ["TopMetal1", 445.08, 550.0], ["TopMetal1", 445.08, 900.0], ["TopMetal1", 505.08, 200.0], ["TopMetal1", 505.08, 550.0], ["TopMetal1", 505.08, 900.0], ["TopMetal1", 565.08, 200.0], ["TopMetal1", 565.08, 550.0], ["TopMetal1", 565.08, 900.0], ["TopMetal1", 625.08, 200.0], ["TopMetal1", 625.08, 550.0], ["TopMetal1", 625.08, 900.0], ["TopMetal1", 685.08, 200.0], ["TopMetal1", 685.08, 550.0], ["TopMetal1", 685.08, 900.0], ["TopMetal1", 745.08, 200.0], ["TopMetal1", 745.08, 550.0], ["TopMetal1", 745.08, 900.0], ["TopMetal1", 805.08, 200.0], ["TopMetal1", 805.08, 550.0], ["TopMetal1", 805.08, 900.0], ["TopMetal1", 865.08, 200.0], ["TopMetal1", 865.08, 550.0], ["TopMetal1", 865.08, 900.0], ["TopMetal1", 925.08, 200.0], ["TopMetal1", 925.08, 550.0], ["TopMetal1", 925.08, 900.0], ["TopMetal1", 985.08, 200.0], ["TopMetal1", 985.08, 550.0], ["TopMetal1", 985.08, 900.0], ["TopMetal1", 1045.08, 200.0], ["TopMetal1", 1045.08, 550.0], ["TopMetal1", 1045.08, 900.0], ["TopMetal1", 1105.08, 200.0], ["TopMetal1", 1105.08, 550.0], ["TopMetal1", 1105.08, 900.0], ["TopMetal1", 1165.08, 200.0], ["TopMetal1", 1165.08, 550.0], ["TopMetal1", 1165.08, 900.0], ["TopMetal1", 1225.08, 200.0], ["TopMetal1", 1225.08, 550.0], ["TopMetal1", 1225.08, 900.0], ["TopMetal1", 1285.08, 200.0], ["TopMetal1", 1285.08, 550.0], ["TopMetal1", 1285.08, 900.0], ["TopMetal1", 1345.08, 200.0], ["TopMetal1", 1345.08, 550.0], ["TopMetal1", 1345.08, 900.0], ["TopMetal1", 1405.08, 200.0], ["TopMetal1", 1405.08, 550.0], ["TopMetal1", 1405.08, 900.0], ["TopMetal1", 1465.08, 200.0], ["TopMetal1", 1465.08, 550.0], ["TopMetal1", 1465.08, 900.0], ["TopMetal1", 1525.08, 200.0], ["TopMetal1", 1525.08, 550.0], ["TopMetal1", 1525.08, 900.0], ["TopMetal1", 1585.08, 200.0], ["TopMetal1", 1585.08, 550.0], ["TopMetal1", 1585.08, 900.0], ["TopMetal1", 1645.08, 200.0], ["TopMetal1", 1645.08, 550.0], ["TopMetal1", 1645.08, 900.0], ["TopMetal1", 1705.08, 200.0], ["TopMetal1", 1705.08, 550.0], ["TopMetal1", 1705.08, 900.0], ["TopMetal1", 1765.08, 200.0], ["TopMetal1", 1765.08, 550.0], ["TopMetal1", 1765.08, 900.0], ["TopMetal1", 1825.08, 200.0], ["TopMetal1", 1825.08, 550.0], ["TopMetal1", 1825.08, 900.0], ["TopMetal1", 1885.08, 200.0], ["TopMetal1", 1885.08, 550.0], ["TopMetal1", 1885.08, 900.0], ["TopMetal1", 1945.08, 200.0], ["TopMetal1", 1945.08, 550.0], ["TopMetal1", 1945.08, 900.0], ["TopMetal1", 2005.08, 200.0], ["TopMetal1", 2005.08, 550.0], ["TopMetal1", 2005.08, 900.0], ["TopMetal1", 2065.08, 200.0], ["TopMetal1", 2065.08, 550.0], ["TopMetal1", 2065.08, 900.0], ["TopMetal1", 2125.08, 200.0], ["TopMetal1", 2125.08, 550.0], ["TopMetal1", 2125.08, 900.0], ["TopMetal1", 2185.08, 200.0], ["TopMetal1", 2185.08, 550.0], ["TopMetal1", 2185.08, 900.0], ["TopMetal1", 2245.08, 200.0], ["TopMetal1", 2245.08, 550.0], ["TopMetal1", 2245.08, 900.0]]

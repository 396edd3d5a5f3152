# What dpd_top and its derivative dpd_top_4lane share: the same RTL, ports, memories, crossings and scan, built
# at two lanes or four. Each part's configuration includes this file beside its locked limits.
patience = 3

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


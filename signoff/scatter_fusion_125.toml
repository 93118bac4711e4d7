# Sign-off configuration of scatter_fusion as the 125 MHz grade, on the same build as the 120 MHz part
include = "signoff/scatter_fusion_125.limits.toml"
design = "design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, with aligned edges
related_clocks = [["clk", "s_axi_aclk"]]

[vars]
layout = "final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/$layout.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/scatter_fusion_125.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/scatter_fusion_125_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin enters its own domain through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the clears directly"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL only declares the scan ports"

[power]
mode = "func"
# The bench runs the workload at the 125 MHz period; its first period_ns plusarg is the one it reads.
workload = "test=workload,seed=1 +period_ns=8.0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are ignored"

# Workload power at 125 MHz: the 120 MHz part's 41 mW scaled by frequency
[[goal]]
figure = "power_mw"
max = 42.7

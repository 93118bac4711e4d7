# Sign-off configuration of metal-only ECO 1 on release 1.3: STATUS output level flags
include = "signoff/scatter_fusion.limits.toml"
design = "eco/eco1/design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, with aligned edges
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change: release 1.3's cells, places, fill, clock tree and pins stay, and only metal and vias change"

[[mode]]
name = "func"
sdc = ["flow/sdc/scatter_fusion.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/scatter_fusion_shift.sdc"]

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

# The kit's extra rules are left out, as at a release of a block this size; metal density is the chip's.
[decks]
extra_rules = false

[power]
mode = "func"
workload = "test=workload,seed=1"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are ignored"

# Workload power of release 1.3 beside the specification's limits; the ECO adds no switching cell to it
[[goal]]
figure = "power_mw"
max = 41.0

# ------------------------------------------------------------------------------
# westbury_zdr.toml  Sign-off configuration of the block
# ------------------------------------------------------------------------------
include = "signoff/westbury_zdr.limits.toml"
design  = "design.json"

# aclk is clk's source divided by two, rising with every other clk edge.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/westbury_zdr/1_synth.v"
odb   = "build/westbury_zdr/6_final.odb"
gds   = "build/westbury_zdr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/westbury_zdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/westbury_zdr_shift.sdc"]

# Power and static drop at the slow corner, where every target stands
[power]
corner = "slow_1p08V_125C"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# Resets: each port is sampled by a two-flop synchronizer of its own clock.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "reset ports are asynchronous to both clocks and are sampled by a two-flop synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[24]", "s_axil_rdata[26]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "these bits are 0 in the ID value 0x5A44 and no other register reaches bit 24"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
          "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "a beat carries 12-bit real and imaginary parts in tdata[11:0] and [27:16]; the other bits are ignored"

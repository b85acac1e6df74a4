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

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test mode takes each domain's reset straight from its port, held inactive by the tester during shift"

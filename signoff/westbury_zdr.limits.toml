# Westbury-ZDR limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# Clocks: slow corner with OCV, setup uncertainty 0.22 ns, hold 0.05 ns
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2727                  # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 14.5454                 # 68.75 MHz, clk's source divided by two
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                    # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.22]

# Ports: budgets outside the block, against the mean clock arrival
[[timing.port]]
name = ["clk", "aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]               # transform block adjacent
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_focus_*"]
modes = ["func"]
input_ns = [0.0, 4.0]               # DAC interface across the die
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the testbench's sustained run
[[goal]]
figure = "bench_plane_interval_cycles"
max = 256

[[goal]]
figure = "bench_focus_latency_cycles"
max = 30

# Outline at RTL freeze: routed cell area 678,177 um2 and SRAM area 566,799 um2
# at 56% utilization give a 2,223,171 um2 core, 1,826.1 x 1,217.4 um at 1.5:1,
# and a die of 2,356,920 um2 with a 20.16 um (x) and 22.68 um (y) core margin.
[[goal]]
figure = "die_area_um2"
max = 2356920

# Gamelan-IOR top: limits from the specification
kind = "block"
kit  = "ihp-sg13g2"
cells = 20000                     # twice the planned 10,000 standard cells

[limits]
ir_drop_pct = 1.5                 # the top's share of the 3% static drop per rail

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0                # Gray bits to their first synchronizer flop

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.696            # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "lane*_rx_clk"
modes          = ["func"]
period_ns      = 9.997            # 100 MHz + 300 ppm
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0             # every root switched to scan_clk at 25 MHz
uncertainty_ns = [0.05, 0.8]

# Lane inputs are timed from the recovered clock's edge at the pin
[[timing.port]]
name     = "lane*_rx_data"
modes    = ["func"]
input_ns = [1.0, 4.0]
against  = "pin"
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["lane*_credit", "lane*_ack"]
modes     = ["func"]
output_ns = [0.0, 3.5]
load_ff   = 20

[[timing.port]]
name      = ["a_*", "b_*"]
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.7]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 16.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 16.0]
load_ff   = 20

# Tester budget in scan shift, a quarter of the 40 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_drain_mbps"       # FIGURE drain_mbps from the workload run
min    = 6400

# Die fixed at RTL freeze: 4,140.96 x 2,071.44 um (2:1), four partitions of
# 52% utilization in a row with 40 um channels
[[goal]]
figure = "die_area_um2"
min    = 8576900
max    = 8578600

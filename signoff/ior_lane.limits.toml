# Gamelan-IOR lane partition: limits from the specification
kind = "block"
kit  = "ihp-sg13g2"
cells = 26000                     # twice the planned 13,000 standard cells

[limits]
ir_drop_pct = 1.5                 # the lane's share of the 3% static drop per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0                # Gray bits to their first synchronizer flop

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.696            # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "rx_clk"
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

# Outline fixed at RTL freeze: 980.16 x 1,020.60 um at 52% utilization
[[goal]]
figure = "die_area_um2"
min    = 1000250
max    = 1000450

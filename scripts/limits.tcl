# ==============================================================================
# limits.tcl           The specification's limits for the timing checks
# ==============================================================================

# Values in ns, each from the Gamelan-IOR Specification, section named beside it

# Crossings between clocks (section 10)
set limit(crossing_delay)  6.0

# Gray buses (section 14.5)
set limit(gray_delay)      6.0
set limit(gray_spread)     2.0

# Core tree across the hierarchy (section 14.6)
set limit(core_insertion)  5.1
set limit(core_skew)       0.8

# Receive tree of each partition, from its rx_clk pin (section 14.6)
set limit(rx_insertion)    2.7
set limit(rx_skew)         0.5

# Ring tree over all five stations (section 14.6)
set limit(ring_skew)       0.5

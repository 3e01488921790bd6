# ==============================================================================
# ior_top.shift.sdc    Top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# u_core_clock_mux and u_ring_clock_mux switch the top's roots to scan_clk,
# and each partition's receive mux does the same inside. The partition's view
# is written in functional mode, where its rx_clk pin stands for that receive
# tree, so the shift clock is also defined on the lane clock ports that feed it.
# In the layout the receive mux takes the core clock's branch at the partition's
# scan_clk pin, about 2.3 ns later than these ports, so the views time the
# receive chains' ports early. Flat timing sees the real arrival.
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk lane*_rx_clk}]

set_clock_uncertainty -setup 0.80 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift: scan_mode selects scan_clk at every clock mux, opens every clock gate
# and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Shift: every scan flop takes SCD.
set_case_analysis 1 [get_ports scan_enable]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The tester gets 10 ns of the 40 ns shift period at every port.
source /opt/signoff/sdc.tcl

set scan_arrival [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_arrival -max 10.0 [all_inputs -no_clocks]
set_input_delay  {*}$scan_arrival -min 0.0  [all_inputs -no_clocks]
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0  [all_outputs]

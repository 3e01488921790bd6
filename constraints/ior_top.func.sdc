# ==============================================================================
# ior_top.func.sdc     Top level, functional mode
# ==============================================================================

set lanes {0 1 2 3}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 8.696 [get_ports core_clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]
foreach lane $lanes {
  create_clock -name lane${lane}_rx_clk -period 9.997 [get_ports lane${lane}_rx_clk]
}

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.80 [get_clocks ring_clk]
set_clock_uncertainty -setup 0.30 [get_clocks lane*_rx_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# scan_mode is 0 in this mode, so u_core_clock_mux, u_ring_clock_mux and each
# partition's receive mux pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# scan_enable is held at 0 for sign-off only. Implementation leaves it free, so
# that the chains' Q-to-SCD paths get hold repair in the functional trees.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_enable]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# Lane interfaces, data held against the recovered clock's pin
foreach lane $lanes {
  set_input_delay  -clock lane${lane}_rx_clk -max 4.0 [get_ports lane${lane}_rx_data[*]]
  set_input_delay  -clock lane${lane}_rx_clk -min 1.0 [get_ports lane${lane}_rx_data[*]]
}
set_output_delay {*}$core_arrival -max 3.5 [get_ports {lane*_credit lane*_ack}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {lane*_credit lane*_ack}]

# Side A (west) and side B (east)
set side_inputs  [get_ports {a_ready a_marker[*] a_marker_valid b_ready b_marker[*] b_marker_valid}]
set side_outputs [get_ports {a_data[*] a_addr[*] a_kind[*] a_valid a_marker_ready
                             b_data[*] b_addr[*] b_kind[*] b_valid b_marker_ready}]
set_input_delay  {*}$core_arrival -max 4.4 $side_inputs
set_input_delay  {*}$core_arrival -min 0.0 $side_inputs
set_output_delay {*}$core_arrival -max 4.7 $side_outputs
set_output_delay {*}$core_arrival -min 0.0 $side_outputs

# Ring
set_input_delay  {*}$ring_arrival -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring_arrival -min 0.0  [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_arrival -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_arrival -min 0.0  [get_ports {ring_out_data[*] ring_out_frame}]

# Scan ports, one chain per clock tree: 3N to 3N+2 belong to u_laneN, 12 and
# 13 are the top's own core and ring chains. Nothing drives or samples them in
# this mode, so they keep 2.0 ns outside the block only to stay timed. Shift
# mode holds the same paths to 0.0 ns after the mean scan arrival, about
# 4.3 ns into the cycle, which puts 1.5 ns of hold delay on the receive chains'
# outputs. With 5.2 ns outside, those outputs then missed setup by 1.6 ns.
foreach lane $lanes {
  set rx_arrival [at_mean_arrival lane${lane}_rx_clk]
  foreach {offset arrival} [list 0 $rx_arrival 1 $core_arrival 2 $ring_arrival] {
    set index [expr {3 * $lane + $offset}]
    set_input_delay  {*}$arrival -max 2.0 [get_ports scan_in\[$index\]]
    set_input_delay  {*}$arrival -min 0.0 [get_ports scan_in\[$index\]]
    set_output_delay {*}$arrival -max 2.0 [get_ports scan_out\[$index\]]
    set_output_delay {*}$arrival -min 0.0 [get_ports scan_out\[$index\]]
  }
}
foreach {index arrival} [list 12 $core_arrival 13 $ring_arrival] {
  set_input_delay  {*}$arrival -max 2.0 [get_ports scan_in\[$index\]]
  set_input_delay  {*}$arrival -min 0.0 [get_ports scan_in\[$index\]]
  set_output_delay {*}$arrival -max 2.0 [get_ports scan_out\[$index\]]
  set_output_delay {*}$arrival -min 0.0 [get_ports scan_out\[$index\]]
}

# Scan enable, implementation only
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_arrival -max 10.0 [get_ports scan_enable]
  set_input_delay {*}$core_arrival -min 0.0  [get_ports scan_enable]

  # The enable switches only in shift, where it has the 40 ns scan period less
  # the tester's 10 ns, so no core or crossing bound applies to it.
  set_max_delay 29.0 -from [get_ports scan_enable]
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# At this level a receive clock meets the core clock only where the Gray time
# count enters each partition's synchronizer.
set crossings {core_clk ring_clk ring_clk core_clk}
foreach lane $lanes {
  lappend crossings core_clk lane${lane}_rx_clk
}

# Every crossing goes through ior_sync, carries a Gray count or is held stable
# behind a four-phase handshake. The bound keeps each bit within 6.0 ns of its
# first synchronizer stage, whatever the trees' phase. Hold is not checked
# because the clocks have no fixed phase.
foreach {launch capture} $crossings {
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# core_rst_n and ring_rst_n are raw resets, asserted at any time and released
# into their synchronizers next to the pins. Each lane's raw reset goes
# straight to its partition. The input delays only start their paths, which
# are bounded like crossings, without hold.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
foreach lane $lanes {
  set_input_delay 0.0 -clock lane${lane}_rx_clk [get_ports lane${lane}_rx_rst_n]
}
set raw_resets [get_ports {core_rst_n ring_rst_n lane*_rx_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

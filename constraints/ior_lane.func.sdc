# ==============================================================================
# ior_lane.func.sdc    Lane partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 8.696 [get_ports core_clk]
create_clock -name rx_clk   -period 9.997 [get_ports rx_clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.80 [get_clocks ring_clk]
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

# scan_mode is 0 in this mode, so u_rx_clock_mux passes rx_clk and the reset
# synchronizers drive their own outputs.
set_case_analysis 0 [get_ports scan_mode]

# scan_enable is held at 0 for sign-off only. Implementation leaves it free, so
# that the chains' Q-to-SCD paths get hold repair in the trees that also carry
# the shift clock. It then counts as a core input.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_enable]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# A timing view is written without the driver, which write_timing_model would
# otherwise add to every arc of the clock port.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
#
# Budgets count from the mean clock arrival at the registers, except rx_data
# and time_gray, which are held against their clock pins. Core ports
# registered at the pin get 60% of the period outside the partition. The top
# spends that less 0.8 ns of core skew across the hierarchy, which leaves it
# 4.4 ns of wire and logic.
#
#   group                           clock       input     output    inside
#   head_pop, pay_rd_*, pay_free*   core        5.2                 3.2
#   head_*, pay_rd_valid, _data     core                  5.2       3.2
#   time_gray                       core (pin)  4.0                 2.0 of the bound
#   time_high                       core        4.0                 4.4
#   core_rst_n                      core        4.0                 4.4
#   credit, ack                     core                  4.9       3.5
#   rx_data                         rx (pin)    4.3/0.7             5.4
#   ring_*                          ring        24.0      24.0      15.2
#   scan_in, scan_out               own tree    5.2       5.2
#
# time_gray gets 4.0 ns from the launching register's edge, so each Gray bit
# keeps 2.0 ns inside the partition of the 6.0 ns bound to its first
# synchronizer stage. credit and ack leave the top at 3.5 ns, and 0.6 ns of
# wire and output buffer plus the 0.8 ns of skew come on top of that. rx_data
# is the top's 4.0 ns and 1.0 ns at the lane pin, widened by 0.3 ns each way
# for the mismatch of the data and clock wires between the top's pins and the
# partition's. Two ring stations and the channel between them share one 40 ns
# ring cycle.

source /opt/signoff/sdc.tcl

set core_inputs  [get_ports {head_pop pay_rd_en pay_rd_addr[*] pay_free pay_free_beats[*]}]
set core_outputs [get_ports {head_valid head_time[*] head_desc[*] head_floor[*]
                             head_floor_valid head_floor_idle pay_rd_valid pay_rd_data[*]}]
set ring_inputs  [get_ports {ring_rst_n ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

# Core interface to the top
set core_arrival [at_mean_arrival core_clk]
set_input_delay  {*}$core_arrival -max 5.2 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 5.2 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs
set_input_delay  {*}$core_arrival -max 4.0 [get_ports {time_high[*]}]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports {time_high[*]}]
set_input_delay  {*}$core_arrival -max 4.0 [get_ports core_rst_n]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports core_rst_n]

# time_gray is held against the core_clk pin. Its 6.0 ns bound counts from
# the launching register's edge, and -ignore_clock_latency does not remove an
# arrival that enters through the mean's reference pin. The core register that
# also captures it (u_parse gray_pin) then sees a launch at the pin, so its
# hold check is pessimistic by the core insertion and gets padded. Its setup
# slack is reported again against the mean by report_timing.tcl.
set_input_delay  -clock core_clk -max 4.0 [get_ports {time_gray[*]}]
set_input_delay  -clock core_clk -min 0.0 [get_ports {time_gray[*]}]

# Lane interface
set_input_delay  -clock rx_clk -max 4.3 [get_ports {rx_data[*]}]
set_input_delay  -clock rx_clk -min 0.7 [get_ports {rx_data[*]}]
set_output_delay {*}$core_arrival -max 4.9 [get_ports {credit ack}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {credit ack}]

# Ring
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_arrival -max 24.0 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0  $ring_inputs
set_output_delay {*}$ring_arrival -max 24.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0  $ring_outputs

# Scan ports, one chain per clock tree
set rx_arrival [at_mean_arrival rx_clk]
foreach {index arrival} [list 0 $rx_arrival 1 $core_arrival 2 $ring_arrival] {
  set_input_delay  {*}$arrival -max 5.2 [get_ports scan_in\[$index\]]
  set_input_delay  {*}$arrival -min 0.0 [get_ports scan_in\[$index\]]
  set_output_delay {*}$arrival -max 5.2 [get_ports scan_out\[$index\]]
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

# Every crossing between the three clocks goes through ior_sync, carries a Gray
# count or is held stable behind a four-phase handshake. The bound keeps each
# bit within 6.0 ns of its first synchronizer stage, whatever the trees' phase.
# Hold is not checked because the clocks have no fixed phase.
foreach launch {core_clk rx_clk ring_clk} {
  foreach capture {core_clk rx_clk ring_clk} {
    if {$launch eq $capture} continue
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# rx_rst_n is the raw lane reset, asserted at any time and released into
# u_rx_reset_sync. The input delay only starts its paths, which are bounded
# like a crossing, without hold.
set_input_delay 0.0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

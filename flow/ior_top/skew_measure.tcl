# ==============================================================================
# skew_measure.tcl     Routed core sinks at the slow corner
# ==============================================================================

# The first routed round repairs hold at the fast corner, while the core skew
# is judged at the slow one. This session times the round's input at the slow
# corner and writes what the round's edits need: the buffer step, each
# partition pin's arrival, each top branch's range and the view's window.
set ::stage_corners slow
set ::clock_tree_built 1
set ::env(STAGE) skew_measure
source $::env(ROOT)/flow/scripts/load.tcl
source $::env(ROOT)/flow/scripts/clock_branches.tcl
source $::env(ROOT)/flow/ior_top/hierarchy.tcl

read_spef [file rootname $::env(STAGE_IN)]_slow.spef
report_core_sinks slow [core_sink_groups slow]

set arrivals {}
dict for {inst arrival} [partition_pin_arrivals] {
  lappend arrivals [$inst getName] $arrival
}
set ranges {}
foreach entry [top_branch_ranges] {
  lassign $entry root early late
  lappend ranges [list [[$root getInst] getName] [[$root getMTerm] getName] $early $late]
}
lassign [view_tree_paths [partition_view slow] core_clk] inner_min inner_max

set channel [open $::env(SKEW_MEASURE) w]
puts $channel [list set step [buffer_step $::env(CTS_DELAY_BUF)]]
puts $channel [list set chain_step [chain_step $::env(PIN_CHAIN_BUF)]]
puts $channel [list set arrivals $arrivals]
puts $channel [list set ranges $ranges]
puts $channel [list set window [list [expr {$::late_derate * $inner_min}] [expr {$::late_derate * $inner_max}]]]
close $channel

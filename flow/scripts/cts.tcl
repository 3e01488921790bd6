# ==============================================================================
# cts.tcl              Clock trees and setup repair
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Gate copies
# ------------------------------------------------------------------------------

# A unit-root gate on CTS_GATE_COPIES that clocks synthesis gates gets one copy
# per synthesis gate, placed beside it. Each copy drives its own gate over a
# short net, which removes a tree level and the slow edge of a weak gate on a
# long net from the deepest branches. Enable, test enable and clock are shared,
# so every register is gated as before.
set copies 0
set copy_pairs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(CLOCK_GATE_CELL)} continue
  if {[[[$inst findITerm CLK] getNet] getName] ni $::env(CTS_GATE_COPIES)} continue

  set children {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      lappend children $iterm
    }
  }

  foreach child $children {
    set name "[$inst getName]_copy[incr copies]"
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $child disconnect
    $child connect $net
    $copy setLocation {*}[[$child getInst] getLocation]
    $copy setPlacementStatus PLACED
    lappend copy_pairs [list $copy [$child getInst]]
  }
}
puts "copied unit-root clock gates: $copies"

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8, and it binds the clock nets too. Leaves
# are clustered by 8 and the trunk gets a buffer every CTS_BUF_DISTANCE. Each
# clock gate and the receive clock mux start a tree of their own below them.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# The tree builder moves a synthesis gate to the middle of its own sinks, which
# for the payload bank's gates can be across the bank from where the copy
# was put. Each copy follows its gate again, so the weak copy drives a short
# net and the tree buffer in front of it takes the long one.
foreach pair $copy_pairs {
  lassign $pair copy child
  $copy setLocation {*}[$child getLocation]
}

# ------------------------------------------------------------------------------
# Clock buffer fanout
# ------------------------------------------------------------------------------

source $::env(ROOT)/flow/scripts/clock_branches.tcl
puts "split clock buffers: [split_clock_buffers $::env(CTS_CLUSTER_SIZE) $::env(CTS_BUF_LIST)]"

global_connect
detailed_placement

# Port budgets count from the built tree's mean arrival, so the constraints are
# read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing "clock tree, before repair"

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

# The builder pads the receive tree's ungated registers with a chain of delay
# buffers that took them 0.3 ns past its gated branches, and the tree over its
# insertion limit. The chains of each clock in CTS_TRIM_CLOCKS are shortened
# until their latest sink is within CTS_TRIM_TARGET. The early sinks further
# down take up what is left of the spread.
# A target of "gated" is the latest sink that no chain feeds: behind a root
# gate, the chains pad the free registers to the gated branches, and the
# builder's overshoot past them is taken out, not the padding itself.
foreach clock $::env(CTS_TRIM_CLOCKS) {
  set target $::env(CTS_TRIM_TARGET)
  if {$target eq "gated"} {
    set target [latest_unchained_sink $clock delaybuf_*_$clock]
    puts [format "trim target of %s: %.3f ns, its latest sink outside the chains" $clock $target]
  }
  puts "delay buffers taken out of $clock: [trim_delay_chains $target delaybuf_*_$clock]"
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

repair_design {*}$::repair_margins
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Early branches
# ------------------------------------------------------------------------------

# The tree builder balances a gated branch against the rest by estimate only,
# before legalization, and the payload bank's gate copies came out 0.6 ns
# ahead of the latest core sink. A gate whose earliest sink is more than
# CTS_SKEW_TARGET ahead of its clock's latest sink gets buffers in front of
# its clock pin until it is not.

set latest [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
      dict set latest $name $arrival
    }
  }
}

set delays 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [branch_sinks [$output getNet]] {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {![llength $sinks]} continue

  set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
  set floor [expr {[dict get $latest $clock] - $::env(CTS_SKEW_TARGET)}]
  set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
  for {set count 0} {$count < $::env(CTS_MAX_DELAY_BUFFERS)} {incr count} {
    set early [tcl::mathfunc::min {*}[lmap iterm $sinks {sink_arrival $iterm}]]
    if {$early >= $floor} break
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUF) -load_pins [get_pins [$inst getName]/CLK] \
      -location $location -buffer_name branch_delay -net_name branch_delay_clock
    estimate_parasitics -placement
    incr delays
  }
}
puts "branch delay buffers: $delays"

# ------------------------------------------------------------------------------
# Early sinks
# ------------------------------------------------------------------------------

# The receive tree's own leaf clusters came out with registers 0.52 ns ahead
# of the latest receive sink after routing, above the tree's skew limit. On
# each clock in CTS_LEAF_CLOCKS, the registers more than CTS_LEAF_SKEW ahead
# of its latest sink are put behind CTS_DELAY_BUF, one buffer for those on one
# net, in at most CTS_LEAF_PASSES rounds. The margin below the limit is for
# the early sinks' drift of about 0.2 ns from this stage to the routed tree.
estimate_parasitics -placement
set sink_delays 0
foreach clock $::env(CTS_LEAF_CLOCKS) {
  set floor ""
  for {set pass 0} {$pass < $::env(CTS_LEAF_PASSES)} {incr pass} {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals [list $pin $arrival]
      }
    }

    # The floor stays where the first pass put it, so that a delayed sink
    # that comes out past the latest one does not raise it
    if {$floor eq ""} {
      set floor [expr {[tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]] - $::env(CTS_LEAF_SKEW)}]
    }
    set early [dict create]
    foreach pair $arrivals {
      lassign $pair pin arrival
      set iterm [sta::sta_to_db_pin $pin]
      if {$arrival >= $floor || ![[[$iterm getInst] getMaster] isSequential]} continue
      dict lappend early [$iterm getNet] $iterm
    }
    if {![dict size $early]} break

    dict for {net iterms} $early {
      set xs {}
      set ys {}
      set pins {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
      set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUF) -load_pins $pins -location [list $x $y] \
        -buffer_name sink_delay -net_name sink_delay_clock
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr sink_delays
    }
    estimate_parasitics -placement
  }
}
puts "sink delay buffers: $sink_delays"

detailed_placement
check_placement -verbose

# Stop on a copy that legalization left far from its gate
set far {}
foreach pair $copy_pairs {
  lassign $pair copy child
  lassign [$copy getLocation] copy_x copy_y
  lassign [$child getLocation] child_x child_y
  set distance [ord::dbu_to_microns [expr {abs($copy_x - $child_x) + abs($copy_y - $child_y)}]]
  if {$distance > $::env(CTS_COPY_DISTANCE)} {
    lappend far "[$copy getName] [format %.1f $distance] um"
  }
}
if {[llength $far]} {
  error "gate copies far from their gates: [join $far {, }]"
}

estimate_parasitics -placement
set violations [sta::max_fanout_violation_count]
if {$violations} {
  report_check_types -max_fanout -violators
  error "$violations nets drive more than the kit's fanout limit"
}

report_stage_timing "clock tree"
report_clock_latency -digits 3
report_design_area

write_db $::env(STAGE_OUT)

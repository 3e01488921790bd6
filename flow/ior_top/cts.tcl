# ==============================================================================
# cts.tcl              Top clock trees, partition pins balanced
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl
source $::env(ROOT)/flow/ior_top/hierarchy.tcl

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

# The tree builder moves a synthesis gate to the middle of its own sinks. Each
# copy follows its gate again, so the weak copy drives a short net.
foreach pair $copy_pairs {
  lassign $pair copy child
  $copy setLocation {*}[$child getLocation]
}
source $::env(ROOT)/flow/scripts/clock_branches.tcl

# Port budgets count from the built tree's mean arrival, so the constraints are
# read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing "clock tree, before repair"

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

# The tree builder pads the top's branches past the views' longest clock tree
# path, and with the partitions' pins at about 2.3 ns that takes the latest
# top registers beyond the 5.1 ns insertion limit. Its chains of delay buffers
# are shortened until their latest sink is within CTS_INSERTION_TARGET.
report_core_sinks slow [core_sink_groups slow]
puts "delay buffers taken out: [trim_delay_chains $::env(CTS_INSERTION_TARGET)]"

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
    if {[[$iterm getInst] findITerm GCLK] ne "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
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

# The shortened chains leave the top's own registers spread over 0.6 ns. Each
# register more than CTS_LEAF_SKEW ahead of the latest top sink is put behind
# CTS_DELAY_BUF, in at most CTS_LEAF_PASSES rounds.
set groups [core_sink_groups slow]
set latest [tcl::mathfunc::max [lindex [dict get $groups "top registers"] 2] \
                               [lindex [dict get $groups "epoch banks"] 2]]
puts "sink delay buffers: [delay_early_sinks [expr {$latest - $::env(CTS_LEAF_SKEW)}] \
  $::env(CTS_DELAY_BUF) $::env(CTS_LEAF_PASSES)]"

# ------------------------------------------------------------------------------
# Partition pins
# ------------------------------------------------------------------------------

# The partitions' own sinks still come ahead of the top's registers. Each
# partition's core_clk pin gets buffers in front of it until the middle of its
# sinks meets the middle of the top's registers, though never so late that
# its latest sink passes the top's latest register.
report_core_sinks slow [core_sink_groups slow]

lassign [view_tree_paths [partition_view slow] core_clk] inner_min inner_max
set inner_min [expr {$::late_derate * $inner_min}]
set inner_max [expr {$::late_derate * $inner_max}]
lassign [lrange [dict get [core_sink_groups slow] "top registers"] 1 2] top_min top_max

set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ior_lane"} continue
  set name   [$inst getName]
  set target [expr {min(($top_min + $top_max - $inner_min - $inner_max) / 2.0, $top_max - $inner_max)}]
  set box    [[$inst findITerm core_clk] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]]]
  set arrival [late_arrival $name/core_clk]
  set step    0.0
  for {set count 0} {$count < $::env(CTS_PIN_MAX_BUFFERS)} {incr count} {
    if {$target - $arrival <= $step / 2.0} break
    insert_buffer -buffer_cell $::env(CTS_PIN_BUF) -load_pins [get_pins $name/core_clk] \
      -location $location -buffer_name ${name}_clock_delay -net_name ${name}_delayed_clock
    [[$inst findITerm core_clk] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set step    [expr {[late_arrival $name/core_clk] - $arrival}]
    set arrival [late_arrival $name/core_clk]
    incr pin_buffers
  }
  puts [format "%s core_clk pin: %d buffers, arrival %.3f ns, target %.3f ns" $name $count $arrival $target]
}
puts "partition pin buffers: $pin_buffers"

# Each partition's scan_clk pin hangs on a gate of its own that only scan
# mode opens. The gate joins the net of the partition's core_clk pin and
# stands beside it, so that the receive tree starts with the core tree in
# scan mode.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ior_lane"} continue
  set gate [scan_clock_gate $inst]
  set core_net [[$inst findITerm core_clk] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $core_net
  set box [[$inst findITerm core_clk] getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {[$box yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
  $gate setPlacementStatus PLACED
  puts "[$inst getName] scan_clk gate [$gate getName] on [$core_net getName]"
}

# The builder had padded the scan gates' clock pins with delay chains, which
# the moves above leave without loads. They would toggle in every cycle.
set dead_buffers 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {!$loads} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  incr dead_buffers [llength $dead]
}
puts "clock buffers without loads removed: $dead_buffers"

# The port budgets' mean arrival moved with the pins, and the paths between
# partitions and the top with it.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Shortened delay chains can leave a tree buffer with all 16 leaves of two
# clusters.
puts "split clock buffers: [split_clock_buffers $::env(CTS_CLUSTER_SIZE) $::env(CTS_BUF_LIST)]"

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

set channel [open $::env(REPORT_DIR)/$::env(STAGE)_hierarchy.rpt w]
foreach channel_out [list stdout $channel] {
  report_core_sinks slow [core_sink_groups slow] $channel_out
}
close $channel

write_db $::env(STAGE_OUT)

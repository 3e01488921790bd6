# ==============================================================================
# eco_edits.tcl        Partition edits of the routed rounds
# ==============================================================================

# ------------------------------------------------------------------------------
# Ring tree delay
# ------------------------------------------------------------------------------

# In shift mode every tree runs on scan_clk, and the 78-sink ring tree arrived
# about 1.3 ns ahead of the core and receive trees (port skew 1.367 ns against
# 1.2). The shift round at the slow corner puts buffers between the ring_clk
# pin and its tree until the ring sinks' mean arrival meets that of the rest.
# The top balances its own ring tree against the view, which carries the delay
# in both modes.
if {$::env(STAGE) eq "5_7_eco_shift_slow"} {
  # Register clock pins below a net, by the names that the timer gives them
  proc tree_registers {net} {
    set names {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm GCLK]
      if {$output eq "NULL"} {
        set output [$inst findITerm X]
      }
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend names {*}[tree_registers [$output getNet]]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend names [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
    return $names
  }

  proc mean_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }

  set port_net [[$block findBTerm ring_clk] getNet]
  set ring_names [tree_registers $port_net]
  set ring   {}
  set others {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] in $ring_names} {
      lappend ring $pin
    } else {
      lappend others $pin
    }
  }
  set target [mean_arrival $others]

  lassign [[$block findBTerm ring_clk] getFirstPinLocation] ok pin_x pin_y
  set core [$block getCoreArea]
  set location [list [ord::dbu_to_microns [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]] \
                     [ord::dbu_to_microns [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]]]

  set arrival [mean_arrival $ring]
  puts [format "ring sinks %d at %.3f ns, other sinks %d at %.3f ns" \
    [llength $ring] $arrival [llength $others] $target]
  set step 0.0
  for {set count 0} {$count < $::env(RING_DELAY_MAX_BUFFERS)} {incr count} {
    if {$target - $arrival <= $step / 2.0} break
    set loads {}
    foreach iterm [$port_net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $::env(RING_DELAY_BUF) -load_pins $loads -location $location \
      -buffer_name ring_delay -net_name ring_delay_clock
    foreach iterm [$port_net getITerms] {
      [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
    }
    set step    [expr {[mean_arrival $ring] - $arrival}]
    set arrival [mean_arrival $ring]
  }
  puts [format "ring delay buffers: %d, ring sinks at %.3f ns" $count $arrival]
}

# ------------------------------------------------------------------------------
# Core chains round the payload bank
# ------------------------------------------------------------------------------

# The parser's unit gate takes its clock round the payload bank, which
# placement estimates as a straight line, and its sinks came out 0.45 ns
# after the rest of the core tree once routed. The slow round takes buffers
# off the head of each core delay chain whose latest leaf is after
# ECO_CHAIN_TARGET. The func round 5_9_eco_fast repairs hold after it.
#
# The tree itself came out with its core registers from 2.1 to 2.85 ns once
# routed (run lane_freeze): the payload bank spans 80% of the width and its
# obstructions cover Metal2 to Metal4, so no vertical layer of the partition
# crosses it, and 65 clock nets with loads across the bank from their driver
# were taken round it, which placement and the tree builder estimate as
# straight lines. The chain trim also takes the delay off the other branches
# of a trimmed chain (the parser gate's copy south of the bank among them).
# After the trim, the same round puts each core register that arrives ahead
# of ECO_SINK_FLOOR behind delay buffers. Their step and the arrivals come
# from the routed extraction, but the trimmed nets, whose loads changed, are
# timed without their wires until the next extraction.
if {$::env(STAGE) eq "5_6_eco_slow"} {
  source $::env(ROOT)/flow/scripts/clock_branches.tcl

  # Gates on long nets
  #
  # The tree builder put the payload gate south of the bank and one of its
  # two loads north of it. The weak gate then drove the routed detour itself
  # (0.92 ns of slew, 0.84 ns through the gate), and its seven registers and
  # the bank's clock pin came out 0.6 ns after the rest of the core tree. A
  # gate whose loads see more than ECO_GATE_SLEW gets a strong buffer beside
  # it, which takes over the net.
  set gate_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set iterms {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend loads $pin
      lappend iterms $iterm
      set pin_slew [get_property $pin slew_max_rise]
      if {$pin_slew ne "" && $pin_slew > $slew} {
        set slew $pin_slew
      }
    }
    if {$slew <= $::env(ECO_GATE_SLEW) || ![llength $loads]} continue
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell $::env(ECO_GATE_BUF) -load_pins $loads -location $location \
      -buffer_name gate_drive -net_name gate_drive_clock
    [[lindex $iterms 0] getNet] setSigType CLOCK
    puts [format "gate %s: %d loads at %.3f ns of slew get a %s" [$inst getName] [llength $loads] $slew $::env(ECO_GATE_BUF)]
    incr gate_buffers
  }
  puts "gate drive buffers: $gate_buffers"
  set step [buffer_step $::env(CTS_DELAY_BUF)]
  puts "core delay buffers taken out: [trim_chain_heads $::env(ECO_CHAIN_TARGET) delaybuf_*_core_clk]"
  puts [format "core sink delay step %.3f ns" $step]
  puts "core sink delay buffers: [delay_early_registers core_clk $::env(ECO_SINK_FLOOR) $step \
    $::env(CTS_DELAY_BUF) $::env(ECO_SINK_MAX_BUFFERS)]"
}

# Clock trees after the last ECO
#
# The last ECO's slew buffers and resizing move branches of the trees again,
# and the core tree must stay within its limits across the hierarchy, SRAM
# clock pins included. The slow round after it
# - gives the slow nets on the paths of receive sinks later than
#   ECO_LATE_CEILING the strongest buffer: a leaf buffer of the last rounds
#   put six receive registers 0.3 ns after the rest (run lane_mend);
# - makes the free delay chains of both trees, which toggle while the
#   partition idles, of ECO_CHAIN_CELL, and trims every chain back to its
#   latest leaf before, core chains to ECO_CHAIN_TARGET at most: a leaf
#   buffer behind the free core chain put the core register bridge's
#   registers, core_ack and head_floor_idle 0.2 ns after the latest core
#   register (run lane_mend);
# - puts every core register and SRAM clock pin ahead of ECO_SINK_FLOOR
#   behind delay buffers: the payload bank's clock pin arrived 0.3 ns ahead of
#   the earliest core register (run lane_mend).
if {$::env(STAGE) eq "5_11_eco_slow"} {
  source $::env(ROOT)/flow/scripts/clock_branches.tcl
  set step [buffer_step $::env(CTS_DELAY_BUF)]
  foreach clock $::env(ECO_LATE_CLOCKS) {
    puts "late $clock branch buffers resized: [strengthen_late_paths $clock $::env(ECO_LATE_CEILING) \
      $::env(CLOCK_SLEW_SLOW) [lindex $::env(CTS_BUF_LIST) end]]"
  }
  set core_chains [resize_free_chains delaybuf_*_core_clk $::env(ECO_CHAIN_CELL)]
  set rx_chains   [resize_free_chains delaybuf_*_rx_clk $::env(ECO_CHAIN_CELL)]
  lassign [chain_trims $core_chains $::env(ECO_CHAIN_TARGET)] core_trims core_shifts
  lassign [chain_trims $rx_chains 1e9] rx_trims rx_shifts
  # The floor reads the arrivals before the chain buffers come out, with
  # the delay that they take out
  puts [format "core sink delay step %.3f ns" $step]
  puts "core sink delay buffers: [delay_early_registers core_clk $::env(ECO_SINK_FLOOR) $step \
    $::env(CTS_DELAY_BUF) $::env(ECO_SINK_MAX_BUFFERS) 1 $core_shifts]"
  puts "chain buffers taken out: [remove_chain_buffers [concat $core_trims $rx_trims]]"
}

# Crossings between the partition's trees in shift mode (stages.mk)
if {$::env(STAGE) eq "5_13_eco_shift_fast"} {
  source $::env(ROOT)/flow/scripts/electrical.tcl
  puts "crossing hold delay cells: [delay_crossing_registers $::env(ECO_CROSS_HOLD_SLACK) $::env(ECO_PORT_HOLD_CELL)]"
}

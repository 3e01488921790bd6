# ==============================================================================
# hierarchy.tcl        Core clock arrivals across the partition boundary
# ==============================================================================

source $::env(ROOT)/flow/scripts/clock_branches.tcl

# The partition's own tree is read from its timing view, whose clock tree
# paths hold the underated arrival of its earliest and latest core sink.
set ::late_derate 1.05

proc view_tree_paths {lib pin} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib has no pin $pin"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set paths [dict create]
  foreach type {min max} {
    set pattern [string map [list TYPE $type] \
      {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib gives $pin no ${type}_clock_tree_path"
    }
    dict set paths $type $value
  }
  return [list [dict get $paths min] [dict get $paths max]]
}

proc partition_view {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $lib] eq "ior_lane_$corner.lib"} {
      return $lib
    }
  }
  error "no ior_lane view among the $corner libraries"
}

proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock reaches $pin"
  }
  return $arrival
}

# The clock gate that drives a partition's scan_clk pin, through clock
# buffers if the tree builder put any in between
proc scan_clock_gate {partition} {
  set net [[$partition findITerm scan_clk] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return $inst
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  error "no clock gate drives [$partition getName]/scan_clk"
}

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

# Late arrivals in ns at one corner, as a dict of group name to
# {count min max}. Partition sinks are their pin's arrival plus the view's
# paths, derated late like the top's own cells.
proc core_sink_groups {corner} {
  lassign [view_tree_paths [partition_view $corner] core_clk] inner_min inner_max
  set groups [dict create]

  set partitions {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "ior_lane"} {
      lappend partitions [$inst getName]
    }
  }
  foreach inst [lsort -dictionary $partitions] {
    set pin [late_arrival $inst/core_clk]
    dict set groups "$inst pin" [list 1 $pin $pin]
    dict set groups "$inst sinks" [list view [expr {$pin + $::late_derate * $inner_min}] \
                                            [expr {$pin + $::late_derate * $inner_max}]]
  }

  set bank_arrivals {}
  foreach inst [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    lappend bank_arrivals [late_arrival [$inst getName]/A_CLK]
  }
  if {[llength $bank_arrivals]} {
    dict set groups "epoch banks" [list [llength $bank_arrivals] \
      [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals]]
  }

  set register_arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock core_clk]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend register_arrivals $arrival
    }
  }
  if {![llength $register_arrivals]} {
    error "no top register is clocked by core_clk"
  }
  dict set groups "top registers" [list [llength $register_arrivals] \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
  return $groups
}

# Spread and insertion over every sink, the partitions' pins left out
proc core_sink_spread {groups} {
  set low  {}
  set high {}
  dict for {name entry} $groups {
    if {[string match "* pin" $name]} continue
    lappend low  [lindex $entry 1]
    lappend high [lindex $entry 2]
  }
  set early [tcl::mathfunc::min {*}$low]
  set late  [tcl::mathfunc::max {*}$high]
  return [list $early $late [expr {$late - $early}]]
}

proc report_core_sinks {corner groups {channel stdout}} {
  puts $channel [format "core_clk sinks across the hierarchy, %s corner, late arrival (ns)" $corner]
  puts $channel [format "  %-22s %6s %8s %8s" group sinks min max]
  dict for {name entry} $groups {
    puts $channel [format "  %-22s %6s %8.3f %8.3f" $name {*}$entry]
  }
  lassign [core_sink_spread $groups] early late spread
  puts $channel [format "  %-22s %6s %8.3f %8.3f  spread %.3f, insertion %.3f" all "" $early $late $spread $late]
}

# ------------------------------------------------------------------------------
# Early sinks
# ------------------------------------------------------------------------------

# Registers on core_clk whose clock arrives ahead of the floor are moved,
# a net's early sinks together, behind a buffer of their own. Each pass adds
# at most one buffer in front of a sink, and one timing update follows it.
# Returns the number of buffers put in.
proc delay_early_sinks {floor cell passes} {
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set early [dict create]
    foreach pin [get_pins -quiet [all_registers -clock_pins -clock core_clk]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] getName] eq "ior_lane"} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival >= $floor} continue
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
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name sink_delay -net_name sink_delay_clock
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr inserted
    }
    estimate_parasitics -placement
  }
  return $inserted
}

# ------------------------------------------------------------------------------
# Routed branch delay
# ------------------------------------------------------------------------------

# Clock pins where the core tree splits off a branch that clocks the top's
# registers alone, found from the net below the clock mux. A branch that
# also reaches a partition or an epoch bank is followed further down.
proc top_branch_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match sg13g2_buf_* [$master getName]]} {
      set child [[$inst findITerm X] getNet]
      if {$child eq "NULL"} continue
      set mixed 0
      foreach leaf [clock_leaves $child] {
        if {[[[$leaf getInst] getMaster] isBlock]} {
          set mixed 1
          break
        }
      }
      if {$mixed} {
        lappend roots {*}[top_branch_roots $child]
      } else {
        lappend roots $iterm
      }
    } elseif {[$inst findITerm GCLK] ne "NULL" || [$master isSequential]} {
      lappend roots $iterm
    }
  }
  return $roots
}

proc leaf_arrivals {iterm} {
  set inst [$iterm getInst]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set leaves [expr {$output eq "NULL" ? [list $iterm] : [clock_leaves [$output getNet]]}]
  set arrivals {}
  foreach leaf $leaves {
    set arrival [sink_arrival $leaf]
    if {$arrival ne "" && abs($arrival) < 1e3} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Each partition's core_clk pin arrival, as a dict of instance to ns
proc partition_pin_arrivals {} {
  set arrivals [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "ior_lane"} {
      dict set arrivals $inst [late_arrival [$inst getName]/core_clk]
    }
  }
  return $arrivals
}

# Each top register branch with its earliest and latest register, from the
# net below the clock mux
proc top_branch_ranges {} {
  set root_net ""
  foreach iterm [[[$::block findBTerm core_clk] getNet] getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL"} {
      set root_net [$output getNet]
    }
  }
  if {$root_net eq ""} {
    error "no clock mux below the core_clk port"
  }
  set ranges {}
  foreach root [top_branch_roots $root_net] {
    set range [leaf_arrivals $root]
    if {[llength $range]} {
      lappend ranges [list $root {*}$range]
    }
  }
  return $ranges
}

# The delay of one buffer of a delay chain: the median over the clock
# buffers of cell whose output drives another buffer alone.
proc chain_step {cell} {
  set steps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set load [single_load $output]
    if {$load eq "NULL" || ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} continue
    set from [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set to   [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$from eq "" || $to eq "" || $to <= $from} continue
    lappend steps [expr {$to - $from}]
  }
  if {[llength $steps] < 3} {
    error "fewer than three chain buffers of $cell to measure a step with"
  }
  lindex [lsort -real $steps] [expr {[llength $steps] / 2}]
}

# The buffer that drives a partition's core_clk pin on a net of its own, with
# at most the partition's scan_clk gate and diodes beside it; empty where the
# pin shares a tree net.
proc pin_driver {partition} {
  set net [[$partition findITerm core_clk] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver on [$partition getName]/core_clk"
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  set gate [scan_clock_gate $partition]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {$load eq $partition || $load eq $gate || [[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
    return ""
  }
  return $inst
}

proc pin_location {partition} {
  set box [[$partition findITerm core_clk] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]]
}

# A partition whose core_clk pin shares a tree net gets a buffer of cell in
# front of it (and of its scan_clk gate, when that hangs on the same net). The
# pin's 0.46 pF in the view made each buffer of run top_freeze's alignment,
# inserted at the pin, 0.23 to 0.27 ns long against the 0.16 ns that the
# tree's own buffers of that cell gave, so that the pins ended 0.29 ns apart.
# The delay chain goes in front of this driver, where each buffer drives one
# buffer input, as in the tree builder's own chains.
proc isolate_partition_pins {cell} {
  set inserted 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "ior_lane" || [pin_driver $inst] ne ""} continue
    set net  [[$inst findITerm core_clk] getNet]
    set pins [list [get_pins [$inst getName]/core_clk]]
    set gate [[scan_clock_gate $inst] findITerm CLK]
    if {[$gate getNet] eq $net} {
      lappend pins [get_pins [[$gate getInst] getName]/CLK]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [pin_location $inst] \
      -buffer_name [$inst getName]_pin_driver -net_name [$inst getName]_pin_clock
    [[$inst findITerm core_clk] getNet] setSigType CLOCK
    incr inserted
  }
  return $inserted
}

# Each partition's core_clk pin ahead of target gets a chain of cell in front
# of its own driver, one buffer for each step of the gap, to the nearest.
# Arrivals, a dict of instance name to ns, are measured before any edit.
proc delay_partition_pins {arrivals target step cell passes} {
  set inserted 0
  dict for {name arrival} $arrivals {
    set inst   [$::block findInst $name]
    set driver [pin_driver $inst]
    if {$driver eq ""} {
      error "$name/core_clk has no driver of its own"
    }
    set gap   [expr {($target - $arrival) / $step}]
    set count [expr {max(0, min($passes, int(round($gap))))}]
    lassign [$driver getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/A] -location $location \
        -buffer_name ${name}_pin_skew -net_name ${name}_pin_skew_clock
      [[$driver findITerm A] getNet] setSigType CLOCK
      incr inserted
    }
    puts [format "%s core_clk pin at %.3f ns: %d buffers of %.3f ns ahead of %s" \
      $name $arrival $count $step [$driver getName]]
  }
  return $inserted
}

# Each top branch whose earliest register arrives ahead of floor gets buffers
# in front of its root, as long as its latest register stays within ceiling.
# Ranges, {instance pin early late} each, are measured before any edit.
proc delay_top_branches {ranges floor ceiling step cell passes} {
  set inserted 0
  foreach entry $ranges {
    lassign $entry inst_name pin_name early late
    if {$early >= $floor} continue
    set count [expr {min($passes, int(ceil(($floor - $early) / $step)), int(floor(($ceiling - $late) / $step)))}]
    set root [[$::block findInst $inst_name] findITerm $pin_name]
    set name $inst_name/$pin_name
    lassign [$root getAvgXY] found x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name branch_skew -net_name branch_skew_clock
      [$root getNet] setSigType CLOCK
      incr inserted
    }
    puts [format "%s: registers at %.3f to %.3f ns, %d buffers" $name $early $late $count]
  }
  return $inserted
}

# Each partition's scan_clk gate moves from the core_clk pin's net to the
# input of the buffer that drives it, so that in shift mode both pins come
# one cell after the same net. Returns the nets whose loads changed.
proc move_scan_gates_ahead {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "ior_lane"} continue
    set gate  [scan_clock_gate $inst]
    set clock_pin [$gate findITerm CLK]
    set net   [[$inst findITerm core_clk] getNet]
    if {[$clock_pin getNet] ne $net} {
      error "[$gate getName] is not on the net of [$inst getName]/core_clk"
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "[$inst getName]/core_clk is driven by [$driver getName], not a buffer"
    }
    set upstream [[$driver findITerm A] getNet]
    if {[llength [$upstream getITerms]] > 8} {
      puts "[$gate getName] stays: [$upstream getName] has no room for another load"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upstream
    lappend nets $net $upstream
    puts "[$gate getName] moved ahead of [$driver getName] onto [$upstream getName]"
  }
  return $nets
}

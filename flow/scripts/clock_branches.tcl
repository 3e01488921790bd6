# ==============================================================================
# clock_branches.tcl   Clock tree branches and their buffers
# ==============================================================================

# The register, macro, gate and mux clock pins that a clock net reaches through
# buffers alone. Dummy loads are left out.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[branch_sinks [$output getNet]]
      }
    } elseif {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL" ||
              [string match sg13g2_mux2* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Late arrival at a sink pin, empty where no clock reaches it
proc sink_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# A small gated subtree can come out with one tree buffer driving all 16 leaf
# buffers, when no trunk level is long enough to get a buffer of its own. Such
# a buffer gets copies on the same input, each driving at most `size` of the
# loads nearest to it along x, so the tree keeps its depth. Returns the number
# of copies.
proc split_clock_buffers {size buffers} {
  set splits 0
  for {set round 0} {$round < 3} {incr round} {
    set split_nets {}
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] <= $size} continue
      if {[[[$driver getInst] getMaster] getName] ni $buffers} continue
      lappend split_nets [list $net $driver $loads]
    }
    if {![llength $split_nets]} break

    foreach entry $split_nets {
      lassign $entry net driver loads
      set buffer [$driver getInst]
      set input  [[$buffer findITerm A] getNet]
      set loads  [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
      set groups [expr {int(ceil(double([llength $loads]) / $size))}]
      set share  [expr {int(ceil(double([llength $loads]) / $groups))}]
      for {set group 1} {$group < $groups} {incr group} {
        set name "[$buffer getName]_split$group"
        set copy [odb::dbInst_create $::block [$buffer getMaster] $name]
        [$copy findITerm A] connect $input
        set copy_net [odb::dbNet_create $::block ${name}_clock]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        set xs {}
        set ys {}
        foreach pair [lrange $loads [expr {$group * $share}] [expr {($group + 1) * $share - 1}]] {
          set iterm [lindex $pair 1]
          lassign [$iterm getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {round([::tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {round([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $copy setPlacementStatus PLACED
        incr splits
      }
    }
  }
  return $splits
}

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

# Register and macro clock pins below a clock net, through buffers and gates
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set output "NULL"
    if {[string match sg13g2_buf_* [$master getName]]} {
      set output [$inst findITerm X]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend leaves $iterm
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaves [$output getNet]]
    }
  }
  return $leaves
}

proc latest_leaf {leaves} {
  set latest 0.0
  foreach iterm $leaves {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}
}

# The latest late arrival among a clock's register and macro clock pins that
# no delay chain matching pattern feeds: the latest gated branch that the
# builder padded its chains to.
proc latest_unchained_sink {clock pattern} {
  set chained [dict create]
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach leaf [clock_leaves [[$inst findITerm X] getNet]] {
      dict set chained "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]" 1
    }
  }
  set latest ""
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $chained "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "no sink of $clock outside its delay chains"
  }
  return $latest
}

# The tree builder pads a branch with a chain of delay buffers (delaybuf_*) to
# meet the insertion of its other branches. Each chain whose head matches
# pattern loses buffers from its end (or its head) while its latest leaf is
# later than the target. At the top, a chain that also feeds a partition is
# shortened too, since the partition's pin is delayed again afterwards.
# Returns the number of buffers taken out.
proc trim_delay_chains {target {pattern delaybuf_*} {side end}} {
  set heads {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      lappend heads $inst
    }
  }

  set removed 0
  foreach head $heads {
    set chain [list $head]
    while 1 {
      set load [single_load [[[lindex $chain end] findITerm X] getNet]]
      if {$load eq "NULL" || ![string match delaybuf_* [[$load getInst] getName]]} break
      lappend chain [$load getInst]
    }
    set leaves {}
    foreach leaf [clock_leaves [[[lindex $chain end] findITerm X] getNet]] {
      if {[[[$leaf getInst] getMaster] getName] ne "ior_lane"} {
        lappend leaves $leaf
      }
    }

    while {[llength $chain] && [latest_leaf $leaves] > $target} {
      if {$side eq "head"} {
        set buffer [lindex $chain 0]
        set chain  [lrange $chain 1 end]
      } else {
        set buffer [lindex $chain end]
        set chain  [lrange $chain 0 end-1]
      }
      set input  [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      incr removed
    }
  }
  return $removed
}

# On a routed database, whose extraction a netlist edit leaves incomplete,
# each chain's excess over the target is read once. A chain here starts
# after any buffer that fans out, so that a branch's own buffers are found. Buffers then come off its
# head, where its nets are short, for as long as their own delay does not
# take the chain below the target. The nets that took over a buffer's loads
# are kept in trimmed_nets for routing. Returns the number of buffers taken
# out.
proc trim_chain_heads {target pattern} {
  set heads {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] ||
        [single_load [$driver getNet]] eq "NULL"} {
      lappend heads $inst
    }
  }

  set removed 0
  foreach head $heads {
    set chain [list $head]
    while 1 {
      set load [single_load [[[lindex $chain end] findITerm X] getNet]]
      if {$load eq "NULL" || ![string match delaybuf_* [[$load getInst] getName]]} break
      lappend chain [$load getInst]
    }
    set head_name [$head getName]
    set latest [latest_leaf [clock_leaves [[[lindex $chain end] findITerm X] getNet]]]
    set excess [expr {$latest - $target}]
    set count  0

    foreach buffer $chain {
      set name   [$buffer getName]
      set delay  [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$excess < $delay / 2.0} break
      set input  [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend ::trimmed_nets $input
      set excess [expr {$excess - $delay}]
      incr count
    }
    if {$count} {
      puts [format "chain at %s: %d of %d buffers taken out, latest leaf %.3f ns" $head_name $count [llength $chain] $latest]
    }
    incr removed $count
  }
  return $removed
}

# ------------------------------------------------------------------------------
# Free delay chains
# ------------------------------------------------------------------------------

# Whether a clock reaches a cell through no clock gate, so that it toggles
# while the design idles
proc ungated {inst} {
  set iterm [$inst findITerm A]
  for {set depth 0} {$depth < 200 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 0
    }
    set iterm [$inst findITerm A]
  }
  return 1
}

# The tree builder's delay chains of buffers that no clock gate stops run
# through every idle cycle, and they drew most of the idle power of the
# partition's clock trees. Each chain whose head matches pattern is found as
# in trim_chain_heads, with its leaves and their latest arrival. Where no
# clock gate stops it, every buffer of the chain but its last, which keeps
# driving the branch, becomes cell. Resizing keeps every net, so the
# resized chains are timed on the routed extraction. Returns the chains.
proc resize_free_chains {pattern cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set chains {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] &&
        [single_load [$driver getNet]] ne "NULL"} continue
    set chain [list $inst]
    while 1 {
      set load [single_load [[[lindex $chain end] findITerm X] getNet]]
      if {$load eq "NULL" || ![string match delaybuf_* [[$load getInst] getName]]} break
      lappend chain [$load getInst]
    }
    set leaves [clock_leaves [[[lindex $chain end] findITerm X] getNet]]
    lappend chains [list $chain $leaves [latest_leaf $leaves] [ungated $inst]]
  }
  set resized 0
  foreach entry $chains {
    lassign $entry chain leaves before free
    if {!$free} continue
    foreach buffer [lrange $chain 0 end-1] {
      $buffer swapMaster $master
      incr resized
    }
  }
  puts "[lindex [split $pattern *] 1] chain buffers resized: $resized of [llength $chains] chains"
  return $chains
}

# The buffers that come off the head of each chain of resize_free_chains,
# for as long as their own delay does not take its latest leaf ahead of its
# arrival before the resizing, or ahead of ceiling where that is earlier.
# Chains behind a clock gate are only taken back to ceiling. A chain can feed
# another: chains are taken from the root down, and the delay taken out of a
# chain counts for every chain below it. Nothing is edited here. Returns the
# buffers and, for each leaf "instance/pin", the delay taken out above it.
proc chain_trims {chains ceiling} {
  set owner [dict create]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach buffer [lindex $chains $index 0] {
      dict set owner [$buffer getName] $index
    }
  }
  set order {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set above {}
    set iterm [[lindex $chains $index 0 0] findITerm A]
    for {set depth 0} {$depth < 200 && $iterm ne "NULL"} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[dict exists $owner [$inst getName]]} {
        lappend above [dict get $owner [$inst getName]]
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
      }
    }
    lappend order [list $index [lsort -unique $above]]
  }
  set order [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $order]

  set taken  [dict create]
  set buffers {}
  set shifts [dict create]
  foreach item $order {
    lassign $item index above
    lassign [lindex $chains $index] chain leaves before free
    set target $ceiling
    if {$free && $before < $target} {
      set target $before
    }
    set upstream 0.0
    foreach chain_above $above {
      if {[dict exists $taken $chain_above]} {
        set upstream [expr {$upstream + [dict get $taken $chain_above]}]
      }
    }
    set latest [expr {[latest_leaf $leaves] - $upstream}]
    set excess [expr {$latest - $target}]
    set removed 0.0
    set count 0
    foreach buffer $chain {
      set name  [$buffer getName]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$excess < $delay / 2.0} break
      lappend buffers $buffer
      set excess  [expr {$excess - $delay}]
      set removed [expr {$removed + $delay}]
      incr count
    }
    dict set taken $index $removed
    if {$count} {
      foreach leaf $leaves {
        set key "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]"
        set shift 0.0
        if {[dict exists $shifts $key]} {
          set shift [dict get $shifts $key]
        }
        dict set shifts $key [expr {$shift - $removed}]
      }
    }
    puts [format "chain at %s (%s, %d buffers): latest leaf %.3f ns before, %.3f ns resized, %d to take out, %.3f ns left" \
      [[lindex $chain 0] getName] [expr {$free ? "free" : "gated"}] [llength $chain] $before $latest $count [expr {$target + $excess}]]
  }
  return [list $buffers $shifts]
}

# Takes buffers out of their chains, each buffer's loads joining its input
# net. The nets that took over a buffer's loads are kept in trimmed_nets for
# routing. Returns the number taken out.
proc remove_chain_buffers {buffers} {
  foreach buffer $buffers {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend ::trimmed_nets $input
  }
  return [llength $buffers]
}

# ------------------------------------------------------------------------------
# Late branches
# ------------------------------------------------------------------------------

# A sink of clock that arrives after ceiling is late through a slow net on
# its path. Each buffer of its clock path below the nearest clock gate whose
# output reaches a load at more than limit of slew becomes cell. Resizing
# keeps every net, so the new arrivals are timed on the routed extraction.
# Returns the number of buffers resized.
proc strengthen_late_paths {clock ceiling limit cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set chosen [dict create]
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival <= $ceiling} continue
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 100} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
      set slew 0.0
      foreach load [[$driver getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set value [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max_rise]
        if {$value ne "" && $value > $slew} {
          set slew $value
        }
      }
      if {$slew > $limit && [[$inst getMaster] getName] ne $cell} {
        dict set chosen [$inst getName] [list $inst $slew]
      }
      set iterm [$inst findITerm A]
    }
  }
  dict for {name entry} $chosen {
    lassign $entry inst slew
    puts [format "late branch: %s (%s, %.3f ns of slew at its loads) becomes %s" $name \
      [[$inst getMaster] getName] $slew $cell]
    $inst swapMaster $master
  }
  return [dict size $chosen]
}

# ------------------------------------------------------------------------------
# Routed sink delay
# ------------------------------------------------------------------------------

# The delay of one buffer of a cell on a clock net at the loaded corner, the
# median over the clock tree's own buffers of that cell. Routed rounds cannot
# time their own edits, whose nets have no parasitics until the next
# extraction, so they count buffers in such steps.
proc buffer_step {cell} {
  set steps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set from [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set to   [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$from eq "" || $to eq "" || $to <= $from} continue
    lappend steps [expr {$to - $from}]
    if {[llength $steps] >= 25} break
  }
  if {![llength $steps]} {
    error "no $cell on a clock net to measure a step with"
  }
  lindex [lsort -real $steps] [expr {[llength $steps] / 2}]
}

# Registers of one clock whose late arrival is ahead of floor get a chain of
# cell buffers in front of their clock pins, one buffer for each step of the
# gap (rounded, at most passes), one chain for the registers of one net that
# need the same count. Arrivals are read once, before any edit, from the
# routed extraction: the new nets have no parasitics until the next one.
# With macros set, SRAM clock pins are delayed as well, the buffers placed at
# the pin. Shifts, by "instance/pin", are added to the arrivals read: the
# change from edits that are not yet made. Returns the number of buffers.
proc delay_early_registers {clock floor step cell passes {macros 0} {shifts {}}} {
  set groups [dict create]
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set iterm  [sta::sta_to_db_pin $pin]
    set key    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $shifts $key]} {
      set arrival [expr {$arrival + [dict get $shifts $key]}]
    }
    if {$arrival >= $floor} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] ? !$macros : ![$master isSequential]} continue
    set count [expr {min($passes, int(floor(($floor - $arrival) / $step + 0.5)))}]
    if {$count < 1} continue
    dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
  }

  set inserted 0
  set histogram [dict create]
  dict for {key iterms} $groups {
    set count [lindex $key 1]
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] ok x y
      }
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name sink_delay -net_name sink_delay_clock
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr inserted
    }
    dict incr histogram $count [llength $iterms]
  }
  foreach count [lsort -integer [dict keys $histogram]] {
    puts [format "%s registers behind %d delay buffers: %d" $clock $count [dict get $histogram $count]]
  }
  return $inserted
}

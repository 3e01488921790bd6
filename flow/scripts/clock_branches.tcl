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
# Returns the number of buffers.
proc delay_early_registers {clock floor step cell passes} {
  set groups [dict create]
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival >= $floor} continue
    set iterm  [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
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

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

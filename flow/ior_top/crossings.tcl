# ==============================================================================
# crossings.tcl        Partition edge diodes and ready crossing repeaters
# ==============================================================================

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_cell {master name net x y} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------------------------
# Partition edges
# ------------------------------------------------------------------------------

# A partition input that only a top port reaches gets no diode, since its
# wire crosses nothing but the core margin.
proc protect_partition_edges {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "ior_lane"} continue
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

      if {[$iterm isInputSignal]} {
        if {[llength [$net getITerms]] < 2} continue
        lassign [box_centre [$iterm getBBox]] x y
        if {$y > ([$edge yMin] + [$edge yMax]) / 2} {
          set y [expr {[$edge yMax] + $halo}]
        } else {
          set y [expr {[$edge yMin] - $halo}]
        }
        place_cell $master partition_diode_[incr count] $net $x $y
        continue
      }

      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        place_cell $master partition_diode_[incr count] $net $x $y
      }
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Ready crossings
# ------------------------------------------------------------------------------

# The nets from a port through buffers alone to the first other cell
proc crossing_nets {port} {
  set net  [[$::block findBTerm $port] getNet]
  set nets [list $net]
  while 1 {
    set sinks [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $sinks] != 1} {
      error "$port reaches [llength $sinks] cells on [$net getName] before its register"
    }
    set load [lindex $sinks 0]
    if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      return [list $nets $load]
    }
    set net [[[$load getInst] findITerm X] getNet]
    lappend nets $net
  }
}

# Every buffer from the port to the register is taken out. A new port buffer
# is placed at the pin and repeaters evenly on the straight line from there to
# the register. Returns the nets of every crossing, port net left out.
proc place_crossing_repeaters {ports cell distance} {
  set all {}
  foreach port $ports {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    lassign [crossing_nets $port] nets load

    set removed 0
    foreach net [lrange $nets 1 end] {
      set buffer [[$net getFirstOutput] getInst]
      set input  [[$buffer findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }

    lassign [box_centre [$bterm getBBox]] x1 y1
    lassign [[$load getInst] getLocation] x2 y2
    set length [ord::dbu_to_microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    set count  [expr {max(0, int(ceil($length / $distance)) - 1)}]
    for {set index $count} {$index >= 0} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [ord::dbu_to_microns [expr {round($x1 + $fraction * ($x2 - $x1))}]]
      set y [ord::dbu_to_microns [expr {round($y1 + $fraction * ($y2 - $y1))}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location [list $x $y] -buffer_name ${port}_repeater -net_name ${port}_crossing
      set load [[[$load getNet] getFirstOutput] getInst]
      set load [$load findITerm A]
    }

    # The nets are kept from repair, so that no buffer moves the spacing. The
    # repeaters themselves stay free, since hold repair on the port net fails
    # (RSZ-3009) when its only load cannot be touched.
    lassign [crossing_nets $port] nets load
    foreach net [lrange $nets 1 end] {
      $net setDoNotTouch 1
    }
    puts [format "%s: %.0f um from its pin to %s, %d buffers removed, a port buffer and %d repeaters" $port \
      $length [[$load getInst] getName] $removed $count]
    lappend all {*}[lrange $nets 1 end]
  }
  return $all
}

# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------

proc gcell_span {grid value} {
  set lower [lindex $grid 0]
  set upper $lower
  foreach edge $grid {
    if {$edge > $value} {
      set upper $edge
      break
    }
    set lower $edge
  }
  if {$upper <= $lower} {
    set upper [expr {$lower + [lindex $grid 1] - [lindex $grid 0]}]
  }
  list $lower $upper
}

proc guide {net layer via_layer box {term 0}} {
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] 0]
  $guide setIsConnectedToTerm $term
}

# A crossing net gets a via stack from Metal1 to the run's layer over each
# end, a run on that layer in the driver's row and, where the ends' rows
# differ, a riser on the layer below in the load's column. Antenna diodes
# that repair put on the net widen the stack of the end nearer to them.
# Guides take the global router's form: a wire guide names its layer twice,
# a via guide its lower and upper layer.
proc guide_on_layer {net layer_name} {
  set layer [$::tech findLayer $layer_name]
  set top   [$layer getRoutingLevel]
  set riser [$::tech findRoutingLayer [expr {$top - 1}]]
  set grid  [$::block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]

  set driver {}
  set loads  {}
  set diodes {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      lappend driver [list $x $y]
    } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver [box_centre [$bterm getBBox]]
    } else {
      lappend loads [box_centre [$bterm getBBox]]
    }
  }
  if {[llength $driver] != 1 || [llength $loads] != 1} {
    error "[$net getName] has [llength $driver] drivers and [llength $loads] loads, not one of each"
  }

  # End boxes in gcells, each widened over the diodes nearer to it
  set ends [concat $driver $loads]
  set boxes {}
  foreach end $ends {
    lassign $end x y
    lappend boxes [list {*}[gcell_span $grid_x $x] {*}[gcell_span $grid_y $y]]
  }
  foreach diode $diodes {
    lassign $diode x y
    set distances [lmap end $ends {
      expr {abs([lindex $end 0] - $x) + abs([lindex $end 1] - $y)}
    }]
    set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
    lassign [lindex $boxes $index] x1 x2 y1 y2
    lassign [gcell_span $grid_x $x] dx1 dx2
    lassign [gcell_span $grid_y $y] dy1 dy2
    lset boxes $index [list [expr {min($x1, $dx1)}] [expr {max($x2, $dx2)}] \
                            [expr {min($y1, $dy1)}] [expr {max($y2, $dy2)}]]
  }
  lassign [lindex $boxes 0] ax1 ax2 ay1 ay2
  lassign [lindex $boxes 1] bx1 bx2 by1 by2

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  for {set level 1} {$level < $top} {incr level} {
    set lower [$::tech findRoutingLayer $level]
    set upper [$::tech findRoutingLayer [expr {$level + 1}]]
    set term  [expr {$level == 1}]
    guide $net $lower $upper [list $ax1 $ay1 $ax2 $ay2] $term
    guide $net $lower $upper [list $bx1 $by1 $bx2 $by2] $term
  }
  guide $net $layer $layer [list [expr {min($ax1, $bx1)}] $ay1 [expr {max($ax2, $bx2)}] $ay2]
  if {$ay1 != $by1 || $ay2 != $by2} {
    guide $net $riser $layer [list $bx1 $ay1 $bx2 $ay2]
    guide $net $riser $riser [list $bx1 [expr {min($ay1, $by1)}] $bx2 [expr {max($ay2, $by2)}]]
  }
}

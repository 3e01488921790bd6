# ==============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==============================================================================

# Targets of each level, from the specification's floorplan section
set targets {
  ior_lane {
    utilization     52
    tolerance       3
    max_channel     {}
    min_layer       Metal2
    max_layer       Metal5
    supply_layer    TopMetal1
    macro_orient    {RM_IHPSG13_* MX}
    south_macro     RM_IHPSG13_2P_*
    sides           {bottom {rx_clk rx_rst_n rx_data* credit ack}
                     top    {*}}
  }
  ior_top {
    utilization     {}
    tolerance       {}
    max_channel     60
    min_layer       Metal2
    max_layer       TopMetal1
    supply_layer    TopMetal2
    macro_orient    {RM_IHPSG13_* R0 ior_lane R0}
    south_macro     ior_lane
    sides           {bottom {lane*}
                     left   {a_*}
                     right  {b_*}
                     top    {*}}
  }
}

set failures 0

proc result {item passed text} {
  if {$passed} {
    puts [format "PASS %-18s %s" $item $text]
  } else {
    puts [format "FAIL %-18s %s" $item $text]
    incr ::failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

# ------------------------------------------------------------------------------
# Design and settings
# ------------------------------------------------------------------------------

set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  error "no floorplan targets for $level"
}
set target [dict get $targets $level]

read_db $::env(CHECK_DB)
source $::env(ROOT)/flow/scripts/scan_trace.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set halo  [ord::microns_to_dbu $::env(MACRO_HALO)]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![$inst isPlaced]} {
    result placement 0 "[$inst getName] is not placed"
  } else {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  error "the database holds no placed standard cells"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard-cell area over the core less the macros' footprints
set cell_area  0.0
set macro_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set goal        [dict get $target utilization]
set tolerance   [dict get $target tolerance]
set text [format "%.1f%% of %.0f um2 free core" $utilization [expr {$core_area - $macro_area}]]
if {$goal eq ""} {
  puts [format "INFO %-18s %s (no target at this level)" utilization $text]
} else {
  result utilization [expr {abs($utilization - $goal) <= $tolerance}] \
    "$text (target $goal% within $tolerance points)"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      lappend intruders "row [$row getName] near [$macro getName]"
    }
  }
}
result keep_out [expr {![llength $intruders]}] \
  [format "%d cells or rows within %.1f um of a macro %s" [llength $intruders] $::env(MACRO_HALO) \
     [lrange $intruders 0 4]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set wrong {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set expected ""
  foreach {pattern orient} [dict get $target macro_orient] {
    if {[string match $pattern $master]} {
      set expected $orient
      break
    }
  }
  if {$expected eq "" || [$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] [$inst getOrient] (expected $expected)"
  }
}
result macro_orientation [expr {![llength $wrong]}] \
  [format "%d macros, %d turned wrongly %s" [llength $macros] [llength $wrong] $wrong]

set southern {}
foreach inst $macros {
  if {[string match [dict get $target south_macro] [[$inst getMaster] getName]] &&
      [[$inst getBBox] yMin] != [$core yMin]} {
    lappend southern [$inst getName]
  }
}
result macro_south [expr {![llength $southern]}] \
  "[dict get $target south_macro] against the core's south edge $southern"

# Plain channels between the partitions of the south row
if {[dict get $target max_channel] ne ""} {
  set row {}
  foreach inst $macros {
    if {[string match [dict get $target south_macro] [[$inst getMaster] getName]]} {
      lappend row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set row    [lsort -integer -index 0 $row]
  set widths {}
  for {set i 1} {$i < [llength $row]} {incr i} {
    lappend widths [format %.1f [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]]
  }
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
  result channels [expr {[llength $widths] && $widest <= [dict get $target max_channel]}] \
    "[llength $row] partitions, channels $widths um (at most [dict get $target max_channel])"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected ne ""} break
  }
  incr pins
  if {[pin_side $bterm] ne $expected} {
    lappend misplaced "$name [pin_side $bterm] (expected $expected)"
  }
}
result pin_side [expr {![llength $misplaced]}] \
  [format "%d signal pins, %d on the wrong side %s" $pins [llength $misplaced] [lrange $misplaced 0 4]]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set layer_faults {}
foreach {setting key} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
  if {$::env($setting) ne [dict get $target $key]} {
    lappend layer_faults "$setting is $::env($setting), not [dict get $target $key]"
  }
}
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
        lappend layer_faults "[$net getName] strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set top_pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq [dict get $target supply_layer]} {
          incr top_pins
        }
      }
    }
  }
  if {!$top_pins} {
    lappend layer_faults "[$net getName] has no pin on [dict get $target supply_layer]"
  }
}
result routing_layers [expr {![llength $layer_faults]}] \
  "signals [dict get $target min_layer] to [dict get $target max_layer], supply pins on [dict get $target supply_layer] [lrange $layer_faults 0 4]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_flops   {}
set chain_faults {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    if {[source_port [$inst findITerm SCE]] ne "scan_enable"} {
      lappend chain_faults "[$inst getName] SCE is not on scan_enable"
    }
  } elseif {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
    lappend chain_faults "[$inst getName] is not a scan flop"
  }
}

# Flops whose SCD the net reaches and output ports, through repair buffers,
# as pairs of kind and object
proc scan_loads {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found port [$port getName]
    }
  }
  foreach term [$net getITerms] {
    set pin    [[$term getMTerm] getName]
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found flop $inst
    } elseif {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# The flop of the same tree that this flop alone feeds, which must follow it
proc own_follower {flop root} {
  set follower [only_flop_load $flop]
  if {$follower eq "" || [source_port [$follower findITerm CLK]] ne $root} {
    return ""
  }
  return $follower
}

set visited [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root index
  set net    [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set last   ""
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index is open after $length flops"
      break
    }
    set ports {}
    set next  {}
    foreach {kind load} [scan_loads $net] {
      if {$kind eq "port"} {
        lappend ports $load
      } else {
        lappend next $load
      }
    }
    if {"scan_out\[$index\]" in $ports} break
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index forks or stops after $length flops ([llength $next] next flops)"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited $flop]} {
      lappend chain_faults "chain $index meets [$flop getName] a second time"
      break
    }
    dict set visited $flop $index
    if {[source_port [$flop findITerm CLK]] ne $root} {
      lappend chain_faults "chain $index ($root) holds [$flop getName] of [source_port [$flop findITerm CLK]]"
    }
    if {$last ne "" && [own_follower $last $root] ni [list "" $flop]} {
      lappend chain_faults "chain $index leaves [$last getName] for [$flop getName] and not for the flop it feeds"
    }
    set last $flop
    set net  [[$flop findITerm Q] getNet]
    incr length
  }
  if {$last ne "" && [own_follower $last $root] ne ""} {
    lappend chain_faults "chain $index ends on [$last getName], which feeds a flop of its own"
  }
  puts [format "     chain %-2s %-9s %6d flops" $index $root $length]
}
foreach flop $scan_flops {
  if {![dict exists $visited $flop]} {
    lappend chain_faults "[$flop getName] is in no chain"
  }
}
result scan_chain [expr {![llength $chain_faults]}] \
  [format "%d scan flops, %d faults %s" [llength $scan_flops] [llength $chain_faults] [lrange $chain_faults 0 4]]

# Every clock gate, from the RTL or from synthesis, opens in scan mode
set gates       0
set gate_faults {}
foreach inst $cells {
  if {[$inst findITerm GCLK] eq "NULL"} continue
  incr gates
  if {[catch {source_port [$inst findITerm SCE]} source]} {
    set source "a cell the trace does not follow"
  }
  if {$source ne "scan_mode"} {
    lappend gate_faults "[$inst getName] SCE from $source"
  }
}
result clock_gates [expr {$gates && ![llength $gate_faults]}] \
  [format "%d clock gates, %d without scan_mode on SCE %s" $gates [llength $gate_faults] [lrange $gate_faults 0 4]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

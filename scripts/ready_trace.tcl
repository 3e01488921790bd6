# ==============================================================================
# ready_trace.tcl      Routed layers of the DR-8 ready crossings
# ==============================================================================

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {TRACE_DB TRACE_PORTS TRACE_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is missing"
  }
}
if {![file isfile $::env(TRACE_DB)]} {
  fail "database missing: $::env(TRACE_DB)"
}
file delete $::env(TRACE_REPORT)
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {value} {
  format "%.1f" [ord::dbu_to_microns $value]
}

proc at {x y} {
  format "(%s, %s)" [um $x] [um $y]
}

# ------------------------------------------------------------------------------
# Net ends
# ------------------------------------------------------------------------------

proc iterm_name {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc bterm_place {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Driver and loads as {role name x y}, antenna diodes counted apart
proc net_ends {net} {
  set ends {}
  set diodes 0
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
    lappend ends [list $role "port [$bterm getName]" {*}[bterm_place $bterm]]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
      continue
    }
    if {[$iterm isOutputSignal]} {
      set role driver
    } elseif {[$iterm isInputSignal]} {
      set role load
    } else {
      continue
    }
    lappend ends [list $role [iterm_name $iterm] {*}[iterm_place $iterm]]
  }
  list $ends $diodes
}

# ------------------------------------------------------------------------------
# Routed wire
# ------------------------------------------------------------------------------

# Centreline length per layer and via count. The Tcl binding has no shape
# iterator, so the wire's paths are walked, each segment running from the
# previous point to its own.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0 0]
  }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  set length [dict create]
  set vias   0
  set total  0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set next [$shape cget -point]
      set body [$shape cget -shape]
      if {[$body isVia]} {
        incr vias
      } else {
        set layer [[$shape cget -layer] getName]
        set span [expr {abs([$next getX] - $x) + abs([$next getY] - $y)}]
        dict incr length $layer $span
        incr total $span
      }
      set x [$next getX]
      set y [$next getY]
    }
  }
  list $length $vias $total
}

# ------------------------------------------------------------------------------
# Crossing nets
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# From a driven net through buffers and delay cells alone, to the first other
# cells. Returns the nets in order and the input pins that end them.
proc buffered_chain {net} {
  set nets  {}
  set ends  {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      lappend nets $current
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[is_buffer $inst]} {
          set output [[$inst findITerm X] getNet]
          if {$output eq "NULL"} {
            fail "[$inst getName] drives no net"
          }
          lappend next $output
        } else {
          lappend ends $iterm
        }
      }
    }
    set front $next
  }
  list $nets $ends
}

proc register_q {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern, not one"
  }
  set inst [$::block findInst [lindex $found 0]]
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    fail "[$inst getName] has no driven Q"
  }
  return [$q getNet]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# The report file is written only once every net has traced
set lines {}
proc out {line} {
  lappend ::lines $line
  puts $line
}

proc layer_list {length} {
  set parts {}
  foreach layer $::layers {
    if {[dict exists $length $layer]} {
      lappend parts "$layer [um [dict get $length $layer]]"
    }
  }
  join $parts ", "
}

# Returns the group's length per layer
proc report_group {title nets} {
  out "\n$title"
  out [format "  %-30s %8s %5s  %s" net "um" vias "by layer, um"]
  set sum [dict create]
  foreach net $nets {
    lassign [wire_layers $net] length vias total
    if {$total == 0 && $vias == 0} {
      fail "[$net getName] has no routed wire"
    }
    dict for {layer span} $length {
      dict incr sum $layer $span
    }
    out [format "  %-30s %8s %5d  %s" [$net getName] [um $total] $vias [layer_list $length]]
    lassign [net_ends $net] ends diodes
    foreach end [lsort -index 0 $ends] {
      lassign $end role name x y
      out [format "      %-6s %-52s %s" $role $name [at $x $y]]
    }
    if {$diodes} {
      out "      $diodes antenna diodes"
    }
  }
  return $sum
}

set die [$block getDieArea]
out "[file tail $::env(TRACE_DB)], die [um [$die dx]] x [um [$die dy]] um"

foreach port $::env(TRACE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  lassign [buffered_chain [$bterm getNet]] nets ends
  if {[llength $ends] != 1} {
    fail "$port reaches [llength $ends] cells past its buffers, not one register"
  }
  set register [[lindex $ends 0] getInst]
  if {![[$register getMaster] isSequential]} {
    fail "$port ends at [$register getName] ([[$register getMaster] getName]), not a register"
  }
  lassign [bterm_place $bterm] x1 y1
  lassign [$register getLocation] x2 y2
  set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set sum [report_group "$port, pin [at $x1 $y1] to [$register getName] [at $x2 $y2], [um $distance] um Manhattan" $nets]
  out "  $port crossing by layer, um: [layer_list $sum]"

  set q [[$register findITerm Q] getNet]
  lassign [buffered_chain $q] nets ends
  report_group "[$register getName] output" $nets
}

if {[info exists ::env(TRACE_REGISTERS)]} {
  foreach pattern $::env(TRACE_REGISTERS) {
    set q [register_q $pattern]
    report_group "[[[$q getFirstOutput] getInst] getName] output" [lindex [buffered_chain $q] 0]
  }
}
set channel [open $::env(TRACE_REPORT) w]
puts $channel [join $lines \n]
close $channel

# ==============================================================================
# power_breakdown.tcl  Idle and load power by level, clock and group
# ==============================================================================

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc getdef {dictionary key fallback} {
  if {[dict exists $dictionary {*}$key]} {
    return [dict get $dictionary {*}$key]
  }
  return $fallback
}

proc input_file {path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    fail "cannot read input '$path'"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Session, as idle_power.tcl reads it
# ------------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty [input_file $lib]
}
read_verilog [input_file $::env(LANE_NETLIST)]
read_verilog [input_file $::env(TOP_NETLIST)]
if {![link_design ior_top]} {
  fail "ior_top does not link"
}
read_sdc [input_file $::env(SDC_FILE)]

set partitions [get_cells -filter "ref_name == ior_lane" *]
if {[llength $partitions] != 4} {
  fail "the top holds [llength $partitions] partitions, not 4"
}
read_spef [input_file $::env(TOP_SPEF)]
foreach partition $partitions {
  read_spef -path [get_full_name $partition] [input_file $::env(LANE_SPEF)]
}

# ------------------------------------------------------------------------------
# Class of every leaf instance
# ------------------------------------------------------------------------------

# Group by the cell's arcs: a register launches from its clock, a clock gate
# is named so, and a cell that passes a clock is part of a tree. Macros are
# kept apart from the standard cells, as in the idle-to-load figure.
set roles [dict create]
proc cell_roles {lib_cell} {
  set name [get_name $lib_cell]
  if {![dict exists $::roles $name]} {
    set found {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      lappend found [$arc_set role]
    }
    dict set ::roles $name [lsort -unique $found]
  }
  return [dict get $::roles $name]
}

proc clock_names {pin} {
  lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc one_of {names} {
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  if {![llength $names]} {
    return none
  }
  return several
}

set leaves {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf]} {
    lappend leaves $inst
  }
}

set info [dict create]
foreach inst $leaves {
  set name [string map {\\ {}} [get_full_name $inst]]
  set level [expr {[regexp {^(u_lane\d)/} $name -> partition] ? $partition : "top"}]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    fail "no library cell for $name"
  }
  set ref [get_name $lib_cell]
  set cell_roles [cell_roles $lib_cell]

  set clock_pins {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input" && [llength [get_property $pin clocks]]} {
      lappend clock_pins $pin
    }
  }

  set output_clocks [lsort -unique [concat {*}[lmap pin $outputs {clock_names $pin}]]]
  if {[string match RM_IHPSG13_* $ref]} {
    set group "SRAM macros"
    set domain [one_of [lsort -unique [concat {*}[lmap pin $clock_pins {clock_names $pin}]]]]
  } elseif {[string match *lgcp* $ref]} {
    set group "clock gates"
    set domain [one_of [lsort -unique [concat {*}[lmap pin $clock_pins {clock_names $pin}]]]]
  } elseif {"Reg Clk to Q" in $cell_roles || "Latch En to Q" in $cell_roles} {
    set group registers
    set domain [one_of [lsort -unique [concat {*}[lmap pin $clock_pins {clock_names $pin}]]]]
  } elseif {[llength $output_clocks]} {
    set group "clock tree cells"
    set domain [one_of $output_clocks]
  } else {
    set group "other logic"
    set domains {}
    foreach pin $outputs {
      lappend domains {*}[lmap clock [get_property $pin clock_domains] {get_name $clock}]
    }
    set domain [one_of [lsort -unique $domains]]
  }
  set clock_pin [lindex $clock_pins 0]
  set output [lindex $outputs 0]
  foreach pin $outputs {
    if {[string match */Q [get_full_name $pin]]} {
      set output $pin
    }
  }
  dict set info $name [list $level $domain $group $clock_pin $output]
}
puts "[llength $leaves] leaf instances classed"

# ------------------------------------------------------------------------------
# Power of each run
# ------------------------------------------------------------------------------

proc density {pin} {
  if {$pin eq ""} {
    return 0.0
  }
  return [lindex [get_property $pin activity] 0]
}

proc run_power {run vcd} {
  read_vcd -scope $::env(VCD_SCOPE) [input_file $vcd]

  # The dump must cover the netlists, as the idle-to-load figure requires
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set pins 0
  set from_vcd 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
      incr pins $count
      if {$origin eq "vcd"} {
        set from_vcd $count
      }
    } elseif {[string trim $line] ne ""} {
      fail "$run: unread line in the activity annotation: $line"
    }
  }
  if {!$pins || 100.0 * $from_vcd / $pins < 95.0} {
    fail "$run: $from_vcd of $pins pins annotated from [file tail $vcd], under 95%"
  }

  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    fail "$run: report_power gave no Total row"
  }

  sta::redirect_string_begin
  report_power -instances $::leaves -digits 6
  set text [sta::redirect_string_end]
  set power [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(\S+)\s*$} \
           $line -> internal switching leakage value name]} {
      set name [string map {\\ {}} $name]
      if {![dict exists $::info $name]} {
        fail "$run: report_power names an unknown instance: $name"
      }
      dict set power $name [expr {$value * 1e3}]
    }
  }
  if {[dict size $power] != [llength $::leaves]} {
    fail "$run: report_power gave [dict size $power] of [llength $::leaves] instances"
  }

  set sum 0.0
  dict for {name value} $power {
    set sum [expr {$sum + $value}]
  }
  set total [expr {$total * 1e3}]
  if {abs($sum - $total) > 0.001 * abs($total)} {
    fail [format "%s: instances sum to %.4f mW, the design to %.4f mW" $run $sum $total]
  }
  puts [format "%s: %d instances, %.4f mW, report_power total %.4f mW, %.1f%% of pins from the dump" \
    $run [dict size $power] $sum $total [expr {100.0 * $from_vcd / $pins}]]
  return $power
}

set idle [run_power idle $::env(IDLE_VCD)]

# Toggle counts come from the idle activity, before the load run replaces it
set toggles [dict create]
dict for {name entry} $info {
  lassign $entry level domain group clock_pin output
  dict incr toggles "$group all"
  if {$group eq "registers"} {
    if {[density $clock_pin] > 0} {
      dict incr toggles "registers clocked"
    }
    if {[density $output] > 0} {
      dict incr toggles "registers output"
    }
  } elseif {$group in {"clock tree cells" "clock gates"}} {
    if {[density $output] > 0} {
      dict incr toggles "$group output"
    }
  }
}

set load [run_power load $::env(LOAD_VCD)]

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

proc table {title key_index keys} {
  set sums [dict create]
  dict for {name entry} $::info {
    set key [lindex $entry $key_index]
    set group [lindex $entry 2]
    set part [expr {$group eq "SRAM macros" ? "macro" : "cells"}]
    dict set sums $key idle_$part [expr {[getdef $sums [list $key idle_$part] 0.0] + [dict get $::idle $name]}]
    dict set sums $key load_$part [expr {[getdef $sums [list $key load_$part] 0.0] + [dict get $::load $name]}]
    dict set sums $key count [expr {[getdef $sums [list $key count] 0] + 1}]
  }
  foreach key [dict keys $sums] {
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  set lines [list "" $title [format "%-18s %9s %12s %12s %9s %12s %12s" "" cells "idle mW" "load mW" "idle %" \
    "SRAM idle" "SRAM load"]]
  set all [dict create idle_cells 0.0 load_cells 0.0 idle_macro 0.0 load_macro 0.0 count 0]
  foreach key $keys {
    if {![dict exists $sums $key]} {
      lappend lines [format "%-18s %9d" $key 0]
      continue
    }
    set row [dict get $sums $key]
    foreach item {idle_cells load_cells idle_macro load_macro count} {
      dict set all $item [expr {[dict get $all $item] + [getdef $row $item 0]}]
    }
    lappend lines [table_row $key $row]
  }
  lappend lines [table_row total $all]
  return $lines
}

proc table_row {key row} {
  set idle [getdef $row idle_cells 0.0]
  set load [getdef $row load_cells 0.0]
  set ratio [expr {$load > 0 ? [format "%.2f" [expr {100.0 * $idle / $load}]] : "-"}]
  format "%-18s %9d %12.4f %12.4f %9s %12.4f %12.4f" $key [dict get $row count] $idle $load $ratio \
    [getdef $row idle_macro 0.0] [getdef $row load_macro 0.0]
}

set lines {}
lappend lines "Idle and full-load power, typical corner, routed netlists with typical parasitics"
lappend lines "idle run: [file tail $::env(IDLE_VCD)], load run: [file tail $::env(LOAD_VCD)]"
lappend lines "Standard-cell power in mW, SRAM macros apart. idle % is idle over load of the same row."
lappend lines {*}[table "By level" 0 {top u_lane0 u_lane1 u_lane2 u_lane3}]
lappend lines {*}[table "By clock domain" 1 {core_clk lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk ring_clk several none}]
lappend lines {*}[table "By group" 2 {"clock tree cells" registers "clock gates" "other logic" "SRAM macros"}]

lappend lines "" "Toggling at idle"
foreach {group kind label} {
  "clock tree cells" output "clock tree cells whose output toggles"
  "clock gates"      output "clock gates whose output toggles"
  registers          clocked "registers whose clock pin toggles"
  registers          output "registers whose output toggles"
} {
  set count [getdef $toggles [list "$group $kind"] 0]
  set all [getdef $toggles [list "$group all"] 0]
  lappend lines [format "%-40s %7d of %7d (%.1f%%)" $label $count $all [expr {$all ? 100.0 * $count / $all : 0}]]
}

set report $::env(POWER_REPORT)
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "PASS power breakdown written to $report"

# ==============================================================================
# flat_timing.tcl      Slack of the whole block, flat, one corner and mode
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set label "flat $corner $mode"
set summary {}

proc note {line} {
  lappend ::summary $line
  puts $line
}

# ------------------------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------------------------

set coverage $report_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $coverage
set channel [open $coverage]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*$|^Warning 1010}]
close $channel

# check_setup lists a register under several clocks even where case analysis
# lets one clock through, as at each partition's receive mux, whose scan input
# takes the core clock through a gate that scan mode opens. Such a register
# stays a finding only if the timer gives its clock pin several clocks.
set findings {}
set section ""
set blocked 0
foreach line $lines {
  if {[regexp {^Warning: There are \d+ register/latch pins with multiple clocks} $line]} {
    set section multiple
    continue
  }
  if {[regexp {^\S} $line]} {
    set section ""
    lappend findings $line
    continue
  }
  if {$section eq "multiple"} {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
      fail "$label: check_setup names an unknown pin: [string trim $line]"
    }
    if {[llength [get_property $pin clocks]] > 1} {
      lappend findings "multiple clocks at [string trim $line]"
    } else {
      incr blocked
    }
    continue
  }
  lappend findings $line
}
if {$blocked} {
  note "$blocked register clock pins reach several clocks only where case analysis holds all but one"
}
if {[llength $findings]} {
  puts [join [lrange $findings 0 19] \n]
  fail "$label: check_setup is not clean, see $coverage"
}

# ------------------------------------------------------------------------------
# Slack by kind
# ------------------------------------------------------------------------------

proc kind_of {path_end} {
  if {[$path_end is_path_delay]} {
    return bound
  }
  return [$path_end check_role]
}

# Path ends live only until the next search, so each set is tallied at once.
set table [dict create]
set failing_pins [dict create]
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path_end $ends {
    set kind  [kind_of $path_end]
    set slack [$path_end slack]
    if {![dict exists $table $kind]} {
      dict set table $kind [list $slack 0.0 0 0]
    }
    lassign [dict get $table $kind] worst total failing count
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
      set pin [$path_end pin]
      dict incr failing_pins "$kind at [expr {[$pin is_top_level_port] ? "ports" : [$pin port_name]}]"
    }
    dict set table $kind [list $worst $total $failing [incr count]]
  }
}

set required {setup hold recovery removal "output setup" "output hold"}
if {$mode eq "func"} {
  lappend required bound
}

note "=== $label ==="
note [format "%-14s %10s %9s %10s %8s" kind endpoints "wns ns" "tns ns" failing]
set failures 0
foreach kind [concat $required [lsort [dict keys $table]]] {
  if {[info exists shown($kind)]} continue
  set shown($kind) 1
  if {![dict exists $table $kind]} {
    note [format "%-14s %10s" $kind "none"]
    incr failures
    continue
  }
  lassign [dict get $table $kind] worst total failing count
  note [format "%-14s %10d %9s %10s %8d" $kind $count [ns $worst] [ns $total] $failing]
  if {$failing} {
    incr failures
  }
}

if {[dict size $failing_pins]} {
  note "failing endpoints by pin: [join [lmap {key count} $failing_pins {string cat "$key $count"}] {, }]"
}

set failing_report $report_dir/failing.rpt
file delete $failing_report
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 \
    -format end >> $failing_report
}

# ------------------------------------------------------------------------------
# Named paths
# ------------------------------------------------------------------------------

set named_report $report_dir/named_paths.rpt
file delete $named_report
set named {}

# The clocked side of an instance: a register's own name, or for a clock
# gate the registers it clocks, found through the tree's buffers.
proc side_of {inst} {
  set name [get_full_name $inst]
  if {[regexp {^(u_side_a\.|a_)} $name]} {
    return A
  }
  if {[regexp {^(u_side_b\.|b_)} $name]} {
    return B
  }
  set output [$inst find_pin GCLK]
  if {$output eq "NULL"} {
    return centre
  }
  set front [list $output]
  set sides {}
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set net [$pin net]
      if {$net eq "NULL"} continue
      set loads [$net pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {![$load is_load]} continue
        set cell [$load instance]
        set cell_name [get_full_name $cell]
        if {[regexp {^(u_side_a\.|a_)} $cell_name]} {
          dict set sides A 1
        } elseif {[regexp {^(u_side_b\.|b_)} $cell_name]} {
          dict set sides B 1
        } elseif {[string match sg13g2_buf* [get_name [$cell liberty_cell]]]} {
          lappend next [$cell find_pin X]
        }
      }
      $loads finish
    }
    set front $next
  }
  if {[dict size $sides] == 1} {
    return [dict keys $sides]
  }
  return centre
}

# Slack, start and end pins of each path end, taken before the next search
# frees them. Pins are netlist objects and stay valid.
proc path_list {ends} {
  set found {}
  foreach path_end $ends {
    lappend found [list [$path_end slack] [[[$path_end path] start_path] pin] [$path_end pin]]
  }
  return [lsort -real -index 0 $found]
}

# A register startpoint is named by its instance, a port by itself
proc start_object {pin} {
  if {[$pin is_top_level_port]} {
    return [$pin port]
  }
  return [$pin instance]
}

# Worst setup and hold of a named path, with the full paths kept
proc record_named {name setup_paths hold_paths} {
  if {![llength $setup_paths]} {
    fail "named path $name: no setup path found"
  }
  set result [list $name]
  foreach check {max min} paths [list $setup_paths $hold_paths] {
    if {![llength $paths]} {
      lappend result none
      continue
    }
    lassign [lindex $paths 0] slack start stop
    lappend result [ns $slack]
    set channel [open $::named_report a]
    puts $channel "=== $name, $check: [get_full_name $start] to [get_full_name $stop]"
    close $channel
    report_checks -from [start_object $start] -to $stop -path_delay $check \
      -fields {capacitance slew input_pin} -digits 3 >> $::named_report
  }
  lappend result [get_full_name [lindex $setup_paths 0 2]]
  lappend ::named $result
}

if {$mode eq "func"} {

  # DR-8: each side's ready crosses the die from its edge pin over repeaters
  # to its register, which feeds the stall enable of both sides and the centre.
  # The scan chain's hop from the ready register is not part of the stall.
  set crossing_notes {}
  foreach side {a b} {
    set own [string toupper $side]
    set port [get_ports ${side}_ready]

    # Crossing, pin to register
    foreach check {max min} {
      set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] != 1} {
        fail "DR-8: ${side}_ready reaches [llength $ends] endpoints in $check paths, not one register"
      }
      set path_end [lindex $ends 0]
      set path [$path_end path]
      set end_pin [$path_end pin]
      if {[$end_pin is_top_level_port] || [$end_pin port_name] ne "D"} {
        fail "DR-8: ${side}_ready ends at [get_full_name $end_pin], not a register's D pin"
      }
      if {$check eq "max"} {
        set ready [$end_pin instance]
        set repeaters {}
        foreach pin [$path pins] {
          if {[$pin is_top_level_port]} continue
          set cell [$pin instance]
          if {[string match sg13g2_buf* [get_name [$cell liberty_cell]]]} {
            lappend repeaters [get_full_name $cell]
          }
        }
        set crossing_delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        lappend crossing_notes [format "DR-8 %s to %s: %s ns, %d repeaters" [get_full_name $port] \
          [get_full_name $end_pin] [ns $crossing_delay] [llength [lsort -unique $repeaters]]]
      }
      set crossing($check) [path_list $ends]
    }
    record_named "DR-8 ready $side crossing" $crossing(max) $crossing(min)

    # Registered ready to its own side, the other side and the centre
    foreach check {max min} {
      set group($check,local)  {}
      set group($check,other)  {}
      set group($check,centre) {}
      foreach path [path_list [find_timing_paths -from $ready -path_delay $check \
                                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]] {
        if {[[lindex $path 2] port_name] eq "SCD"} continue
        set where [side_of [[lindex $path 2] instance]]
        set key [expr {$where eq $own ? "local" : ($where eq "centre" ? "centre" : "other")}]
        lappend group($check,$key) $path
      }
    }
    record_named "DR-8 ready $side stall enable" $group(max,local) $group(min,local)
    record_named "DR-8 ready $side other side" $group(max,other) $group(min,other)
    if {[llength $group(max,centre)]} {
      record_named "DR-8 ready $side to centre" $group(max,centre) $group(min,centre)
    }
  }

  # DR-10: payload beat from each partition's data register into the top
  foreach lane $lanes {
    set pins [get_pins "u_lane$lane/pay_rd_data* u_lane$lane/pay_rd_valid"]
    if {[llength $pins] != 65} {
      fail "DR-10: u_lane$lane shows [llength $pins] payload pins, not 65"
    }
    set setup_paths [path_list [find_timing_paths -through $pins -path_delay max -group_path_count 1000 \
                                  -endpoint_path_count 1]]
    set hold_paths  [path_list [find_timing_paths -through $pins -path_delay min -group_path_count 1000 \
                                  -endpoint_path_count 1]]
    record_named "DR-10 payload lane $lane" $setup_paths $hold_paths
  }

  note [format "%-30s %9s %9s  %s" "named path" "setup ns" "hold ns" "worst setup endpoint"]
  foreach entry $named {
    lassign $entry name setup hold stop
    note [format "%-30s %9s %9s  %s" $name $setup $hold $stop]
    if {$setup < 0 || ($hold ne "none" && $hold < 0)} {
      incr failures
    }
  }
  foreach line $crossing_notes {
    note $line
  }
} else {
  note "named paths: timed in func mode only"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set channel [open $report_dir/summary.txt w]
puts $channel [join $summary \n]
close $channel
puts "failing endpoints: $failing_report"
puts "named paths: $named_report"
if {$failures} {
  fail "$label: $failures rows with negative slack or without paths"
}
puts "PASS $label"

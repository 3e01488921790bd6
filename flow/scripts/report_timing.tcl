# ==============================================================================
# report_timing.tcl    Slack per clock at one corner
# ==============================================================================

# One corner a session, as sign-off times it.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# Clocks are propagated from the clock tree stage (4_*) on.
set ::clock_tree_built [expr {[scan [file tail $::env(STAGE_IN)] %d] >= 4}]

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) sg13g2_slgcp_1]

# Parasitics of the final stage's extraction, else of global routing, else of
# placement
set spef [file rootname $::env(STAGE_IN)]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

set block [ord::get_db_block]
set label "$::env(LEVEL) [file rootname [file tail $::env(STAGE_IN)]] $corner"
set report $::env(REPORT_DIR)/[file rootname [file tail $::env(STAGE_IN)]]_$corner

proc ns {seconds} {
  format "%.3f" [expr {$seconds * 1e9}]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set counts [dict create all 0 logic 0 scan_flops 0 plain_flops 0 clock_gates 0 buffers 0 \
  inverters 0 ties 0 macros 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    dict incr counts ties
    continue
  }
  dict incr counts logic
  if {[string match sg13g2_inv_* $name]} {
    dict incr counts inverters
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    dict incr counts clock_gates
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    dict incr counts scan_flops
  } elseif {[$master isSequential]} {
    dict incr counts plain_flops
  }
}

set core        [$block getCoreArea]
set core_area   [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# ------------------------------------------------------------------------------
# Slack by clock and kind
# ------------------------------------------------------------------------------

# Kinds: check (registers, clock-gate enables and output ports), recovery or
# removal, and bound (set_max_delay on crossings and raw resets).
proc kind_of {path_end} {
  if {[$path_end is_path_delay]} {
    return bound
  }
  set role [$path_end check_role]
  if {$role in {recovery removal}} {
    return $role
  }
  return check
}

proc tally {ends} {
  set table [dict create]
  foreach path_end $ends {
    set clock [$path_end target_clk]
    set key [list [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] [kind_of $path_end]]
    set slack [$path_end slack]
    if {![dict exists $table $key]} {
      dict set table $key [list $slack 0.0 0 0]
    }
    lassign [dict get $table $key] worst total failing count
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set table $key [list $worst $total $failing [incr count]]
  }
  return $table
}

# ------------------------------------------------------------------------------
# Session contents
# ------------------------------------------------------------------------------

# Each of these must be in the session, or the slack below means little.
if {[dict get $counts scan_flops] == 0 || [dict get $counts plain_flops] > 0} {
  error "$label: [dict get $counts scan_flops] scan flops and [dict get $counts plain_flops] plain flops"
}
if {[dict get $counts clock_gates] == 0} {
  error "$label: no clock gates"
}

# Path ends live only until the next search, so each set is tallied at once.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set setup_table [tally $ends]
set gate_ends 0
foreach path_end $ends {
  if {[string match */GATE [get_full_name [$path_end pin]]]} {
    incr gate_ends
  }
}
if {$gate_ends == 0} {
  error "$label: no clock gate enable is timed"
}

# Uncertainty as the timer applies it on each clock's worst path
set uncertainty [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -to $clock -group_path_count 1 -format full > $report.$name.path
  set channel [open $report.$name.path]
  set text [read $channel]
  close $channel
  file delete $report.$name.path
  if {[regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} {
    dict set uncertainty $name $value
  } elseif {[string match "*No paths found*" $text]} {
    dict set uncertainty $name "no paths"
  } else {
    error "$label: $name shows no clock uncertainty on its worst path"
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set lines {}
lappend lines "=== $label ($parasitics parasitics) ==="
lappend lines [format "cells %d: %d logic (%d scan flops, %d clock gates, %d inverters), %d buffers, %d ties, %d macros" \
  [dict get $counts all] [dict get $counts logic] [dict get $counts scan_flops] [dict get $counts clock_gates] \
  [dict get $counts inverters] [dict get $counts buffers] [dict get $counts ties] [dict get $counts macros]]
lappend lines [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less macros)" \
  $utilization $cell_area [expr {$core_area - $macro_area}]]
lappend lines [format "session: %d scan flops, %d clock gate enables timed, uncertainty %s" \
  [dict get $counts scan_flops] $gate_ends $uncertainty]

if {$corner eq "slow"} {
  lappend lines [format "%-10s %-9s %9s %10s %8s %9s" clock kind "wns ns" "tns ns" failing endpoints]
  foreach {key entry} [lsort -stride 2 -index 0 [lsort -stride 2 -index {0 1} $setup_table]] {
    lassign $entry worst total failing count
    lappend lines [format "%-10s %-9s %9s %10s %8d %9d" {*}$key [ns $worst] [ns $total] $failing $count]
  }
}

set hold_table [tally [find_timing_paths -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]]
lappend lines [format "%-10s %-9s %9s %10s %8s %9s" clock "hold kind" "whs ns" "ths ns" failing endpoints]
foreach {key entry} [lsort -stride 2 -index 0 [lsort -stride 2 -index {0 1} $hold_table]] {
  lassign $entry worst total failing count
  lappend lines [format "%-10s %-9s %9s %10s %8d %9d" {*}$key [ns $worst] [ns $total] $failing $count]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Insertion is the late arrival at every register and SRAM clock pin, derates
# included, and skew is the spread of those arrivals within one clock.
if {$::clock_tree_built} {
  set trees [dict create]
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} continue
    foreach clock [get_property $pin clocks] {
      dict lappend trees [get_name $clock] $late
    }
  }
  lappend lines [format "%-10s %-9s %9s %10s %8s" clock sinks "min ns" "max ns" "skew ns"]
  foreach name [lsort [dict keys $trees]] {
    set arrivals [dict get $trees $name]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late  [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-10s %-9d %9.3f %10.3f %8.3f" $name [llength $arrivals] $early $late \
      [expr {$late - $early}]]
  }
}

# Sinks that each clock port, mux and gate reaches through buffers alone
source $::env(ROOT)/flow/scripts/clock_branches.tcl

if {$::clock_tree_built} {
  set starts {}
  foreach port [get_ports -quiet {core_clk rx_clk ring_clk}] {
    lappend starts [get_name $port] [[$block findBTerm [get_name $port]] getNet]
  }
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lappend starts [$inst getName] [$output getNet]
  }
  set branches {}
  foreach {name net} $starts {
    set late {}
    set gates 0
    foreach iterm [branch_sinks $net] {
      if {[[$iterm getInst] findITerm GCLK] ne "NULL" || [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        incr gates
        continue
      }
      set arrival [sink_arrival $iterm]
      if {$arrival ne ""} {
        lappend late $arrival
      }
    }
    if {[llength $late]} {
      lappend branches [list $name [llength $late] $gates [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
  }
  set channel [open $report.branches w]
  puts $channel [format "%-36s %6s %6s %8s %8s" branch sinks gates "min ns" "max ns"]
  foreach branch [lsort -real -decreasing -index 4 $branches] {
    puts $channel [format "%-36s %6d %6d %8.3f %8.3f" {*}$branch]
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Time count into the core side
# ------------------------------------------------------------------------------

# time_gray is constrained at the core_clk pin for its Gray bound. Its core
# register is timed here again with the launch moved to the mean core arrival,
# where the top's balanced tree clocks the launching register.
if {$::clock_tree_built && [$block findBTerm {time_gray[0]}] ne "NULL"} {
  set time_ports [get_ports {time_gray[*]}]
  set mean [mean_clock_arrival core_clk]
  foreach check {max min} {
    set ends [find_timing_paths -from $time_ports -to [get_clocks core_clk] -path_delay $check]
    if {![llength $ends]} {
      error "$label: no core_clk path from time_gray"
    }
    set slack($check) [expr {[ns [[lindex $ends 0] slack]] + 0.0}]
  }
  set setup_slack $slack(max)
  set hold_slack  $slack(min)
  lappend lines [format "time_gray to core_clk: setup %.3f ns at the pin, %.3f ns from the mean (%.3f ns); hold %.3f ns at the pin, %.3f ns from the mean" \
    $setup_slack [expr {$setup_slack - $mean}] $mean $hold_slack [expr {$hold_slack + $mean}]]
}

# ------------------------------------------------------------------------------
# Failing paths
# ------------------------------------------------------------------------------

set checks [expr {$corner eq "slow" ? {max min} : {min}}]
file delete $report.failing
foreach check $checks {
  report_checks -path_delay $check -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0 \
    -format end >> $report.failing
  report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 -slack_max 0.0 \
    -fields {slew cap fanout input_pin} -digits 3 >> $report.failing
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# The worst path of the corner's first check is timed again without the
# derates, which must move it.
set check [lindex $checks 0]
set derated [sta::worst_slack -$check]
unset_timing_derate
set underated [sta::worst_slack -$check]
if {$derated == $underated} {
  error "$label: the worst slack does not move without derates"
}
lappend lines [format "derates 0.95/1.05 in: worst %s slack %.3f ns, %.3f ns without them" \
  [expr {$check eq "max" ? "setup" : "hold"}] $derated $underated]

puts [join $lines \n]
puts "failing endpoints and paths: $report.failing"
set channel [open $report.summary w]
puts $channel [join $lines \n]
close $channel

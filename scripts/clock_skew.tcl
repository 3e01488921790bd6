# ==============================================================================
# clock_skew.tcl       Clock insertion and skew across the hierarchy, flat
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "func"} {
  fail "clock trees are measured in func mode, not $mode"
}
set label "clock trees $corner"

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Sinks are register and SRAM clock pins. Clock gates and muxes are nodes of
# the tree, not sinks. Arrivals are late, from the clock's port, derates
# included, so skew compares sinks at one derate.
set sinks [dict create]
set macros 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set level top
  if {[regexp {^u_lane(\d)/} $name -> lane]} {
    set level "lane $lane"
  }
  set kind registers
  if {[[$pin instance] find_pin CLK] ne $pin} {
    set kind SRAMs
    incr macros
  }
  dict lappend sinks $clock [list $level $kind $arrival]
}
if {[llength $unclocked]} {
  fail "$label: [llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
}
if {!$macros} {
  fail "$label: no SRAM clock pin among the sinks"
}

# Arrival at the first cells inside a partition on the net that enters
# through its pin, as the share of the top
proc entry_arrival {lane pin_name} {
  set pin [sta::find_pin u_lane$lane/$pin_name]
  if {$pin eq "NULL"} {
    fail "partition pin u_lane$lane/$pin_name is missing"
  }
  set arrivals {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && [string match u_lane$lane/* [get_full_name $other]]} {
      set arrival [get_property $other arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  $connected finish
  if {![llength $arrivals]} {
    fail "no cell inside u_lane$lane takes its $pin_name"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set lines {}
set failures 0

proc spread_of {entries} {
  set arrivals [lmap entry $entries {lindex $entry 2}]
  list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc row {group entries entry limits} {
  lassign [spread_of $entries] count early late
  set skew [expr {$late - $early}]
  lassign $limits insertion skew_limit
  set result ""
  if {$insertion ne ""} {
    set result [expr {$late <= $insertion ? "PASS" : "FAIL"}]
  }
  if {$skew_limit ne ""} {
    set result [expr {$skew <= $skew_limit && $result ne "FAIL" ? "PASS" : "FAIL"}]
  }
  if {$result eq "FAIL"} {
    incr ::failures
  }
  if {$entry ne ""} {
    set entry [format "%.3f" $entry]
  }
  lappend ::lines [format "%-24s %7d %9s %9.3f %9.3f %9.3f %10s %8s  %s" $group $count $entry \
    $early $late $skew $insertion $skew_limit $result]
}

proc select {entries level {kind ""}} {
  set chosen {}
  foreach entry $entries {
    if {[lindex $entry 0] eq $level && ($kind eq "" || [lindex $entry 1] eq $kind)} {
      lappend chosen $entry
    }
  }
  if {![llength $chosen]} {
    fail "no $kind sinks at $level"
  }
  return $chosen
}

proc header {title} {
  lappend ::lines ""
  lappend ::lines $title
  lappend ::lines [format "%-24s %7s %9s %9s %9s %9s %10s %8s  %s" group sinks "entry ns" "min ns" \
    "max ns" "skew ns" "insertion" skew result]
}

foreach clock [concat core_clk ring_clk [lmap lane $lanes {string cat lane${lane}_rx_clk}]] {
  if {![dict exists $sinks $clock]} {
    fail "$label: $clock reaches no sink"
  }
}

# Core tree, one balanced tree over top and partitions
set core [dict get $sinks core_clk]
header "core_clk from the core_clk port"
row "top registers" [select $core top registers] "" {}
row "top SRAMs" [select $core top SRAMs] "" {}
foreach lane $lanes {
  set entry [entry_arrival $lane core_clk]
  row "u_lane$lane registers" [select $core "lane $lane" registers] $entry {}
  row "u_lane$lane SRAMs" [select $core "lane $lane" SRAMs] $entry {}
}
row "all core sinks" $core "" [list $limit(core_insertion) $limit(core_skew)]

# Receive trees, one per partition. The limit is held from the top's port,
# which adds the top's short wire to the partition pin, so the figure errs on
# the safe side.
header "laneN_rx_clk from the laneN_rx_clk port"
foreach lane $lanes {
  set entries [dict get $sinks lane${lane}_rx_clk]
  foreach entry $entries {
    if {[lindex $entry 0] ne "lane $lane"} {
      fail "lane${lane}_rx_clk reaches a sink outside u_lane$lane"
    }
  }
  row "u_lane$lane rx sinks" $entries [entry_arrival $lane rx_clk] [list $limit(rx_insertion) $limit(rx_skew)]
}

# Ring tree over the five stations
set ring [dict get $sinks ring_clk]
header "ring_clk from the ring_clk port"
row "top station" [select $ring top] "" {}
foreach lane $lanes {
  row "u_lane$lane station" [select $ring "lane $lane"] [entry_arrival $lane ring_clk] {}
}
row "all ring sinks" $ring "" [list "" $limit(ring_skew)]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set lines [linsert $lines 0 "=== $label: late arrivals, entry is the first cell inside the partition ==="]
puts [join $lines \n]
set channel [open $report_dir/clock_skew.txt w]
puts $channel [join $lines \n]
close $channel

if {$failures} {
  fail "$label: $failures clock groups over their limits"
}
puts "PASS $label"

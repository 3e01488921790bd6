# ==============================================================================
# top_report.tcl       Core sinks and ready crossings at one corner
# ==============================================================================

set corner $::env(CORNER)
set ::stage_corners [list $corner]
set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl
source $::env(ROOT)/flow/ior_top/hierarchy.tcl

# Extraction, else global routes, else placement. PARASITICS=placement
# times a routed stage as placed.
set stem [file rootname $::env(STAGE_IN)]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
  set parasitics "placement"
} elseif {[file exists ${stem}_$corner.spef]} {
  read_spef ${stem}_$corner.spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

set name   [file tail $stem]_${corner}_[string map {" " _} $parasitics]
set report [open $::env(REPORT_DIR)/$name.top w]
puts $report "[file tail $stem], $corner corner, parasitics: $parasitics"

# ------------------------------------------------------------------------------
# Core sinks
# ------------------------------------------------------------------------------

report_core_sinks $corner [core_sink_groups $corner] $report

# ------------------------------------------------------------------------------
# Ready crossings
# ------------------------------------------------------------------------------

# Routed length by layer, from the router's own count
proc wire_by_layer {net} {
  if {[$net getWire] eq "NULL"} {
    return "not routed"
  }
  set table $::env(REPORT_DIR)/wire_length.csv
  report_wire_length -net [$net getName] -detailed_route -verbose -file $table
  set channel [open $table]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set layers [lrange [lindex $lines 0] 5 end]
  set values [lrange [lindex $lines end] 5 end]
  set text {}
  foreach layer $layers value $values {
    if {$value > 0} {
      lappend text [format "%s %.0f um" [string map {_wl ""} $layer] $value]
    }
  }
  return [join $text ", "]
}

puts $report "\nready crossings, pin to register"
foreach port $::env(CROSSING_PORTS) {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    error "no timed path from $port"
  }
  # A path end lives only until the next timing query
  set path_end [lindex $ends 0]
  set endpoint [get_full_name [$path_end pin]]
  set slack    [expr {[$path_end slack] * 1e9}]
  set arrival  [expr {[$path_end data_arrival_time] * 1e9}]
  set buffer   [lindex [lmap iterm [[[$::block findBTerm $port] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set start    [get_property [get_pins [[$buffer getInst] getName]/[[$buffer getMTerm] getName]] arrival_max_rise]
  puts $report [format "  %-8s to %-28s slack %7.3f ns, port buffer to register %.3f ns" $port \
    $endpoint $slack [expr {$arrival - $start}]]

  set net [[$::block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    puts $report [format "    %-24s %s" [$net getName] [wire_by_layer $net]]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/${name}_$port.path
}

close $report
set channel [open $::env(REPORT_DIR)/$name.top]
puts [read $channel]
close $channel

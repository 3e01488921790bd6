# ==============================================================================
# boundary_timing.tcl  Port slack of the top, flat or on its timing model
# ==============================================================================

# BOUNDARY_MODEL=1 times the top's own Liberty model in a wrapper with the
# boundary SDC of the views. Otherwise the session is the flat one of
# flat_timing.tcl, with the top's constraints as sign-off reads them.
set on_model [expr {[info exists ::env(BOUNDARY_MODEL)] && $::env(BOUNDARY_MODEL) eq "1"}]

if {!$on_model} {
  source [file join [file dirname [info script]] flat_load.tcl]
  set source "flat netlists"
} else {
  proc fail {message} {
    puts "FAIL $message"
    exit 1
  }
  proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "setting $name is missing"
    }
    return $::env($name)
  }
  proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} {
      fail "input $name is missing or empty: $path"
    }
    return $path
  }

  set corner [setting FLAT_CORNER]
  set mode   [setting FLAT_MODE]
  set report_dir [setting FLAT_REPORTS]
  file mkdir $report_dir

  # Cell library for the ports' driving cell, and the model
  foreach lib [setting FLAT_LIBS] {
    if {![string match "*_${corner}_*" [file tail $lib]]} continue
    read_liberty $lib
  }
  set model [input_file BOUNDARY_LIB]
  read_liberty $model

  # The wrapper takes the top's ports from its netlist
  set netlist [input_file BOUNDARY_NETLIST]
  set channel [open $netlist]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports $direction [string trim $range] $name
    }
    if {[regexp {^\s*(wire|sg13g2_|ior_lane )} $line]} break
  }
  close $channel
  if {![llength $ports]} {
    fail "no port declarations in $netlist"
  }
  set wrapper $report_dir/ior_top_boundary.v
  set out [open $wrapper w]
  puts $out "module ior_top_boundary ([join [lmap {direction range name} $ports {set name}] {, }]);"
  foreach {direction range name} $ports {
    if {$name in {VDD VSS}} continue
    puts $out "  $direction $range $name;"
  }
  puts $out "  ior_top u_top ([join [lmap {direction range name} $ports {expr {$name in {VDD VSS} ? [continue] : ".$name\($name\)"}}] {, }]);"
  puts $out "endmodule"
  close $out

  read_verilog $wrapper
  if {![link_design ior_top_boundary]} {
    fail "wrapper does not link"
  }
  set top [sta::find_instance u_top]
  if {$top eq "NULL" || [$top liberty_cell] eq "NULL"} {
    fail "u_top is not the Liberty model of ior_top"
  }

  set ::clock_tree_built 1
  sta::redirect_string_begin
  read_sdc [input_file BOUNDARY_SDC]
  set text [sta::redirect_string_end]
  set missing [lsearch -all -inline -regexp [split $text \n] {not found}]
  if {[llength $missing]} {
    fail "boundary SDC: [llength $missing] objects not found, first: [lindex $missing 0]"
  }
  suppress_msg 1010
  set source "model [file tail $model]"
}

# ------------------------------------------------------------------------------
# Worst slack by interface
# ------------------------------------------------------------------------------

# Ports by interface, in the order of the table. Clocks and the held test
# controls start no path.
set interfaces {
  "lane receive"       input  {lane*_rx_data* lane*_rx_rst_n}
  "lane credit, ack"   output {lane*_credit lane*_ack}
  "side inputs"        input  {a_ready a_marker* b_ready b_marker*}
  "side outputs"       output {a_data* a_addr* a_kind* a_valid a_marker_ready b_data* b_addr* b_kind* b_valid b_marker_ready}
  "ring inputs"        input  {ring_in_data* ring_in_frame}
  "ring outputs"       output {ring_out_data* ring_out_frame}
  "resets"             input  {core_rst_n ring_rst_n}
  "scan inputs"        input  {scan_in*}
  "scan outputs"       output {scan_out*}
}

proc worst {ports direction check} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $ports -path_delay $check -group_path_count 100 -endpoint_path_count 1]
  set slack ""
  foreach path_end $ends {
    set value [$path_end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set lines {}
lappend lines "=== boundary $corner $mode, $source ==="
lappend lines [format "%-18s %-6s %6s %10s %10s" interface dir ports "setup ns" "hold ns"]
foreach {name direction patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    fail "interface $name: no ports match $patterns"
  }
  set setup [worst $ports $direction max]
  set hold  [worst $ports $direction min]
  if {$setup eq ""} {
    fail "interface $name: no timed path"
  }
  set hold_text [expr {$hold eq "" ? "none" : [format "%.3f" [expr {$hold * 1e9}]]}]
  lappend lines [format "%-18s %-6s %6d %10.3f %10s" $name $direction [llength $ports] [expr {$setup * 1e9}] $hold_text]
}
puts [join $lines \n]
set channel [open $report_dir/boundary.txt w]
puts $channel [join $lines \n]
close $channel
puts "PASS boundary $corner $mode"

# ==============================================================================
# views_netlist_check.tcl  Netlist, SPEF and boundary SDC read back in OpenSTA
# ==============================================================================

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

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "view missing or empty: $path"
  }
  return $path
}

# A reading step fails on an error and on any object it could not find
proc read_step {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$label: $message"
  }
  set missing [lsearch -all -inline -regexp [split $text \n] {not found|Error}]
  if {[llength $missing]} {
    fail "$label: [llength $missing] messages, first: [lindex $missing 0]"
  }
}

set level  [setting VIEW_LEVEL]
set folder [setting VIEW_DIR]
set corner [setting VIEW_CORNER]

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

foreach lib [setting VIEW_LIBS] {
  read_step "Liberty $lib" [list read_liberty [input_file $lib]]
}
set netlist [input_file $folder/$level.v]
read_step "netlist" [list read_verilog $netlist]
read_step "link" [list link_design $level]

set leaves 0
set boxes 0
foreach inst [get_cells *] {
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    incr boxes
  }
}
if {!$leaves} {
  fail "$netlist holds no cells"
}
if {$boxes} {
  fail "$boxes cells of $netlist have no timing view"
}

set spef [input_file $folder/$level.$corner.spef]
read_step "SPEF" [list read_spef $spef]

# Every driver with loads must be annotated in full
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "annotation report not understood"
}
set open_drivers 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL"} {
    fail "annotation report names an unknown pin: $name"
  }
  if {$section eq "partial"} {
    puts "partially annotated: $name"
    incr open_drivers
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads [$net pin_iterator]
  while {[$loads has_next]} {
    set other [$loads next]
    if {$other ne $pin && [$other is_load]} {
      puts "unannotated: $name"
      incr open_drivers
      break
    }
  }
  $loads finish
}
if {$open_drivers} {
  fail "$open_drivers drivers with loads lack parasitics in $spef"
}
puts [format "netlist %s with %s: %d cells, %d unannotated drivers without loads" \
  [file tail $netlist] [file tail $spef] $leaves $unannotated]

# ------------------------------------------------------------------------------
# Boundary constraints
# ------------------------------------------------------------------------------

set mode [setting VIEW_MODE]
set ::clock_tree_built 1
set sdc [input_file $folder/$level.$mode.$corner.sdc]
read_step "SDC $mode" [list read_sdc $sdc]
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}
puts [format "SDC %s: %d clocks, worst setup %.3f ns, worst hold %.3f ns" [file tail $sdc] \
  [llength [all_clocks]] [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "PASS $level netlist, $corner SPEF and $mode SDC read back in OpenSTA"

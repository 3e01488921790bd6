# ==============================================================================
# views_pg_check.tcl   Netlist with supply pins read back in OpenROAD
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

set level   [setting VIEW_LEVEL]
set netlist [input_file [setting VIEW_NETLIST]]

foreach lef [setting VIEW_LEFS] {
  if {[catch {read_lef [input_file $lef]} message]} {
    fail "LEF $lef: $message"
  }
}
if {[catch {read_verilog $netlist; link_design $level} message]} {
  fail "netlist $netlist: $message"
}

# Every supply pin of every cell must sit on VDD or VSS
set block [ord::get_db_block]
set cells 0
set supplies [dict create]
set open {}
foreach inst [$block getInsts] {
  incr cells
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    dict incr supplies $want
  }
}
if {!$cells} {
  fail "$netlist holds no cells"
}
if {[llength $open]} {
  fail "[llength $open] supply pins off VDD and VSS, first [lindex $open 0]"
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    fail "no cell pin on $supply"
  }
  if {[$block findBTerm $supply] eq "NULL"} {
    fail "$level has no $supply port"
  }
}
puts [format "netlist %s: %d cells, %d pins on VDD, %d on VSS" [file tail $netlist] $cells \
  [dict get $supplies VDD] [dict get $supplies VSS]]
puts "PASS $level netlist with supply pins read back in OpenROAD"

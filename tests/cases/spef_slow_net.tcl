# ==============================================================================
# spef_slow_net.tcl    SPEF copy with chosen nets' resistors raised
# ==============================================================================

# tclsh spef_slow_net.tcl SOURCE TARGET NET KOHM
lassign $argv source target net_name resistance
if {$resistance eq ""} {
  error "usage: spef_slow_net.tcl SOURCE TARGET NET KOHM"
}

proc plain {name} {
  string map {\\ {}} $name
}

# A name ending in * takes every net it begins, because repeater nets carry a
# number that changes from run to run.
proc chosen {name} {
  if {[string index $::net_name end] eq "*"} {
    set prefix [string range $::net_name 0 end-1]
    return [string equal -length [string length $prefix] $prefix $name]
  }
  string equal $::net_name $name
}

set input  [open $source]
set output [open $target w]
set value  $resistance
set names  [dict create]
set section ""
set inside 0
set changed 0
set nets {}
while {[gets $input line] >= 0} {
  if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
    set ohms [dict get {OHM 1.0 KOHM 1e3 MOHM 1e6} [string toupper $unit]]
    set value [expr {$resistance * 1e3 / ($scale * $ohms)}]
  }
  if {[regexp {^\*NAME_MAP} $line]} {
    set section map
  } elseif {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
    set section ""
  }
  if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set names $index [plain $name]
  }

  if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    set inside [chosen [plain $name]]
    if {$inside} {
      lappend nets [plain $name]
    }
    set part ""
  } elseif {$inside && [regexp {^\*(CONN|CAP|RES)} $line -> part]} {
  } elseif {$inside && [string match {\*END*} $line]} {
    set inside 0
  } elseif {$inside && $part eq "RES" && [regexp {^(\d+\s+\S+\s+\S+)\s+\S+\s*$} $line -> head]} {
    set line "$head $value"
    incr changed
  }
  puts $output $line
}
close $input
close $output

if {!$changed} {
  file delete $target
  error "net $net_name has no resistor in $source"
}
puts "[join $nets {, }]: $changed resistors set to $resistance kohm in $target"

# ==============================================================================
# netlist_slow_clock_buffer.tcl   Netlist copy with one slow clock buffer
# ==============================================================================

# tclsh netlist_slow_clock_buffer.tcl SOURCE TARGET PATTERN CELL
lassign $argv source target pattern cell
if {$cell eq ""} {
  error "usage: netlist_slow_clock_buffer.tcl SOURCE TARGET PATTERN CELL"
}

set input  [open $source]
set output [open $target w]
set changed ""
while {[gets $input line] >= 0} {
  if {$changed eq "" && [regexp {^(\s*)(sg13g2_buf_\d+)\s+(\S+)\s*\((.*)$} $line -> indent master name rest] &&
      [string match $pattern $name]} {
    set line "$indent$cell $name ($rest"
    set changed "$name ($master)"
  }
  puts $output $line
}
close $input
close $output

if {$changed eq ""} {
  file delete $target
  error "no buffer named $pattern in $source"
}
puts "$changed is now $cell in $target"

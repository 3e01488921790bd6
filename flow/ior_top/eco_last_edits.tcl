# ==============================================================================
# eco_last_edits.tcl   Top edits of the last routed ECO
# ==============================================================================

# Side port registers
#
# The side inputs are timed from the mean core arrival. Across the hierarchy
# that mean includes the partitions' sinks and lies up to 0.1 ns later than
# the top's view gives, so flat timing found hold misses of up to 0.042 ns at
# these registers (run top_scangate). Each register fed from a side input
# with less than ECO_PORT_HOLD_SLACK of view hold slack at the fast corner
# gets a delay cell at its D pin.
proc buffered_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend pins {*}[buffered_loads [[$inst findITerm X] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set side_ports {a_ready a_marker a_marker_valid b_ready b_marker b_marker_valid}
set delayed 0
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {$port ni $side_ports} continue
  foreach iterm [buffered_loads [$bterm getNet]] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set pin [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/D]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $::env(ECO_PORT_HOLD_SLACK)} continue
    set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]

    # A ready crossing's net keeps its do-not-touch mark, lifted for the edit
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_CELL) -load_pins $pin -location $location \
      -buffer_name port_hold -net_name port_hold_net
    $net setDoNotTouch $held
    puts [format "%s: hold slack %.3f ns" [get_full_name $pin] $slack]
    incr delayed
  }
}
puts "port hold delay cells: $delayed"

# ------------------------------------------------------------------------------
# Ready crossings
# ------------------------------------------------------------------------------

source $::env(ROOT)/flow/ior_top/crossings.tcl

# A rerouted crossing net keeps its guide on the crossing layer
proc guide_changed_nets {nets} {
  dict for {name net} $nets {
    foreach port $::env(CROSSING_PORTS) {
      if {[string match ${port}_crossing* $name]} {
        guide_on_layer $net $::env(CROSSING_LAYER)
      }
    }
  }
}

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
# gets a delay cell at its D pin (delay_port_registers, electrical.tcl).
set side_ports {a_ready a_marker a_marker_valid b_ready b_marker b_marker_valid}
puts "port hold delay cells: [delay_port_registers $side_ports]"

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

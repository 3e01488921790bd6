# ==============================================================================
# eco_last_edits.tcl   Partition edits of the last routed ECO
# ==============================================================================

# Input port registers in shift mode
#
# In shift mode sign-off times the inputs from an earlier reference than the
# flow: time_gray[25] into its first synchronizer stage missed hold by
# 0.040 ns at the fast corner in sign-off with +0.036 ns in the flow (run
# lane_mend). The shift round of the last ECO gives each register fed from an
# input port with less than ECO_PORT_HOLD_SLACK of hold slack a delay cell.
if {$::stage_mode eq "shift"} {
  set inputs {}
  foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && $port ni $inputs
        && ![string match *clk $port]} {
      lappend inputs $port
    }
  }
  puts "port hold delay cells: [delay_port_registers $inputs]"
}

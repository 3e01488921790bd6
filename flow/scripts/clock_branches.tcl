# ==============================================================================
# clock_branches.tcl   Sinks of one clock tree branch
# ==============================================================================

# The register, macro, gate and mux clock pins that a clock net reaches through
# buffers alone. Dummy loads are left out.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[branch_sinks [$output getNet]]
      }
    } elseif {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL" ||
              [string match sg13g2_mux2* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Late arrival at a sink pin, empty where no clock reaches it
proc sink_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# ==============================================================================
# scan_trace.tcl       Source ports and flop-to-flop links
# ==============================================================================

# The input port that drives a pin, through buffers, clock gates and the
# functional side of a clock mux
proc source_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach name {CLK A0 A} {
      set next [$driver findITerm $name]
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} {
      error "the trace passes [$driver getName] ([[$driver getMaster] getName]), which the trace does not follow"
    }
    set net [$next getNet]
  }
  error "the trace from [[$pin getInst] getName] is deeper than $depth cells"
}

# The scan flop whose D is the only load of this flop's output, or ""
proc only_flop_load {flop} {
  set inverted [$flop findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
    return ""
  }
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return ""
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $flop || [[$term getMTerm] getName] eq "SCD"} continue
    lappend loads $term
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
    return ""
  }
  return [$load getInst]
}

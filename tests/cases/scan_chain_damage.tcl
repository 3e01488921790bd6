# ==============================================================================
# scan_chain_damage.tcl Lane netlist with two planted chain faults
# ==============================================================================

# Sourced by scripts/scan_shift.tcl after the chains are counted, so the bench
# still expects the intact lengths. Each fault must fail its own chain:
#   chain 0  one flop longer, the tenth ring flop spliced in after its 20th
#   chain 1  cut, the 100th flop's SCD left open
#   chain 2  one flop shorter, the flop that went to chain 0

# The flop whose SCD a net reaches, through repair buffers and delay cells
proc next_flop {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Flops of one chain in shift order
proc chain_flops {index} {
  set net   [[$::block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next [next_flop $net]
    if {$next eq "" || $next in $flops} break
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

proc feed {flop net} {
  set pin [$flop findITerm SCD]
  $pin disconnect
  if {$net ne ""} {
    $pin connect $net
  }
}

set rx_chain   [chain_flops 0]
set core_chain [chain_flops 1]
set ring_chain [chain_flops 2]
if {[llength $rx_chain] < 30 || [llength $core_chain] < 110 || [llength $ring_chain] < 20} {
  error "the chains are too short to damage: [llength $rx_chain] [llength $core_chain] [llength $ring_chain]"
}

# Ring flop into chain 0
set moved [lindex $ring_chain 9]
feed [lindex $ring_chain 10] [[[lindex $ring_chain 8] findITerm Q] getNet]
feed $moved [[[lindex $rx_chain 19] findITerm Q] getNet]
feed [lindex $rx_chain 20] [[$moved findITerm Q] getNet]

# Chain 1 cut
feed [lindex $core_chain 99] ""

puts "damaged: [$moved getName] moved from chain 2 to chain 0, [[lindex $core_chain 99] getName] cut from chain 1"

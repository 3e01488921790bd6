# ==============================================================================
# scan_swap.tcl        Flops replaced by their scan twins
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl

# The swap comes before placement, so that the placer sees the wider scan flops.
# SCD stays open until the chains are stitched by location after global
# placement.

set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  set master [[ord::get_db] findMaster $scan]
  if {$master eq "NULL"} {
    error "scan flop $scan is not in the libraries"
  }
  dict set twins $plain $master
}

set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL"} {
  error "the design has no scan_enable port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [dict get $twins $plain] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable
  incr swapped
}

puts "scan flops: $swapped"

# ------------------------------------------------------------------------------
# Flops left without a twin
# ------------------------------------------------------------------------------

set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCD] eq "NULL"} {
    if {[$master findMTerm GCLK] ne "NULL"} continue
    lappend plain_flops "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain_flops]} {
  puts [join $plain_flops \n]
  error "[llength $plain_flops] flops have no scan twin"
}

write_db $::env(STAGE_OUT)

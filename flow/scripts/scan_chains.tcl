# ==============================================================================
# scan_chains.tcl      Chains stitched by clock tree and location
# ==============================================================================

source $::env(ROOT)/flow/scripts/load.tcl
source $::env(ROOT)/flow/scripts/scan_trace.tcl

# ------------------------------------------------------------------------------
# Flops by clock tree
# ------------------------------------------------------------------------------

set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root index
  dict set chains $root index $index
  dict set chains $root flops {}
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [source_port [$inst findITerm CLK]]
  if {![dict exists $chains $root]} {
    error "[$inst getName] is clocked from $root, which has no chain"
  }
  dict with chains $root {
    lappend flops $inst
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# A flop whose output feeds only the next flop's D (a synchronizer's first
# stage above all) is stitched straight into that flop. Its output then still
# feeds one flop and nothing else, and no chain ends on it.
proc ordered_groups {flops band} {
  set successor [dict create]
  set has_predecessor [dict create]
  foreach flop $flops {
    set next [only_flop_load $flop]
    if {$next ne "" && $next in $flops} {
      dict set successor $flop $next
      dict set has_predecessor $next 1
    }
  }

  set groups {}
  foreach flop $flops {
    if {[dict exists $has_predecessor $flop]} continue
    set group [list $flop]
    while {[dict exists $successor [lindex $group end]]} {
      lappend group [dict get $successor [lindex $group end]]
    }
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend groups [list $row $key $group]
  }

  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
    lappend order {*}[lindex $entry 2]
  }
  if {[llength $order] != [llength $flops]} {
    error "flop pairs form a loop: [llength $order] of [llength $flops] flops ordered"
  }
  return $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc find_port {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "the design has no port $name"
  }
  return $port
}

set band [ord::microns_to_dbu $::env(SCAN_BAND)]

dict for {root chain} $chains {
  set index [dict get $chain index]
  set flops [dict get $chain flops]
  if {![llength $flops]} {
    error "the $root tree has no scan flops"
  }

  set scan_in [find_port scan_in\[$index\]]
  set driver  [$scan_in getNet]
  if {$driver eq "NULL"} {
    set driver [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $driver
  }

  foreach flop [ordered_groups $flops $band] {
    [$flop findITerm SCD] connect $driver
    set output [$flop findITerm Q]
    set driver [$output getNet]
    if {$driver eq "NULL"} {
      set driver [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $driver
    }
  }

  # The RTL ties scan_out low. The tie cell goes if nothing else uses it.
  set scan_out [find_port scan_out\[$index\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $driver
  if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  puts [format "chain %-2d %-8s %5d flops" $index $root [llength $flops]]
}

write_db $::env(STAGE_OUT)

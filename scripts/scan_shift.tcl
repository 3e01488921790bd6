# ==============================================================================
# scan_shift.tcl       Netlist and chain flop counts of a database
# ==============================================================================

source $::env(ROOT)/flow/scripts/scan_trace.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock root
# ------------------------------------------------------------------------------

# A flop belongs to the chain of the input port that clocks it, as the
# stitching assigns it.
set counts [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root index
  dict set counts $root [list $index 0]
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [source_port [$inst findITerm CLK]]
  if {![dict exists $counts $root]} {
    error "[$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [dict get $counts $root] index flops
  dict set counts $root [list $index [incr flops]]
}

set channel [open $::env(SCAN_COUNTS) w]
dict for {root entry} $counts {
  lassign $entry index flops
  if {!$flops} {
    error "the $root tree has no scan flops"
  }
  if {[$block findBTerm scan_in\[$index\]] eq "NULL" || [$block findBTerm scan_out\[$index\]] eq "NULL"} {
    error "chain $index has no scan_in or scan_out port"
  }
  puts $channel "$index $root $flops"
  puts [format "chain %-2d %-8s %5d flops" $index $root $flops]
}
close $channel

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# A damaged netlist is written from the same database after counting, so the
# counts stay those of the intact chains.
if {[info exists ::env(SCAN_DAMAGE)] && $::env(SCAN_DAMAGE) ne ""} {
  source $::env(SCAN_DAMAGE)
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Verilog keeps instances and nets in one name space, so a buffer that shares
# its name with a net is renamed in this session only. The database on disk
# is not written.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "instances renamed apart from nets: $renamed"

write_verilog $::env(SCAN_NETLIST)

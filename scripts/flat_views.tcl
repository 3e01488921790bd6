# ==============================================================================
# flat_views.tcl       Netlist and estimated SPEF of one level
# ==============================================================================

# Stand-in views for flat timing before the routed databases exist. The SPEF
# comes from placement estimates, so figures timed on it are estimates.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A net named like an instance gets SPEF nodes such as branch_delay7366:1,
# which OpenSTA reads as a missing pin of that instance and drops. Such nets
# are renamed in this session only.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

set folder $::env(VIEW_DIR)
file mkdir $folder
estimate_parasitics -placement -spef_file $folder/$::env(LEVEL).$corner.spef

if {$corner eq "slow"} {
  write_verilog $folder/$::env(LEVEL).v
}

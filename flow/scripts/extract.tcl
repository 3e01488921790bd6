# ==============================================================================
# extract.tcl          Parasitics per corner of a routed database
# ==============================================================================

set ::clock_tree_built 1
source $::env(ROOT)/flow/scripts/load.tcl

# A net named like an instance (insert_buffer's branch_delay6236) makes a
# SPEF node such as branch_delay6236:10 read as that instance's pin, so such
# nets are renamed first.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# The database is written first and left as it was, since extraction drops
# the router's patches and the router cannot read its wires back after it.
write_db $::env(STAGE_OUT)

set stem [file rootname $::env(STAGE_OUT)]
foreach corner {slow fast typ} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale $::env(RC_SCALE_[string toupper $corner])
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef ${stem}_$corner.spef
  if {![file exists ${stem}_$corner.spef]} {
    error "no parasitics were extracted for the $corner corner"
  }
}

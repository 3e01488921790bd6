# ==============================================================================
# synth.tcl            Flat synthesis with clock gates on enables
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map

# Stop on an array that was left as memory rather than flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map
chformal -remove
delete t:\$print
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# ------------------------------------------------------------------------------
# Clock gates for register enables
# ------------------------------------------------------------------------------

# The platform lists sg13g2_slgcp_1 as don't-use, and Liberty marks it so.
# It is named here directly, so neither applies to the gates added below.
set gate_cell $::env(CLOCK_GATE_CELL)
set test_port $::env(CLOCK_GATE_TEST_PORT)

proc gate_names {cell} {
  set names {}
  foreach path [tee -q -s result.string select -list t:$cell] {
    lappend names [string range $path [expr {[string first / $path] + 1}] end]
  }
  return $names
}

set rtl_gates [gate_names $gate_cell]
clockgate -pos $gate_cell GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Each added gate takes its test enable from the scan mode port. Tied low, it
# would hold the clock of its registers off during scan shift.
set added 0
foreach gate [gate_names $gate_cell] {
  if {$gate ni $rtl_gates} {
    connect -port $gate SCE $test_port $::env(DESIGN_NAME)
    incr added
  }
}
foreach gate [gate_names $gate_cell] {
  connect -assert -port $gate SCE $test_port $::env(DESIGN_NAME)
}
puts "clock gates: [llength $rtl_gates] from the RTL, $added added for enables"

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# Registers are named after their outputs, which keeps them recognizable to
# the equivalence and crossing checks. The gated ones are new cells by now.
yosys rename -wire t:*DFF*

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

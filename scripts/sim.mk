# ==============================================================================
# sim.mk               Scan shift and reset simulations
# ==============================================================================

BUILD   ?= build
SIM_DIR := $(BUILD)/checks/sim

.PHONY: scan-shift scan-shift-ior_lane scan-shift-ior_top scan-shift-four-state-ior_lane \
        scan-shift-four-state-ior_top xcheck check-sim-scripts-bad

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# Databases with stitched chains, each written out as a netlist. Point them at
# 6_final.odb once the levels are routed.
SCAN_LANE_DB ?= $(BUILD)/flow/ior_lane/stages/4_4_shift_slow.odb
SCAN_TOP_DB  ?= $(BUILD)/flow/ior_top/stages/4_4_shift_slow.odb
SCAN_SHIFT   := python3 scripts/scan_shift.py

# Verilator on both levels, and Icarus with four states on the lane. The top
# takes about 9 minutes in Icarus, so its four-state run stays out.
scan-shift: scan-shift-ior_lane scan-shift-ior_top scan-shift-four-state-ior_lane

scan-shift-ior_lane:
	$(SCAN_SHIFT) --level ior_lane --db $(SCAN_LANE_DB) --out $(SIM_DIR)/scan/ior_lane

# The top's netlist holds the lanes as instances, filled by the lane's netlist
scan-shift-ior_top: scan-shift-ior_lane
	$(SCAN_SHIFT) --level ior_top --db $(SCAN_TOP_DB) --out $(SIM_DIR)/scan/ior_top \
	  --lane-out $(SIM_DIR)/scan/ior_lane

scan-shift-four-state-ior_lane:
	$(SCAN_SHIFT) --level ior_lane --simulator icarus --db $(SCAN_LANE_DB) \
	  --out $(SIM_DIR)/scan/ior_lane_icarus

scan-shift-four-state-ior_top: scan-shift-ior_lane
	$(SCAN_SHIFT) --level ior_top --simulator icarus --db $(SCAN_TOP_DB) \
	  --out $(SIM_DIR)/scan/ior_top_icarus --lane-out $(SIM_DIR)/scan/ior_lane

# ------------------------------------------------------------------------------
# Unknown outputs after reset
# ------------------------------------------------------------------------------

xcheck:
	python3 tests/xcheck/xcheck.py --out $(SIM_DIR)/xcheck

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# A lane netlist with one chain longer, one cut and one shorter, and an RTL
# copy with one output register left without reset, must each fail.
SCAN_DAMAGE   := tests/cases/scan_chain_damage.tcl
XCHECK_DAMAGE := tests/cases/xcheck_no_reset.patch

check-sim-scripts-bad:
	@mkdir -p $(SIM_DIR)/bad
	for simulator in verilator icarus; do \
	  log=$(SIM_DIR)/bad/scan_shift_$$simulator.log; \
	  if $(SCAN_SHIFT) --level ior_lane --simulator $$simulator --db $(SCAN_LANE_DB) \
	       --out $(SIM_DIR)/bad/scan_$$simulator --damage $(SCAN_DAMAGE) > $$log 2>&1; then \
	    echo "scan_shift.py passed a damaged netlist in $$simulator"; exit 1; fi; \
	  grep -Eq "^chain 0 length [0-9]+ FAIL: the pattern arrives after" $$log || exit 1; \
	  grep -Eq "^chain 1 length [0-9]+ FAIL: .* no length fits" $$log || exit 1; \
	  grep -Eq "^chain 2 length [0-9]+ FAIL: the pattern arrives after" $$log || exit 1; \
	done
	grep -Eq "^chain 1 .*\([1-9][0-9]* unknown\)" $(SIM_DIR)/bad/scan_shift_icarus.log
	if python3 tests/xcheck/xcheck.py --out $(SIM_DIR)/bad/xcheck --patch $(XCHECK_DAMAGE) \
	     > $(SIM_DIR)/bad/xcheck.log 2>&1; then \
	  echo "xcheck.py passed an RTL copy with a register left without reset"; exit 1; fi
	grep -q "^XCHECK FAIL a_kind is" $(SIM_DIR)/bad/xcheck.log
	grep -q "^XCHECK FAIL b_kind is" $(SIM_DIR)/bad/xcheck.log
	@echo "scan_shift.py and xcheck.py failed every damaged input as they should"

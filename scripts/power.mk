# ==============================================================================
# power.mk             Utilization, channels and idle-to-load power
# ==============================================================================

POWER_ROOT     := $(BUILD)/checks/power
POWER_THREADS  ?= 3
POWER_OPENROAD  = openroad -threads $(POWER_THREADS) -no_init -no_splash -exit
POWER_STA       = sta -threads $(POWER_THREADS) -no_init -no_splash -exit

.PHONY: utilization idle-power check-power-scripts-bad

# ------------------------------------------------------------------------------
# Utilization, partition channels and die outline
# ------------------------------------------------------------------------------

# The specification's utilization is that of the placed partition, before
# the clock trees and hold repair add cells. Channels and the die are fixed
# from the floorplan on, so any later top stage will do.
UTIL_LANE_STAGE ?= 3_3_place
UTIL_TOP_STAGE  ?= 3_3_place
UTIL_LANE_DB    ?= $(BUILD)/flow/ior_lane/stages/$(UTIL_LANE_STAGE).odb
UTIL_TOP_DB     ?= $(BUILD)/flow/ior_top/stages/$(UTIL_TOP_STAGE).odb
UTIL_HALO       ?= 20.0
UTIL_PORT_ROWS  ?= 3

utilization:
	@mkdir -p $(POWER_ROOT)
	MACRO_HALO=$(UTIL_HALO) PORT_BUFFER_ROWS=$(UTIL_PORT_ROWS) LANE_DB=$(UTIL_LANE_DB) TOP_DB=$(UTIL_TOP_DB) \
	  $(POWER_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(POWER_ROOT)/utilization.log; \
	  exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------

# The synthesis netlists by default. Another stage (POWER_STAGE=6_final)
# gives the netlist and typical parasitics written beside its database. A
# stage that writes no netlist gets one from its database, and no parasitics.
POWER_STAGE ?= synthesis
POWER_DIR   := $(POWER_ROOT)/$(POWER_STAGE)
ifeq ($(POWER_STAGE),synthesis)
POWER_TOP_NETLIST  ?= $(BUILD)/flow/ior_top/results/ihp-sg13g2/ior_top/base/1_2_yosys.v
POWER_LANE_NETLIST ?= $(BUILD)/flow/ior_lane/results/ihp-sg13g2/ior_lane/base/1_2_yosys.v
POWER_TOP_SPEF     ?=
POWER_LANE_SPEF    ?=
else ifneq ($(wildcard $(BUILD)/flow/ior_top/stages/$(POWER_STAGE).v),)
POWER_TOP_NETLIST  ?= $(BUILD)/flow/ior_top/stages/$(POWER_STAGE).v
POWER_LANE_NETLIST ?= $(BUILD)/flow/ior_lane/stages/$(POWER_STAGE).v
POWER_TOP_SPEF     ?= $(BUILD)/flow/ior_top/stages/$(POWER_STAGE)_typ.spef
POWER_LANE_SPEF    ?= $(BUILD)/flow/ior_lane/stages/$(POWER_STAGE)_typ.spef
else
POWER_TOP_NETLIST  ?= $(POWER_DIR)/ior_top.v
POWER_LANE_NETLIST ?= $(POWER_DIR)/ior_lane.v
POWER_TOP_SPEF     ?=
POWER_LANE_SPEF    ?=
endif

$(POWER_DIR)/%.v: $(BUILD)/flow/%/stages/$(POWER_STAGE).odb scripts/power_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_IN=$< NETLIST=$@ $(POWER_OPENROAD) scripts/power_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

POWER_LIB_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                   RM_IHPSG13_2P_256x32_c2_bm_bist
POWER_CELL_LIB  := $(POWER_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIBS      := $(POWER_CELL_LIB) \
                   $(foreach sram,$(POWER_SRAMS),$(POWER_LIB_DIR)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
POWER_SRAM_SIM  := $(foreach sram,$(POWER_SRAMS),$(POWER_LIB_DIR)/sg13g2_sram/verilog/$(sram).v) \
                   $(POWER_LIB_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(POWER_LIB_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_BENCH     := tb/ior_tb_pkg.sv tb/ior_tb_adapter.sv tb/ior_tb.sv scripts/power_tb.sv
POWER_SIM       := $(POWER_DIR)/sim/power_sim
POWER_PERIOD_NS := 8.696

$(POWER_DIR)/cells.v: scripts/power_cells.py $(POWER_CELL_LIB)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/power_cells.py $(POWER_CELL_LIB) $@

# Verilator takes no instance that shares its name with a net. The
# simulated copies rename every cell instance, so that no inserted buffer
# can clash with a net. No cell is traced, so no name in the dump
# changes.
RENAME_CELLS := sed -E 's/^( *sg13g2_[a-z0-9_]+ +)(\\[^ ]+|[^ ]+)( +\()/\1\2_cell\3/'

$(POWER_DIR)/sim_ior_top.v: $(POWER_TOP_NETLIST)
	$(RENAME_CELLS) $< > $@

$(POWER_DIR)/sim_ior_lane.v: $(POWER_LANE_NETLIST)
	$(RENAME_CELLS) $< > $@

# Icarus 13 cannot compile the bench (it lacks inside), so the netlists run
# in Verilator on cell models made from the typical Liberty. Every net is
# traced, the synthesis names with a leading underscore included. Verilator
# 5.046 then stops with an internal error in V3Localize unless its gate
# optimization is off (-fno-gate).
$(POWER_SIM): $(POWER_DIR)/cells.v $(POWER_DIR)/sim_ior_top.v $(POWER_DIR)/sim_ior_lane.v $(POWER_BENCH)
	verilator --binary --timing --trace --trace-underscore -fno-gate --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --output-split 20000 -j $(POWER_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module power_tb -Mdir $(POWER_DIR)/sim -o power_sim \
	  $(POWER_DIR)/cells.v $(POWER_SRAM_SIM) $(POWER_DIR)/sim_ior_lane.v $(POWER_DIR)/sim_ior_top.v \
	  $(POWER_BENCH) > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

# Each run goes twice. The first must pass and gives the window from its
# FIGURE lines. The second dumps from the window's start and must print the
# same lines. Verilator ignores $dumpoff, so the file is cut at the window's
# end instead. The cell models are not traced, and the pins of every cell
# are added to the dump from the nets they are on.
$(POWER_DIR)/%.vcd: $(POWER_SIM) scripts/power_pins.py
	$(POWER_SIM) +verilator+seed+1 +test=$* +period_ns=$(POWER_PERIOD_NS) > $(POWER_DIR)/$*.plain.log 2>&1
	grep -qx "BENCH PASS" $(POWER_DIR)/$*.plain.log
	from=$$(sed -n 's/^FIGURE [a-z]*_begin_ns //p' $(POWER_DIR)/$*.plain.log); \
	to=$$(sed -n 's/^FIGURE [a-z]*_end_ns //p' $(POWER_DIR)/$*.plain.log); \
	test -n "$$from" && test -n "$$to" || { echo "run $* prints no window"; exit 1; }; \
	$(POWER_SIM) +verilator+seed+1 +test=$* +period_ns=$(POWER_PERIOD_NS) \
	  +dump_file=$(POWER_DIR)/$*.full.vcd +dump_from_ns=$$from \
	  > $(POWER_DIR)/$*.dump.log 2>&1; \
	grep -qx "BENCH PASS" $(POWER_DIR)/$*.dump.log || { echo "run $* failed when dumped"; exit 1; }; \
	grep "^FIGURE" $(POWER_DIR)/$*.plain.log | cmp -s - <(grep "^FIGURE" $(POWER_DIR)/$*.dump.log) || \
	  { echo "run $* changed when dumped"; exit 1; }; \
	awk -v end=$${to}000 '/^#/ { if (substr($$0, 2) + 0 > end) { print "#" end; exit } } { print }' \
	  $(POWER_DIR)/$*.full.vcd > $(POWER_DIR)/$*.nets.vcd
	$(PYTHON_EXE) scripts/power_pins.py power_tb/bench/dut $(POWER_DIR)/$*.nets.vcd $@.part \
	  $(POWER_LANE_NETLIST) $(POWER_TOP_NETLIST)
	mv $@.part $@
	rm $(POWER_DIR)/$*.full.vcd $(POWER_DIR)/$*.nets.vcd

# ------------------------------------------------------------------------------
# Idle-to-load power
# ------------------------------------------------------------------------------

POWER_ENV = POWER_LIBS="$(POWER_LIBS)" TOP_NETLIST=$(POWER_TOP_NETLIST) \
            LANE_NETLIST=$(POWER_LANE_NETLIST) SDC_FILE=constraints/ior_top.func.sdc \
            TOP_SPEF="$(POWER_TOP_SPEF)" LANE_SPEF="$(POWER_LANE_SPEF)" \
            VCD_SCOPE=power_tb/bench/dut

idle-power: $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd
	$(POWER_ENV) IDLE_VCD=$(POWER_DIR)/idle.vcd LOAD_VCD=$(POWER_DIR)/workload.vcd \
	  $(POWER_STA) scripts/idle_power.tcl 2>&1 | tee $(POWER_DIR)/idle_power.log; \
	  exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Both scripts on damaged inputs
# ------------------------------------------------------------------------------

# Each damaged input must fail its script, on the check it was made for
POWER_BAD := $(POWER_ROOT)/bad

check-power-scripts-bad: $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd
	@mkdir -p $(POWER_BAD)
	STAGE_IN=$(UTIL_TOP_DB) STAGE_OUT=$(POWER_BAD)/top_channel.odb \
	  $(POWER_OPENROAD) tests/cases/utilization_damage.tcl > $(POWER_BAD)/damage.log 2>&1
	if MACRO_HALO=$(UTIL_HALO) PORT_BUFFER_ROWS=$(UTIL_PORT_ROWS) LANE_DB=$(UTIL_LANE_DB) TOP_DB=$(POWER_BAD)/top_channel.odb \
	  $(POWER_OPENROAD) scripts/utilization.tcl > $(POWER_BAD)/utilization.log 2>&1; then \
	  echo "utilization.tcl passed a 100 um channel"; exit 1; fi
	grep -q "^FAIL channels" $(POWER_BAD)/utilization.log
	if MACRO_HALO=$(UTIL_HALO) PORT_BUFFER_ROWS=$(UTIL_PORT_ROWS) LANE_DB=$(POWER_BAD)/missing.odb TOP_DB=$(UTIL_TOP_DB) \
	  $(POWER_OPENROAD) scripts/utilization.tcl > $(POWER_BAD)/utilization_missing.log 2>&1; then \
	  echo "utilization.tcl passed without a partition database"; exit 1; fi
	bash tests/cases/idle_power_damage.sh $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd $(POWER_BAD)
	if $(POWER_ENV) IDLE_VCD=$(POWER_BAD)/idle_as_load.vcd LOAD_VCD=$(POWER_DIR)/workload.vcd \
	  $(POWER_STA) scripts/idle_power.tcl > $(POWER_BAD)/idle_as_load.log 2>&1; then \
	  echo "idle_power.tcl passed an idle run equal to the load"; exit 1; fi
	grep -q "^FAIL idle_ratio" $(POWER_BAD)/idle_as_load.log
	if $(POWER_ENV) IDLE_VCD=$(POWER_BAD)/idle_nets_only.vcd LOAD_VCD=$(POWER_DIR)/workload.vcd \
	  $(POWER_STA) scripts/idle_power.tcl > $(POWER_BAD)/idle_nets_only.log 2>&1; then \
	  echo "idle_power.tcl passed an idle run without cell pins"; exit 1; fi
	grep -q "^FAIL idle_annotation" $(POWER_BAD)/idle_nets_only.log
	@echo "utilization.tcl and idle_power.tcl failed every damaged input as they should"

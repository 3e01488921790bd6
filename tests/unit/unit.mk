# ----------------------------------------------------------------------------
# unit.mk : unit benches of top_merge, ior_lane and the ring station
# ----------------------------------------------------------------------------

BUILD      ?= build
UNIT_DIR   := $(BUILD)/tb2/unit
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

UNIT_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
              -Wno-ZERODLY +define+FUNCTIONAL -y rtl -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

LANE_FILES := $(SRAM_MODEL)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SRAM_MODEL)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              tests/unit/unit_cells.sv tb/ior_tb_pkg.sv tb/ior_tb_adapter.sv \
              tests/unit/lane_unit_tb.sv

.PHONY: unit unit-merge unit-lane unit-ring

unit: unit-merge unit-lane unit-ring

# ----------------------------------------------------------------------------
# Merge comparison across 2^31 and 2^32
# ----------------------------------------------------------------------------
unit-merge:
	@mkdir -p $(UNIT_DIR)
	verilator $(UNIT_FLAGS) --top-module merge_unit_tb -Mdir $(UNIT_DIR)/merge -o merge_unit_tb \
	  tests/unit/unit_cells.sv tests/unit/merge_unit_tb.sv > $(UNIT_DIR)/merge.build.log 2>&1
	$(UNIT_DIR)/merge/merge_unit_tb > $(UNIT_DIR)/merge.log 2>&1; \
	  grep -v '^- ' $(UNIT_DIR)/merge.log | tail -1 | grep -qx 'UNIT PASS' || \
	  { grep 'ERROR\|UNIT' $(UNIT_DIR)/merge.log; exit 1; }

# ----------------------------------------------------------------------------
# Lane credits at DESC_DEPTH 8, 16 and 24, and the stamp extension
# ----------------------------------------------------------------------------
unit-lane:
	@mkdir -p $(UNIT_DIR); status=0; \
	for depth in 8 16 24; do \
	  verilator $(UNIT_FLAGS) --top-module lane_unit_tb -GDESC_DEPTH=$$depth \
	    -Mdir $(UNIT_DIR)/lane$$depth -o lane_unit_tb $(LANE_FILES) \
	    > $(UNIT_DIR)/lane$$depth.build.log 2>&1 || { echo "lane$$depth: build failed"; exit 1; }; \
	  $(UNIT_DIR)/lane$$depth/lane_unit_tb > $(UNIT_DIR)/lane$$depth.log 2>&1; \
	  if grep -v '^- ' $(UNIT_DIR)/lane$$depth.log | tail -1 | grep -qx 'UNIT PASS'; then \
	    echo "lane DESC_DEPTH $$depth: pass"; \
	  else \
	    echo "lane DESC_DEPTH $$depth: fail"; grep 'ERROR' $(UNIT_DIR)/lane$$depth.log | head -5; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Ring reset under an access, command bits skewed into the bridge
# ----------------------------------------------------------------------------
unit-ring:
	@mkdir -p $(UNIT_DIR)
	verilator $(UNIT_FLAGS) --top-module ring_unit_tb -Mdir $(UNIT_DIR)/ring -o ring_unit_tb \
	  tests/unit/ring_unit_tb.sv > $(UNIT_DIR)/ring.build.log 2>&1
	$(UNIT_DIR)/ring/ring_unit_tb > $(UNIT_DIR)/ring.log 2>&1; \
	  grep -v '^- ' $(UNIT_DIR)/ring.log | tail -1 | grep -qx 'UNIT PASS' || \
	  { grep 'ERROR\|UNIT' $(UNIT_DIR)/ring.log; exit 1; }

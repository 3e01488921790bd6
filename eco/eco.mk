# ==============================================================================
# eco.mk               Restart repeat ECO on the frozen layouts
# ==============================================================================

# The frozen RTL and flow rebuild the layouts in build/flow. The ECO copies
# the RTL and testbench to build/eco/src and patches them there, edits the
# partition's final database and streams both levels again with the edited
# partition. The top's own database is not edited.

ECO_DIR    := $(BUILD)/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_LANE   := $(ECO_DIR)/ior_lane
ECO_TOP    := $(ECO_DIR)/ior_top
ECO_ROOT   := $(CURDIR)
ECO_SCRIPT := eco/restart_repeat.tcl
ECO_FROZEN := $(BUILD)/flow/ior_lane/stages/6_final.odb

.PHONY: eco eco-src eco-synth eco-ior_lane eco-ior_top eco-bench eco-signoff FORCE

eco: eco-ior_top eco-synth

FORCE:

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The list of patches is kept in a file, so that a patch taken away also
# makes the copy again.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

eco-src: $(ECO_SRC)/patched

$(ECO_DIR)/patches: FORCE
	@mkdir -p $(ECO_DIR)
	@echo "$(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_PATCHES)" > $@

$(ECO_SRC)/patched: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) $(ECO_DIR)/patches
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, for equivalence
# ------------------------------------------------------------------------------

ECO_LANE_RTL := $(filter-out rtl/ior_top.sv,$(wildcard rtl/ior_*.sv)) $(wildcard rtl/lane_*.sv) \
                rtl/ring_station.sv
ECO_SYNTH    := $(ECO_LANE)/synth/results/ihp-sg13g2/ior_lane/base/1_2_yosys.v

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/patched flow/ior_lane/config.mk flow/scripts/synth.tcl
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/ior_lane/config.mk \
	  WORK_HOME=$(ECO_ROOT)/$(ECO_LANE)/synth NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(addprefix $(ECO_ROOT)/$(ECO_SRC)/,$(ECO_LANE_RTL))" \
	  $(ECO_ROOT)/$@

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

# The ECO edits the frozen final database. final.tcl then writes the
# database, netlist and parasitics as the flow's final stage does, and the
# flow's own rules stream it and write the views for the top.
ECO_LEVEL = $(MAKE) --no-print-directory -f flow/level.mk LEVEL=ior_lane NUM_CORES=$(NUM_CORES) \
            REPORT_DIR=$(ECO_ROOT)/$(ECO_LANE)/reports

eco-ior_lane: $(ECO_LANE)/abstract/ior_lane.lef

$(ECO_LANE)/eco.odb: $(ECO_FROZEN) $(ECO_SCRIPT)
	@mkdir -p $(ECO_LANE)
	set -o pipefail; STAGE_OUT=$(ECO_ROOT)/$@ $(ECO_LEVEL) run DB=$(ECO_ROOT)/$< \
	  SCRIPT=$(ECO_ROOT)/$(ECO_SCRIPT) 2>&1 | tee $(ECO_LANE)/eco.log
	flow/scripts/check_log.sh $(ECO_LANE)/eco.log || { rm -f $@; exit 1; }

$(ECO_LANE)/6_final.odb: $(ECO_LANE)/eco.odb flow/scripts/final.tcl
	set -o pipefail; STAGE_OUT=$(ECO_ROOT)/$@ $(ECO_LEVEL) run DB=$(ECO_ROOT)/$< \
	  SCRIPT=$(ECO_ROOT)/flow/scripts/final.tcl 2>&1 | tee $(ECO_LANE)/6_final.log
	flow/scripts/check_log.sh $(ECO_LANE)/6_final.log || { rm -f $@; exit 1; }

# The flow's rules take the database as old (-o), so each target is removed
# first and made again.
$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.odb
	rm -f $@
	$(ECO_LEVEL) STAGE_DIR=$(ECO_ROOT)/$(ECO_LANE) -o $(ECO_ROOT)/$< $(ECO_ROOT)/$@

$(ECO_LANE)/abstract/ior_lane.lef: $(ECO_LANE)/6_final.gds
	rm -f $@
	$(ECO_LEVEL) STAGE_DIR=$(ECO_ROOT)/$(ECO_LANE) ABSTRACT_DIR=$(ECO_ROOT)/$(ECO_LANE)/abstract \
	  -o $(ECO_ROOT)/$(ECO_LANE)/6_final.odb abstract

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top's final database, DEF, netlist and parasitics stand unchanged. Its
# stream takes the edited partition's GDS.
ECO_TOP_FROZEN := $(BUILD)/flow/ior_top/stages
ECO_TOP_GDS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                  $(ECO_ROOT)/$(ECO_LANE)/6_final.gds

eco-ior_top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.def: $(ECO_TOP_FROZEN)/6_final.odb
	@mkdir -p $(ECO_TOP)
	cp $(ECO_TOP_FROZEN)/6_final.def $@
	ln -sfn $(ECO_ROOT)/$(ECO_TOP_FROZEN)/6_final.odb $(ECO_TOP)/6_final.odb

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_LANE)/abstract/ior_lane.lef
	rm -f $@
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=ior_top NUM_CORES=$(NUM_CORES) \
	  STAGE_DIR=$(ECO_ROOT)/$(ECO_TOP) ADDITIONAL_GDS="$(ECO_TOP_GDS)" \
	  -o $(ECO_ROOT)/$(ECO_TOP)/6_final.odb $(ECO_ROOT)/$@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The patched testbench on the patched RTL, for CI
eco-bench: eco-src
	signoff run signoff/ior_lane_eco.toml -j $(NUM_CORES) --only lock,design,bench \
	  --out $(BUILD)/signoff/ior_lane_eco.bench

eco-signoff: eco
	signoff run signoff/ior_lane_eco.toml -j $(NUM_CORES) --out $(BUILD)/signoff/ior_lane_eco
	signoff run signoff/ior_top_eco.toml -j $(NUM_CORES) --out $(BUILD)/signoff/ior_top_eco

# ------------------------------------------------------------------------------
# The project's own checks on the edited layout
# ------------------------------------------------------------------------------

# The partition's final netlist, parasitics and database come from the ECO,
# the top's from the frozen build. Results go to build/eco/checks.
ECO_CHECK_VARS := TIMING_DIR=$(ECO_ROOT)/$(ECO_DIR)/checks/timing \
                  TIMING_LANE_NETLIST=$(ECO_ROOT)/$(ECO_LANE)/6_final.v \
                  TIMING_LANE_SPEF_slow=$(ECO_ROOT)/$(ECO_LANE)/6_final_slow.spef \
                  TIMING_LANE_SPEF_fast=$(ECO_ROOT)/$(ECO_LANE)/6_final_fast.spef \
                  POWER_ROOT=$(ECO_DIR)/checks/power POWER_STAGE=6_final \
                  POWER_LANE_NETLIST=$(ECO_LANE)/6_final.v POWER_LANE_SPEF=$(ECO_LANE)/6_final_typ.spef \
                  UTIL_LANE_STAGE=3_3_place UTIL_TOP_STAGE=6_final \
                  SIM_DIR=$(ECO_DIR)/checks/sim SCAN_LANE_DB=$(ECO_LANE)/6_final.odb \
                  SCAN_TOP_DB=$(ECO_TOP_FROZEN)/6_final.odb
ECO_CHECKS     := flat-timing gray-spread clock-skew utilization idle-power scan-shift

.PHONY: eco-checks eco-xcheck eco-views

eco-checks: eco
	@mkdir -p $(ECO_DIR)/checks
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check > $(ECO_DIR)/checks/$$check.log 2>&1 \
	    || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -n 1 $(ECO_DIR)/checks/$$check.log)"; \
	done; \
	$(MAKE) --no-print-directory eco-xcheck > $(ECO_DIR)/checks/xcheck.log 2>&1 || failed="$$failed xcheck"; \
	echo "xcheck: $$(tail -n 1 $(ECO_DIR)/checks/xcheck.log)"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi

# The four-state reset simulation of the patched RTL
eco-xcheck:
	python3 tests/xcheck/xcheck.py --out $(ECO_DIR)/checks/sim/xcheck --patch eco/restart_repeat_rtl.patch

# Hand-off views and reports read a stage folder for each level. Links give
# them the edited partition and the top's frozen database with its new stream.
ECO_VIEWS_FROM := $(ECO_DIR)/views_from
ECO_LANE_FILES := 6_final.odb 6_final.v 6_final.def 6_final.gds 6_final_slow.spef 6_final_fast.spef \
                  6_final_typ.spef
ECO_TOP_FILES  := 6_final.odb 6_final.v 6_final.def 6_final_slow.spef 6_final_fast.spef \
                  6_final_typ.spef

eco-views: eco
	rm -rf $(ECO_VIEWS_FROM)
	mkdir -p $(ECO_VIEWS_FROM)/flow/ior_lane/stages $(ECO_VIEWS_FROM)/flow/ior_top/stages
	for file in $(ECO_LANE_FILES); do \
	  ln -s $(ECO_ROOT)/$(ECO_LANE)/$$file $(ECO_VIEWS_FROM)/flow/ior_lane/stages/$$file; \
	done
	for file in $(ECO_TOP_FILES); do \
	  ln -s $(ECO_ROOT)/$(ECO_TOP_FROZEN)/$$file $(ECO_VIEWS_FROM)/flow/ior_top/stages/$$file; \
	done
	ln -s $(ECO_ROOT)/$(ECO_TOP)/6_final.gds $(ECO_VIEWS_FROM)/flow/ior_top/stages/6_final.gds
	$(MAKE) --no-print-directory VIEWS_FROM=$(ECO_VIEWS_FROM) VIEWS_OUT=$(ECO_DIR)/views \
	  BOUNDARY_DIR=$(ECO_DIR)/views/boundary views
	$(MAKE) --no-print-directory VIEWS_FROM=$(ECO_VIEWS_FROM) VIEWS_OUT=$(ECO_DIR)/views \
	  REPORTS_DIR=$(ECO_DIR)/reports REPORTS_VCD_DIR=$(ECO_DIR)/checks/power/6_final reports

# Layout pictures of the run records
.PHONY: eco-images
eco-images: eco
	$(ECO_LEVEL) STAGE_DIR=$(ECO_ROOT)/$(ECO_LANE) IMAGE_STAGE=6_final -o $(ECO_ROOT)/$(ECO_LANE)/6_final.odb \
	  image RUN=lane_repeat
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=ior_top NUM_CORES=$(NUM_CORES) top-image RUN=top_repeat

# ==============================================================================
# views.mk             Hand-off views, their read-back and reports
# ==============================================================================

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_FROM    ?= $(BUILD)
VIEWS_OUT     := $(BUILD)/views
VIEWS_THREADS ?= 3
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_STA      = sta -threads $(VIEWS_THREADS) -no_init -no_splash -exit

VIEWS_LEVELS  := ior_lane ior_top
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift

.PHONY: views views-check views-check-bad boundary-timing reports

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The final stage of each level, never rebuilt here
views_stage = $(VIEWS_FROM)/flow/$(1)/stages/6_final

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_CELL_LEF := $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef

VIEWS_SRAMS_ior_lane := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_SRAMS_ior_top  := RM_IHPSG13_1P_256x64_c2_bm_bist

VIEWS_SUFFIX_CELL_slow := slow_1p08V_125C
VIEWS_SUFFIX_CELL_typ  := typ_1p20V_25C
VIEWS_SUFFIX_CELL_fast := fast_1p32V_m40C
VIEWS_SUFFIX_SRAM_slow := slow_1p08V_125C
VIEWS_SUFFIX_SRAM_typ  := typ_1p20V_25C
VIEWS_SUFFIX_SRAM_fast := fast_1p32V_m55C

# Libraries of a level at a corner. The top reads the partition's model
# from the partition's own views.
views_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(VIEWS_SUFFIX_CELL_$(2)).lib \
  $(foreach sram,$(VIEWS_SRAMS_$(1)),$(VIEWS_SRAM_DIR)/lib/$(sram)_$(VIEWS_SUFFIX_SRAM_$(2)).lib) \
  $(if $(filter ior_top,$(1)),$(VIEWS_OUT)/ior_lane/ior_lane_$(2).lib)

views_lefs = $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEF) \
  $(foreach sram,$(VIEWS_SRAMS_$(1)),$(VIEWS_SRAM_DIR)/lef/$(sram).lef) \
  $(if $(filter ior_top,$(1)),$(VIEWS_OUT)/ior_lane/ior_lane.lef)

# The top's boundary SDC comes from a flat session of both levels' netlists,
# with the cell and SRAM libraries of both
views_flat_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(VIEWS_SUFFIX_CELL_$(1)).lib \
  $(foreach sram,$(VIEWS_SRAMS_ior_lane) $(VIEWS_SRAMS_ior_top),$(VIEWS_SRAM_DIR)/lib/$(sram)_$(VIEWS_SUFFIX_SRAM_$(1)).lib)

$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_SDC_FLAT_$(corner) := \
  VIEW_LIBS="$(call views_flat_libs,$(corner))" VIEW_NETLIST=$(call views_stage,ior_top).v \
  VIEW_LANE_NETLIST=$(call views_stage,ior_lane).v VIEW_LANE_SPEF=$(call views_stage,ior_lane)_$(corner).spef \
  $(VIEWS_STA)))

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------

# One session for each corner's model, with the slow session writing the
# abstract and netlists, and one for each corner and mode's boundary SDC.
# The model's SDC leaves out the driving cell, which write_timing_model would
# add to every arc of a clock port.
define views_level
$(VIEWS_OUT)/$(1)/logs/$(1).func.model.sdc: $(VIEWS_ROOT)/constraints/$(1).func.sdc
	@mkdir -p $$(dir $$@)
	sed '/^ *set_driving_cell/d' $$< > $$@
	! grep -q set_driving_cell $$@

$(VIEWS_OUT)/$(1)/$(1).gds: $(call views_stage,$(1)).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/$(1).%.spef: $(call views_stage,$(1))_%.spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(foreach corner,$(VIEWS_CORNERS),
$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib: $(call views_stage,$(1)).odb $(call views_stage,$(1))_$(corner).spef \
    $(VIEWS_OUT)/$(1)/logs/$(1).func.model.sdc $(VIEWS_ROOT)/scripts/views_write.tcl \
    $(if $(filter ior_top,$(1)),$(VIEWS_OUT)/ior_lane/ior_lane_$(corner).lib)
	VIEW_TASK=model VIEW_LEVEL=$(1) VIEW_CORNER=$(corner) VIEW_DIR=$(VIEWS_OUT)/$(1) \
	  VIEW_LOGS=$(VIEWS_OUT)/$(1)/logs VIEW_DB=$(call views_stage,$(1)).odb \
	  VIEW_SPEF=$(call views_stage,$(1))_$(corner).spef VIEW_SDC=$(VIEWS_OUT)/$(1)/logs/$(1).func.model.sdc \
	  VIEW_LIBS="$(call views_libs,$(1),$(corner))" \
	  $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_write.tcl > $(VIEWS_OUT)/$(1)/logs/model_$(corner).log 2>&1 || \
	  { tail -n 20 $(VIEWS_OUT)/$(1)/logs/model_$(corner).log; rm -f $$@; exit 1; }
	test -s $$@
$(foreach mode,$(VIEWS_MODES),
$(VIEWS_OUT)/$(1)/$(1).$(mode).$(corner).sdc: $(call views_stage,$(1)).odb $(call views_stage,$(1))_$(corner).spef \
    $(VIEWS_ROOT)/constraints/$(1).$(mode).sdc $(VIEWS_ROOT)/scripts/views_write.tcl
	@mkdir -p $(VIEWS_OUT)/$(1)/logs
	VIEW_TASK=sdc VIEW_MODE=$(mode) VIEW_LEVEL=$(1) VIEW_CORNER=$(corner) VIEW_DIR=$(VIEWS_OUT)/$(1) \
	  VIEW_LOGS=$(VIEWS_OUT)/$(1)/logs VIEW_DB=$(call views_stage,$(1)).odb \
	  VIEW_SPEF=$(call views_stage,$(1))_$(corner).spef VIEW_SDC=$(VIEWS_ROOT)/constraints/$(1).$(mode).sdc \
	  $(if $(filter ior_top,$(1)),$(VIEWS_SDC_FLAT_$(corner)),VIEW_LIBS="$(call views_libs,$(1),$(corner))" $(VIEWS_OPENROAD)) \
	  $(VIEWS_ROOT)/scripts/views_write.tcl > $(VIEWS_OUT)/$(1)/logs/sdc_$(mode)_$(corner).log 2>&1 || \
	  { tail -n 20 $(VIEWS_OUT)/$(1)/logs/sdc_$(mode)_$(corner).log; rm -f $$@; exit 1; }
	test -s $$@
))

$(VIEWS_OUT)/$(1)/$(1).lef $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1).pg.v: $(VIEWS_OUT)/$(1)/$(1)_slow.lib
	test -s $$@

VIEWS_FILES_$(1) := $(addprefix $(VIEWS_OUT)/$(1)/$(1),.gds .lef .v .pg.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib .$(corner).spef $(foreach mode,$(VIEWS_MODES),.$(mode).$(corner).sdc)))
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# Each view is read by the tool that uses it: abstract and models in
# OpenROAD, the netlist with each corner's SPEF and each mode's SDC in
# OpenSTA, the netlist with supply pins in OpenROAD and the layout in
# KLayout. VIEWS_CHECK_DIR reads another folder of views, such as a damaged
# copy.
VIEWS_CHECK_DIR ?= $(VIEWS_OUT)

views_check_level = \
  dir=$(VIEWS_CHECK_DIR)/$(1); log=$$dir/logs; mkdir -p $$log; status=0; \
  VIEW_LEVEL=$(1) VIEW_DIR=$$dir VIEW_LEF=$$dir/$(1).lef VIEW_DEF=$(call views_stage,$(1)).def \
    TECH_LEF=$(VIEWS_TECH_LEF) VIEW_CORNERS="$(VIEWS_CORNERS)" \
    $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_check.tcl > $$log/check_lef_lib.log 2>&1 || status=1; \
  grep -E "^(PASS|FAIL)" $$log/check_lef_lib.log || { echo "FAIL no verdict in $$log/check_lef_lib.log"; status=1; }; \
  VIEW_LEVEL=$(1) VIEW_NETLIST=$$dir/$(1).pg.v VIEW_LEFS="$(call views_lefs,$(1))" \
    $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_pg_check.tcl > $$log/check_pg.log 2>&1 || status=1; \
  grep -E "^(PASS|FAIL)" $$log/check_pg.log || { echo "FAIL no verdict in $$log/check_pg.log"; status=1; }; \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES), \
  VIEW_LEVEL=$(1) VIEW_DIR=$$dir VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_LIBS="$(call views_libs,$(1),$(corner))" \
    $(VIEWS_STA) $(VIEWS_ROOT)/scripts/views_netlist_check.tcl > $$log/check_netlist_$(corner)_$(mode).log 2>&1 || status=1; \
  grep -E "^(SDC|PASS|FAIL)" $$log/check_netlist_$(corner)_$(mode).log || \
    { echo "FAIL no verdict in $$log/check_netlist_$(corner)_$(mode).log"; status=1; };)) \
  $(PYTHON_EXE) $(VIEWS_ROOT)/scripts/views_gds_check.py $$dir/$(1).gds $(1) $(call views_stage,$(1)).def \
    $(if $(filter ior_top,$(1)),ior_lane) > $$log/check_gds.log 2>&1 || status=1; \
  grep -E "^(PASS|FAIL)" $$log/check_gds.log || { echo "FAIL no verdict in $$log/check_gds.log"; status=1; }; \
  test $$status = 0

views-check: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_FILES_$(level)))
	@status=0; \
	for level in $(VIEWS_LEVELS); do echo "--- $$level"; \
	  $(MAKE) --no-print-directory views-check-$$level || status=1; done; \
	exit $$status

.PHONY: $(addprefix views-check-,$(VIEWS_LEVELS))
$(addprefix views-check-,$(VIEWS_LEVELS)): views-check-%:
	@$(call views_check_level,$*)

# A copy of the partition's views with one fault in each kind of file must
# fail every read-back, each on its own fault.
VIEWS_BAD := $(BUILD)/views_bad

views-check-bad: $(VIEWS_FILES_ior_lane)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	bash $(VIEWS_ROOT)/tests/cases/views_damage.sh $(VIEWS_OUT)/ior_lane $(VIEWS_BAD)/ior_lane ior_lane
	@if $(MAKE) --no-print-directory VIEWS_CHECK_DIR=$(VIEWS_BAD) views-check-ior_lane > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "the read-back passed damaged views"; exit 1; fi; \
	status=0; \
	for expect in "check_lef_lib.log:^FAIL abstract outline" "check_lef_lib.log:^FAIL .*_fast.lib and .* differ" \
	              "check_pg.log:^FAIL .*supply pins off VDD and VSS" \
	              "check_netlist_slow_func.log:^FAIL .*drivers with loads lack parasitics" \
	              "check_netlist_typ_func.log:^FAIL SDC func: .*not found" \
	              "check_gds.log:^FAIL .*ior_lane.gds"; do \
	  file=$(VIEWS_BAD)/ior_lane/logs/$${expect%%:*}; pattern=$${expect#*:}; \
	  if grep -Eq "$$pattern" $$file; then echo "failed as planted: $$(grep -E "$$pattern" $$file | head -n 1)"; \
	  else echo "did not fail on its fault: $$file ($$pattern)"; status=1; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Top boundary on its own model against flat timing
# ------------------------------------------------------------------------------

BOUNDARY_DIR := $(BUILD)/views/boundary

# Three sessions run at once, on one thread each
boundary_session = rm -rf $(3) && mkdir -p $(3) && \
  FLAT_CORNER=$(1) FLAT_MODE=func FLAT_REPORTS=$(3) FLAT_LIBS="$(TIMING_LIBS_$(1))" \
  FLAT_TOP_NETLIST=$(call views_stage,ior_top).v FLAT_LANE_NETLIST=$(call views_stage,ior_lane).v \
  FLAT_TOP_SPEF=$(call views_stage,ior_top)_$(1).spef FLAT_LANE_SPEF=$(call views_stage,ior_lane)_$(1).spef \
  FLAT_SDC=$(VIEWS_ROOT)/constraints/ior_top.func.sdc \
  BOUNDARY_MODEL=$(2) BOUNDARY_LIB=$(VIEWS_OUT)/ior_top/ior_top_$(1).lib \
  BOUNDARY_NETLIST=$(VIEWS_OUT)/ior_top/ior_top.v BOUNDARY_SDC=$(VIEWS_OUT)/ior_top/ior_top.func.$(1).sdc \
  sta -threads 1 -no_init -no_splash -exit $(VIEWS_ROOT)/scripts/boundary_timing.tcl > $(3)/session.log 2>&1; \
  echo $$? > $(3)/exit_code

boundary-timing: $(VIEWS_FILES_ior_top)
	@( $(call boundary_session,slow,1,$(BOUNDARY_DIR)/model_slow) ) & \
	( $(call boundary_session,fast,1,$(BOUNDARY_DIR)/model_fast) ) & \
	( $(call boundary_session,slow,0,$(BOUNDARY_DIR)/flat_slow) ) & wait
	@$(call boundary_session,fast,0,$(BOUNDARY_DIR)/flat_fast)
	@status=0; for folder in model_slow model_fast flat_slow flat_fast; do \
	  if [ "$$(cat $(BOUNDARY_DIR)/$$folder/exit_code)" != 0 ]; then \
	    echo "--- $$folder failed"; grep -v "^Warning" $(BOUNDARY_DIR)/$$folder/session.log | tail -n 10; status=1; fi; \
	done; test $$status = 0
	$(PYTHON_EXE) $(VIEWS_ROOT)/scripts/boundary_compare.py $(BOUNDARY_DIR) | tee $(BOUNDARY_DIR)/compare.txt; \
	  exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Hand-off reports
# ------------------------------------------------------------------------------

# The Gray buses come from the analysis of make gray-spread, on the final
# netlists of VIEWS_FROM. The power breakdown reads the session of make
# idle-power and the VCDs that it wrote there.
REPORTS_DIR      := $(BUILD)/reports
REPORTS_VCD_DIR  ?= $(VIEWS_FROM)/checks/power/6_final
REPORTS_GRAY_ENV := FLAT_TOP_NETLIST=$(call views_stage,ior_top).v FLAT_LANE_NETLIST=$(call views_stage,ior_lane).v
REPORTS_POWER_ENV = POWER_LIBS="$(POWER_LIBS)" SDC_FILE=$(VIEWS_ROOT)/constraints/ior_top.func.sdc \
  TOP_NETLIST=$(call views_stage,ior_top).v LANE_NETLIST=$(call views_stage,ior_lane).v \
  TOP_SPEF=$(call views_stage,ior_top)_typ.spef LANE_SPEF=$(call views_stage,ior_lane)_typ.spef \
  VCD_SCOPE=power_tb/bench/dut IDLE_VCD=$(REPORTS_VCD_DIR)/idle.vcd LOAD_VCD=$(REPORTS_VCD_DIR)/workload.vcd

# Each report stands once its analysis has run in full. The limits' verdicts
# are printed in the reports, and the checks that judge them are make
# gray-spread and make idle-power.
reports:
	@mkdir -p $(REPORTS_DIR)
	@$(call timing_pair,gray_spread slow func $(REPORTS_DIR)/gray/slow,gray_spread fast func $(REPORTS_DIR)/gray/fast,,,$(REPORTS_GRAY_ENV) FLAT_TOP_SPEF=$(call views_stage,ior_top)_slow.spef FLAT_LANE_SPEF=$(call views_stage,ior_lane)_slow.spef,$(REPORTS_GRAY_ENV) FLAT_TOP_SPEF=$(call views_stage,ior_top)_fast.spef FLAT_LANE_SPEF=$(call views_stage,ior_lane)_fast.spef)
	@for corner in slow fast; do \
	  echo "gray_spread $$corner: exit $$(cat $(REPORTS_DIR)/gray/$$corner/exit_code), $$(tail -n 1 $(REPORTS_DIR)/gray/$$corner/session.log)"; done
	$(PYTHON_EXE) $(VIEWS_ROOT)/scripts/gray_report.py $(REPORTS_DIR)/gray $(REPORTS_DIR)/gray_spread.rpt
	$(REPORTS_POWER_ENV) POWER_REPORT=$(REPORTS_DIR)/idle_power.rpt \
	  $(VIEWS_STA) $(VIEWS_ROOT)/scripts/power_breakdown.tcl > $(REPORTS_DIR)/idle_power.log 2>&1 || \
	  { grep -v "^Warning" $(REPORTS_DIR)/idle_power.log | tail -n 20; exit 1; }
	@cat $(REPORTS_DIR)/idle_power.rpt
	@echo "reports: $(REPORTS_DIR)/gray_spread.rpt and $(REPORTS_DIR)/idle_power.rpt"

# A bit missing from one corner's list must stop the Gray report, and an idle
# dump whose cell pins find no value must stop the power breakdown
.PHONY: reports-bad
reports-bad:
	@test -s $(REPORTS_DIR)/gray/fast/gray_bits.rpt || { echo "run make reports first"; exit 1; }
	rm -rf $(REPORTS_DIR)/bad && mkdir -p $(REPORTS_DIR)/bad
	cp -r $(REPORTS_DIR)/gray/slow $(REPORTS_DIR)/gray/fast $(REPORTS_DIR)/bad/
	sed -E -i -f $(VIEWS_ROOT)/tests/cases/gray_bits_missing.sed $(REPORTS_DIR)/bad/fast/gray_bits.rpt
	! cmp -s $(REPORTS_DIR)/gray/fast/gray_bits.rpt $(REPORTS_DIR)/bad/fast/gray_bits.rpt
	@if $(PYTHON_EXE) $(VIEWS_ROOT)/scripts/gray_report.py $(REPORTS_DIR)/bad $(REPORTS_DIR)/bad/gray_spread.rpt \
	  > $(REPORTS_DIR)/bad/gray_report.log 2>&1; then echo "gray_report.py passed a missing bit"; exit 1; fi
	grep -E "^FAIL fast: 247 bits reported, 248 expected" $(REPORTS_DIR)/bad/gray_report.log
	bash $(VIEWS_ROOT)/tests/cases/idle_power_damage.sh $(REPORTS_VCD_DIR)/idle.vcd $(REPORTS_VCD_DIR)/workload.vcd \
	  $(REPORTS_DIR)/bad
	@if $(REPORTS_POWER_ENV) IDLE_VCD=$(REPORTS_DIR)/bad/idle_nets_only.vcd POWER_REPORT=$(REPORTS_DIR)/bad/idle_power.rpt \
	  $(VIEWS_STA) $(VIEWS_ROOT)/scripts/power_breakdown.tcl > $(REPORTS_DIR)/bad/power_breakdown.log 2>&1; then \
	  echo "power_breakdown.tcl passed an idle dump without cell pins"; exit 1; fi
	grep -E "^FAIL idle: .* under 95%" $(REPORTS_DIR)/bad/power_breakdown.log

# ------------------------------------------------------------------------------
# All views
# ------------------------------------------------------------------------------

views: views-check views-check-bad boundary-timing
	@echo "views: $(VIEWS_OUT)/ior_lane and $(VIEWS_OUT)/ior_top written and read back"

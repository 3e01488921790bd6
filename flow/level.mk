# ==============================================================================
# level.mk             Stage chain of one level, saved per stage
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk

include $(DESIGN_CONFIG)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export ROOT
export LEVEL
export NUM_CORES  ?= 4
export WORK_HOME  := $(ROOT)/build/flow/$(LEVEL)
export SYNTH_DIR  := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export STAGE_DIR  := $(WORK_HOME)/stages
export REPORT_DIR := $(WORK_HOME)/reports/stages
export SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS
export FILL_CELLS RCX_RULES

SCRIPTS := $(ROOT)/flow/scripts
OPENROAD = openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads the previous database and writes its own, so a change to one
# script reruns the chain from that stage on. A level's own script of the same
# name replaces the shared one.
stage_script = $(firstword $(wildcard $(ROOT)/flow/$(LEVEL)/$(1).tcl) $(SCRIPTS)/$(1).tcl)

define stage_rule
$(STAGE_DIR)/$(1).odb: $(2) $(call stage_script,$(3)) $(SCRIPTS)/load.tcl \
                       $(DESIGN_CONFIG) $(SDC_FILE)
	@mkdir -p $(STAGE_DIR) $(REPORT_DIR)
	STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$$@ \
	  $(OPENROAD) $(call stage_script,$(3)) 2>&1 | tee $(STAGE_DIR)/$(1).log
	$(SCRIPTS)/check_log.sh $(STAGE_DIR)/$(1).log
endef

# A level's own stages go between the routed repair rounds. ECO_INPUT feeds
# the first round and SHIFT_INPUT the shift rounds.
ECO_INPUT   ?= 5_4_extract
SHIFT_INPUT ?= 5_6_eco_slow
LAST_REPAIR ?= 5_8_eco_shift_fast
-include $(ROOT)/flow/$(LEVEL)/stages.mk

$(eval $(call stage_rule,2_1_floorplan,$(SYNTH_DIR)/1_2_yosys.v,floorplan))
$(eval $(call stage_rule,2_2_macros,$(STAGE_DIR)/2_1_floorplan.odb,macros))
$(eval $(call stage_rule,2_3_pins,$(STAGE_DIR)/2_2_macros.odb,pins))
$(eval $(call stage_rule,2_4_rows,$(STAGE_DIR)/2_3_pins.odb,rows))
$(eval $(call stage_rule,2_5_scan_swap,$(STAGE_DIR)/2_4_rows.odb,scan_swap))
$(eval $(call stage_rule,2_6_pdn,$(STAGE_DIR)/2_5_scan_swap.odb,pdn))
$(eval $(call stage_rule,3_1_global_place,$(STAGE_DIR)/2_6_pdn.odb,global_place))
$(eval $(call stage_rule,3_2_scan_chains,$(STAGE_DIR)/3_1_global_place.odb,scan_chains))
$(eval $(call stage_rule,3_3_place,$(STAGE_DIR)/3_2_scan_chains.odb,detail_place))

$(eval $(call stage_rule,4_1_cts,$(STAGE_DIR)/3_3_place.odb,cts))
$(eval $(call stage_rule,4_2_hold_fast,$(STAGE_DIR)/4_1_cts.odb,hold))
$(eval $(call stage_rule,4_3_hold_slow,$(STAGE_DIR)/4_2_hold_fast.odb,hold))

$(eval $(call stage_rule,4_4_shift_slow,$(STAGE_DIR)/4_3_hold_slow.odb,hold))

$(eval $(call stage_rule,5_1_global_route,$(STAGE_DIR)/4_4_shift_slow.odb,global_route))
$(eval $(call stage_rule,5_2_fill,$(STAGE_DIR)/5_1_global_route.odb,fill))
$(eval $(call stage_rule,5_3_route,$(STAGE_DIR)/5_2_fill.odb,detail_route))
$(eval $(call stage_rule,5_4_extract,$(STAGE_DIR)/5_3_route.odb,extract))
$(eval $(call stage_rule,5_5_eco_fast,$(STAGE_DIR)/$(ECO_INPUT).odb,eco))
$(eval $(call stage_rule,5_6_eco_slow,$(STAGE_DIR)/5_5_eco_fast.odb,eco))
$(eval $(call stage_rule,5_7_eco_shift_slow,$(STAGE_DIR)/$(SHIFT_INPUT).odb,eco))
$(eval $(call stage_rule,5_8_eco_shift_fast,$(STAGE_DIR)/5_7_eco_shift_slow.odb,eco))

# The final stage takes the last repair round that the level runs
$(eval $(call stage_rule,6_final,$(STAGE_DIR)/$(LAST_REPAIR).odb,final))

.PHONY: floorplan place cts global-route route final
floorplan: $(STAGE_DIR)/2_6_pdn.odb
place: $(STAGE_DIR)/3_3_place.odb
cts: $(STAGE_DIR)/4_4_shift_slow.odb
global-route: $(STAGE_DIR)/5_1_global_route.odb
route: $(STAGE_DIR)/5_3_route.odb
final: $(STAGE_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------------------------

# A level's config.mk may set its own. Metal2 and Metal3 carry the cells' pins,
# so global routing leaves more of them to the detailed router.
export GRT_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export ANTENNA_ITERATIONS    ?= 3

# Repair margins in percent of the kit's limits, and the port buffer
export REPAIR_SLEW_MARGIN ?= 20
export REPAIR_CAP_MARGIN  ?= 25
export PORT_BUFFER        ?= sg13g2_buf_4
export REPAIR_BUFFER      ?= sg13g2_buf_4

# Clock pin slew is held to 150 ps at the typical corner, which the repair
# rounds do not load. These are its equivalents at the slow and fast corners.
export CLOCK_LEAF_BUFFER  ?= sg13g2_buf_8
export CLOCK_SLEW_SLOW    ?= 0.20
export CLOCK_SLEW_FAST    ?= 0.11

# Wire capacitance at the slow and fast corners against the kit's nominal
# extraction rules (RCX_RULES), as the spread of the kit's other rule sets
export RC_SCALE_SLOW ?= 1.12
export RC_SCALE_FAST ?= 0.88
export RC_SCALE_TYP  ?= 1.00

# ------------------------------------------------------------------------------
# Layout stream
# ------------------------------------------------------------------------------

# The technology file finds its LEFs relative to the DEF, so it is written
# beside it. From another folder the stream loses its vias with warnings only.
LYT := $(STAGE_DIR)/klayout.lyt

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(LYT) --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(STAGE_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*.map)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(STAGE_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(LYT) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STAGE_DIR)/6_final_gds.log
	$(SCRIPTS)/check_gds.sh $(STAGE_DIR)/6_final_gds.log

# ------------------------------------------------------------------------------
# Abstract for the level above
# ------------------------------------------------------------------------------

# Views come from the routed database, each corner with its own extraction.
# ABSTRACT_STAGE=4_4_shift_slow gives placed views with estimated wires, so
# that the top can be placed while the partition routes.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_DIR   ?= $(WORK_HOME)/abstract

.PHONY: abstract
abstract: $(ABSTRACT_DIR)/$(DESIGN_NAME).lef

$(ABSTRACT_DIR)/$(DESIGN_NAME).lef: $(STAGE_DIR)/$(ABSTRACT_STAGE).odb $(SCRIPTS)/abstract.tcl $(SDC_FILE)
	@mkdir -p $(dir $@)
	for corner in fast typ slow; do \
	  VIEW_CORNER=$$corner STAGE=abstract STAGE_IN=$< STAGE_OUT=$@ \
	    $(OPENROAD) $(SCRIPTS)/abstract.tcl 2>&1 | tee $(ABSTRACT_DIR)/$$corner.log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK = $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

.PHONY: check check-bad
check: $(STAGE_DIR)/3_3_place.odb
	CHECK_DB=$< $(CHECK) 2>&1 | tee $(REPORT_DIR)/check_floorplan.log

# The damaged copy must fail, and on each of its planted faults
BAD_CASE := $(ROOT)/tests/cases/floorplan_damage.tcl
BAD_DB   := $(WORK_HOME)/bad/3_3_place.odb

check-bad: $(STAGE_DIR)/3_3_place.odb $(BAD_CASE)
	@mkdir -p $(dir $(BAD_DB))
	STAGE_IN=$< STAGE_OUT=$(BAD_DB) $(OPENROAD) $(BAD_CASE) 2>&1 | tee $(WORK_HOME)/bad/damage.log
	if CHECK_DB=$(BAD_DB) $(CHECK) > $(WORK_HOME)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a damaged database"; exit 1; fi
	grep -q "FAIL macro_orientation" $(WORK_HOME)/bad/check.log
	grep -q "FAIL pin_side" $(WORK_HOME)/bad/check.log
	grep -q "FAIL routing_layers" $(WORK_HOME)/bad/check.log
	grep -q "FAIL scan_chain" $(WORK_HOME)/bad/check.log
	grep -q "FAIL clock_gates" $(WORK_HOME)/bad/check.log
	@echo "check_floorplan failed the damaged database as it should"

# The flow's own checks, each on a planted fault
FLOW_CASE := $(ROOT)/tests/cases/flow_faults.tcl

.PHONY: check-flow-bad
check-flow-bad: $(STAGE_DIR)/3_3_place.odb $(FLOW_CASE)
	@mkdir -p $(WORK_HOME)/bad
	STAGE=flow_faults STAGE_IN=$< $(OPENROAD) $(FLOW_CASE) > $(WORK_HOME)/bad/flow_faults.log 2>&1
	grep -q "flow checks caught 3 of 3 faults" $(WORK_HOME)/bad/flow_faults.log
	if $(SCRIPTS)/check_log.sh $(WORK_HOME)/bad/flow_faults.log > /dev/null; then \
	  echo "check_log.sh passed a constraint that matches nothing"; exit 1; fi
	@echo "the flow's checks stopped every planted fault"

# ------------------------------------------------------------------------------
# Any script on any database of this level
# ------------------------------------------------------------------------------

.PHONY: run
run:
	@mkdir -p $(REPORT_DIR)
	STAGE=run STAGE_IN=$(DB) $(OPENROAD) $(SCRIPT)

# ------------------------------------------------------------------------------
# Timing per clock and layout picture
# ------------------------------------------------------------------------------

# One corner a session, as sign-off times it. STAGES adds later stages, such
# as 4_4_shift_slow 5_1_global_route 6_final.
.PHONY: report image
report: $(STAGE_DIR)/3_3_place.odb
	for stage in 3_1_global_place 3_3_place $(STAGES); do \
	  for corner in slow fast; do \
	    CORNER=$$corner STAGE=report STAGE_IN=$(STAGE_DIR)/$$stage.odb \
	      $(OPENROAD) $(SCRIPTS)/report_timing.tcl 2>&1 | tee $(REPORT_DIR)/$${stage}_$$corner.log || exit 1; \
	  done; \
	done

# The picture goes into the run records, named after the run. IMAGE_STAGE
# picks a later stage, such as 6_final.
IMAGE_STAGE ?= 3_3_place

image: $(STAGE_DIR)/$(IMAGE_STAGE).odb
	test -n "$(RUN)"
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< IMAGE=$(ROOT)/runs/$(RUN)_$(LEVEL).png \
	  $(OPENROAD) $(SCRIPTS)/layout_image.tcl

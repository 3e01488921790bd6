# ==============================================================================
# flow.mk              Synthesis, placement and floorplan checks
# ==============================================================================

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_LEVELS := ior_lane ior_top
NUM_CORES   ?= 4

export NUM_CORES

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------

# The project's stages start from the netlist. ORFS's own 1_synth.odb is not
# built, since the top's would need the partition's abstract first. ORFS does
# not track the level's own settings or the synthesis script, so a change to
# them restarts synthesis.
.PHONY: $(addprefix synth-,$(FLOW_LEVELS))
$(addprefix synth-,$(FLOW_LEVELS)): synth-%:
	@rtlil=$(FLOW_ROOT)/build/flow/$*/results/ihp-sg13g2/$*/base/1_1_yosys_canonicalize.rtlil; \
	settings="$(wildcard $(FLOW_ROOT)/flow/$*/config.mk $(FLOW_ROOT)/flow/$*/canonicalize.tcl $(FLOW_ROOT)/flow/scripts/synth.tcl)"; \
	if [ -f $$rtlil ] && [ -n "$$(find $$settings -newer $$rtlil)" ]; then rm $$rtlil; fi
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$*/config.mk \
	  WORK_HOME=$(FLOW_ROOT)/build/flow/$* \
	  NUM_CORES=$(NUM_CORES) \
	  $(FLOW_ROOT)/build/flow/$*/results/ihp-sg13g2/$*/base/1_2_yosys.v

# ------------------------------------------------------------------------------
# Project stages
# ------------------------------------------------------------------------------

.PHONY: $(addprefix floorplan-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS))
$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: synth-%
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=$* floorplan

$(addprefix place-,$(FLOW_LEVELS)): place-%: synth-%
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=$* place

# Clock trees and hold repair, outside CI
.PHONY: $(addprefix cts-,$(FLOW_LEVELS))
$(addprefix cts-,$(FLOW_LEVELS)): cts-%: place-%
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=$* cts

# Routing to the layout stream, outside CI
.PHONY: $(addprefix route-,$(FLOW_LEVELS))
$(addprefix route-,$(FLOW_LEVELS)): route-%: cts-%
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=$* final

.PHONY: abstract-ior_lane tree-abstract-ior_lane
abstract-ior_lane: route-ior_lane
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=ior_lane abstract

# The top is built against the partition's views after its routed slow
# round, which sets the partition's clock tree. The later rounds add hold
# buffers and resize for setup, and sign-off reads the final views.
tree-abstract-ior_lane: cts-ior_lane
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=ior_lane ABSTRACT_STAGE=5_6_eco_slow \
	  ABSTRACT_DIR=$(FLOW_ROOT)/build/flow/ior_lane/abstract_tree abstract

place-ior_top floorplan-ior_top: tree-abstract-ior_lane
route-ior_top: abstract-ior_lane

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: $(addprefix check-floorplan-,$(FLOW_LEVELS)) check-floorplan-bad check-flow-bad
$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%: place-%
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=$* check

# A placed lane with its elastic buffer turned, one pin on the wrong edge,
# another on TopMetal2, a chain cut and a clock gate's test enable tied low
# must fail the check.
check-floorplan-bad: place-ior_lane
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=ior_lane check-bad

# A missing clock, overlapping macros, an open supply pin and a constraint
# that matches nothing must each stop the flow.
check-flow-bad: place-ior_lane
	$(MAKE) -f $(FLOW_ROOT)/flow/level.mk LEVEL=ior_lane check-flow-bad

.PHONY: $(addprefix early-,$(FLOW_LEVELS))
early-ior_lane: place-ior_lane
	cd $(FLOW_ROOT) && signoff run -j $(NUM_CORES) signoff/ior_lane.toml \
	  --early build/flow/ior_lane/stages/3_3_place.odb \
	  --out build/flow/signoff_early_ior_lane

early-ior_top: synth-ior_top
	cd $(FLOW_ROOT) && signoff run -j $(NUM_CORES) signoff/ior_top.toml \
	  --early build/flow/ior_top/results/ihp-sg13g2/ior_top/base/1_2_yosys.v \
	  --out build/flow/signoff_early_ior_top

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: early check-floorplan ci-flow
early: early-ior_lane early-ior_top
check-floorplan: check-floorplan-ior_lane check-floorplan-bad check-flow-bad
ci-flow: place-ior_lane check-floorplan early

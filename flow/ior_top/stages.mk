# ==============================================================================
# stages.mk            Top reports and layout pictures
# ==============================================================================

# Core sinks across the hierarchy and the ready crossings, one corner a
# session, for each stage in TOP_STAGES. PARASITICS=placement times a routed
# stage as placed.
TOP_STAGES ?= 4_4_shift_slow
PARASITICS ?=

.PHONY: top-report top-image
top-report:
	@mkdir -p $(REPORT_DIR)
	for stage in $(TOP_STAGES); do \
	  for corner in slow fast; do \
	    CORNER=$$corner STAGE=top_report PARASITICS=$(PARASITICS) STAGE_IN=$(STAGE_DIR)/$$stage.odb \
	      $(OPENROAD) $(ROOT)/flow/ior_top/top_report.tcl 2>&1 | tee $(REPORT_DIR)/$${stage}_$${corner}_top.log || exit 1; \
	  done; \
	done

# A picture of any stage for the run records
IMAGE_STAGE ?= 6_final

top-image:
	test -n "$(RUN)"
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(STAGE_DIR)/$(IMAGE_STAGE).odb IMAGE=$(ROOT)/runs/$(RUN)_$(LEVEL).png \
	  $(OPENROAD) $(SCRIPTS)/layout_image.tcl

# ------------------------------------------------------------------------------
# Partition pins in the routed rounds
# ------------------------------------------------------------------------------

# The first routed round gives each partition's core_clk pin a driver of its
# own, and the slow round puts a delay chain in front of that driver until
# the pin meets the latest one (eco.tcl). A func round at the fast corner
# repairs hold after the slow round's edits.
export PIN_DRIVER_BUF ?= sg13g2_buf_16
export PIN_CHAIN_BUF  ?= sg13g2_buf_8
$(eval $(call stage_rule,5_9_eco_fast,$(STAGE_DIR)/5_8_eco_shift_fast.odb,eco))

# ------------------------------------------------------------------------------
# Last routed ECO
# ------------------------------------------------------------------------------

# Routed slew and load misses at the slow corner, setup by resizing, and hold
# delay at the side port registers for the hierarchy's later mean arrival
# (eco_last.tcl and eco_last_edits.tcl). The merge compare's path from a
# partition's head_floor_valid to head_pop ended the slow routed round at
# -0.084 ns with the partition of the frozen RTL, which the resizing takes up.
export ECO_SETUP_MARGIN    ?= 0.10
export ECO_PORT_HOLD_SLACK ?= 0.20
export ECO_PORT_HOLD_CELL  ?= sg13g2_dlygate4sd1_1
$(eval $(call stage_rule,5_10_eco_last,$(STAGE_DIR)/5_9_eco_fast.odb,eco_last))

# ------------------------------------------------------------------------------
# Partition's final views
# ------------------------------------------------------------------------------

# The stages up to here read the partition's tree view. From here on they read
# its final views, which sign-off reads too.
FINAL_STAGES := 5_11_ring_delay 5_12_eco_shift_slow 5_13_eco_shift_fast 5_14_eco_fast 5_15_eco_last 6_final
$(foreach stage,$(FINAL_STAGES),$(STAGE_DIR)/$(stage).odb): \
  LANE_DIR := $(PROJECT_ROOT)/build/flow/ior_lane/abstract

# The partition's ring delay, the same cells, ahead of the top's own ring
# sinks (ring_delay.tcl)
export RING_CLOCK_MUX  = u_ring_clock_mux.u_mux
export RING_DELAY_BUF  = sg13g2_buf_4
export LANE_NETLIST    = $(PROJECT_ROOT)/build/flow/ior_lane/stages/6_final.v
$(eval $(call stage_rule,5_11_ring_delay,$(STAGE_DIR)/5_10_eco_last.odb,ring_delay))

# Hold against the final views. With the chains in, the partitions' ring
# outputs reach the top station's frame registers 0.29 ns inside hold in shift
# mode at the slow corner, and 0.04 ns at the fast corner in func mode; the
# ring reset synchronizer's release misses by 0.19 ns in shift mode (slow).
$(eval $(call stage_rule,5_12_eco_shift_slow,$(STAGE_DIR)/5_11_ring_delay.odb,eco))
$(eval $(call stage_rule,5_13_eco_shift_fast,$(STAGE_DIR)/5_12_eco_shift_slow.odb,eco))
$(eval $(call stage_rule,5_14_eco_fast,$(STAGE_DIR)/5_13_eco_shift_fast.odb,eco))

# The last ECO again on the final views, since the rounds above repair hold
# only. In run top_mend the merge's head_pop[3], fed from a partition's
# head_floor_idle through the merge's fanout buffers, missed setup by
# 0.060 ns after 5_11_ring_delay on the partition's final views.
$(eval $(call stage_rule,5_15_eco_last,$(STAGE_DIR)/5_14_eco_fast.odb,eco_last))
LAST_REPAIR := 5_15_eco_last

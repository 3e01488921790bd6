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
LAST_REPAIR := 5_10_eco_last
$(eval $(call stage_rule,5_10_eco_last,$(STAGE_DIR)/5_9_eco_fast.odb,eco_last))

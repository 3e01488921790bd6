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

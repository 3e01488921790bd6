# ==============================================================================
# drc.mk               Hierarchical DRC of the top's layout
# ==============================================================================

# signoff runs each of the kit's DRC decks flat on one thread, and on the
# top's full layout it stops two of them at its time-out. Until it can judge
# the top, the kit's own runner stands in: the same rule tables, run
# hierarchically (deep mode) and split over DRC_PARTS processes. This is not
# sign-off; the top's drc item stays open.

DRC_ROOT   := $(BUILD)/checks/drc
DRC_PARTS  ?= 8
DRC_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_GDS    ?= $(BUILD)/flow/ior_top/stages/6_final.gds
DRC_TOP    ?= ior_top

.PHONY: drc-deep check-drc-bad

# The kit's runner can end without a report when it fails, so a missing
# report database fails too (drc_count.py).
drc-deep:
	test -f $(DRC_GDS)
	rm -rf $(DRC_ROOT)/$(DRC_TOP) && mkdir -p $(DRC_ROOT)/$(DRC_TOP)
	$(PYTHON_EXE) $(DRC_KIT)/run_drc.py --path=$(abspath $(DRC_GDS)) --topcell=$(DRC_TOP) \
	  --run_mode=deep --mp=$(DRC_PARTS) --run_dir=$(abspath $(DRC_ROOT)/$(DRC_TOP)) \
	  > $(DRC_ROOT)/$(DRC_TOP).log 2>&1; echo $$? > $(DRC_ROOT)/$(DRC_TOP).rc
	$(PYTHON_EXE) scripts/drc_count.py $(DRC_ROOT)/$(DRC_TOP) | tee $(DRC_ROOT)/$(DRC_TOP).count; \
	  test $${PIPESTATUS[0]} -eq 0
	@if [ "$$(cat $(DRC_ROOT)/$(DRC_TOP).rc)" != 0 ]; then \
	  echo "FAIL drc: the kit's runner ended with $$(cat $(DRC_ROOT)/$(DRC_TOP).rc) and no violation counted"; exit 1; fi

# A Metal1 spacing fault must fail, and so must an empty folder.
check-drc-bad:
	@mkdir -p $(DRC_ROOT)/bad
	$(PYTHON_EXE) tests/cases/drc_bad_layout.py $(DRC_ROOT)/bad/drc_bad.gds
	if $(MAKE) --no-print-directory DRC_GDS=$(DRC_ROOT)/bad/drc_bad.gds DRC_TOP=drc_bad DRC_PARTS=1 drc-deep; then \
	  echo "drc-deep passed a Metal1 spacing fault"; exit 1; fi
	grep -q ": M1.b " $(DRC_ROOT)/drc_bad.count
	rm -rf $(DRC_ROOT)/bad/empty && mkdir -p $(DRC_ROOT)/bad/empty
	if $(PYTHON_EXE) scripts/drc_count.py $(DRC_ROOT)/bad/empty; then \
	  echo "drc_count.py passed an empty folder"; exit 1; fi
	@echo "check-drc-bad: both faults failed"

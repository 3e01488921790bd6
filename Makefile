# ----------------------------------------------------------------------------
# Makefile : Gamelan-IOR build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
LEVELS     := ior_lane ior_top
export TMPDIR ?= /tmp

.PHONY: test lock bench mutants early check-floorplan model unit signoff clean
NUM_CORES  ?= 4

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------
test: lock bench eco-bench mutants unit place-ior_lane early check-floorplan

lock:
	signoff lock

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --only mutants --out $(BUILD)/signoff/$$level.mutants || exit 1; \
	done

include flow/flow.mk
-include model/model.mk
-include tests/unit/unit.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/sim.mk
-include scripts/views.mk
-include eco/eco.mk

# ----------------------------------------------------------------------------
# Sign-off of every level, outside CI
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS and the restart repeat ECO is made on it
# (eco/eco.mk). Each check then runs on the edited design even when an
# earlier one fails, and the target fails at the end if any did. The own
# scripts read the final databases, netlists and parasitics, except the
# partition's utilization, which is the placed figure the floorplan is sized
# by. Tree, hold and port buffers add about 10 points to it after routing.
ECO_LEVELS   := ior_lane_eco ior_top_eco
FINAL_CHECKS := flat-timing gray-spread clock-skew check-timing-scripts-bad \
                utilization check-power-scripts-bad idle-power \
                scan-shift scan-shift-four-state-ior_top eco-xcheck check-sim-scripts-bad
FINAL_VARS    = $(ECO_CHECK_VARS)

signoff:
	$(MAKE) route-ior_lane abstract-ior_lane
	$(MAKE) route-ior_top
	$(MAKE) eco
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff/$$level.log 2>&1 || failed="$$failed signoff:$$level"; \
	  tail -n 1 $(BUILD)/signoff/$$level.log; \
	done; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) $(FINAL_VARS) $$check > $(BUILD)/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -n 1 $(BUILD)/signoff/$$check.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and script passed"

clean:
	rm -rf $(BUILD)/*

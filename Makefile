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
test: lock bench mutants unit place-ior_lane early check-floorplan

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

clean:
	rm -rf $(BUILD)/*

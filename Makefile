# ----------------------------------------------------------------------------
# Makefile : Gamelan-IOR build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
LEVELS     := ior_lane ior_top
export TMPDIR ?= /tmp

.PHONY: test lock bench early check-floorplan model unit signoff clean

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------
test: lock bench place-ior_lane early check-floorplan

lock:
	signoff lock

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

include flow/flow.mk
-include model/model.mk
-include tests/unit/unit.mk

clean:
	rm -rf $(BUILD)/*

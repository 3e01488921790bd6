###############################################################################
# model.mk
# Murphi protocol models, run with rumur outside CI
###############################################################################

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC      := cc -O2 -mcx16 -pthread

MODELS        := epoch_messages drain_pipeline

# Seeded faults, each copy must fail
MUTANTS                  := skid1 readahead1 fifo5 ignore0
MUTANT_MODEL_skid1       := drain_pipeline
MUTANT_EDIT_skid1        := s/^  SKID_DEPTH   : 2;/  SKID_DEPTH   : 1;/
MUTANT_MODEL_readahead1  := drain_pipeline
MUTANT_EDIT_readahead1   := s/^  READ_AHEAD   : 4;/  READ_AHEAD   : 1;/
MUTANT_MODEL_fifo5       := drain_pipeline
MUTANT_EDIT_fifo5        := s/^  FIFO_DEPTH   : 8;/  FIFO_DEPTH   : 5;/
MUTANT_MODEL_ignore0     := epoch_messages
MUTANT_EDIT_ignore0      := s/^  IGNORE       : 2;/  IGNORE       : 0;/

.PHONY: model model-clean

model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MUTANTS:%=$(MODEL_BUILD)/mutant_%.fail)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# A run passes only on a clean exit that reports no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states,' $(MODEL_BUILD)/$*.log | tee $@

# A mutant passes only when the checker reports an error before the time-out.
$(MODEL_BUILD)/mutant_%.fail: $(MODEL_DIR)/drain_pipeline.m $(MODEL_DIR)/epoch_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e '$(MUTANT_EDIT_$*)' $(MODEL_DIR)/$(MUTANT_MODEL_$*).m > $(MODEL_BUILD)/mutant_$*.m
	! cmp -s $(MODEL_DIR)/$(MUTANT_MODEL_$*).m $(MODEL_BUILD)/mutant_$*.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/mutant_$*.c $(MODEL_BUILD)/mutant_$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/mutant_$*.bin $(MODEL_BUILD)/mutant_$*.c
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutant_$*.bin > $(MODEL_BUILD)/mutant_$*.log 2>&1; \
	status=$$?; test $$status -eq 1
	grep -A2 'error trace for' $(MODEL_BUILD)/mutant_$*.log | tail -1 | tee $@

model-clean:
	rm -rf $(MODEL_BUILD)

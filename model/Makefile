# -----------------------------------------------------------------------------
# Makefile  Murphi protocol model checks
# -----------------------------------------------------------------------------

BUILD   ?= $(CURDIR)/../build/model
THREADS ?= 4
MODELS  := messages pipeline

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --counterexample-trace diff --colour off
CFLAGS      := -std=c11 -O2 -mcx16

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A run passes only on the verifier's own success line and exit status
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@start=$$(date +%s); \
	status=0; \
	$< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	tail -n 6 $(BUILD)/$@.log; \
	echo "model $@: $$((end - start)) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "model $@ FAILED, trace in $(BUILD)/$@.log"; \
	  exit 1; \
	fi

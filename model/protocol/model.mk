PROTOCOL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROTOCOL_BUILD ?= build/protocol
PROTOCOL_MODELS := messages pipeline
PROTOCOL_THREADS ?= 2
PROTOCOL_TIMEOUT ?= 300

# Seeded faults of each model, each of which must be found.
MESSAGES_FAULTS := 2 3 4 5 6
PIPELINE_FAULTS := 1 2 5 7

RUMUR_FLAGS := --threads $(PROTOCOL_THREADS) --deadlock-detection stuttering
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-faults

model: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.log)

$(PROTOCOL_BUILD)/%.log: $(PROTOCOL_DIR)%.m
	mkdir -p $(PROTOCOL_BUILD)
	rumur $(RUMUR_FLAGS) $< -o $(PROTOCOL_BUILD)/$*.c
	cc $(MODEL_CFLAGS) -o $(PROTOCOL_BUILD)/$* $(PROTOCOL_BUILD)/$*.c -lpthread
	timeout $(PROTOCOL_TIMEOUT) $(PROTOCOL_BUILD)/$* > $@.run 2>&1 || (tail -40 $@.run; exit 1)
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -A2 "State Space Explored" $@ | tail -1

model-faults:
	mkdir -p $(PROTOCOL_BUILD)
	for fault in $(MESSAGES_FAULTS); do \
	  sh $(PROTOCOL_DIR)seed.sh messages $$fault $(PROTOCOL_DIR) $(PROTOCOL_BUILD) || exit 1; \
	done
	for fault in $(PIPELINE_FAULTS); do \
	  sh $(PROTOCOL_DIR)seed.sh pipeline $$fault $(PROTOCOL_DIR) $(PROTOCOL_BUILD) || exit 1; \
	done

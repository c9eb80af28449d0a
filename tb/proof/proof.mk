PROOF_DIR := build/proof
PROOF_SOURCES := rtl/pomelo_pkg.sv rtl/clock_gate.sv models/ICGx1_ASAP7_75t_R.v rtl/backward_pipe.sv \
    tb/proof/backward_pipe_proof.sv tb/proof/backward_pipe.sby tb/proof/mutate.py

# The two survivors in the backward pipe, each on either side. arrival_drop_0 is a mutation that
# changes the outputs, for showing that the proof fails.
PROOF_MUTANTS ?= walk_reset_0 walk_reset_1 arrival_phase_0 arrival_phase_1

.PHONY: prove-backward

prove-backward: $(foreach mutant,$(PROOF_MUTANTS),$(PROOF_DIR)/$(mutant)/proved)
	@echo "prove-backward: $(words $(PROOF_MUTANTS)) of $(words $(PROOF_MUTANTS)) mutated pipes proved equal to the pipe"

# The sby task of a mutant reads the mutated copy from its folder here.
$(PROOF_DIR)/%/proved: $(PROOF_SOURCES)
	@rm -f $@
	python3 tb/proof/mutate.py $* rtl/backward_pipe.sv $(PROOF_DIR)/$*/backward_pipe_mutant.sv
	@sby -f -d $(PROOF_DIR)/$*/run tb/proof/backward_pipe.sby $* > $(PROOF_DIR)/$*/sby.log 2>&1; \
	status=$$(cut -d' ' -f1 $(PROOF_DIR)/$*/run/status 2>/dev/null); \
	grep -E 'summary|DONE' $(PROOF_DIR)/$*/sby.log | sed 's/^SBY [0-9:]* //'; \
	if [ "$$status" != PASS ]; then echo "prove-backward: $* not proved ($${status:-no status})"; exit 1; fi
	@touch $@

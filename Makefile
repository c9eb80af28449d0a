include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk
include tb/bench.mk
-include model/protocol/model.mk

SIGNOFF_CONFIG := signoff/pomelo.toml

.PHONY: cases check-model signoff-function signoff-early ci signoff

# REFERENCE MODEL AND CASES
cases:
	python3 tests/cases/generate.py

check-model:
	python3 -m pytest -q tests/model
	python3 model/pomelo_model.py tests/cases/*/

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

signoff-early: $(FLOW)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.def -j 4 --out build/signoff/early

# The sign-off build routes from a global route without overflow, with no bound on the router's
# passes, and stops if overflow is left.
signoff: $(FLOW)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/pomelo; status=$$?; \
	$(MAKE) checks CLOCK_DB=$(FLOW)/final.odb CLOCK_SPEF_SLOW=$(FLOW)/final.spef CLOCK_SPEF_FAST=$(FLOW)/final.spef \
	    SLVT_LAYOUT=$(FLOW)/final.def SCAN_DB=$(FLOW)/final.odb SCAN_NETLIST=$(FLOW)/final.v \
	    SCAN_LISTING=$(FLOW)/scan_chains.txt STAGES_NETLIST=$(FLOW)/synth/synth.v || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: check-model signoff-function place check_floorplan signoff-early equiv

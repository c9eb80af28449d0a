include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk
include tb/bench.mk
include tb/proof/proof.mk
-include model/protocol/model.mk

SIGNOFF_CONFIG := signoff/pomelo.toml

.PHONY: cases check-model signoff-function signoff-early ci signoff check-route-gate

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

# The RTL proof alone peaks at about 22 GB, and at three and four jobs the whole run ran out of
# memory beside it, so it runs at two. SIGNOFF_RECORD=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_JOBS ?= 2
SIGNOFF_RECORD ?=
signoff: $(FLOW)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/pomelo; status=$$?; \
	$(MAKE) checks CLOCK_DB=$(FLOW)/final.odb CLOCK_SPEF_SLOW=$(FLOW)/final.spef CLOCK_SPEF_FAST=$(FLOW)/final.spef \
	    SLVT_LAYOUT=$(FLOW)/final.def SCAN_DB=$(FLOW)/final.odb SCAN_NETLIST=$(FLOW)/final.v \
	    SCAN_LISTING=$(FLOW)/scan_chains.txt STAGES_NETLIST=$(FLOW)/synth/synth.v || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) -f checks/checks.mk check_views || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The flow runs through the ECO stage; the routed gate then holds the final layout to the pending
# list, and equivalence is proved on the final netlist.
ci: EQUIV_NETLIST := $(FLOW)/final.v
ci: check-model signoff-function $(FLOW)/final.odb check_floorplan signoff-early check-route-gate equiv

check-route-gate: $(FLOW)/final.odb
	$(MAKE) -f checks/checks.mk check_route_gate

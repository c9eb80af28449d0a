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

signoff: $(FLOW)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/pomelo

# CONTINUOUS INTEGRATION
ci: check-model signoff-function place check_floorplan signoff-early equiv

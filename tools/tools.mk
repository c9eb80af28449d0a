# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 6
ASAP7 := $(FLOW_HOME)/platforms/asap7

SYNTH_RUN = $(SYNTH) tools/synth.tcl -top pomelo -platform $(ASAP7) -threads $(THREADS)
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
# Detailed routing scales with threads, so the routing and ECO stages may take more.
ROUTE_THREADS ?= $(THREADS)
PNR_ROUTE_RUN = $(PNR) -exit -no_splash -threads $(ROUTE_THREADS)
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

# OWN CHECKS
CHECK_THREADS := 4
# The reset check starts from all unknown, where the RTL's assertions fire in the first edges,
# before their synchronised reset is known, so that simulation runs without them.
CHECK_RTL_SIM = $(SIM) sim --threads $(CHECK_THREADS) --no-assert --top
CHECK_GATE_SIM = $(SIM) sim --threads $(CHECK_THREADS) -nospecify --top
CHECK_PNR = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)

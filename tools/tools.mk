# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 6
ASAP7 := $(FLOW_HOME)/platforms/asap7

SYNTH_RUN = $(SYNTH) tools/synth.tcl -top pomelo -platform $(ASAP7) -threads $(THREADS)
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

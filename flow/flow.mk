FLOW := build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/pomelo_func.sdc
LAYOUT_SETUP := flow/setup.tcl
LAYOUT_ENV = FLOW_OUT=$(abspath $(FLOW))
PYTHON_EXE ?= python3

.PHONY: synth floorplan place scan cts route eco slew gds image image_routed check_floorplan congestion_maps
.PHONY: FORCE
FORCE:

# A stage runs again only when the sums of its inputs and its command change, not their dates.
# $(call inputs,STAGE,COMMAND,FILES) rewrites $(FLOW)/STAGE.inputs only on a change.
define inputs
	@mkdir -p $(FLOW)
	@{ echo '$(2)'; sha256sum $(3); } > $(FLOW)/$(1).inputs.new
	@if cmp -s $(FLOW)/$(1).inputs.new $(FLOW)/$(1).inputs; then rm $(FLOW)/$(1).inputs.new; \
	else mv $(FLOW)/$(1).inputs.new $(FLOW)/$(1).inputs; echo "$(1): inputs changed"; fi
endef

# SYNTHESIS
SYNTH_FILES = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(FLOW)/synth.inputs: FORCE
	$(call inputs,synth,$(SYNTH_RUN),$(SYNTH_FILES))

$(FLOW)/synth/synth.v: $(FLOW)/synth.inputs
	@mkdir -p $(FLOW)/synth
	printf '%s\n' $(RTL_FILES) > $(FLOW)/synth/files.f
	$(SYNTH_RUN) -out $(FLOW)/synth -files $(FLOW)/synth/files.f -sdc $(FUNC_SDC) > $(FLOW)/synth/synth.log 2>&1 \
	    || { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	cat $(FLOW)/synth/cell_counts.rpt

synth: $(FLOW)/synth/synth.v

# FLOORPLAN, PINS, SCAN FLOPS AND POWER GRID
FLOORPLAN_FILES = $(FLOW)/synth/synth.v $(LAYOUT_SETUP) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/pdn.tcl tools/tools.mk

$(FLOW)/floorplan.inputs: $(FLOW)/synth/synth.v FORCE
	$(call inputs,floorplan,$(PNR_RUN),$(FLOORPLAN_FILES))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
	$(LAYOUT_ENV) FLOW_NETLIST=$(FLOW)/synth/synth.v $(PNR_RUN) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOW)/floorplan.log; exit 1; }
	grep '^FLOORPLAN\|^SCAN' $(FLOW)/floorplan.log

floorplan: $(FLOW)/floorplan.odb

# PLACEMENT
PLACE_FILES = $(FLOW)/floorplan.odb $(LAYOUT_SETUP) flow/place.tcl $(FUNC_SDC) tools/tools.mk

$(FLOW)/place.inputs: $(FLOW)/floorplan.odb FORCE
	$(call inputs,place,$(PNR_RUN),$(PLACE_FILES))

$(FLOW)/place.odb: $(FLOW)/place.inputs
	$(LAYOUT_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR_RUN) flow/place.tcl > $(FLOW)/place.log 2>&1 \
	    || { tail -20 $(FLOW)/place.log; exit 1; }
	cat $(FLOW)/reports/place_slack.rpt

place: $(FLOW)/place.odb

# SCAN CHAINS
SCAN_FILES = $(FLOW)/place.odb $(LAYOUT_SETUP) flow/scan_stitch.tcl $(FUNC_SDC) tools/tools.mk

$(FLOW)/scan.inputs: $(FLOW)/place.odb FORCE
	$(call inputs,scan,$(PNR_RUN),$(SCAN_FILES))

$(FLOW)/scan.odb: $(FLOW)/scan.inputs
	$(LAYOUT_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR_RUN) flow/scan_stitch.tcl > $(FLOW)/scan.log 2>&1 \
	    || { tail -20 $(FLOW)/scan.log; exit 1; }
	grep '^SCAN' $(FLOW)/scan.log

scan: $(FLOW)/scan.odb

# CLOCK TREE AND TIMING REPAIR
CTS_FILES = $(FLOW)/scan.odb $(LAYOUT_SETUP) flow/cts.tcl $(FUNC_SDC) tools/tools.mk

$(FLOW)/cts.inputs: $(FLOW)/scan.odb FORCE
	$(call inputs,cts,$(PNR_RUN),$(CTS_FILES))

$(FLOW)/cts.odb: $(FLOW)/cts.inputs
	$(LAYOUT_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR_RUN) flow/cts.tcl > $(FLOW)/cts.log 2>&1 \
	    || { tail -20 $(FLOW)/cts.log; exit 1; }
	grep '^CTS' $(FLOW)/cts.log
	cat $(FLOW)/reports/cts_slack.rpt

cts: $(FLOW)/cts.odb

# ROUTING, ANTENNAS AND FILL
ROUTE_FILES = $(FLOW)/cts.odb $(LAYOUT_SETUP) flow/route.tcl $(FUNC_SDC) tools/tools.mk

# ROUTE_OVERFLOW=1 lets detailed routing start from global-route overflow, for trials only.
# ROUTE_ITERATIONS bounds the passes of a trial route.
ROUTE_OVERFLOW ?= 0
ROUTE_ITERATIONS ?= 0
ROUTE_ENV = FLOW_ROUTE_OVERFLOW=$(ROUTE_OVERFLOW) FLOW_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(FLOW)/route.inputs: $(FLOW)/cts.odb FORCE
	$(call inputs,route,$(ROUTE_ENV) $(PNR_ROUTE_RUN),$(ROUTE_FILES))

$(FLOW)/route.odb: $(FLOW)/route.inputs
	$(LAYOUT_ENV) $(ROUTE_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR_ROUTE_RUN) flow/route.tcl > $(FLOW)/route.log 2>&1 \
	    || { tail -20 $(FLOW)/route.log; exit 1; }
	grep '^ROUTE' $(FLOW)/route.log
	cat $(FLOW)/reports/groute_slack.rpt

route: $(FLOW)/route.odb

# ECO ON THE ROUTED DESIGN
# A tool may bring its own routed-timing repair as a hook in tools/hooks, which eco.tcl sources
# in place of its plain repair.
ECO_HOOK ?= $(wildcard tools/hooks/eco.tcl)
ECO_ENV = FLOW_ECO_HOOK=$(ECO_HOOK)
ECO_FILES = $(FLOW)/route.odb $(LAYOUT_SETUP) flow/eco.tcl $(FUNC_SDC) tools/tools.mk $(ECO_HOOK)

$(FLOW)/eco.inputs: $(FLOW)/route.odb FORCE
	$(call inputs,eco,$(ROUTE_ENV) $(ECO_ENV) $(PNR_ROUTE_RUN),$(ECO_FILES))

$(FLOW)/eco.odb: $(FLOW)/eco.inputs
	$(LAYOUT_ENV) $(ROUTE_ENV) $(ECO_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR_ROUTE_RUN) flow/eco.tcl > $(FLOW)/eco.log 2>&1 \
	    || { tail -20 $(FLOW)/eco.log; exit 1; }
	grep '^ECO' $(FLOW)/eco.log
	cat $(FLOW)/reports/eco_before.rpt $(FLOW)/reports/eco_after.rpt

eco: $(FLOW)/eco.odb

# SLEW BY THE OPEN TIMER
# The layout tool's timer read some slews on the routed layout at a quarter of what the open timer
# and sign-off read, so the open timer lists the pins over their limit, their drivers are made
# stronger and routed again, and the open timer reads the final layout once more.
SLEW_RUN = openroad -no_splash -exit -threads $(ROUTE_THREADS)
SLEW_FILES = $(FLOW)/eco.odb $(LAYOUT_SETUP) flow/slew_report.tcl flow/slew_fix.tcl $(FUNC_SDC) tools/tools.mk
slew_report = FLOW_HOME=$(FLOW_HOME) SLEW_DEF=$(FLOW)/$(1).def SLEW_SPEF=$(FLOW)/$(1).spef SLEW_SDC=$(FUNC_SDC) \
    SLEW_LIST=$(FLOW)/slew_$(1).txt $(SLEW_RUN) flow/slew_report.tcl > $(FLOW)/slew_$(1).log 2>&1 \
    || { tail -20 $(FLOW)/slew_$(1).log; exit 1; }; grep '^SLEW' $(FLOW)/slew_$(1).log

$(FLOW)/slew.inputs: $(FLOW)/eco.odb FORCE
	$(call inputs,slew,$(SLEW_RUN) $(PNR_ROUTE_RUN),$(SLEW_FILES))

$(FLOW)/final.odb: $(FLOW)/slew.inputs
	$(call slew_report,eco)
	$(LAYOUT_ENV) FLOW_SDC=$(FUNC_SDC) FLOW_SLEW_LIST=$(FLOW)/slew_eco.txt $(PNR_ROUTE_RUN) flow/slew_fix.tcl \
	    > $(FLOW)/slew.log 2>&1 || { tail -20 $(FLOW)/slew.log; exit 1; }
	grep '^SLEW' $(FLOW)/slew.log
	$(call slew_report,final)
	cat $(FLOW)/reports/final_slack.rpt

slew: $(FLOW)/final.odb

# GDS
# The open layout viewer's Python merges the routed DEF with the cells' own layouts.
GDS_FILES = $(FLOW)/final.odb flow/gds.py

$(FLOW)/gds.inputs: $(FLOW)/final.odb FORCE
	$(call inputs,gds,$(PYTHON_EXE),$(GDS_FILES))

$(FLOW)/final.gds: $(FLOW)/gds.inputs
	FLOW_DEF=$(FLOW)/final.def FLOW_GDS=$@ $(PYTHON_EXE) flow/gds.py > $(FLOW)/gds.log 2>&1 \
	    || { tail -20 $(FLOW)/gds.log; exit 1; }
	tail -1 $(FLOW)/gds.log

gds: $(FLOW)/final.gds

# PICTURE
# The layout tools draw no picture, so the open timer's viewer draws the placed DEF off screen.
IMAGE_FILES = $(FLOW)/place.odb flow/image.tcl

$(FLOW)/image.inputs: $(FLOW)/place.odb FORCE
	$(call inputs,image,openroad,$(IMAGE_FILES))

doc/images/placed.png: $(FLOW)/image.inputs
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW)/place.def FLOW_IMAGE=$(FLOW)/placed_full.png \
	    openroad -no_splash -exit flow/image.tcl > $(FLOW)/image.log 2>&1 || { tail -20 $(FLOW)/image.log; exit 1; }
	convert $(FLOW)/placed_full.png -resize 640x -colors 64 $@

image: doc/images/placed.png

ROUTED_IMAGE_FILES = $(FLOW)/final.odb flow/image.tcl

$(FLOW)/image_routed.inputs: $(FLOW)/final.odb FORCE
	$(call inputs,image_routed,openroad,$(ROUTED_IMAGE_FILES))

$(FLOW)/routed.png: $(FLOW)/image_routed.inputs
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW)/final.def FLOW_IMAGE=$(FLOW)/routed_full.png \
	    openroad -no_splash -exit flow/image.tcl > $(FLOW)/image_routed.log 2>&1 || { tail -20 $(FLOW)/image_routed.log; exit 1; }
	convert $(FLOW)/routed_full.png -resize 800x $@

doc/images/routed.png: $(FLOW)/routed.png
	convert $(FLOW)/routed_full.png -resize 640x -colors 64 $@

image_routed: doc/images/routed.png

# FLOORPLAN AND SCAN CHECK
check_floorplan: $(FLOW)/place.odb
	FLOW_DEF=$(FLOW)/place.def FLOW_NETLIST=$(FLOW)/synth/synth.v openroad -no_splash -exit flow/check_floorplan.tcl

# CONGESTION MAPS
# The first global route of the clock-tree database, with the old 30% cut of M6 over the memories
# and with full capacity, drawn as M6 demand per gcell for the route record.
congestion_maps: $(FLOW)/cts.odb
	@for cut in 0.3 0; do \
	  mkdir -p $(FLOW)/congestion/cut$$cut; \
	  $(LAYOUT_ENV) FLOW_SDC=$(FUNC_SDC) CONGESTION_M6_CUT=$$cut CONGESTION_OUT=$(FLOW)/congestion/cut$$cut \
	      $(PNR_RUN) flow/congestion_trial.tcl > $(FLOW)/congestion/cut$$cut/trial.log 2>&1 \
	      || { tail -20 $(FLOW)/congestion/cut$$cut/trial.log; exit 1; }; \
	  grep '^CONGESTION\|GRT-0096' -A10 $(FLOW)/congestion/cut$$cut/trial.log | grep '^CONGESTION\|^M6'; \
	  python3 flow/congestion_map.py $(FLOW)/congestion/cut$$cut/route.guide $(FLOW)/cts.def \
	      $(FLOW)/congestion/m6_cut$$cut.png || exit 1; \
	done

include flow/views.mk

FLOW := build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/pomelo_func.sdc
LAYOUT_SETUP := flow/setup.tcl
LAYOUT_ENV = FLOW_OUT=$(abspath $(FLOW))

.PHONY: synth floorplan place image check_floorplan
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

# FLOORPLAN AND SCAN CHECK
check_floorplan: $(FLOW)/place.odb
	FLOW_DEF=$(FLOW)/place.def FLOW_NETLIST=$(FLOW)/synth/synth.v openroad -no_splash -exit flow/check_floorplan.tcl

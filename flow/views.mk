include tools/views.mk

VIEWS := build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_CORNERS := SS TT FF
VIEWS_STEPS := 0 1 2 3 4
VIEWS_THREADS := 4
VIEWS_STA = sta -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_OPENROAD = openroad -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_SCRIPTS = flow/views_abstract.tcl flow/views_extract.tcl flow/views_lef.py flow/views_skeleton.tcl flow/views_timing.tcl \
    flow/views_liberty.py flow/views_sdc.py flow/liberty.py flow/corner_libraries.tcl
VIEWS_FILES = $(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.gds $(FLOW)/scan_chains.txt \
    constraints/pomelo_func.sdc constraints/pomelo_shift.sdc runs/signoff.csv tools/views.mk $(VIEWS_SCRIPTS)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/pomelo_$(corner).lib)
VIEWS_PRODUCTS = $(VIEWS)/pomelo.gds $(VIEWS)/pomelo.lef $(VIEWS_LIBERTY) $(VIEWS)/pomelo.v $(VIEWS)/scan_chains.txt \
    $(VIEWS)/pomelo_SS.spef $(VIEWS)/pomelo_FF.spef $(VIEWS)/pomelo_func.sdc $(VIEWS)/pomelo_shift.sdc \
    $(VIEWS)/pomelo_model.sdc

.PHONY: views

# The views are made again only when the sums of the final layout, the constraints and these
# scripts change, as the flow's stages are.
$(VIEWS)/views.inputs: $(FLOW)/final.gds FORCE
	@mkdir -p $(VIEWS_WORK)
	@{ echo '$(VIEWS_STA) $(VIEWS_OPENROAD) $(VIEWS_PNR)'; sha256sum $(VIEWS_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# Each step writes its log beside its product, ends with the log's tail on an error, and names the
# product that it failed to write.
views_run = $(2) > $(1) 2>&1 || { tail -20 $(1); echo "views: $(3) failed, see $(1)"; exit 1; }
views_need = for product in $(1); do [ -s $$product ] || { echo "views: $$product was not written"; exit 1; }; done

# SDC
# The model's SDC is the functional one without the clock ports' driving cell, and the
# measurement's is that without any driving cell.
$(VIEWS)/pomelo_model.sdc: $(VIEWS)/views.inputs
	python3 flow/views_sdc.py constraints/pomelo_func.sdc $@

$(VIEWS_WORK)/measure.sdc: $(VIEWS)/views.inputs
	python3 flow/views_sdc.py constraints/pomelo_func.sdc $@ --every

# The modes' SDC are written plain from the block's own, which the timer reads on the final
# netlist and SPEF with the tree built, one session a mode and a corner. The port delays count from
# each corner's reference arrival, so each corner's go to a file of their own.
VIEWS_MODES := func shift
VIEWS_SDC_CORNERS := SS FF
VIEWS_SCRIPTS += flow/views_constraints.tcl flow/views_constraints.py
VIEWS_PRODUCTS += $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS)/pomelo_$(mode)_$(corner).sdc))

define views_constraints
$(VIEWS_WORK)/constraints_$(1)_$(2).sdc: $(VIEWS)/views.inputs $(VIEWS)/pomelo_$(2).spef
	@$$(call views_run,$(VIEWS_WORK)/constraints_$(1)_$(2).log,VIEWS_CORNER=$(2) VIEWS_NETLIST=$(FLOW)/final.v \
	    VIEWS_SPEF=$(VIEWS)/pomelo_$(2).spef VIEWS_SDC=constraints/pomelo_$(1).sdc VIEWS_OUT=$$@ \
	    $(VIEWS_STA) flow/views_constraints.tcl,the $(1) constraints at $(2))
	@$$(call views_need,$$@ $$@.arrivals)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),$(eval $(call views_constraints,$(mode),$(corner)))))

define views_mode
$(VIEWS)/pomelo_$(1).sdc $(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS)/pomelo_$(1)_$(corner).sdc) &: \
    $(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS_WORK)/constraints_$(1)_$(corner).sdc)
	python3 flow/views_constraints.py --mode $(1) --out $(VIEWS) \
	    $(foreach corner,$(VIEWS_SDC_CORNERS),--written $(corner)=$(VIEWS_WORK)/constraints_$(1)_$(corner).sdc)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode))))

# GDS, NETLIST AND SCAN CHAINS
$(VIEWS)/pomelo.gds: $(VIEWS)/views.inputs
	cp $(FLOW)/final.gds $@

$(VIEWS)/pomelo.v: $(VIEWS)/views.inputs
	cp $(FLOW)/final.v $@

$(VIEWS)/scan_chains.txt: $(VIEWS)/views.inputs
	cp $(FLOW)/scan_chains.txt $@

# PARASITICS
# The views take the open extractor's SPEF of the final DEF, with the platform's cut resistances,
# which is how sign-off extracts. The router's own extraction, final.spef, gives 7% more wire
# capacitance. The kit has one set of extraction rules, so the slow and fast SPEF are the same.
$(VIEWS)/pomelo_SS.spef: $(VIEWS)/views.inputs
	@$(call views_run,$(VIEWS_WORK)/extract.log,VIEWS_DEF=$(FLOW)/final.def VIEWS_SPEF=$@.part \
	    $(VIEWS_OPENROAD) flow/views_extract.tcl,the extraction)
	@$(call views_need,$@.part)
	mv $@.part $@

$(VIEWS)/pomelo_FF.spef: $(VIEWS)/pomelo_SS.spef
	cp $< $@

# ABSTRACT
$(VIEWS)/pomelo.lef: $(VIEWS)/views.inputs
	@$(call views_run,$(VIEWS_WORK)/abstract.log,VIEWS_DB=$(FLOW)/final.odb VIEWS_LEF=$(VIEWS_WORK)/abstract.lef \
	    VIEWS_STRAPS=$(VIEWS_WORK)/straps.txt $(VIEWS_PNR) flow/views_abstract.tcl,the abstract)
	@$(call views_need,$(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/straps.txt)
	python3 flow/views_lef.py $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/straps.txt $@

# LIBERTY
# The router's model gives the pins, their loads and limits and the clocks' pulse and period
# checks. Its clock to output left out some of the output wires and derates, so the open timer
# measures every port arc, one session a corner and a load.
$(VIEWS_WORK)/skeleton_%.lib: $(VIEWS)/pomelo_model.sdc $(VIEWS)/pomelo_SS.spef
	@$(call views_run,$(VIEWS_WORK)/skeleton_$*.log,VIEWS_CORNER=$* VIEWS_DB=$(FLOW)/final.odb VIEWS_SDC=$< \
	    VIEWS_SPEF=$(VIEWS)/pomelo_SS.spef VIEWS_SKELETON=$@ $(VIEWS_PNR) flow/views_skeleton.tcl,the $* model)
	@$(call views_need,$@)

define views_step
$(VIEWS_WORK)/timing_$(1)_$(2).txt: $(VIEWS_WORK)/measure.sdc $(VIEWS)/pomelo_SS.spef
	@$$(call views_run,$(VIEWS_WORK)/timing_$(1)_$(2).log,VIEWS_CORNER=$(1) VIEWS_STEP=$(2) VIEWS_SDC=$$< \
	    VIEWS_NETLIST=$(FLOW)/final.v VIEWS_SPEF=$(VIEWS)/pomelo_SS.spef VIEWS_TABLE=$$@ $(VIEWS_STA) flow/views_timing.tcl,\
	    the $(1) measurement at load step $(2))
	@grep '^VIEWS' $(VIEWS_WORK)/timing_$(1)_$(2).log || { echo "views: $(1) step $(2) ended early"; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach step,$(VIEWS_STEPS),$(eval $(call views_step,$(corner),$(step)))))

$(VIEWS)/pomelo_%.lib: $(VIEWS_WORK)/skeleton_%.lib $(foreach step,$(VIEWS_STEPS),$(VIEWS_WORK)/timing_%_$(step).txt)
	python3 flow/views_liberty.py --corner $* --figures runs/signoff.csv --netlist $(FLOW)/final.v $< $@ $(filter-out $<,$^)

# MANIFEST
$(VIEWS)/MANIFEST: $(VIEWS_PRODUCTS)
	@$(call views_need,$(VIEWS_PRODUCTS))
	@cd $(VIEWS) && sha256sum $(notdir $(VIEWS_PRODUCTS)) > MANIFEST
	@echo "views: $(words $(VIEWS_PRODUCTS)) views in $(VIEWS)"

.PRECIOUS: $(VIEWS_WORK)/skeleton_%.lib

views: $(VIEWS)/MANIFEST

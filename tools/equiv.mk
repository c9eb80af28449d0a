# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below. Scan is held off and scan_out is taken off both sides.
EQUIV_DIR ?= $(FLOW)/equiv
EQUIV_NETLIST ?= $(FLOW)/synth/synth.v
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_256x32,$(ASAP7)/lib/NLDM/$(macro).lib)
EQUIV_THREADS ?= 4

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(FLOW)/synth/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top pomelo $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 flow/strip_ports.py pomelo scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(FLOW)/synth/hints $(EQUIV_DIR)/in/hints
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'"'"'$(lib)'"'"',)|' -e 's|,\]|]|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep 'Verdict' equiv.log; exit $$status

ifndef SIM
include tools/tools.mk
endif

CHECK_DIR := build/checks
CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MODELS := $(wildcard models/*.v)
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# INPUTS
# Each check reads the newest layout product of its kind in LAYOUT_DIR unless it is named.
LAYOUT_DIR ?= build/flow
newest = $(shell ls -t $(1) 2>/dev/null | head -1)
STAGES_NETLIST ?= $(LAYOUT_DIR)/synth/synth.v
SLVT_LAYOUT ?= $(call newest,$(LAYOUT_DIR)/*.def)
CLOCK_DB ?= $(call newest,$(LAYOUT_DIR)/*.odb)
SCAN_DB ?= $(CLOCK_DB)
SCAN_NETLIST ?= $(or $(call newest,$(LAYOUT_DIR)/*.v),$(CHECK_DIR)/layout.v)
SCAN_LISTING ?= $(call newest,$(LAYOUT_DIR)/*chain*.txt)
CLOCK_SPEF_SLOW ?= $(or $(call newest,$(LAYOUT_DIR)/*slow*.spef),$(call newest,$(LAYOUT_DIR)/*.spef))
CLOCK_SPEF_FAST ?= $(or $(call newest,$(LAYOUT_DIR)/*fast*.spef),$(call newest,$(LAYOUT_DIR)/*.spef))
CLOCK_SDC ?= constraints/pomelo_func.sdc
SCAN_CYCLES ?= 4000
RESET_FILES ?= $(CHECK_RTL) $(CHECK_MODELS)
# The routed gate reads the products of the ECO stage, its last router report and the pending list.
GATE_DB ?= $(LAYOUT_DIR)/final.odb
GATE_SPEF ?= $(LAYOUT_DIR)/final.spef
GATE_DRC ?= $(LAYOUT_DIR)/reports/final_drc.rpt
GATE_SDC ?= constraints/pomelo_func.sdc
GATE_PENDING ?= signoff/pending

.PHONY: checks checks-bad checks-bad-clock check_reset_x check_clock_tree check_slvt check_stages check_scan_shift check_scan_chains \
    check_route_gate

checks:
	@status=0; \
	for check in check_reset_x check_clock_tree check_slvt check_stages check_scan_shift check_scan_chains check_route_gate; do \
	  $(MAKE) --no-print-directory -f checks/checks.mk $$check || status=1; \
	done; \
	exit $$status

# FOUR-STATE RESET
check_reset_x:
	@mkdir -p $(CHECK_DIR)
	@timeout 1200 $(CHECK_RTL_SIM) reset_x_tb $(RESET_FILES) checks/reset_x_tb.sv > $(CHECK_DIR)/reset_x.log 2>&1; \
	grep '^MISS\|^CHECK reset_x' $(CHECK_DIR)/reset_x.log || echo "CHECK reset_x FAIL no result, see $(CHECK_DIR)/reset_x.log"; \
	grep -q '^CHECK reset_x PASS' $(CHECK_DIR)/reset_x.log

# CLOCK INSERTION AND SKEW
check_clock_tree:
	@mkdir -p $(CHECK_DIR)/clock
	@FLOW_OUT=$(abspath $(CHECK_DIR)/clock) CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) \
	    CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	    timeout 1500 $(CHECK_PNR) checks/clock_tree.tcl > $(CHECK_DIR)/clock/clock_tree.log 2>&1; \
	status=$$?; \
	grep '^MISS\|^CHECK' $(CHECK_DIR)/clock/clock_tree.log; \
	grep -q '^CHECK clock_tree' $(CHECK_DIR)/clock/clock_tree.log || echo "CHECK clock_tree FAIL no result, see $(CHECK_DIR)/clock/clock_tree.log"; \
	[ $$status -eq 0 ] && grep -q '^CHECK clock_tree PASS' $(CHECK_DIR)/clock/clock_tree.log \
	    && ! grep -q '^CHECK clock_tree FAIL' $(CHECK_DIR)/clock/clock_tree.log

# SLVT SHARE
check_slvt:
	@python3 checks/slvt_share.py "$(SLVT_LAYOUT)"

# FIVE-STAGE ACCESS
check_stages:
	@python3 checks/access_stages.py "$(STAGES_NETLIST)"

# SCAN SHIFT
# The kit ships RVT models only, so the LVT and SLVT cells are renamed copies. Every clock gate,
# of any drive and threshold, takes the project's model of ICGx1.
$(CHECK_DIR)/cells/cells.v: $(CHECK_MODELS)
	@mkdir -p $(dir $@)
	@rm -f $@
	@for file in $(KIT_MODELS); do \
	  for vt in R L SL; do \
	    sed -e '/^module ICG/,/^endmodule/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file >> $@; \
	  done; \
	done
	@for cell in $$(sed -n 's/^module \(ICG[A-Za-z0-9]*\)_ASAP7_75t_R.*/\1/p' $(KIT_MODELS)); do \
	  for vt in R L SL; do \
	    [ $$cell$$vt = ICGx1R ] || sed "s/ICGx1_ASAP7_75t_R\b/$${cell}_ASAP7_75t_$$vt/" models/ICGx1_ASAP7_75t_R.v >> $@; \
	  done; \
	done

# Where the layout keeps no netlist, one is written from its newest database.
$(CHECK_DIR)/layout.v: $(SCAN_DB)
	@mkdir -p $(dir $@)
	@[ -f "$(SCAN_DB)" ] || { echo "CHECK scan_netlist FAIL no netlist or database in $(LAYOUT_DIR)"; exit 1; }
	@LAYOUT_DB=$(SCAN_DB) LAYOUT_NETLIST=$@ $(CHECK_PNR) checks/write_netlist.tcl > $@.log 2>&1 \
	    || { echo "CHECK scan_netlist FAIL cannot write a netlist from $(SCAN_DB)"; exit 1; }

check_scan_shift: $(CHECK_DIR)/cells/cells.v $(SCAN_NETLIST)
	@rm -f $(CHECK_DIR)/scan_shift.txt
	@[ -f "$(SCAN_NETLIST)" ] && timeout 1500 $(CHECK_GATE_SIM) scan_shift_tb $(CHECK_DIR)/cells/cells.v $(CHECK_MODELS) $(SCAN_NETLIST) \
	    checks/scan_shift_tb.sv +cycles=$(SCAN_CYCLES) +dump=$(CHECK_DIR)/scan_shift.txt > $(CHECK_DIR)/scan_shift.log 2>&1; \
	python3 checks/scan_shift.py "$(SCAN_NETLIST)" $(CHECK_DIR)/scan_shift.txt

# SCAN CHAINS
check_scan_chains: $(SCAN_NETLIST)
	@python3 checks/scan_chains.py "$(SCAN_NETLIST)" "$(SCAN_LISTING)"

# ROUTED LAYOUT GATE
check_route_gate:
	@mkdir -p $(CHECK_DIR)/gate
	@FLOW_OUT=$(abspath $(CHECK_DIR)/gate) GATE_DB=$(GATE_DB) GATE_SPEF=$(GATE_SPEF) GATE_DRC=$(GATE_DRC) GATE_SDC=$(GATE_SDC) \
	    timeout 1500 $(CHECK_PNR) checks/route_gate.tcl > $(CHECK_DIR)/gate/route_gate.log 2>&1; \
	status=$$?; \
	grep '^MISS' $(CHECK_DIR)/gate/route_gate.log; \
	python3 checks/route_gate.py $(CHECK_DIR)/gate/route_gate.log --pending $(GATE_PENDING) --status $$status

# BAD INPUTS
# Each check runs once on a doctored input and must fail there.
BAD_DIR := $(CHECK_DIR)/bad

checks-bad:
	@mkdir -p $(BAD_DIR)
	@echo "reset: out_buffer without the reset of out_valid"
	@sed "0,/out_valid <= 1'b0;/{/out_valid <= 1'b0;/d}" rtl/out_buffer.sv > $(BAD_DIR)/out_buffer.sv
	@! $(MAKE) --no-print-directory -f checks/checks.mk check_reset_x CHECK_DIR=$(BAD_DIR) \
	    RESET_FILES="$(subst rtl/out_buffer.sv,$(BAD_DIR)/out_buffer.sv,$(RESET_FILES))"
	@$(MAKE) --no-print-directory -f checks/checks.mk checks-bad-clock
	@echo "SLVT: every RVT and LVT cell of $(SLVT_LAYOUT) renamed to SLVT"
	@sed -E 's/(_ASAP7_75t)_(R|L) /\1_SL /' "$(SLVT_LAYOUT)" > $(BAD_DIR)/slvt.def
	@! python3 checks/slvt_share.py $(BAD_DIR)/slvt.def
	@echo "stages: the out station of bank 9 (os_row[54] to os_row[59]) made into inverters"
	@awk '/^ *DFFHQNx[0-9]_ASAP7_75t_[A-Z]+ \\u_xbar\.os_row\[5[4-9]\]/ { sub(/DFFHQNx[0-9]_ASAP7_75t_[A-Z]+/, "INVx1_ASAP7_75t_R"); cut = 1 } \
	    cut && /\.CLK\(/ { next } cut { sub(/\.QN\(/, ".Y("); sub(/\.D\(/, ".A(") } /\);/ { cut = 0 } { print }' \
	    "$(STAGES_NETLIST)" > $(BAD_DIR)/stages.v
	@! python3 checks/access_stages.py $(BAD_DIR)/stages.v
	@echo "scan: the first SI of $(SCAN_NETLIST) reconnected to scan_in[3]"
	@sed '0,/\.SI(/s/\.SI([^)]*)/.SI(scan_in[3])/' "$(SCAN_NETLIST)" > $(BAD_DIR)/scan.v
	@! $(MAKE) --no-print-directory -f checks/checks.mk check_scan_shift CHECK_DIR=$(BAD_DIR) SCAN_NETLIST=$(BAD_DIR)/scan.v
	@! python3 checks/scan_chains.py $(BAD_DIR)/scan.v "$(SCAN_LISTING)"
	@echo "route gate: a load on a port that does not exist, and a pending list without the sdc row"
	@{ cat $(GATE_SDC); echo 'set_load 4 [get_ports cfg_spare]'; } > $(BAD_DIR)/gate.sdc
	@sed '/^pomelo:sdc /d' $(GATE_PENDING) > $(BAD_DIR)/pending
	@$(MAKE) --no-print-directory -f checks/checks.mk check_route_gate CHECK_DIR=$(BAD_DIR) \
	    GATE_SDC=$(BAD_DIR)/gate.sdc GATE_PENDING=$(BAD_DIR)/pending | tee $(BAD_DIR)/gate.txt
	@grep -q '^CHECK route_gate FAIL not covered: unmatched 1 (pomelo:sdc' $(BAD_DIR)/gate.txt
	@echo "route gate: its log without the unrouted line"
	@grep -v '^GATE unrouted ' $(BAD_DIR)/gate/route_gate.log > $(BAD_DIR)/gate_cut.log
	@python3 checks/route_gate.py $(BAD_DIR)/gate_cut.log --pending $(BAD_DIR)/pending | tee $(BAD_DIR)/gate_cut.txt
	@grep -q '^CHECK route_gate FAIL no GATE line for unrouted;' $(BAD_DIR)/gate_cut.txt
	@echo "route gate: a macro unfixed onto its neighbour, a cell off VDD and a net without its wire, and a pending list without the routing row"
	@GATE_DB=$(GATE_DB) BAD_DB=$(BAD_DIR)/route.odb $(CHECK_PNR) checks/bad_route.tcl 2>&1 | grep '^BAD'
	@sed '/^pomelo:routing /d' $(GATE_PENDING) > $(BAD_DIR)/pending_routing
	@$(MAKE) --no-print-directory -f checks/checks.mk check_route_gate CHECK_DIR=$(BAD_DIR)/layout \
	    GATE_DB=$(BAD_DIR)/route.odb GATE_PENDING=$(BAD_DIR)/pending_routing | tee $(BAD_DIR)/gate_layout.txt
	@grep -Eq '^CHECK route_gate FAIL .*not covered:.*macros [0-9]+ \(pomelo:macros not pending\); supplies [0-9]+ \(pomelo:grid not pending\); unrouted [0-9]+' \
	    $(BAD_DIR)/gate_layout.txt
	@echo "every check failed on its bad input"

checks-bad-clock:
	@mkdir -p $(BAD_DIR)
	@echo "clock tree: one memory clock pin disconnected in $(CLOCK_DB)"
	@CLOCK_DB=$(CLOCK_DB) BAD_DB=$(BAD_DIR)/clock.odb $(CHECK_PNR) checks/bad_clock.tcl 2>&1 | grep '^BAD'
	@! $(MAKE) --no-print-directory -f checks/checks.mk check_clock_tree CHECK_DIR=$(BAD_DIR) CLOCK_DB=$(BAD_DIR)/clock.odb
	@echo "clock tree: cfg_clk given 300 ps of source latency in $(CLOCK_SDC)"
	@{ cat $(CLOCK_SDC); echo 'set_clock_latency -source 300 [get_clocks cfg_clk]'; } > $(BAD_DIR)/clock_late.sdc
	@$(MAKE) --no-print-directory -f checks/checks.mk check_clock_tree CHECK_DIR=$(BAD_DIR)/late \
	    CLOCK_SDC=$(BAD_DIR)/clock_late.sdc | tee $(BAD_DIR)/clock_late.txt
	@grep -q '^CHECK clock_tree PASS clk ' $(BAD_DIR)/clock_late.txt
	@grep -q '^CHECK clock_tree FAIL cfg_clk ' $(BAD_DIR)/clock_late.txt
	@echo "clock tree: cfg_clk given -100 ps of source latency in $(CLOCK_SDC)"
	@{ cat $(CLOCK_SDC); echo 'set_clock_latency -source -100 [get_clocks cfg_clk]'; } > $(BAD_DIR)/clock_early.sdc
	@$(MAKE) --no-print-directory -f checks/checks.mk check_clock_tree CHECK_DIR=$(BAD_DIR)/early \
	    CLOCK_SDC=$(BAD_DIR)/clock_early.sdc | tee $(BAD_DIR)/clock_early.txt
	@grep -q '^CHECK clock_tree PASS clk ' $(BAD_DIR)/clock_early.txt
	@grep -q '^CHECK clock_tree FAIL cfg_clk ' $(BAD_DIR)/clock_early.txt
	@echo "clock tree: the clock pin of one cfg_clk flop disconnected in $(CLOCK_DB)"
	@CLOCK_DB=$(CLOCK_DB) BAD_DB=$(BAD_DIR)/cfg_clock.odb $(CHECK_PNR) checks/bad_cfg_clock.tcl > $(BAD_DIR)/cfg_clock.log 2>&1; \
	status=$$?; \
	grep '^BAD\|^no flop' $(BAD_DIR)/cfg_clock.log; \
	exit $$status
	@$(MAKE) --no-print-directory -f checks/checks.mk check_clock_tree CHECK_DIR=$(BAD_DIR)/unclocked \
	    CLOCK_DB=$(BAD_DIR)/cfg_clock.odb | tee $(BAD_DIR)/unclocked.txt
	@grep -Eq '^MISS [0-9]+ of [0-9]+ flops reached by a clock at SS' $(BAD_DIR)/unclocked.txt

# HAND-OFF VIEWS
# Ports of the abstract, the netlist, the SDC and each corner's Liberty; the Liberty's arcs against
# the flat block at a 30 ps slew at every port; a chip-side instance of the block from its LEF
# and Liberty alone, with neighbour registers on the port budgets; and each mode's SDC view, which
# must be plain and give every port the slack that the block's own SDC gives, at SS and FF; and
# the instance with its neighbours at sign-off's reference arrival and the SDC's driving cells,
# against every port's slack in the whole sign-off run.
VIEWS_DIR ?= build/views
VIEWS_CHECK_DIR ?= $(CHECK_DIR)/views
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/pomelo.lef
VIEWS_CHECK_NETLIST ?= $(VIEWS_DIR)/pomelo.v
VIEWS_CHECK_LIB_SS ?= $(VIEWS_DIR)/pomelo_SS.lib
VIEWS_CHECK_LIB_FF ?= $(VIEWS_DIR)/pomelo_FF.lib
VIEWS_CHECK_SDC ?= $(VIEWS_DIR)
VIEWS_CHECK_SLEW := 30
VIEWS_CHECK_SIGNOFF ?= build/signoff/pomelo/timing/func
VIEWS_CHECK_SIGNOFF_SPEF ?= build/signoff/pomelo/parasitics/SS.spef
VIEWS_CHECK_SPEF ?= $(VIEWS_DIR)/pomelo_SS.spef
VIEWS_CHECK_STA = timeout 1500 sta -no_splash -exit -threads $(CHECK_THREADS)
VIEWS_CHECK_OPENROAD = timeout 600 openroad -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: check_views check_views_bad

check_views:
	@out=$(VIEWS_CHECK_DIR); rm -rf $$out; mkdir -p $$out; \
	grep -v '^\s*set_driving_cell' $(VIEWS_DIR)/pomelo_model.sdc > $$out/flat.sdc; \
	for corner in SS FF; do \
	  reference=$$(grep -P '^reference\t' $(VIEWS_CHECK_SIGNOFF)/$$corner/sta.tsv | awk -F'\t' '{printf "%s {%s} ", $$2, $$3}'); \
	  { VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_SDC=$$out/flat.sdc \
	      VIEWS_SPEF=$(VIEWS_DIR)/pomelo_$$corner.spef VIEWS_SLEW=$(VIEWS_CHECK_SLEW) VIEWS_OUT=$$out/flat_$$corner.txt \
	      VIEWS_REFERENCE="$$reference" VIEWS_CLOCK_SDC=$(VIEWS_DIR)/pomelo_func.sdc \
	      $(VIEWS_CHECK_STA) checks/views_flat.tcl > $$out/flat_$$corner.log 2>&1; echo $$? > $$out/flat_$$corner.status; } & \
	done; \
	for mode in model; do \
	  { VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_SDC=$(VIEWS_DIR)/pomelo_$$mode.sdc VIEWS_OUT=$$out/$$mode.sdc \
	      $(VIEWS_CHECK_STA) checks/views_sdc.tcl > $$out/$$mode.sdc.log 2>&1; echo $$? > $$out/$$mode.sdc.status; } & \
	done; \
	{ VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_SDC=constraints/pomelo_func.sdc VIEWS_OUT=$$out/func.sdc \
	    $(VIEWS_CHECK_STA) checks/views_sdc.tcl > $$out/func.sdc.log 2>&1; echo $$? > $$out/func.sdc.status; } & \
	wait; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    for side in views block; do \
	      [ $$side = views ] && sdc="$(VIEWS_CHECK_SDC)/pomelo_$$mode.sdc $(VIEWS_CHECK_SDC)/pomelo_$${mode}_$$corner.sdc" \
	        || sdc=constraints/pomelo_$$mode.sdc; \
	      { VIEWS_SIDE=$$side VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_SPEF=$(VIEWS_DIR)/pomelo_$$corner.spef \
	          VIEWS_SDC="$$sdc" VIEWS_OUT=$$out/constraints_$${mode}_$${corner}_$$side.txt VIEWS_WRITTEN=$$out/$${mode}_$$corner.sdc \
	          $(VIEWS_CHECK_STA) checks/views_constraints.tcl > $$out/constraints_$${mode}_$${corner}_$$side.log 2>&1; \
	        echo $$? > $$out/constraints_$${mode}_$${corner}_$$side.status; } & \
	    done; \
	  done; \
	  wait; \
	done; \
	for corner in SS FF; do \
	  [ $$corner = SS ] && library=$(VIEWS_CHECK_LIB_SS) || library=$(VIEWS_CHECK_LIB_FF); \
	  { python3 checks/views_chip.py $(VIEWS_CHECK_LEF) $$library $(VIEWS_CHECK_SDC)/pomelo_func.sdc \
	      $(VIEWS_CHECK_SDC)/pomelo_func_$$corner.sdc $$out/chip_$$corner.v $$out/chip_$$corner.sdc $$out/chip_$$corner.ports \
	      $$out/chip_$$corner.sdf && \
	    VIEWS_CORNER=$$corner VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_LIBERTY=$$library VIEWS_CHIP=$$out/chip_$$corner.v \
	      VIEWS_CHIP_SDC=$$out/chip_$$corner.sdc VIEWS_CHIP_PORTS=$$out/chip_$$corner.ports \
	      VIEWS_CHIP_SDF=$$out/chip_$$corner.sdf VIEWS_OUT=$$out/chip_$$corner.txt \
	      $(VIEWS_CHECK_OPENROAD) checks/views_chip.tcl; } > $$out/chip_$$corner.log 2>&1; \
	  echo $$? > $$out/chip_$$corner.status; \
	  { python3 checks/views_signoff_chip.py $(VIEWS_CHECK_LEF) $$library $$out/func.sdc $$out/signoff_$$corner.v \
	      $$out/signoff_$$corner.tcl $$out/signoff_$$corner.sdf --reference $$out/flat_$$corner.txt.reference --driving-cells && \
	    VIEWS_CORNER=$$corner VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_LIBERTY=$$library VIEWS_CHIP=$$out/signoff_$$corner.v \
	      VIEWS_CHIP_SDC=$$out/signoff_$$corner.tcl VIEWS_CHIP_SDF=$$out/signoff_$$corner.sdf VIEWS_OUT=$$out/signoff_$$corner.txt \
	      $(VIEWS_CHECK_OPENROAD) checks/views_signoff_chip.tcl; } > $$out/signoff_$$corner.log 2>&1; \
	  echo $$? > $$out/signoff_$$corner.status; \
	done; \
	python3 flow/spef_compare.py $(VIEWS_CHECK_SIGNOFF_SPEF) $(VIEWS_CHECK_SPEF) --total-within 0.1 --net-within 0.01 \
	    > $$out/spef.txt 2>&1; \
	python3 checks/views_check.py --lef $(VIEWS_CHECK_LEF) --netlist $(VIEWS_CHECK_NETLIST) --interface doc/interface.rst \
	    --liberty SS=$(VIEWS_CHECK_LIB_SS) --liberty FF=$(VIEWS_CHECK_LIB_FF) \
	    --sdc model=$$out/model.sdc \
	    --flat SS=$$out/flat_SS.txt --flat FF=$$out/flat_FF.txt --chip SS=$$out/chip_SS.txt --chip FF=$$out/chip_FF.txt \
	    --signoff SS=$(VIEWS_CHECK_SIGNOFF)/SS/sta.tsv --signoff FF=$(VIEWS_CHECK_SIGNOFF)/FF/sta.tsv \
	    --compare SS=$$out/signoff_SS.txt --compare FF=$$out/signoff_FF.txt --spef $$out/spef.txt \
	    $$(for run in flat_SS flat_FF model.sdc func.sdc chip_SS chip_FF signoff_SS signoff_FF; do \
	        echo "--session $$out/$$run.log=$$(cat $$out/$$run.status 2>/dev/null || echo none)"; done) \
	    $$(for mode in func shift; do echo "--plain $(VIEWS_CHECK_SDC)/pomelo_$$mode.sdc"; for corner in SS FF; do \
	        run=constraints_$${mode}_$$corner; \
	        echo "--sdc $${mode}_$$corner=$$out/$${mode}_$$corner.sdc --plain $(VIEWS_CHECK_SDC)/pomelo_$${mode}_$$corner.sdc"; \
	        echo "--slacks $${mode}_$$corner=$$out/$${run}_views.txt,$$out/$${run}_block.txt"; \
	        for side in views block; do \
	          echo "--session $$out/$${run}_$$side.log=$$(cat $$out/$${run}_$$side.status 2>/dev/null || echo none)"; done; \
	      done; done) \
	    > $$out/result.txt; status=$$?; cat $$out/result.txt; exit $$status

# Each part of the views check fails once on a doctored view.
VIEWS_BAD_DIR := $(CHECK_DIR)/views_bad

check_views_bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	@echo "views, ports: arc_valid[0] moved from the west edge to the east edge of the LEF"
	@python3 checks/views_bad.py move_pin $(VIEWS_DIR)/pomelo.lef $(VIEWS_BAD_DIR)/moved.lef 'arc_valid[0]'
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/lef \
	    VIEWS_CHECK_LEF=$(VIEWS_BAD_DIR)/moved.lef | grep '^CHECK views_ports FAIL'
	@echo "views, ports: port cfg_we renamed to cfg_write in the netlist"
	@sed '1,/;/s/\bcfg_we\b/cfg_write/; 0,/^ input cfg_we;/s/^ input cfg_we;/ input cfg_write;/' $(VIEWS_DIR)/pomelo.v > $(VIEWS_BAD_DIR)/renamed.v
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/netlist \
	    VIEWS_CHECK_NETLIST=$(VIEWS_BAD_DIR)/renamed.v | grep '^CHECK views_ports FAIL'
	@echo "views, timing: the SS setup arc of arc_valid[3] shifted by 20 ps"
	@python3 checks/views_bad.py shift_arc $(VIEWS_DIR)/pomelo_SS.lib $(VIEWS_BAD_DIR)/shifted_SS.lib 'arc_valid[3]' setup_rising 20
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/arc \
	    VIEWS_CHECK_LIB_SS=$(VIEWS_BAD_DIR)/shifted_SS.lib | grep '^CHECK views_timing FAIL'
	@echo "views, instance: the FF clock insertion of clk given 150 ps late"
	@python3 checks/views_bad.py shift_insertion $(VIEWS_DIR)/pomelo_FF.lib $(VIEWS_BAD_DIR)/late_FF.lib clk 150
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/insertion \
	    VIEWS_CHECK_LIB_FF=$(VIEWS_BAD_DIR)/late_FF.lib | grep '^CHECK views_instance FAIL'
	@echo "views, constraints: the functional SDC sources the sign-off helper"
	@rm -rf $(VIEWS_BAD_DIR)/sourced; mkdir -p $(VIEWS_BAD_DIR)/sourced; cp $(VIEWS_DIR)/pomelo_*_*.sdc $(VIEWS_DIR)/pomelo_func.sdc \
	    $(VIEWS_DIR)/pomelo_shift.sdc $(VIEWS_BAD_DIR)/sourced/
	@sed -i '1i source /opt/signoff/sdc.tcl' $(VIEWS_BAD_DIR)/sourced/pomelo_func.sdc
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/sourced_check \
	    VIEWS_CHECK_SDC=$(VIEWS_BAD_DIR)/sourced | grep '^CHECK views_constraints FAIL'
	@echo "views, constraints: the SS port delays of arc_valid[3] left out"
	@rm -rf $(VIEWS_BAD_DIR)/lost; mkdir -p $(VIEWS_BAD_DIR)/lost; cp $(VIEWS_DIR)/pomelo_*_*.sdc $(VIEWS_DIR)/pomelo_func.sdc \
	    $(VIEWS_DIR)/pomelo_shift.sdc $(VIEWS_BAD_DIR)/lost/
	@grep -q 'get_ports {arc_valid\[3\]}' $(VIEWS_BAD_DIR)/lost/pomelo_func_SS.sdc
	@sed -i '/get_ports {arc_valid\[3\]}/d' $(VIEWS_BAD_DIR)/lost/pomelo_func_SS.sdc
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/lost_check \
	    VIEWS_CHECK_SDC=$(VIEWS_BAD_DIR)/lost | grep '^CHECK views_constraints FAIL'
	@echo "views, sign-off: every input's SS setup and hold arcs 10 ps more optimistic"
	@python3 checks/views_bad.py shift_inputs $(VIEWS_DIR)/pomelo_SS.lib $(VIEWS_BAD_DIR)/optimistic_SS.lib -10
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/signoff \
	    VIEWS_CHECK_LIB_SS=$(VIEWS_BAD_DIR)/optimistic_SS.lib | grep '^CHECK views_signoff FAIL'
	@echo "views, sign-off: the router's own final.spef in place of the views' SPEF"
	@$(MAKE) --no-print-directory -f checks/checks.mk check_views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/spef \
	    VIEWS_CHECK_SPEF=$(LAYOUT_DIR)/final.spef | grep '^CHECK views_signoff FAIL'
	@echo "every part of the views check failed on its bad input"

BENCH_DIR   := build/bench
BENCH_TOP   := pomelo_tb
BENCH_FILES := tb/pomelo_tb_pkg.sv tb/cfg_host.sv tb/axi_memory.sv tb/pomelo_tb.sv
BENCH_BIN   := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# RTL FILES
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/pomelo_pkg.sv $(filter-out rtl/pomelo_pkg.sv,$(wildcard rtl/*.sv))
endif
BENCH_RTL += $(filter-out $(BENCH_RTL),$(wildcard models/*.v))

# OTHER LANE COUNTS
# BENCH_LANES builds the testbench and a copy of the top for that many lanes, in a BENCH_DIR of
# its own. The testbench instantiates the top without parameters, so the copy takes the count
# as its default.
BENCH_LANES   :=
BENCH_DEFINES :=

ifneq ($(BENCH_LANES),)
BENCH_DEFINES := +define+BENCH_LANES=$(BENCH_LANES)
BENCH_RTL     := $(patsubst rtl/pomelo.sv,$(BENCH_DIR)/lanes/pomelo.sv,$(BENCH_RTL))

$(BENCH_DIR)/lanes/pomelo.sv: rtl/pomelo.sv
	mkdir -p $(dir $@)
	sed 's/^  parameter int LANES = 8$$/  parameter int LANES = $(BENCH_LANES)/' $< > $@
	grep -q '^  parameter int LANES = $(BENCH_LANES)$$' $@
endif

# RUNS
# The run list is the one in design.json that sign-off reads; each run gets +period_ns last.
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(chr(34) + run + chr(34) for run in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)

BENCH_PERIOD := 0.952

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) $(BENCH_DEFINES) \
	  $(addprefix +incdir+,$(BENCH_INC)) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); log=$(BENCH_DIR)/run_$$(echo "$$name" | tr '/=,' '___').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -1); \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  printf '%-70s %-11s %6.2f s\n' "$$name" "$$last" "$$seconds"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	printf 'all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$status

# FAULT RUNS
# Each patch in tests/faults puts a fault into a copy of the RTL. Its header names the case
# (# case:), and may name the run (# run:, default the holds run) and a pattern of the log that
# shows the fault caught (# expect:, default a failure in that case). The run must not pass.
FAULT_DIR     := build/faults
FAULT_NAMES   := $(basename $(notdir $(wildcard tests/faults/*.patch)))
FAULT_BENCH   := $(shell python3 -c 'import json; print([run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.startswith("+test=holds ")][0])' 2>/dev/null)

.PHONY: fault-runs $(addprefix fault-,$(FAULT_NAMES))

fault-runs: $(addprefix fault-,$(FAULT_NAMES))

$(addprefix fault-,$(FAULT_NAMES)): fault-%: tests/faults/%.patch $(BENCH_FILES) $(BENCH_RTL)
	@test -n "$(FAULT_BENCH)" || { echo "$*: no +test=holds run in design.json"; exit 1; }
	@rm -rf $(FAULT_DIR)/$* && mkdir -p $(FAULT_DIR)/$* && cp -r rtl $(FAULT_DIR)/$*/
	@patch -s -p1 -d $(FAULT_DIR)/$* < $< || { echo "$*: the patch does not apply"; exit 1; }
	@verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(FAULT_DIR)/$*/obj -o V$(BENCH_TOP) \
	  $(addprefix +incdir+,$(BENCH_INC)) $(patsubst rtl/%,$(FAULT_DIR)/$*/rtl/%,$(BENCH_RTL)) $(BENCH_FILES) \
	  > $(FAULT_DIR)/$*/build.log 2>&1 || { echo "$*: the patched copy does not build"; tail -20 $(FAULT_DIR)/$*/build.log; exit 1; }
	@run=$$(sed -n 's/^# run: //p' $<); [ -n "$$run" ] || run='$(FAULT_BENCH)'; \
	$(FAULT_DIR)/$*/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) > $(FAULT_DIR)/$*/run.log 2>&1; \
	case=$$(sed -n 's/^# case: //p' $<); expect=$$(sed -n 's/^# expect: //p' $<); \
	[ -n "$$expect" ] || expect="^FAIL .*tests/cases/$$case: "; \
	last=$$(grep -v "^- " $(FAULT_DIR)/$*/run.log | tail -1); \
	line=$$(grep -m 1 -E "$$expect" $(FAULT_DIR)/$*/run.log); \
	if [ -n "$$case" ] && [ "$$last" != "BENCH PASS" ] && [ -n "$$line" ]; then \
	  printf '%-28s caught: %s\n' "$*" "$$line"; \
	else \
	  printf '%-28s NOT CAUGHT (last line "%s", nothing matches "%s")\n' "$*" "$$last" "$$expect"; exit 1; \
	fi

# CHECKS INSIDE THE LINK BANK
# The run list's testbench stays at the ports, so the checks bound into the link bank get a
# testbench build of their own, which runs the run list and prints the first failed assertion.
CHECKS_DIR   := $(BENCH_DIR)/checks
CHECKS_FILES := $(BENCH_FILES) tb/link_bank_checks.sv

.PHONY: link-bank-checks

link-bank-checks:
	@$(MAKE) -s -f tb/bench.mk bench BENCH_DIR=$(CHECKS_DIR) BENCH_FILES="$(CHECKS_FILES)"; status=$$?; \
	grep -h -m 1 'Assertion failed' $(CHECKS_DIR)/run_*.log | head -1; exit $$status

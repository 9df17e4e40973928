# SCAN SHIFT AND RESET CHECKS
# The simulator's command line (four_state_run) comes from tools/sim.mk.

# Seconds that one simulation may take
VERIFY_TIMEOUT ?= 1800

# GATE-LEVEL CELL MODELS
# The kit's Verilog covers RVT only, so the LVT and SLVT cells are written from
# their Liberty. The clock gates have no function there and come from tb/scan.
SCAN_DIR := build/scan
CELL_KIT ?= $(FLOW_HOME)/platforms/asap7
CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
              $(wildcard $(CELL_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
CELL_MODELS := $(SCAN_DIR)/cells.v
GATE_MODELS = $(CELL_MODELS) tb/scan/clock_gates.sv $(MODEL_FILES)

$(CELL_MODELS): $(CELL_LIBS) mk/verify.mk
	@test -n "$(CELL_LIBS)" || { echo "no cell Liberty under $(CELL_KIT)"; exit 1; }
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/cells.log \
	  -p '$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part'
	mv $@.part $@

# SCAN SHIFT
# The chains are traced in the netlist first, and their lengths, inversions
# and clocks go to the testbench as a header.
SCAN_NETLIST = $(or $(NETLIST),build/flow/placed.v)
SCAN_RUN ?= $(SCAN_DIR)/run
SCAN_SEED ?= 1
SCAN_CASES := $(basename $(notdir $(wildcard tests/cases/scan/*.sed)))

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(CELL_MODELS)
	@test -s $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist at $(SCAN_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_RUN)
	@mkdir -p $(SCAN_RUN)
	@start=$$(date +%s); \
	trace=0; \
	tclsh tb/scan/trace_chains.tcl $(SCAN_NETLIST) $(CELL_MODELS) $(SCAN_RUN)/chains.svh > $(SCAN_RUN)/trace.log 2>&1 \
	  || trace=$$?; \
	cat $(SCAN_RUN)/trace.log; \
	test -s $(SCAN_RUN)/chains.svh || { echo "SCAN SHIFT FAIL: the chains of $(SCAN_NETLIST) could not be read"; exit 1; }; \
	printf '%s\n' +incdir+$(SCAN_RUN) $(GATE_MODELS) $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv > $(SCAN_RUN)/files.f; \
	status=0; \
	timeout $(VERIFY_TIMEOUT) \
	  $(call four_state_run,$(SCAN_RUN)/files.f,scan_shift_tb,$(SCAN_SEED),$(SCAN_RUN)/sim.log,+seed=$(SCAN_SEED)) \
	  || status=$$?; \
	grep -E '^(chain|ERROR|  scan_out|SHIFT )' $(SCAN_RUN)/sim.log || true; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "SCAN SHIFT FAIL: the simulation ran out of its $(VERIFY_TIMEOUT) s"; exit 1; \
	fi; \
	if ! grep -q '^SHIFT ' $(SCAN_RUN)/sim.log; then \
	  tail -20 $(SCAN_RUN)/sim.log; \
	  echo "SCAN SHIFT FAIL: the simulation stopped with status $$status and no result ($(SCAN_RUN)/sim.log)"; exit 1; \
	fi; \
	if [ $$trace -ne 0 ] || [ $$status -ne 0 ] || ! grep -q '^SHIFT PASS' $(SCAN_RUN)/sim.log; then \
	  echo "SCAN SHIFT FAIL: $(SCAN_NETLIST), trace status $$trace, simulation status $$status ($$seconds s)"; exit 1; \
	fi; \
	echo "SCAN SHIFT PASS: $(SCAN_NETLIST), $$(sed -n 's/^SHIFT PASS: //p' $(SCAN_RUN)/sim.log) ($$seconds s)"

# Each case is a sed script that damages a copy of the netlist. Its lines
# "# expected: TEXT" name what the rejection must print, from the trace and
# from the simulation.
scan-shift-selftest: $(CELL_MODELS)
	@test -s $(SCAN_NETLIST) || { echo "SCAN SHIFT SELFTEST FAIL: no netlist at $(SCAN_NETLIST)"; exit 1; }
	@test -n "$(SCAN_CASES)" || { echo "SCAN SHIFT SELFTEST FAIL: no cases in tests/cases/scan"; exit 1; }
	@for name in $(SCAN_CASES); do \
	  case=tests/cases/scan/$$name.sed; \
	  folder=$(SCAN_DIR)/cases/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  sed -f $$case $(SCAN_NETLIST) > $$folder/netlist.v; \
	  if cmp -s $(SCAN_NETLIST) $$folder/netlist.v; then \
	    echo "SCAN SHIFT SELFTEST FAIL: $$name left the netlist unchanged"; exit 1; \
	  fi; \
	  if $(MAKE) --no-print-directory scan-shift NETLIST=$$folder/netlist.v SCAN_RUN=$$folder/run \
	      > $$folder/check.log 2>&1; then \
	    echo "SCAN SHIFT SELFTEST FAIL: the check passed $$name"; exit 1; \
	  fi; \
	  grep -q '^SCAN SHIFT FAIL' $$folder/check.log \
	    || { tail -5 $$folder/check.log; echo "SCAN SHIFT SELFTEST FAIL: $$name gave no verdict"; exit 1; }; \
	  sed -n 's/^# expected: //p' $$case | while IFS= read -r line; do \
	    grep -qF -- "$$line" $$folder/check.log \
	      || { echo "SCAN SHIFT SELFTEST FAIL: $$name did not print '$$line' ($$folder/check.log)"; exit 1; }; \
	    echo "rejected $$name: $$line"; \
	  done; \
	done
	@echo "SCAN SHIFT SELFTEST PASS: $(words $(SCAN_CASES)) of $(words $(SCAN_CASES)) damaged netlists rejected"

# RESET X CHECK
# Both resets are held for their minimum lengths, read in cycles from the
# table of minimum lengths in the specification.
XCHECK_DIR := build/xcheck
XCHECK_RUN ?= $(XCHECK_DIR)/run
XCHECK_SEED ?= 1
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_BENCH ?= tb/xcheck/xcheck_tb.sv
XCHECK_SPEC := doc/interface.rst
XCHECK_CASES := $(basename $(notdir $(wildcard tests/cases/xcheck/*.patch)))
XCHECK_DESIGN = $(if $(NETLIST),$(GATE_MODELS) $(NETLIST),$(XCHECK_RTL) $(MODEL_FILES) tb/scan/clock_gates.sv)

# $(call minimum_reset,PORT,CLOCK)
minimum_reset = awk '/^Minimum lengths/ { table = 1 } \
  table && $$1 == "*" && $$2 == "-" && $$3 == "``$(1)``" && NF == 3 { \
    getline; if ($$1 == "-" && $$3 == "``$(2)``" && $$4 == "cycles") print $$2; exit }' $(XCHECK_SPEC)

.PHONY: xcheck xcheck-selftest xcheck-generic

xcheck: $(if $(NETLIST),$(CELL_MODELS))
	@core_cycles=$$($(call minimum_reset,rst_n,clk) || true); \
	reg_cycles=$$($(call minimum_reset,reg_rst_n,reg_clk) || true); \
	if [ -z "$$core_cycles" ] || [ -z "$$reg_cycles" ]; then \
	  echo "XCHECK FAIL: no minimum reset lengths in cycles in $(XCHECK_SPEC)"; exit 1; \
	fi; \
	for file in $(XCHECK_DESIGN); do \
	  test -s $$file || { echo "XCHECK FAIL: $$file is missing"; exit 1; }; \
	done; \
	rm -rf $(XCHECK_RUN) && mkdir -p $(XCHECK_RUN); \
	printf '%s\n' $(XCHECK_DESIGN) $(XCHECK_BENCH) > $(XCHECK_RUN)/files.f; \
	echo "$(or $(NETLIST),RTL) from x: rst_n low $$core_cycles clk cycles, reg_rst_n low $$reg_cycles reg_clk cycles"; \
	start=$$(date +%s); \
	status=0; \
	plusargs="+core_reset_cycles=$$core_cycles +reg_reset_cycles=$$reg_cycles +seed=$(XCHECK_SEED)"; \
	timeout $(VERIFY_TIMEOUT) \
	  $(call four_state_run,$(XCHECK_RUN)/files.f,xcheck_tb,$(XCHECK_SEED),$(XCHECK_RUN)/sim.log,$$plusargs) \
	  || status=$$?; \
	grep -E '^ERROR' $(XCHECK_RUN)/sim.log | head -12 || true; \
	grep -E '^(unknown|checked|UNKNOWNS )' $(XCHECK_RUN)/sim.log || true; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "XCHECK FAIL: the simulation ran out of its $(VERIFY_TIMEOUT) s"; exit 1; \
	fi; \
	if ! grep -q '^UNKNOWNS ' $(XCHECK_RUN)/sim.log; then \
	  tail -20 $(XCHECK_RUN)/sim.log; \
	  echo "XCHECK FAIL: the simulation stopped with status $$status and no result ($(XCHECK_RUN)/sim.log)"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q '^UNKNOWNS PASS' $(XCHECK_RUN)/sim.log; then \
	  echo "XCHECK FAIL: $(or $(NETLIST),RTL), seed $(XCHECK_SEED), simulation status $$status ($$seconds s)"; exit 1; \
	fi; \
	echo "XCHECK PASS: $(or $(NETLIST),RTL), seed $(XCHECK_SEED), no unknown control output after reset ($$seconds s)"

# Each case is a patch to a copy of the RTL. Its lines "expected: TEXT" ahead
# of the diff name what the rejection must print.
xcheck-selftest:
	@test -n "$(XCHECK_CASES)" || { echo "XCHECK SELFTEST FAIL: no cases in tests/cases/xcheck"; exit 1; }
	@for name in $(XCHECK_CASES); do \
	  case=tests/cases/xcheck/$$name.patch; \
	  folder=$(XCHECK_DIR)/cases/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp --parents $(XCHECK_RTL) $$folder/; \
	  patch -s -d $$folder -p1 < $$case \
	    || { echo "XCHECK SELFTEST FAIL: $$name no longer applies to the RTL"; exit 1; }; \
	  if $(MAKE) --no-print-directory xcheck NETLIST= XCHECK_RTL="$(addprefix $$folder/,$(XCHECK_RTL))" \
	      XCHECK_RUN=$$folder/run > $$folder/check.log 2>&1; then \
	    echo "XCHECK SELFTEST FAIL: the check passed $$name"; exit 1; \
	  fi; \
	  grep -q '^XCHECK FAIL' $$folder/check.log \
	    || { tail -5 $$folder/check.log; echo "XCHECK SELFTEST FAIL: $$name gave no verdict"; exit 1; }; \
	  sed -n 's/^expected: //p' $$case | while IFS= read -r line; do \
	    grep -qF -- "$$line" $$folder/check.log \
	      || { echo "XCHECK SELFTEST FAIL: $$name did not print '$$line' ($$folder/check.log)"; exit 1; }; \
	    echo "rejected $$name: $$line"; \
	  done; \
	done
	@echo "XCHECK SELFTEST PASS: $(words $(XCHECK_CASES)) of $(words $(XCHECK_CASES)) damaged designs rejected"

# RESET X CHECK ON A GENERIC NETLIST
# The RTL elaborated into word-level cells and flattened by Yosys, the macros
# and the clock-gate cell kept as blackboxes, and then the X check on it. A
# select that can name no place gives x in this netlist and the x spreads,
# where an if in the RTL's simulation takes it as false, so this run sees what
# the RTL run cannot (the bank arbiter's signed index). The synthesis's own
# reference netlist was run this way and showed no unknown.
XCHECK_GENERIC_RTL ?= $(XCHECK_RTL)
XCHECK_BLACKBOXES = $(basename $(notdir $(MODEL_FILES) $(SIM_CELLS)))

xcheck-generic:
	@rm -rf $(XCHECK_RUN)/generic && mkdir -p $(XCHECK_RUN)/generic
	@TMPDIR=/tmp yosys -q -l $(XCHECK_RUN)/generic/yosys.log \
	  -p "read_slang --top dsfb $(addprefix --blackboxed-module ,$(XCHECK_BLACKBOXES)) $(MODEL_FILES) $(SIM_CELLS) \
	      $(XCHECK_GENERIC_RTL); hierarchy -top dsfb; proc; flatten; opt_clean; \
	      write_verilog -noattr $(XCHECK_RUN)/generic/dsfb_generic.v" > /dev/null \
	  || { tail -n 20 $(XCHECK_RUN)/generic/yosys.log; echo "XCHECK FAIL: the generic netlist was not written"; exit 1; }
	@test $$(grep -c '^module ' $(XCHECK_RUN)/generic/dsfb_generic.v) -eq 1 \
	  || { echo "XCHECK FAIL: $(XCHECK_RUN)/generic/dsfb_generic.v does not hold dsfb alone"; exit 1; }
	$(MAKE) --no-print-directory xcheck NETLIST= XCHECK_RTL=$(XCHECK_RUN)/generic/dsfb_generic.v XCHECK_RUN=$(XCHECK_RUN)/generic/run

# SCAN SHIFT CHECK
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

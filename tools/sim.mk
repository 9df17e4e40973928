# FOUR-STATE SIMULATION
# Poppy compiles and runs in one call, starts every flop and memory at x, and
# exits 1 on an $error or a failed assertion.
FOUR_STATE_EXE ?= poppy
FOUR_STATE_THREADS ?= 3

# $(call four_state_run,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
four_state_run = $(FOUR_STATE_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(FOUR_STATE_THREADS) \
  --build-threads $(FOUR_STATE_THREADS) --timescale 1ns/1ps -nospecify $(5) > $(4) 2>&1

# FOUR-STATE BENCH RUNS
# make sim-x repeats the bench runs here, every flop starting at x, so the
# bench's checks for unknown outputs can fire. TEST and SEED pick runs as for
# make sim.
SIM_X_DIR := build/sim/x

.PHONY: sim-x
sim-x: $(SIM_SOURCES)
	@mkdir -p $(SIM_X_DIR)
	@printf '%s\n' $(SIM_SOURCES) > $(SIM_X_DIR)/files.f
	@for run in $(SIM_SELECTED); do \
	  $(call four_state_run,$(SIM_X_DIR)/files.f,dsfb_tb,1,$(SIM_X_DIR)/$$run.log,$$(echo $$run | sed 's/^/+/; s/$(comma)/ +/g') +period_ns=$(SIM_PERIOD)); \
	  printf '%-22s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_X_DIR)/$$run.log | tail -1)"; \
	done
	@! grep -L '^BENCH PASS' $(addprefix $(SIM_X_DIR)/,$(addsuffix .log,$(SIM_SELECTED))) | grep -q .

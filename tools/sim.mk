# FOUR-STATE SIMULATION
# Poppy compiles and runs in one call, starts every flop and memory at x, and
# exits 1 on an $error or a failed assertion.
FOUR_STATE_EXE ?= poppy
FOUR_STATE_THREADS ?= 3

# $(call four_state_run,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
four_state_run = $(FOUR_STATE_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(FOUR_STATE_THREADS) \
  --build-threads $(FOUR_STATE_THREADS) --timescale 1ns/1ps -nospecify $(5) > $(4) 2>&1

# SIMULATION
# make sim runs every bench run, make sim TEST=stalls one of them (SEED picks the
# seed of a random run). SIM_RANDOM=1 starts every flop and memory from random
# values, as the gate-level runs of sign-off do.

SIM_DIR     := build/sim
SIM_THREADS ?= 4
SIM_PERIOD  ?= 1.111
SIM_BENCH   := tb/dsfb_ref.sv tb/dsfb_l2.sv tb/dsfb_protocol.sv tb/dsfb_tb.sv
SIM_CELLS   := tb/cells/ICGx1_ASAP7_75t_L.sv
SIM_RUNS    := test=workload test=latency test=stalls test=overflow test=fill_evict test=bank \
               test=errors test=regport test=resets test=random,seed=1 test=random,seed=2
SIM_SOURCES := $(wildcard $(RTL_FILES)) $(MODEL_FILES) $(SIM_CELLS) $(SIM_BENCH)
SIM_FLAGS   := --binary --timing --timescale 1ns/1ps --top-module dsfb_tb -Wno-fatal -Wno-lint -Wno-style \
               -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
SIM_START   := $(if $(filter 1,$(SIM_RANDOM)),+verilator+rand+reset+2,)

comma := ,
ifdef TEST
SIM_SELECTED := test=$(TEST)$(if $(SEED),$(comma)seed=$(SEED),)
else
SIM_SELECTED := $(SIM_RUNS)
endif

.PHONY: sim sim-build

sim-build: $(SIM_DIR)/obj/bench

$(SIM_DIR)/obj/bench: $(SIM_SOURCES) mk/sim.mk
	mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) -j $(SIM_THREADS) --Mdir $(SIM_DIR)/obj -o bench $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SIM_DIR)/build.log; exit 1; }

# Each run's log ends in BENCH PASS or BENCH FAIL. The runs go four at a time.
sim: $(SIM_DIR)/obj/bench
	@rm -f $(SIM_DIR)/*.log.run
	@printf '%s\n' $(SIM_SELECTED) | xargs -P $(SIM_THREADS) -I RUN sh -c '\
	  args=$$(echo RUN | sed "s/^/+/; s/,/ +/g"); \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/obj/bench $$args $(SIM_START) +verilator+seed+1 +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/RUN.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/RUN.log | tail -1); \
	  printf "%-22s %6d ms  %s\n" RUN $$milliseconds "$${verdict:-no verdict}" > $(SIM_DIR)/RUN.log.run'
	@cat $(addprefix $(SIM_DIR)/,$(addsuffix .log.run,$(SIM_SELECTED)))
	@grep -h '^FIGURE' $(addprefix $(SIM_DIR)/,$(addsuffix .log,$(SIM_SELECTED))) || true
	@! grep -L '^BENCH PASS' $(addprefix $(SIM_DIR)/,$(addsuffix .log,$(SIM_SELECTED))) | grep -q .

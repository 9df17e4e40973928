# ECO 2 MUTANTS
# Each patch in ECO2_MUTANT_CASES breaks the registration hold in a copy of the
# patched RTL (build/eco2/src). The bench is built on the copy and makes every
# run of design.json. A mutant is caught when a run ends in BENCH FAIL, with no
# verdict or at the time-out. The unmutated copy must pass every run first.
# make eco2-mutants fails when a mutant survives, and make
# eco2-mutants-selftest fails unless the check reports a survivor for a patch
# that changes nothing visible.
ECO2_MUTANT_CASES   ?= tests/cases/eco2_mutants
ECO2_MUTANT_DIR     ?= build/eco2/mutants/$(notdir $(ECO2_MUTANT_CASES))
ECO2_MUTANT_SECONDS := 120

# The patched copy that the mutants break, the target that makes it and the
# macro models that its bench needs. The parity derivative's mutants reuse
# the check on its own copy (parity-mutants).
ECO2_MUTANT_SRC     ?= build/eco2/src
ECO2_MUTANT_PREPARE ?= eco2-src
ECO2_MUTANT_MODELS  ?= $(MODEL_FILES)

# Every mutant is built anew and the build takes most of the time, so the
# bench's C++ is compiled without optimization. The runs then take about five
# times as long, a few seconds each.
ECO2_MUTANT_BUILD := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(call eco2_mutant_bench,NAME)
# Builds the bench on $(ECO2_MUTANT_DIR)/NAME/src and makes every run, leaving
# one line for each in NAME/runs.txt: the run's name and its verdict.
define eco2_mutant_bench
	copy=$(ECO2_MUTANT_DIR)/$(1); \
	sources=$$(sed -n "s#^ *\"$(ECO2_MUTANT_SRC)/\([^\"]*\.sv\)\",\{0,1\}\$$#$$copy/src/\1#p" $(ECO2_MUTANT_SRC)/design.json); \
	verilator $(SIM_FLAGS) $(ECO2_MUTANT_BUILD) -j $(THREADS) --Mdir $$copy/obj -o bench \
	  $(ECO2_MUTANT_MODELS) $(SIM_CELLS) $$sources > $$copy/build.log 2>&1 \
	  || { grep -m 20 '%Error' $$copy/build.log; echo "eco2-mutants: the bench does not build on $(1)"; exit 1; }; \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO2_MUTANT_SRC)/design.json \
	  | xargs -P $(THREADS) -I RUN sh -c '\
	      name=$$(echo "RUN" | sed "s/^+//; s/ +/,/g"); \
	      timeout $(ECO2_MUTANT_SECONDS) '$$copy'/obj/bench RUN +verilator+seed+1 +period_ns=$(SIM_PERIOD) > '$$copy'/$$name.log 2>&1; \
	      verdict=$$(grep -E "^BENCH (PASS|FAIL)" '$$copy'/$$name.log | tail -n 1); \
	      echo "$$name $${verdict:-no verdict}"' > $$copy/runs.txt; \
	[ $$(wc -l < $$copy/runs.txt) -eq $$(grep -c '^ *"+' $(ECO2_MUTANT_SRC)/design.json) ] \
	  || { echo "eco2-mutants: runs missing on $(1)"; exit 1; }
endef

.PHONY: eco2-mutants eco2-mutants-selftest
eco2-mutants:
	@$(MAKE) --no-print-directory $(ECO2_MUTANT_PREPARE) > /dev/null
	@rm -rf $(ECO2_MUTANT_DIR) && mkdir -p $(ECO2_MUTANT_DIR)/base
	@ls $(ECO2_MUTANT_CASES)/*.patch > $(ECO2_MUTANT_DIR)/cases.txt \
	  || { echo "eco2-mutants: no patch in $(ECO2_MUTANT_CASES)"; exit 1; }
	@cp -r $(ECO2_MUTANT_SRC) $(ECO2_MUTANT_DIR)/base/src
	@$(call eco2_mutant_bench,base)
	@if grep -v ' BENCH PASS$$' $(ECO2_MUTANT_DIR)/base/runs.txt; then \
	  echo "eco2-mutants: the unmutated copy fails the runs above, so no mutant can be judged"; exit 1; fi
	@echo "base: $$(wc -l < $(ECO2_MUTANT_DIR)/base/runs.txt) runs pass on the unmutated copy"
	@caught=0; survived=0; \
	for patch in $$(cat $(ECO2_MUTANT_DIR)/cases.txt); do \
	  name=$$(basename $$patch .patch); \
	  mkdir -p $(ECO2_MUTANT_DIR)/$$name; \
	  cp -r $(ECO2_MUTANT_SRC) $(ECO2_MUTANT_DIR)/$$name/src; \
	  patch -s -d $(ECO2_MUTANT_DIR)/$$name/src -p1 --no-backup-if-mismatch < $$patch \
	    || { echo "eco2-mutants: $$patch does not apply"; exit 1; }; \
	  if diff -rq $(ECO2_MUTANT_SRC) $(ECO2_MUTANT_DIR)/$$name/src > /dev/null; then \
	    echo "eco2-mutants: $$patch changes nothing"; exit 1; fi; \
	  $(call eco2_mutant_bench,$$name); \
	  failed=$$({ grep -v ' BENCH PASS$$' $(ECO2_MUTANT_DIR)/$$name/runs.txt || true; } | sort \
	    | sed 's/ BENCH FAIL.*/ (fail)/; s/ no verdict/ (no verdict)/' | paste -sd ' ' -); \
	  if [ -n "$$failed" ]; then caught=$$((caught + 1)); printf 'caught   %-30s %s\n' $$name "$$failed"; \
	  else survived=$$((survived + 1)); printf 'survived %-30s every run passes\n' $$name; fi; \
	done; \
	echo "eco2-mutants: $$caught caught, $$survived survived"; \
	[ $$survived -eq 0 ]

eco2-mutants-selftest:
	@mkdir -p build/eco2/mutants
	@if $(MAKE) --no-print-directory eco2-mutants ECO2_MUTANT_CASES=tests/cases/eco2_mutants_selftest \
	    > build/eco2/mutants/selftest.log 2>&1; then \
	  cat build/eco2/mutants/selftest.log; echo "FAIL eco2-mutants-selftest: the check passed a mutant that changes nothing visible"; exit 1; fi
	@grep -q '^survived no_effect ' build/eco2/mutants/selftest.log \
	  || { tail -n 20 build/eco2/mutants/selftest.log; echo "FAIL eco2-mutants-selftest: the check failed without reporting the survivor"; exit 1; }
	@grep -E '^(survived|eco2-mutants:)' build/eco2/mutants/selftest.log

# PARITY DERIVATIVE
# The same check on the parity derivative's patched copy (release 1.6.1), with
# 30 mutants of its parity logic in three sets: the register unit's
# (parity_mutants_csr), the banks', return path's and eviction's
# (parity_mutants_banks), and 18 more (parity_mutants_more). A mutant takes
# about a minute and a half, so CI runs the first two sets side by side and
# leaves the third out (run 36). make parity-mutants runs all three.
PARITY_MUTANT_SETS  := csr banks more
PARITY_MUTANT_CASES ?= tests/cases/parity_mutants_csr

.PHONY: parity-mutants parity-mutants-set $(addprefix parity-mutants-,$(PARITY_MUTANT_SETS))
parity-mutants: $(addprefix parity-mutants-,$(PARITY_MUTANT_SETS))

$(addprefix parity-mutants-,$(PARITY_MUTANT_SETS)): parity-mutants-%:
	$(MAKE) --no-print-directory parity-mutants-set PARITY_MUTANT_CASES=tests/cases/parity_mutants_$*

parity-mutants-set:
	$(MAKE) --no-print-directory eco2-mutants ECO2_MUTANT_SRC=build/parity/src ECO2_MUTANT_PREPARE=parity-src \
	  ECO2_MUTANT_MODELS="models/fakeram7_256x34.sv models/fakeregfile_128x64.sv" \
	  ECO2_MUTANT_CASES=$(PARITY_MUTANT_CASES) ECO2_MUTANT_DIR=build/parity/mutants/$(notdir $(PARITY_MUTANT_CASES))

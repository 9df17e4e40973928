
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ROOT    := $(CURDIR)
BUILD   := build
THREADS ?= 4

RTL_FILES := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' design.json)
MODEL_FILES := models/fakeram7_256x32.sv models/fakeregfile_128x64.sv
SIGNOFF_CONFIG := signoff/dsfb.toml

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: help
help:
	@echo "make test       the checks that CI runs (see README)"
	@echo "make sim        every testbench run on the RTL"
	@echo "make model      the protocol models (outside CI)"
	@echo "make synth      synthesis"
	@echo "make place      the flow through detailed placement and a global route"
	@echo "make route      the flow on to the clock tree and detailed routing"
	@echo "make final      the flow to the routed database and GDS"
	@echo "make views      the hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make eco-final  ECO 1 (release 1.1) on the routed database of release 1.0"
	@echo "make grade-final the 1.0 GHz grade (release 1.2): release 1.1's function laid out anew"
	@echo "make spare-final the spare-cell stepping (release 1.3): release 1.1's netlist laid out anew with spares"
	@echo "make eco2-final ECO 2 (release 1.4) in metal alone on the routed database of release 1.3"
	@echo "make compact-final the compact derivative (release 1.5.2): release 1.4's function with the defect fixes on a die 20% smaller"
	@echo "make parity-final the parity derivative (release 1.6.1): release 1.5.2's RTL with parity in the tile cache"
	@echo "make signoff    releases 1.5.2 and 1.6.1 from a clean checkout to GDS, then sign-off, own checks and views"

# SIGN-OFF
.PHONY: signoff-function signoff-early
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early

# CI
# The groups run side by side and the steps of a group run in order, each
# step with its group's thread count. Every step runs even when an earlier one
# fails, so one CI run shows every miss. The inputs that several groups read
# are built first, so that two makes never build the same file at once. Each
# step writes its own log in build/ci, printed whole in the order below when
# all groups have ended. The longest group comes first.
#
# The thread counts go to synthesis, the equivalence checker and the ECO 2
# mutants' bench builds and runs, about 15 in all. Keep the release group at 2
# or more: on one thread, on a loaded machine, the equivalence check of the
# placed netlist took 43 minutes against half a minute on 3. The router's
# stages keep their own pinned count, and every sign-off run picks its own
# cores. With little other load, a function run took 2.5 to 3.4 cores on
# average and an early run 1.4 to 1.9, with six timing sessions at its peak.
CI_LOGS := $(BUILD)/ci
CI_GROUPS := eco2_mutants parity_mutants_csr parity_mutants_banks function compact_function parity_function \
             compact parity release short

CI_STEPS_eco2_mutants := eco2-mutants
CI_THREADS_eco2_mutants := 4
CI_STEPS_parity_mutants_csr := parity-mutants-csr
CI_THREADS_parity_mutants_csr := 3
CI_STEPS_parity_mutants_banks := parity-mutants-banks
CI_THREADS_parity_mutants_banks := 3
CI_STEPS_function := signoff-function
CI_THREADS_function := 1
CI_STEPS_compact_function := signoff-compact-function
CI_THREADS_compact_function := 1
CI_STEPS_parity_function := signoff-parity-function
CI_THREADS_parity_function := 1
CI_STEPS_compact := compact-place compact-synth-warnings compact-xcheck-generic signoff-compact-early
CI_THREADS_compact := 2
CI_STEPS_parity := parity-place parity-synth-warnings parity-xcheck-generic signoff-parity-early
CI_THREADS_parity := 2
CI_STEPS_release := place equiv-placed synth-warnings-cases signoff-early
CI_THREADS_release := 3
CI_STEPS_short := lint check-stack-cases model-bank model-bank-case signoff-compact-lock signoff-parity-lock \
                  xcheck-generic-case
CI_THREADS_short := 1

CI_STEPS := $(foreach group,$(CI_GROUPS),$(CI_STEPS_$(group)))

# SHARED INPUTS
# The derived stack, the patched copies, and the content sums that the
# release's and the derivatives' makes all read. The copies' RTL must be
# there before their sums, hence the second call.
CI_SUMS = $(call flow_sums,$(wildcard flow/*.tcl flow/*.txt) $(FLOW_SDC) tools/synth.tcl $(FLOW_TECH) $(COMPACT_RTL))

.PHONY: ci-shared ci-sums
ci-shared: $(TECH_DIR)/stack.checked $(ECO2_SRC)/design.json $(COMPACT_SRC)/design.json $(PARITY_SRC)/design.json
	$(MAKE) --no-print-directory ci-sums

ci-sums: $(CI_SUMS)

# $(call ci_step,STEP,THREADS)
ci_step = status=0; { time $(MAKE) --no-print-directory $(1) THREADS=$(2) > $(CI_LOGS)/$(1).log 2>&1; } \
  2> $(CI_LOGS)/$(1).time || status=$$?; echo $$status > $(CI_LOGS)/$(1).status

.PHONY: test lint-ci equiv-placed
test:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); shared=0; \
	$(MAKE) --no-print-directory ci-shared > $(CI_LOGS)/shared.log 2>&1 || shared=$$?; \
	echo "=== shared inputs"; cat $(CI_LOGS)/shared.log; \
	TIMEFORMAT='%R %U %S'; \
	$(foreach group,$(CI_GROUPS),( $(foreach step,$(CI_STEPS_$(group)),$(call ci_step,$(step),$(CI_THREADS_$(group))); ) ) &) \
	wait; \
	passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  status=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null || echo none); \
	  read -r real user system < $(CI_LOGS)/$$step.time 2>/dev/null || { real=0; user=0; system=0; }; \
	  if [ "$$status" = 0 ]; then verdict=passed; passed=$$((passed + 1)); \
	  else verdict=failed; failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	  printf '%s %s %s\n' $$step $$verdict "$$(awk -v r=$$real -v u=$$user -v s=$$system \
	    'BEGIN { printf "%.0f s, %.1f cores", r, (r > 0 ? (u + s) / r : 0) }')" >> $(CI_LOGS)/times.txt; \
	  echo "=== $$step"; \
	  cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "ci: no log of $$step"; \
	  echo "=== $$step $$verdict, $$(sed -n "s/^$$step [a-z]* //p" $(CI_LOGS)/times.txt)"; \
	done; \
	echo "=== step times"; \
	$(foreach group,$(CI_GROUPS),echo "$(group), THREADS=$(CI_THREADS_$(group)):"; \
	  for step in $(CI_STEPS_$(group)); do grep "^$$step " $(CI_LOGS)/times.txt | sed 's/^/  /'; done;) \
	echo "all groups ended after $$(( $$(date +%s) - start )) s"; \
	if [ $$shared -ne 0 ]; then echo "ci: the shared inputs failed, see above"; fi; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$shared -eq 0 ]

equiv-placed: $(BUILD)/flow/placed.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/flow/placed.v

# SIGN-OFF OF THE WHOLE BLOCK
# The two current releases are built from a clean checkout and signed off,
# each with its own configuration: the compact derivative (release 1.5.2)
# and the parity derivative (release 1.6.1), both from the RTL with the defect
# fixes. Release 1.0, the frozen design, is rebuilt first with its views,
# since both configurations are frozen against its DEF (its ports, pins and
# pin order are those of releases 1.1 to 1.4), and the parity derivative's
# abstract must equal its abstract. Both run with the release bars: nothing
# may stand open, and the mutant score counts the design's own bench alone.
# Add --record to SIGNOFF_FLAGS to write the figures to runs/signoff.csv.
# The project's own checks cover the targets that the sign-off command does
# not measure, on both layouts, and the view checks read their hand-off
# views as the chip will. A check that fails is open, not failed, while
# signoff/pending lists it under its own name (a key without a colon). Every
# step runs, and make fails at the end if one failed. The ECOs and the older
# layouts that the two releases no longer need are built at their release
# commits (README, Releases).
SIGNOFF_FLAGS ?= --release
SIGNOFF_CORES ?= 8
OWN_CHECKS := check-outline check-clock-insertion check-strap-share check-vt-share \
              check-gds-layers check-v1-corners scan-shift-final xcheck
VIEW_CHECKS := check-abstract check-timing-models check-chip-trial
CHECK_CASES := check-abstract-cases check-timing-models-cases check-chip-trial-cases \
               hold-buffers-cases chip-feed-ir-cases model-bank-case drc-windows-cases \
               views-tables-cases model-differences-case check-spares-cases \
               eco2-mutants-selftest check-pin-order-cases check-pin-places-cases \
               parity-check-lef-case synth-warnings-cases xcheck-generic-case

.PHONY: signoff own-checks view-checks check-cases scan-shift-final
signoff: final compact-synth compact-final parity-synth parity-final
	@status=0; \
	echo "=== release 1.0's views"; \
	$(MAKE) --no-print-directory views || status=1; \
	echo "=== release 1.5.2: $(COMPACT_CONFIG)"; \
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-synth-warnings || status=1; \
	$(MAKE) --no-print-directory check-pin-order || status=1; \
	$(MAKE) --no-print-directory check-compact-pin-places || status=1; \
	$(MAKE) --no-print-directory views-compact || status=1; \
	echo "=== release 1.6.1: $(PARITY_CONFIG)"; \
	signoff run $(PARITY_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory parity-own-checks || status=1; \
	$(MAKE) --no-print-directory parity-synth-warnings || status=1; \
	$(MAKE) --no-print-directory check-pin-places || status=1; \
	$(MAKE) --no-print-directory views-parity || status=1; \
	exit $$status

# $(call run_checks,KIND,TARGETS)
define run_checks
	@failed=""; opened=""; \
	for check in $(2); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then continue; fi; \
	  if grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then opened="$$opened $$check"; \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "$(1) open:$${opened:- none}"; \
	echo "$(1) failed:$${failed:- none}"; \
	[ -z "$$failed" ]
endef

own-checks:
	$(call run_checks,own checks,$(OWN_CHECKS))

view-checks:
	$(call run_checks,view checks,$(VIEW_CHECKS))

# Each of the project's checks on the layout and the views must reject its
# bad inputs. They need the routed layout and the views.
check-cases:
	$(call run_checks,check cases,$(CHECK_CASES))

scan-shift-final: $(BUILD)/flow/final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD)/flow/final.v

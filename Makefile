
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
	@echo "make signoff    all four layouts from a clean checkout to GDS, then sign-off, own checks and views"

# SIGN-OFF
.PHONY: signoff-function signoff-early
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early

# CI
# Each step runs even when an earlier one fails, so one CI run shows every miss.
CI_STEPS := lint check-stack-cases model-bank model-bank-case signoff-function signoff-eco-function signoff-grade-lock \
            signoff-spare-lock place equiv-placed signoff-early grade-place signoff-grade-early spare-place \
            signoff-spare-early

.PHONY: test lint-ci equiv-placed
test:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

equiv-placed: $(BUILD)/flow/placed.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/flow/placed.v

# SIGN-OFF OF THE WHOLE BLOCK
# Release 1.0 is rebuilt and signed off as it was, then ECO 1 is made on its
# routed database and signed off with its own configuration, and then the
# 1.0 GHz grade (release 1.2) is synthesized and laid out in its own folder
# and signed off with its own, and so is the spare-cell stepping (release
# 1.3) from release 1.1's netlist. All four run with the release bars: nothing
# may stand open, and the mutant score counts the design's own bench alone.
# Add --record to SIGNOFF_FLAGS to write the figures to runs/signoff.csv. The
# project's own checks cover the targets that the sign-off command does not
# measure, on all four layouts, and the view checks read the hand-off views
# of release 1.1, the grade and the stepping as the chip will (make views
# writes those of release 1.0). A check that fails is open, not failed, while
# signoff/pending lists it under its own name (a key without a colon). Every
# step runs, and make fails at the end if one failed.
SIGNOFF_FLAGS ?= --release
SIGNOFF_CORES ?= 8
OWN_CHECKS := check-outline check-clock-insertion check-strap-share check-vt-share \
              check-gds-layers check-v1-corners scan-shift-final xcheck
VIEW_CHECKS := check-abstract check-timing-models check-chip-trial
CHECK_CASES := check-abstract-cases check-timing-models-cases check-chip-trial-cases \
               hold-buffers-cases chip-feed-ir-cases model-bank-case drc-windows-cases grade-check-macros-cases \
               views-tables-cases model-differences-case check-spares-cases

.PHONY: signoff own-checks view-checks check-cases scan-shift-final
signoff: final eco-synth eco-final grade-final spare-final
	@status=0; \
	echo "=== release 1.0: $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "=== release 1.1: $(ECO_CONFIG)"; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	echo "=== release 1.2: $(GRADE_CONFIG)"; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory views-grade || status=1; \
	echo "=== release 1.3: $(SPARE_CONFIG)"; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	$(MAKE) --no-print-directory views-spare || status=1; \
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

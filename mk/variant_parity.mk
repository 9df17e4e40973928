# PARITY DERIVATIVE (RELEASE 1.6.1)
# Release 1.5.2's RTL with tile-cache parity (the parity patch after the
# compact derivative's three), on release 1.4's die with its pins. This file
# must sort after the files whose variables its prerequisites use.

PARITY_DIR      := build/parity
PARITY_SRC      := $(PARITY_DIR)/src
PARITY_PATCHES  := $(COMPACT_PATCHES) eco/parity.patch
PARITY_SOURCES  := $(COMPACT_SOURCES)
PARITY_SYNTH    := $(PARITY_DIR)/synth
PARITY_SETTINGS := flow/settings_parity.tcl
PARITY_CONFIG   := signoff/dsfb_parity.toml
PARITY_LAYOUT    = $(PARITY_DIR)/flow
PARITY_NETLIST   = $(PARITY_SYNTH)/dsfb.v
PARITY_STAGE    := $(SPARE_STAGE)
PARITY_START    := $(SPARE_START)
PARITY_RAM      := $(shell sed -n 's/^set TILE_CACHE_MASTER \([^ ]*\).*/\1/p' $(PARITY_SETTINGS))
PARITY_PINS     := $(shell sed -n 's/^set PIN_PLACES_FILE \([^ ]*\).*/\1/p' $(PARITY_SETTINGS))
ifeq ($(PARITY_RAM),)
$(error $(PARITY_SETTINGS) sets no TILE_CACHE_MASTER)
endif
ifeq ($(PARITY_PINS),)
$(error $(PARITY_SETTINGS) sets no PIN_PLACES_FILE)
endif
PARITY_MACROS   := $(PARITY_RAM) fakeregfile_128x64
PARITY_MODELS   := $(addprefix models/,$(addsuffix .sv,$(PARITY_MACROS)))

# The patched copy's RTL, in its design.json's order, once the copy stands
PARITY_RTL = $(shell sed -n 's#^ *"\($(PARITY_SRC)/rtl/[^"]*\.sv\)",\{0,1\}$$#\1#p' $(PARITY_SRC)/design.json)

# Every make call on the derivative's layout names its folder, netlist,
# settings and RAM, and keeps the content sums where the calling make keeps
# them. The RAM reaches the scripts that read the release's settings alone,
# and the GDS merge takes its abstract.
PARITY_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(PARITY_LAYOUT) FLOW_NETLIST=$(PARITY_NETLIST) \
              FLOW_GRADE_SETTINGS=$(PARITY_SETTINGS) FLOW_PLACE_INPUT=$(PARITY_STAGE) \
              FLOW_PLACE_START=$(PARITY_START) FLOW_PIN_ORDER=$(PARITY_PINS) FLOW_SUMS=$(FLOW_SUMS) \
              TILE_CACHE_RAM=$(PARITY_RAM) FLOW_LEFS="$(subst fakeram7_256x32,$(PARITY_RAM),$(FLOW_LEFS))" \
              MODEL_FILES="$(PARITY_MODELS)"

.PHONY: parity-src parity-synth signoff-parity-function signoff-parity-lock

parity-src: $(PARITY_SRC)/design.json
parity-synth: $(PARITY_SYNTH)/dsfb.v

# PATCHED COPY
ifneq ($(words $(wildcard $(PARITY_PATCHES))),$(words $(PARITY_PATCHES)))
$(PARITY_SRC)/design.json:
	@echo "parity-src: $(filter-out $(wildcard $(PARITY_PATCHES)),$(PARITY_PATCHES)) does not exist yet, so the derivative has no RTL to build"; exit 1
else
$(PARITY_SRC)/design.json: $(call flow_sums,$(PARITY_PATCHES) $(PARITY_SOURCES))
	rm -rf $(PARITY_SRC)
	mkdir -p $(PARITY_SRC)
	cp --parents $(PARITY_SOURCES) $(PARITY_SRC)/
	for patch in $(PARITY_PATCHES); do patch -s -d $(PARITY_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sed -i -E 's#"(rtl|tb)/#"$(PARITY_SRC)/\1/#' $@
	grep -c '"$(PARITY_SRC)/' $@
endif

# SYNTHESIS OF THE PATCHED RTL
# With full scan and clock gating and the release's constraints, as for ECO
# 2's reference, and the new RAM's views.
ifneq ($(SYNTH_DIR),$(PARITY_SYNTH))
$(PARITY_SYNTH)/dsfb.v $(PARITY_SYNTH)/reference/dsfb_ref.v &: $(PARITY_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(PARITY_SYNTH) SYNTH_RTL="$(PARITY_RTL)" SYNTH_MACROS="$(PARITY_MACROS)"
endif

# SIGN-OFF STEPS
signoff-parity-function: $(PARITY_SRC)/design.json
	signoff run $(PARITY_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/parity_function

signoff-parity-lock: $(PARITY_SRC)/design.json
	signoff run $(PARITY_CONFIG) --only lock,design --out build/signoff/parity_lock

.PHONY: signoff-parity-early
signoff-parity-early: parity-place
	signoff run $(PARITY_CONFIG) --early $(PARITY_LAYOUT)/placed.def --out build/signoff/parity_early

# LAYOUT
# parity-place stops at the placed base with the floorplan and scan check
# and the spare check, as CI runs it.
.PHONY: parity-floorplan parity-place parity-global-route parity-route parity-final

parity-floorplan: $(PARITY_NETLIST)
	$(PARITY_MAKE) $(PARITY_LAYOUT)/$(PARITY_STAGE).odb

parity-place: $(PARITY_NETLIST) $(PARITY_START)
	$(PARITY_MAKE) flow-detail-place flow-check
	$(MAKE) --no-print-directory parity-check-spares-placed

parity-global-route: $(PARITY_NETLIST) $(PARITY_START)
	$(PARITY_MAKE) place

parity-route: $(PARITY_NETLIST) $(PARITY_START)
	$(PARITY_MAKE) route

parity-final: $(PARITY_NETLIST) $(PARITY_START)
	$(PARITY_MAKE) final

.PHONY: parity-check-spares-placed parity-check-spares-final
parity-check-spares-placed: $(PARITY_LAYOUT)/6_detail_place.odb
	@mkdir -p $(PARITY_LAYOUT)/logs
	SPARE_INPUT=$< FLOW_GRADE_SETTINGS=$(PARITY_SETTINGS) TILE_CACHE_RAM=$(PARITY_RAM) \
	  $(call pnr_run,scripts/check_spares.tcl,$(PARITY_LAYOUT)/logs/check_spares_placed.log)

parity-check-spares-final: $(PARITY_LAYOUT)/final.odb
	@mkdir -p $(PARITY_LAYOUT)/logs
	SPARE_INPUT=$< FLOW_GRADE_SETTINGS=$(PARITY_SETTINGS) TILE_CACHE_RAM=$(PARITY_RAM) \
	  $(call pnr_run,scripts/check_spares.tcl,$(PARITY_LAYOUT)/logs/check_spares_final.log)

# RELEASE 1.4'S PINS
# The floorplan takes every signal pin's shape from the committed file, which
# must equal the pins of release 1.0's rebuilt DEF, since releases 1.1 to 1.4
# kept release 1.0's pins. The DEF is read where it lies and is not built
# here.
PIN_PLACES_DEF ?= $(FLOW_RESULTS)/final.def
PIN_PLACES_DIR = $(PARITY_DIR)/pin_places
PIN_PLACES_FILE ?= $(PARITY_PINS)
PIN_PLACES_RELEASE ?= 1.4

.PHONY: check-pin-places
check-pin-places:
	@test -s $(PIN_PLACES_DEF) || { echo "FAIL pin places: no DEF at $(PIN_PLACES_DEF)"; exit 1; }
	@rm -rf $(PIN_PLACES_DIR) && mkdir -p $(PIN_PLACES_DIR)
	@$(PYTHON_EXE) scripts/pin_places.py $(PIN_PLACES_DEF) $(PIN_PLACES_DIR)/pin_places.txt $(PIN_PLACES_RELEASE)
	@diff $(PIN_PLACES_FILE) $(PIN_PLACES_DIR)/pin_places.txt > $(PIN_PLACES_DIR)/differences.txt \
	  || { head -n 8 $(PIN_PLACES_DIR)/differences.txt; \
	       echo "FAIL pin places: $(PIN_PLACES_FILE) differs from the pins in $(PIN_PLACES_DEF)"; exit 1; }
	@echo "PASS pin places: $(PIN_PLACES_FILE) holds the pins in $(PIN_PLACES_DEF)"

# The compact derivative's pins against the committed pins of release 1.5,
# whose slot it takes. Its floorplan places them from the pin order.
.PHONY: check-compact-pin-places
check-compact-pin-places:
	$(MAKE) --no-print-directory check-pin-places PIN_PLACES_DEF=$(COMPACT_LAYOUT)/final.def \
	  PIN_PLACES_FILE=flow/pin_places_1_5.txt PIN_PLACES_RELEASE=1.5 PIN_PLACES_DIR=$(COMPACT_DIR)/pin_places

# A copy of the DEF with the first signal pin moved up by an M4 track, and a
# DEF that is not there. The copy is deleted after its case.
PIN_PLACES_CASES = $(PARITY_DIR)/cases/pin_places
PIN_PLACES_MOVE = /^PINS /,/^END PINS/ { if (/USE SIGNAL/) signal = 1; \
  if (signal && !moved && /\+ FIXED \(/) { $$5 = $$5 + 48; moved = 1 } } { print }

.PHONY: check-pin-places-cases
check-pin-places-cases:
	@test -s $(PIN_PLACES_DEF) || { echo "FAIL pin places cases: no DEF at $(PIN_PLACES_DEF)"; exit 1; }
	@rm -rf $(PIN_PLACES_CASES) && mkdir -p $(PIN_PLACES_CASES)
	@awk '$(PIN_PLACES_MOVE)' $(PIN_PLACES_DEF) > $(PIN_PLACES_CASES)/moved.def
	@for case in moved missing; do \
	  status=0; \
	  $(MAKE) --no-print-directory check-pin-places PIN_PLACES_DEF=$(PIN_PLACES_CASES)/$$case.def \
	    PIN_PLACES_DIR=$(PIN_PLACES_CASES)/$$case > $(PIN_PLACES_CASES)/$$case.log 2>&1 || status=$$?; \
	  rm -f $(PIN_PLACES_CASES)/$$case.def; \
	  if [ $$status -eq 0 ]; then echo "FAIL $$case: the check passed a bad input"; exit 1; fi; \
	  grep -q "^FAIL pin places" $(PIN_PLACES_CASES)/$$case.log \
	    || { cat $(PIN_PLACES_CASES)/$$case.log; echo "FAIL $$case: expected 'FAIL pin places'"; exit 1; }; \
	  echo "rejected $$case: $$(grep -m1 '^FAIL pin places' $(PIN_PLACES_CASES)/$$case.log)"; \
	done

# OWN CHECKS ON THE DERIVATIVE'S LAYOUT
# The release's checks on the derivative's folder (outline against release
# 1.4's core of 1.5:1 and the plan's starting utilization), the spare check,
# scan shift through every chain and the four-state reset check on the
# routed netlist.
PARITY_OWN_CHECKS := parity-check-outline parity-check-clock-insertion parity-check-strap-share \
                     parity-check-vt-share parity-check-gds-layers parity-check-v1-corners \
                     parity-check-spares-final parity-scan-shift parity-xcheck parity-xcheck-generic

.PHONY: parity-own-checks $(PARITY_OWN_CHECKS) views-parity parity-check-lef parity-check-lef-case \
        equiv-parity parity-hold-buffers

parity-own-checks:
	$(call run_checks,parity own checks,$(PARITY_OWN_CHECKS))

parity-check-outline parity-check-clock-insertion parity-check-strap-share parity-check-vt-share \
parity-check-gds-layers parity-check-v1-corners: parity-check-%:
	$(PARITY_MAKE) check-$*

parity-scan-shift:
	$(PARITY_MAKE) scan-shift NETLIST=$(PARITY_LAYOUT)/final.v SCAN_RUN=$(PARITY_DIR)/scan

.PHONY: parity-xcheck-generic
parity-xcheck-generic: $(PARITY_SRC)/design.json
	$(MAKE) --no-print-directory xcheck-generic XCHECK_GENERIC_RTL="$(PARITY_RTL)" MODEL_FILES="$(PARITY_MODELS)" \
	  XCHECK_BENCH=$(PARITY_SRC)/tb/xcheck/xcheck_tb.sv XCHECK_RUN=$(PARITY_DIR)/xcheck_generic

parity-xcheck: $(PARITY_LAYOUT)/final.v
	$(MAKE) --no-print-directory xcheck NETLIST=$(PARITY_LAYOUT)/final.v XCHECK_RUN=$(PARITY_DIR)/xcheck \
	  XCHECK_BENCH=$(PARITY_SRC)/tb/xcheck/xcheck_tb.sv \
	  MODEL_FILES="$(PARITY_MODELS)"

# HOLD CELLS
parity-hold-buffers:
	$(PARITY_MAKE) hold-buffers REPORTS_DIR=$(PARITY_DIR)/reports

# HAND-OFF VIEWS OF RELEASE 1.6.1
# Written and checked by the procedure of release 1.2.1. The chip places the
# derivative in release 1.4's slot, so the abstract's outline and pins, the
# supply pins among them, must be release 1.4's, which are release 1.0's.
PARITY_VIEWS := $(PARITY_DIR)/views

views-parity: parity-final
	$(PARITY_MAKE) views VIEWS_DIR=$(PARITY_VIEWS) VIEW_RESULTS=$(PARITY_LAYOUT) \
	  ABSTRACT_CHECK_DIR=$(PARITY_DIR)/view_checks CHIP_DIR=$(PARITY_DIR)/chip_trial
	$(MAKE) --no-print-directory parity-check-lef

# The abstract holds the outline, the pins and one obstruction over the
# whole outline on each layer, and no cell of the layout, so the outline and
# every PIN block are compared.
PARITY_LEF_BEFORE ?= $(VIEWS_DIR)/dsfb.lef
PARITY_LEF_AFTER ?= $(PARITY_VIEWS)/dsfb.lef
lef_pins = awk '/^  (SIZE|PIN) / { keep = 1 } /^  OBS/ { keep = 0 } keep' $(1)

parity-check-lef:
	@test -s $(PARITY_LEF_BEFORE) || { echo "LEF CHECK FAIL: no abstract of release 1.0 at $(PARITY_LEF_BEFORE)"; exit 1; }
	@test -s $(PARITY_LEF_AFTER) || { echo "LEF CHECK FAIL: no abstract of release 1.6.1 at $(PARITY_LEF_AFTER)"; exit 1; }
	@mkdir -p $(PARITY_DIR)/lef_check
	@$(call lef_pins,$(PARITY_LEF_BEFORE)) > $(PARITY_DIR)/lef_check/before.txt
	@$(call lef_pins,$(PARITY_LEF_AFTER)) > $(PARITY_DIR)/lef_check/after.txt
	@test $$(grep -c '^  PIN ' $(PARITY_DIR)/lef_check/before.txt) -gt 0 \
	  || { echo "LEF CHECK FAIL: $(PARITY_LEF_BEFORE) has no pins"; exit 1; }
	@if ! cmp -s $(PARITY_DIR)/lef_check/before.txt $(PARITY_DIR)/lef_check/after.txt; then \
	  { diff $(PARITY_DIR)/lef_check/before.txt $(PARITY_DIR)/lef_check/after.txt || true; } | head -20; \
	  echo "LEF CHECK FAIL: the outline or pins of $(PARITY_LEF_AFTER) differ from $(PARITY_LEF_BEFORE)"; exit 1; fi
	@echo "LEF CHECK PASS: $(PARITY_LEF_AFTER) has the outline and the $$(grep -c '^  PIN ' $(PARITY_DIR)/lef_check/after.txt) pins of $(PARITY_LEF_BEFORE)"

# The check must reject an abstract with one pin shape moved by a track.
parity-check-lef-case:
	@mkdir -p $(PARITY_DIR)/cases
	@awk '!done && /^ *RECT / { $$2 = $$2 + 0.072; $$4 = $$4 + 0.072; done = 1 } { print }' $(PARITY_LEF_AFTER) \
	  > $(PARITY_DIR)/cases/moved_pin.lef
	@cmp -s $(PARITY_LEF_AFTER) $(PARITY_DIR)/cases/moved_pin.lef && { echo "FAIL moved_pin: the case left the LEF unchanged"; exit 1; } || true
	@if $(MAKE) --no-print-directory parity-check-lef PARITY_LEF_AFTER=$(PARITY_DIR)/cases/moved_pin.lef \
	    > $(PARITY_DIR)/cases/moved_pin.log 2>&1; then \
	  echo "FAIL moved_pin: the LEF check passed a moved pin"; exit 1; fi
	@grep -q "LEF CHECK FAIL" $(PARITY_DIR)/cases/moved_pin.log || { cat $(PARITY_DIR)/cases/moved_pin.log; exit 1; }
	@echo "rejected moved_pin: $$(grep -m1 'LEF CHECK FAIL' $(PARITY_DIR)/cases/moved_pin.log)"

# EQUIVALENCE
# The derivative's routed netlist against the patched RTL as synthesized.
equiv-parity: $(PARITY_LAYOUT)/final.v $(PARITY_SYNTH)/dsfb.v $(PARITY_SYNTH)/reference/dsfb_ref.v
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(PARITY_SYNTH) SYNTH_RTL="$(PARITY_RTL)" SYNTH_MACROS="$(PARITY_MACROS)" \
	  EQUIV_GOLDEN_NETLIST=$(PARITY_SYNTH)/dsfb.v EQUIV_NETLIST=$(PARITY_LAYOUT)/final.v EQUIV_DIR=$(PARITY_DIR)/equiv

# PICTURE
# The derivative beside release 1.0, whose die it keeps, at the same scale as
# the compact derivative's picture. Release 1.0's scaled picture comes from
# that rule.
.PHONY: parity-image
parity-image: $(PARITY_LAYOUT)/beside_1_0.png

$(PARITY_LAYOUT)/final_scaled.png: $(PARITY_LAYOUT)/final.def scripts/layout_image.tcl
	TILE_CACHE_RAM=$(PARITY_RAM) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=$(COMPACT_IMAGE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl \
	  > $(PARITY_LAYOUT)/logs/final_scaled.log 2>&1

$(PARITY_LAYOUT)/beside_1_0.png: $(RELEASE_LAYOUT)/final_scaled.png $(PARITY_LAYOUT)/final_scaled.png scripts/beside_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r scripts/beside_image.py -rd left=$(RELEASE_LAYOUT)/final_scaled.png \
	  -rd left_title="release 1.0" -rd right=$(PARITY_LAYOUT)/final_scaled.png -rd right_title="release 1.6.1" -rd out=$@

# SLACK OF THE CONTROL UNITS
# The setup slack at SS of the control units' D pins on the derivative's
# routed layout, which the spares' reach rests on (Design plan, Spare cells).
.PHONY: parity-spare-slack
parity-spare-slack: $(PARITY_LAYOUT)/final.odb
	@mkdir -p $(PARITY_DIR)/plan
	@PLATFORM_DIR=$(FLOW_PLATFORM) TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(PARITY_DIR)/plan SYNTH_NETLIST_FILES=$(PARITY_NETLIST) \
	  SDC_FILE=$(FLOW_SDC) FLOW_GRADE_SETTINGS=$(PARITY_SETTINGS) TILE_CACHE_RAM=$(PARITY_RAM) PLAN_PART=slack PLAN_INPUT=$< \
	  PLAN_SPEF=$(PARITY_LAYOUT)/final.spef PLAN_REPORT=$(PARITY_DIR)/plan/slack.rpt \
	  $(call pnr_run,scripts/spare_plan.tcl,$(PARITY_DIR)/plan/slack.log) > /dev/null \
	  || { tail -n 5 $(PARITY_DIR)/plan/slack.log; exit 1; }
	@cat $(PARITY_DIR)/plan/slack.rpt

# INDEX WARNINGS OF THE SYNTHESIS
.PHONY: parity-synth-warnings
parity-synth-warnings: $(PARITY_NETLIST)
	$(MAKE) --no-print-directory synth-warnings SYNTH_DIR=$(PARITY_SYNTH)

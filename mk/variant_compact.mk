# COMPACT DERIVATIVE (RELEASE 1.5.2)
# Release 1.4's function with the defect fixes (the RTL with the freeze, hold
# and fixes patches, synthesized anew with full scan and clock gating) laid
# out at 900 MHz on release 1.5's die, 20% smaller than that of releases 1.0
# to 1.4, in its own folder, with spare cells placed as in release 1.3.
# flow/settings_compact.tcl is read after the release's settings (it reads
# the stepping's first). The derivation is in the Design plan, Compact
# derivative. The file sorts after the files whose variables its
# prerequisites use.

COMPACT_DIR      := build/compact
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_CONFIG   := signoff/dsfb_compact.toml
COMPACT_LAYOUT   := $(COMPACT_DIR)/flow
COMPACT_SRC      := $(COMPACT_DIR)/src
COMPACT_PATCHES  := $(ECO2_PATCHES) eco/fixes.patch
COMPACT_SOURCES  := $(ECO2_SOURCES) tb/xcheck/xcheck_tb.sv
COMPACT_SYNTH    := $(COMPACT_DIR)/synth
COMPACT_NETLIST  := $(COMPACT_SYNTH)/dsfb.v
COMPACT_RTL       = $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
COMPACT_STAGE    := $(SPARE_STAGE)
COMPACT_START    := $(SPARE_START)
COMPACT_PIN_ORDER := $(shell sed -n 's/^set PIN_ORDER_FILE \([^ ]*\).*/\1/p' $(COMPACT_SETTINGS))
ifeq ($(COMPACT_PIN_ORDER),)
$(error $(COMPACT_SETTINGS) sets no PIN_ORDER_FILE)
endif

# Every make call on the derivative's layout names its folder, netlist and
# settings, and keeps the content sums where the calling make keeps them.
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(COMPACT_LAYOUT) FLOW_NETLIST=$(COMPACT_NETLIST) \
               FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) FLOW_PLACE_INPUT=$(COMPACT_STAGE) \
               FLOW_PLACE_START=$(COMPACT_START) FLOW_PIN_ORDER=$(COMPACT_PIN_ORDER) FLOW_SUMS=$(FLOW_SUMS)

.PHONY: compact-src compact-synth compact-floorplan compact-place compact-route compact-final
.PHONY: signoff-compact-lock signoff-compact-function signoff-compact-early

compact-src: $(COMPACT_SRC)/design.json
compact-synth: $(COMPACT_NETLIST)

# PATCHED COPY
ifeq ($(wildcard eco/fixes.patch),)
$(COMPACT_SRC)/design.json:
	@echo "compact-src: eco/fixes.patch does not exist yet, so the derivative has no RTL to build"; exit 1
else
$(COMPACT_SRC)/design.json: $(call flow_sums,$(COMPACT_PATCHES) $(COMPACT_SOURCES))
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp --parents $(COMPACT_SOURCES) $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do patch -s -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sed -i -E 's#"(rtl|tb)/#"$(COMPACT_SRC)/\1/#' $@
	grep -c '"$(COMPACT_SRC)/' $@
endif

# SYNTHESIS OF THE PATCHED RTL
# With full scan and clock gating and the release's constraints.
ifneq ($(SYNTH_DIR),$(COMPACT_SYNTH))
$(COMPACT_SYNTH)/dsfb.v $(COMPACT_SYNTH)/reference/dsfb_ref.v &: $(COMPACT_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_SYNTH) SYNTH_RTL="$(COMPACT_RTL)"
endif

# LAYOUT
# compact-place stops at the placed base with the floorplan and scan check
# and the spare check, as CI runs it.
compact-floorplan: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/$(COMPACT_STAGE).odb

compact-place: $(COMPACT_NETLIST) $(COMPACT_START)
	$(COMPACT_MAKE) flow-detail-place flow-check
	$(MAKE) --no-print-directory compact-check-spares-placed

compact-global-route: $(COMPACT_NETLIST) $(COMPACT_START)
	$(COMPACT_MAKE) place

compact-route: $(COMPACT_NETLIST) $(COMPACT_START)
	$(COMPACT_MAKE) route

compact-final: $(COMPACT_NETLIST) $(COMPACT_START)
	$(COMPACT_MAKE) final

.PHONY: compact-check-spares-placed compact-check-spares-final
compact-check-spares-placed: $(COMPACT_LAYOUT)/6_detail_place.odb
	@mkdir -p $(COMPACT_LAYOUT)/logs
	SPARE_INPUT=$< FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
	  $(call pnr_run,scripts/check_spares.tcl,$(COMPACT_LAYOUT)/logs/check_spares_placed.log)

compact-check-spares-final: $(COMPACT_LAYOUT)/final.odb
	@mkdir -p $(COMPACT_LAYOUT)/logs
	SPARE_INPUT=$< FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
	  $(call pnr_run,scripts/check_spares.tcl,$(COMPACT_LAYOUT)/logs/check_spares_final.log)

# SIGN-OFF STEPS
signoff-compact-lock: $(COMPACT_SRC)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design --out build/signoff/compact_lock

signoff-compact-function: $(COMPACT_SRC)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/compact_function

signoff-compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/placed.def --out build/signoff/compact_early

# OWN CHECKS ON THE DERIVATIVE'S LAYOUT
# The release's checks on the derivative's folder (outline against the die's
# 1.5:1 and the plan's starting utilization), the spare check, scan shift
# through every chain and the four-state reset check on the routed netlist.
COMPACT_OWN_CHECKS := compact-check-outline compact-check-clock-insertion compact-check-strap-share \
                      compact-check-vt-share compact-check-gds-layers compact-check-v1-corners \
                      compact-check-spares-final compact-scan-shift compact-xcheck compact-xcheck-generic

.PHONY: compact-own-checks $(COMPACT_OWN_CHECKS) views-compact equiv-compact compact-hold-buffers

compact-own-checks:
	$(call run_checks,compact own checks,$(COMPACT_OWN_CHECKS))

compact-check-outline compact-check-clock-insertion compact-check-strap-share compact-check-vt-share \
compact-check-gds-layers compact-check-v1-corners: compact-check-%:
	$(COMPACT_MAKE) check-$*

compact-scan-shift:
	$(COMPACT_MAKE) scan-shift NETLIST=$(COMPACT_LAYOUT)/final.v SCAN_RUN=$(COMPACT_DIR)/scan

# The copy's X check, whose traffic reaches an aged write buffer, on a generic
# netlist of the copy's RTL. The frozen RTL must fail it.
.PHONY: compact-xcheck-generic xcheck-generic-case
compact-xcheck-generic: $(COMPACT_SRC)/design.json
	$(MAKE) --no-print-directory xcheck-generic XCHECK_GENERIC_RTL="$(COMPACT_RTL)" \
	  XCHECK_BENCH=$(COMPACT_SRC)/tb/xcheck/xcheck_tb.sv XCHECK_RUN=$(COMPACT_DIR)/xcheck_generic

xcheck-generic-case: $(COMPACT_SRC)/design.json
	@mkdir -p $(COMPACT_DIR)/cases
	@if $(MAKE) --no-print-directory xcheck-generic XCHECK_GENERIC_RTL="$(RTL_FILES)" \
	    XCHECK_BENCH=$(COMPACT_SRC)/tb/xcheck/xcheck_tb.sv XCHECK_RUN=$(COMPACT_DIR)/cases/xcheck_generic \
	    > $(COMPACT_DIR)/cases/xcheck_generic.log 2>&1; then \
	  echo "FAIL frozen_rtl: the generic X check passed the frozen RTL's signed index"; exit 1; fi
	@grep -q '^UNKNOWNS FAIL' $(COMPACT_DIR)/cases/xcheck_generic.log \
	  || { tail -n 20 $(COMPACT_DIR)/cases/xcheck_generic.log; echo "FAIL frozen_rtl: expected 'UNKNOWNS FAIL'"; exit 1; }
	@echo "rejected frozen_rtl: $$(grep -m1 '^UNKNOWNS FAIL' $(COMPACT_DIR)/cases/xcheck_generic.log)"

compact-xcheck: $(COMPACT_LAYOUT)/final.v
	$(MAKE) --no-print-directory xcheck NETLIST=$(COMPACT_LAYOUT)/final.v XCHECK_RUN=$(COMPACT_DIR)/xcheck \
	  XCHECK_BENCH=$(COMPACT_SRC)/tb/xcheck/xcheck_tb.sv

# HOLD CELLS
# Where the hold repair's cells sit on the derivative's routed layout, by class.
compact-hold-buffers:
	$(COMPACT_MAKE) hold-buffers REPORTS_DIR=$(COMPACT_DIR)/reports

# HAND-OFF VIEWS OF RELEASE 1.5.2
# Written and checked by the procedure of release 1.2.1: GDS, abstract with the
# new outline and pins, timing models at SS, TT and FF, netlist, SPEF,
# constraints, and the chip trial.
views-compact: compact-final
	$(COMPACT_MAKE) views VIEWS_DIR=$(COMPACT_DIR)/views VIEW_RESULTS=$(COMPACT_LAYOUT) \
	  ABSTRACT_CHECK_DIR=$(COMPACT_DIR)/view_checks CHIP_DIR=$(COMPACT_DIR)/chip_trial

# EQUIVALENCE
# The derivative's routed netlist against the patched RTL as synthesized.
equiv-compact: $(COMPACT_LAYOUT)/final.v $(COMPACT_SYNTH)/dsfb.v $(COMPACT_SYNTH)/reference/dsfb_ref.v
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(COMPACT_SYNTH) SYNTH_RTL="$(COMPACT_RTL)" EQUIV_GOLDEN_NETLIST=$(COMPACT_SYNTH)/dsfb.v \
	  EQUIV_NETLIST=$(COMPACT_LAYOUT)/final.v EQUIV_DIR=$(COMPACT_DIR)/equiv

# RELEASE 1.4'S PIN ORDER
# The derivative's floorplan takes its pin order from the committed file,
# which must equal the order in the rebuilt DEF of release 1.0, whose ports,
# pins and order releases 1.1 to 1.4 kept. The DEF is read where it lies and
# is not built here.
PIN_ORDER_DEF ?= $(FLOW_RESULTS)/final.def
PIN_ORDER_DIR = $(COMPACT_DIR)/pin_order
PIN_ORDER_CASES = $(COMPACT_DIR)/cases/pin_order

.PHONY: check-pin-order check-pin-order-cases

check-pin-order:
	@test -s $(PIN_ORDER_DEF) || { echo "FAIL pin order: no DEF at $(PIN_ORDER_DEF)"; exit 1; }
	@rm -rf $(PIN_ORDER_DIR) && mkdir -p $(PIN_ORDER_DIR)
	@$(PYTHON_EXE) scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_DIR)/pin_order.txt
	@diff $(COMPACT_PIN_ORDER) $(PIN_ORDER_DIR)/pin_order.txt > $(PIN_ORDER_DIR)/differences.txt \
	  || { head -n 8 $(PIN_ORDER_DIR)/differences.txt; \
	       echo "FAIL pin order: $(COMPACT_PIN_ORDER) differs from the order in $(PIN_ORDER_DEF)"; exit 1; }
	@echo "PASS pin order: $(COMPACT_PIN_ORDER) holds the order in $(PIN_ORDER_DEF)"

# Copies of the DEF with two pins of the north edge swapped and with the
# PINS section cut short (tests/cases/pin_order/make_case.py), and a DEF that
# is not there. Each copy is deleted after its case.
# $(call pin_order_case,NAME,MESSAGE)
define pin_order_case
	@mkdir -p $(PIN_ORDER_CASES)
	@$(if $(filter missing,$(1)),true,$(PYTHON_EXE) tests/cases/pin_order/make_case.py $(1) $(PIN_ORDER_DEF) \
	  $(PIN_ORDER_CASES)/$(1).def)
	@status=0; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$(PIN_ORDER_CASES)/$(1).def \
	  PIN_ORDER_DIR=$(PIN_ORDER_CASES)/$(1) > $(PIN_ORDER_CASES)/$(1).log 2>&1 || status=$$?; \
	rm -f $(PIN_ORDER_CASES)/$(1).def; \
	if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed a bad input"; exit 1; fi
	@grep -qF -- "$(2)" $(PIN_ORDER_CASES)/$(1).log \
	  || { cat $(PIN_ORDER_CASES)/$(1).log; echo "FAIL $(1): expected '$(2)'"; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F -- "$(2)" $(PIN_ORDER_CASES)/$(1).log)"
endef

check-pin-order-cases:
	@test -s $(PIN_ORDER_DEF) || { echo "FAIL pin order cases: no DEF at $(PIN_ORDER_DEF)"; exit 1; }
	@rm -rf $(PIN_ORDER_CASES)
	$(call pin_order_case,swapped,differs from the order in)
	$(call pin_order_case,cut,declares 1019 pins and holds 1018)
	$(call pin_order_case,missing,no DEF at)

# PICTURE
# The derivative beside release 1.0, whose die releases 1.1 to 1.4 kept, at
# the same scale (make compact-image).
COMPACT_IMAGE_RESOLUTION = 0.15
.PHONY: compact-image
compact-image: $(COMPACT_LAYOUT)/beside_1_0.png

$(COMPACT_LAYOUT)/final_scaled.png: $(COMPACT_LAYOUT)/final.def scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=$(COMPACT_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl > $(COMPACT_LAYOUT)/logs/final_scaled.log 2>&1

# Release 1.0's folder, whatever folder a make call on a derivative names
RELEASE_LAYOUT := build/flow

$(RELEASE_LAYOUT)/final_scaled.png: $(RELEASE_LAYOUT)/final.def scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=$(COMPACT_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl > $(RELEASE_LAYOUT)/logs/final_scaled.log 2>&1

$(COMPACT_LAYOUT)/beside_1_0.png: $(RELEASE_LAYOUT)/final_scaled.png $(COMPACT_LAYOUT)/final_scaled.png scripts/beside_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r scripts/beside_image.py -rd left=$(RELEASE_LAYOUT)/final_scaled.png -rd left_title="release 1.0" \
	  -rd right=$(COMPACT_LAYOUT)/final_scaled.png -rd right_title="release 1.5.2" -rd out=$@

# SLACK OF THE CONTROL UNITS
# The setup slack at SS of the control units' D pins on the derivative's
# routed layout, which the spares' reach rests on (Design plan, Spare cells).
.PHONY: compact-spare-slack
compact-spare-slack: $(COMPACT_LAYOUT)/final.odb
	@mkdir -p $(COMPACT_DIR)/plan
	@PLATFORM_DIR=$(FLOW_PLATFORM) TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(COMPACT_DIR)/plan SYNTH_NETLIST_FILES=$(COMPACT_NETLIST) \
	  SDC_FILE=$(FLOW_SDC) FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) PLAN_PART=slack PLAN_INPUT=$< \
	  PLAN_SPEF=$(COMPACT_LAYOUT)/final.spef PLAN_REPORT=$(COMPACT_DIR)/plan/slack.rpt \
	  $(call pnr_run,scripts/spare_plan.tcl,$(COMPACT_DIR)/plan/slack.log) > /dev/null \
	  || { tail -n 5 $(COMPACT_DIR)/plan/slack.log; exit 1; }
	@cat $(COMPACT_DIR)/plan/slack.rpt

# DROP WITH THE CHIP'S FEED
# The derivative's grid with the feeds that the chip can give, on the powers
# of its whole sign-off run (Integration notes, Supplies).
.PHONY: compact-chip-feed-ir
compact-chip-feed-ir:
	$(MAKE) --no-print-directory chip-feed-ir CHIP_FEED_DIR=$(COMPACT_DIR)/chip_feed \
	  CHIP_FEED_POWER=build/signoff/dsfb_compact/power/instances.tsv CHIP_FEED_LAYOUT=$(COMPACT_LAYOUT)/final.odb

# INDEX WARNINGS OF THE SYNTHESIS
.PHONY: compact-synth-warnings
compact-synth-warnings: $(COMPACT_NETLIST)
	$(MAKE) --no-print-directory synth-warnings SYNTH_DIR=$(COMPACT_SYNTH)

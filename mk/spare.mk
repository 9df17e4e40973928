# SPARE-CELL STEPPING (RELEASE 1.3)
# The function of release 1.1 (the frozen RTL with the ECO 1 patch, its
# netlist as release 1.1 synthesized it) laid out anew at 900 MHz on release
# 1.1's floorplan, with groups of spare cells placed and fixed before global
# placement (flow/spares.tcl). The flow's stages run as for release 1.0, in
# the stepping's own folder, with flow/settings_spare.tcl read after the
# release's settings.

SPARE_DIR      := build/spare
SPARE_SETTINGS := flow/settings_spare.tcl
SPARE_CONFIG   := signoff/dsfb_spare.toml
SPARE_LAYOUT   := $(SPARE_DIR)/flow
SPARE_NETLIST  := $(ECO_SYNTH)/dsfb.v
SPARE_STAGE    := $(shell sed -n 's/^set PLACE_INPUT_STAGE \([0-9a-z_]*\).*/\1/p' $(SPARE_SETTINGS))
ifeq ($(SPARE_STAGE),)
$(error $(SPARE_SETTINGS) sets no PLACE_INPUT_STAGE)
endif

# Every make call on the stepping's layout names its folder, netlist and
# settings, and keeps the content sums where the calling make keeps them.
SPARE_START   := $(shell sed -n 's/^set PLACE_START_DEF \([^ ]*\).*/\1/p' $(SPARE_SETTINGS))
SPARE_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(SPARE_LAYOUT) FLOW_NETLIST=$(SPARE_NETLIST) \
             FLOW_GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_PLACE_INPUT=$(SPARE_STAGE) FLOW_PLACE_START=$(SPARE_START) \
             FLOW_SUMS=$(FLOW_SUMS)

.PHONY: spare-place spare-route spare-final spare-plan signoff-spare-lock signoff-spare-early

# LAYOUT
# spare-place stops at the placed base with the floorplan check and the spare
# check, as CI runs it, without the global route and pictures of make place.
spare-place: $(SPARE_NETLIST) $(SPARE_START)
	$(SPARE_MAKE) flow-detail-place flow-check
	$(MAKE) --no-print-directory check-spares-placed

spare-route: $(SPARE_NETLIST) $(SPARE_START)
	$(SPARE_MAKE) route

spare-final: $(SPARE_NETLIST) $(SPARE_START)
	$(SPARE_MAKE) final

# RELEASE 1.1'S REGISTER PLACES
# The placement start (SPARE_START) is written anew from release 1.1's routed
# DEF and must equal the committed file. The DEF is read where it lies and is
# not built here, so a missing DEF fails the check.
REGISTER_PLACES_DEF ?= $(ECO_LAYOUT)/final.def
REGISTER_PLACES_DIR = $(SPARE_DIR)/register_places
REGISTER_PLACES_CASES = $(SPARE_DIR)/cases/register_places

.PHONY: check-register-places check-register-places-cases

check-register-places:
	@test -s $(REGISTER_PLACES_DEF) || { echo "FAIL register places: no DEF at $(REGISTER_PLACES_DEF)"; exit 1; }
	@rm -rf $(REGISTER_PLACES_DIR) && mkdir -p $(REGISTER_PLACES_DIR)
	@tclsh scripts/register_places.tcl $(REGISTER_PLACES_DEF) $(REGISTER_PLACES_DIR)/register_places.txt
	@diff $(SPARE_START) $(REGISTER_PLACES_DIR)/register_places.txt > $(REGISTER_PLACES_DIR)/differences.txt \
	  || { head -n 8 $(REGISTER_PLACES_DIR)/differences.txt; \
	       echo "FAIL register places: $(SPARE_START) differs from the places in $(REGISTER_PLACES_DEF)"; exit 1; }
	@echo "PASS register places: $(SPARE_START) holds the places in $(REGISTER_PLACES_DEF)"

# Copies of the DEF with one register moved and with one register's line
# split in two, and a DEF that is not there. Each copy is deleted after its
# case, because the DEF takes 130 MB.
# $(call register_places_case,NAME,SED,MESSAGE)
define register_places_case
	@mkdir -p $(REGISTER_PLACES_CASES)
	@$(if $(2),sed -E '$(2)' $(REGISTER_PLACES_DEF) > $(REGISTER_PLACES_CASES)/$(1).def,true)
	@$(if $(2),! cmp -s $(REGISTER_PLACES_DEF) $(REGISTER_PLACES_CASES)/$(1).def \
	  || { echo "FAIL $(1): the case left the DEF unchanged"; exit 1; },true)
	@status=0; \
	$(MAKE) --no-print-directory check-register-places REGISTER_PLACES_DEF=$(REGISTER_PLACES_CASES)/$(1).def \
	  REGISTER_PLACES_DIR=$(REGISTER_PLACES_CASES)/$(1) > $(REGISTER_PLACES_CASES)/$(1).log 2>&1 || status=$$?; \
	rm -f $(REGISTER_PLACES_CASES)/$(1).def; \
	if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed a bad input"; exit 1; fi
	@grep -qF -- "$(3)" $(REGISTER_PLACES_CASES)/$(1).log \
	  || { cat $(REGISTER_PLACES_CASES)/$(1).log; echo "FAIL $(1): expected '$(3)'"; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F -- "$(3)" $(REGISTER_PLACES_CASES)/$(1).log)"
endef

check-register-places-cases:
	@test -s $(REGISTER_PLACES_DEF) || { echo "FAIL register places cases: no DEF at $(REGISTER_PLACES_DEF)"; exit 1; }
	@rm -rf $(REGISTER_PLACES_CASES)
	$(call register_places_case,moved,/^ *- \S+ SDF\S+ \+ PLACED/{s/\( ([0-9]+) ([0-9]+) \)/( 9\1 \2 )/;:a;n;ba},differs from the places)
	$(call register_places_case,split,/^ *- \S+ SDF\S+ \+ PLACED/{s/ \+ PLACED/\n    + PLACED/;:a;n;ba},unread register line)
	$(call register_places_case,missing,,no DEF at)

# THE PLAN'S FIGURES
# The control logic's functions, ECO 1's, the control units' setup slack on
# release 1.1 and the spares' reach (Design plan, Spare cells; run 27).
SPARE_PLAN := $(SPARE_DIR)/plan
SPARE_PLAN_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(SPARE_PLAN) \
                 SYNTH_NETLIST_FILES=$(SPARE_NETLIST) SDC_FILE=$(FLOW_SDC)

spare-plan: $(SPARE_NETLIST) $(ECO_LAYOUT)/final.odb $(TECH_DIR)/stack.checked
	@mkdir -p $(SPARE_PLAN)
	@$(SPARE_PLAN_ENV) PLAN_PART=cones PLAN_NETLIST=$(SPARE_NETLIST) PLAN_REPORT=$(SPARE_PLAN)/cones.rpt \
	  $(call pnr_run,scripts/spare_plan.tcl,$(SPARE_PLAN)/cones.log) > /dev/null \
	  || { tail -n 5 $(SPARE_PLAN)/cones.log; exit 1; }
	@$(SPARE_PLAN_ENV) PLAN_PART=eco PLAN_NETLIST=$(ECO_LAYOUT)/final.v PLAN_CELLS=$(ECO_LAYOUT)/eco_cells.txt \
	  PLAN_REPORT=$(SPARE_PLAN)/eco.rpt $(call pnr_run,scripts/spare_plan.tcl,$(SPARE_PLAN)/eco.log) > /dev/null \
	  || { tail -n 5 $(SPARE_PLAN)/eco.log; exit 1; }
	@$(SPARE_PLAN_ENV) PLAN_PART=slack PLAN_INPUT=$(ECO_LAYOUT)/final.odb PLAN_SPEF=$(ECO_LAYOUT)/final.spef \
	  PLAN_REPORT=$(SPARE_PLAN)/slack.rpt $(call pnr_run,scripts/spare_plan.tcl,$(SPARE_PLAN)/slack.log) > /dev/null \
	  || { tail -n 5 $(SPARE_PLAN)/slack.log; exit 1; }
	@$(SPARE_PLAN_ENV) REACH_REPORT=$(SPARE_PLAN)/reach.rpt \
	  $(call pnr_run,scripts/spare_reach.tcl,$(SPARE_PLAN)/reach.log) > /dev/null \
	  || { tail -n 5 $(SPARE_PLAN)/reach.log; exit 1; }
	@cat $(SPARE_PLAN)/cones.rpt $(SPARE_PLAN)/eco.rpt $(SPARE_PLAN)/slack.rpt
	@sed -n '/^reach by kind/,$$p' $(SPARE_PLAN)/reach.rpt

# SIGN-OFF STEPS
signoff-spare-lock:
	signoff run $(SPARE_CONFIG) --only lock --out build/signoff/spare_lock

signoff-spare-early: spare-place
	signoff run $(SPARE_CONFIG) --early $(SPARE_LAYOUT)/placed.def --out build/signoff/spare_early

# THE SPARE CHECK
# Groups and mix as planned, each spare placed and fixed, inputs on the
# group's tie cell, outputs open or on a scan chain, flops on the core clock
# and in a chain, and every standard cell within reach of a spare of each
# kind: on the placed base and on the routed layout.
.PHONY: check-spares-placed check-spares-final check-spares-cases

# $(call check_spares,DATABASE,LOG)
check_spares = SPARE_INPUT=$(1) FLOW_GRADE_SETTINGS=$(SPARE_SETTINGS) \
  $(call pnr_run,scripts/check_spares.tcl,$(2))

check-spares-placed: $(SPARE_LAYOUT)/6_detail_place.odb
	@mkdir -p $(SPARE_LAYOUT)/logs
	$(call check_spares,$<,$(SPARE_LAYOUT)/logs/check_spares_placed.log)

check-spares-final: $(SPARE_LAYOUT)/final.odb
	@mkdir -p $(SPARE_LAYOUT)/logs
	$(call check_spares,$<,$(SPARE_LAYOUT)/logs/check_spares_final.log)

# OWN CHECKS ON THE STEPPING'S LAYOUT
# The release's own checks on the stepping's folder, the macro places against
# release 1.1, the spare check, scan shift through every chain of the routed
# netlist (the spare flops in them) and the four-state reset check on the
# routed netlist.
SPARE_OWN_CHECKS := spare-check-outline spare-check-macros spare-check-clock-insertion spare-check-strap-share \
                    spare-check-vt-share spare-check-gds-layers spare-check-v1-corners check-spares-final \
                    spare-scan-shift spare-xcheck

.PHONY: spare-own-checks $(SPARE_OWN_CHECKS) views-spare spare-hold-buffers equiv-spare

spare-own-checks:
	$(call run_checks,spare own checks,$(SPARE_OWN_CHECKS))

spare-check-outline spare-check-clock-insertion spare-check-strap-share spare-check-vt-share \
spare-check-gds-layers spare-check-v1-corners: spare-check-%:
	$(SPARE_MAKE) check-$*

spare-check-macros:
	$(PYTHON_EXE) scripts/macro_places.py $(ECO_LAYOUT)/final.def $(SPARE_LAYOUT)/final.def '$(GRADE_MACROS)'

spare-scan-shift:
	$(SPARE_MAKE) scan-shift NETLIST=$(SPARE_LAYOUT)/final.v SCAN_RUN=$(SPARE_DIR)/scan

spare-xcheck: $(SPARE_LAYOUT)/final.v
	$(MAKE) --no-print-directory xcheck NETLIST=$(SPARE_LAYOUT)/final.v XCHECK_RUN=$(SPARE_DIR)/xcheck

# HOLD BUFFERS
spare-hold-buffers:
	$(SPARE_MAKE) hold-buffers REPORTS_DIR=$(SPARE_DIR)/reports

# HAND-OFF VIEWS OF THE STEPPING
views-spare: spare-final
	$(SPARE_MAKE) views VIEWS_DIR=$(SPARE_DIR)/views VIEW_RESULTS=$(SPARE_LAYOUT) \
	  ABSTRACT_CHECK_DIR=$(SPARE_DIR)/view_checks CHIP_DIR=$(SPARE_DIR)/chip_trial

# EQUIVALENCE
# The stepping's routed netlist against release 1.1's synthesized netlist.
equiv-spare: spare-final
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_SYNTH) EQUIV_GOLDEN_NETLIST=$(SPARE_NETLIST) \
	  EQUIV_NETLIST=$(SPARE_LAYOUT)/final.v EQUIV_DIR=$(SPARE_DIR)/equiv

# PICTURE
# The spare groups marked on the routed layout (runs/images/27_spare_groups.png).
.PHONY: spare-image
spare-image: $(SPARE_LAYOUT)/spare_groups.png

$(SPARE_LAYOUT)/spare_groups.png: $(SPARE_LAYOUT)/final.def scripts/spare_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/spare_image.tcl > $(SPARE_LAYOUT)/logs/spare_image.log 2>&1 \
	  || { tail -5 $(SPARE_LAYOUT)/logs/spare_image.log; exit 1; }

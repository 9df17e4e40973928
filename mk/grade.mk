# SPEED GRADE 1.0 GHz (RELEASE 1.2)
# The function of release 1.1 (the frozen RTL with the ECO 1 patch, from the
# ECO's patched copy) synthesized and laid out anew with the core clock at
# 1,000 ps, on release 1.1's floorplan: the same die, core, macros, pins and
# power grid. The flow's stages run as for release 1.0, in the grade's own
# folder, with flow/settings_1g.tcl read after the release's settings.

GRADE_DIR      := build/1g
GRADE_SETTINGS := flow/settings_1g.tcl
GRADE_CONFIG   := signoff/dsfb_1g.toml
GRADE_SYNTH    := $(GRADE_DIR)/synth
GRADE_LAYOUT   := $(GRADE_DIR)/flow
GRADE_EFFORT   := high
GRADE_PERIOD_PS := $(shell sed -n 's/^set GRADE_PERIOD_PS \([0-9][0-9]*\).*/\1/p' $(GRADE_SETTINGS))
ifeq ($(GRADE_PERIOD_PS),)
$(error $(GRADE_SETTINGS) sets no GRADE_PERIOD_PS)
endif

# Every make call on the grade's layout names its folder, netlist, settings
# and period. It keeps the content sums where the calling make keeps them, so
# that the patched copy and the grade's netlist, which both makes can build,
# are judged by the same sums and built once.
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(GRADE_LAYOUT) FLOW_NETLIST=$(GRADE_SYNTH)/dsfb.v \
             FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_SUMS=$(FLOW_SUMS)

.PHONY: grade-synth grade-place grade-route grade-final grade-classes grade-classes-routed \
        grade-classes-release signoff-grade-lock signoff-grade-early

grade-synth: $(GRADE_SYNTH)/dsfb.v

# SYNTHESIS
# The release's synthesis script on the patched copy, at the grade's period
# and a higher effort. The netlist is rebuilt when the copy or the grade's
# settings (which hold the period) change.
ifneq ($(SYNTH_DIR),$(GRADE_SYNTH))
$(GRADE_SYNTH)/dsfb.v: $(ECO_SRC)/design.json $(call flow_sums,$(GRADE_SETTINGS))
	rm -f $@
	$(GRADE_MAKE) synth SYNTH_DIR=$(GRADE_SYNTH) SYNTH_RTL="$(ECO_RTL)" SYNTH_EFFORT=$(GRADE_EFFORT)
endif

# LAYOUT
grade-place: $(GRADE_SYNTH)/dsfb.v
	$(GRADE_MAKE) place

grade-route: $(GRADE_SYNTH)/dsfb.v
	$(GRADE_MAKE) route

grade-final: $(GRADE_SYNTH)/dsfb.v
	$(GRADE_MAKE) final

# Setup paths by class (scripts/path_classes.tcl): at detailed placement with
# ideal clocks and estimated wires, and on the routed, extracted layout.
GRADE_CLASS_LIMIT ?= 0
grade-classes: grade-place
	@CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) RESULTS_DIR=$(GRADE_LAYOUT) \
	  SYNTH_NETLIST_FILES=$(GRADE_SYNTH)/dsfb.v CLASS_INPUT=$(GRADE_LAYOUT)/6_detail_place.odb \
	  CLASS_LIMIT=$(GRADE_CLASS_LIMIT) CLASS_REPORT=$(GRADE_LAYOUT)/classes_placed.rpt \
	  $(call pnr_run,scripts/path_classes.tcl,$(GRADE_LAYOUT)/logs/classes_placed.log) > /dev/null \
	  || { tail -n 20 $(GRADE_LAYOUT)/logs/classes_placed.log; exit 1; }
	@cat $(GRADE_LAYOUT)/classes_placed.rpt

grade-classes-routed: grade-final
	@CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) RESULTS_DIR=$(GRADE_LAYOUT) \
	  SYNTH_NETLIST_FILES=$(GRADE_SYNTH)/dsfb.v CLASS_INPUT=$(GRADE_LAYOUT)/final.odb \
	  CLASS_SPEF=$(GRADE_LAYOUT)/final.spef CLASS_TREE=1 \
	  CLASS_LIMIT=$(GRADE_CLASS_LIMIT) CLASS_REPORT=$(GRADE_LAYOUT)/classes_routed.rpt \
	  $(call pnr_run,scripts/path_classes.tcl,$(GRADE_LAYOUT)/logs/classes_routed.log) > /dev/null \
	  || { tail -n 20 $(GRADE_LAYOUT)/logs/classes_routed.log; exit 1; }
	@cat $(GRADE_LAYOUT)/classes_routed.rpt

# SIGN-OFF STEPS
signoff-grade-lock:
	signoff run $(GRADE_CONFIG) --only lock --out build/signoff/1g_lock

signoff-grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/placed.def --out build/signoff/1g_early

# The same table for release 1.1's routed layout, timed at the grade's period:
# where the release stands before the grade's own synthesis and layout.
grade-classes-release: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(GRADE_DIR)/release
	@CORE_PERIOD_PS=$(GRADE_PERIOD_PS) RESULTS_DIR=$(GRADE_DIR)/release SYNTH_NETLIST_FILES=$(ECO_SYNTH)/dsfb.v \
	  CLASS_INPUT=$(ECO_LAYOUT)/final.odb CLASS_SPEF=$(ECO_LAYOUT)/final.spef CLASS_TREE=1 \
	  CLASS_LIMIT=$(GRADE_CLASS_LIMIT) CLASS_REPORT=$(GRADE_DIR)/release/classes_routed.rpt \
	  $(call pnr_run,scripts/path_classes.tcl,$(GRADE_DIR)/release/classes_routed.log) > /dev/null \
	  || { tail -n 20 $(GRADE_DIR)/release/classes_routed.log; exit 1; }
	@cat $(GRADE_DIR)/release/classes_routed.rpt

# OWN CHECKS ON THE GRADE'S LAYOUT
# The release's own checks, run on the grade's folder: outline, clock
# insertion, strap shares, SLVT share, GDS layers, V1 corners, scan shift
# through every chain of the routed netlist, and the four-state reset check of
# the patched RTL.
GRADE_OWN_CHECKS := grade-check-outline grade-check-macros grade-check-clock-insertion grade-check-strap-share \
                    grade-check-vt-share grade-check-gds-layers grade-check-v1-corners grade-scan-shift grade-xcheck
GRADE_MACROS := fake(ram7|regfile)_.*

.PHONY: grade-own-checks $(GRADE_OWN_CHECKS) views-grade grade-hold-buffers

grade-own-checks:
	$(call run_checks,grade own checks,$(GRADE_OWN_CHECKS))

grade-check-outline grade-check-clock-insertion grade-check-strap-share grade-check-vt-share \
grade-check-gds-layers grade-check-v1-corners: grade-check-%:
	$(GRADE_MAKE) check-$*

# The macros stand where release 1.1 has them: name, master, status, origin
# and orientation, from the two routed DEFs.
grade-check-macros:
	$(PYTHON_EXE) scripts/macro_places.py $(ECO_LAYOUT)/final.def $(GRADE_LAYOUT)/final.def '$(GRADE_MACROS)'

# Bad inputs: the COMPONENTS section of release 1.1's DEF as the reference,
# and copies of it with one macro moved, one turned and one left out, and one
# with no section at all. Each must be rejected with the message given.
GRADE_MACRO_CASES := $(GRADE_DIR)/cases/macros
# $(call macro_case,NAME,SED,MESSAGE)
define macro_case
	@sed -E '$(2)' $(GRADE_MACRO_CASES)/reference.def > $(GRADE_MACRO_CASES)/$(1).def
	@! cmp -s $(GRADE_MACRO_CASES)/reference.def $(GRADE_MACRO_CASES)/$(1).def \
	  || { echo "FAIL $(1): the case left the DEF unchanged"; exit 1; }
	@if $(PYTHON_EXE) scripts/macro_places.py $(GRADE_MACRO_CASES)/reference.def $(GRADE_MACRO_CASES)/$(1).def \
	    '$(GRADE_MACROS)' > $(GRADE_MACRO_CASES)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed a bad input"; exit 1; fi
	@grep -qF -- "$(3)" $(GRADE_MACRO_CASES)/$(1).log \
	  || { cat $(GRADE_MACRO_CASES)/$(1).log; echo "FAIL $(1): expected '$(3)'"; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F -- "$(3)" $(GRADE_MACRO_CASES)/$(1).log)"
endef

.PHONY: grade-check-macros-cases
grade-check-macros-cases: $(ECO_LAYOUT)/final.def
	@mkdir -p $(GRADE_MACRO_CASES)
	@awk '/^COMPONENTS /,/^END COMPONENTS/' $< > $(GRADE_MACRO_CASES)/reference.def
	@$(PYTHON_EXE) scripts/macro_places.py $(GRADE_MACRO_CASES)/reference.def $(GRADE_MACRO_CASES)/reference.def \
	  '$(GRADE_MACROS)' || { echo "FAIL good input: the check rejects the reference itself"; exit 1; }
	$(call macro_case,moved,/fakeram7_256x32 \+ FIXED/{s/\( ([0-9]+) ([0-9]+) \)/( \1 9\2 )/;:a;n;ba},FAIL macro: g_bank)
	$(call macro_case,turned,/fakeregfile_128x64 \+ FIXED/{s/ (FN|N|FS|S) ;/ W ;/;:a;n;ba},FAIL macro: u_queue.u_links)
	$(call macro_case,missing,/fakeregfile_128x64 \+ FIXED/d,is missing)
	$(call macro_case,no_section,s/^COMPONENTS /CELLS /,has no COMPONENTS section)

grade-scan-shift:
	$(GRADE_MAKE) scan-shift NETLIST=$(GRADE_LAYOUT)/final.v SCAN_RUN=$(GRADE_DIR)/scan

grade-xcheck: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory xcheck NETLIST= XCHECK_RTL="$(ECO_RTL)" XCHECK_RUN=$(GRADE_DIR)/xcheck

# HOLD BUFFERS
# Where the hold repair's buffers sit on the grade's routed layout, by class.
grade-hold-buffers:
	$(GRADE_MAKE) hold-buffers REPORTS_DIR=$(GRADE_DIR)/reports

# HAND-OFF VIEWS OF THE GRADE
# GDS, abstract, timing models at SS, TT and FF with the core clock at the
# grade's period, netlist, SPEF and the standalone constraints, each checked
# as release 1.1's are.
views-grade: grade-final
	$(GRADE_MAKE) views VIEWS_DIR=$(GRADE_DIR)/views VIEW_RESULTS=$(GRADE_LAYOUT) \
	  ABSTRACT_CHECK_DIR=$(GRADE_DIR)/view_checks CHIP_DIR=$(GRADE_DIR)/chip_trial

# EQUIVALENCE
# The grade's routed netlist against its own synthesized netlist, guided by
# that synthesis's stages. Against the word-level reference of the patched
# RTL, the proof left 1,029 registers without a partner and ended
# inconclusive (run 22). The sign-off's equiv and rtl checks compare the
# layout with the same netlist and with the patched RTL.
.PHONY: equiv-grade
equiv-grade: grade-final
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(GRADE_SYNTH) EQUIV_GOLDEN_NETLIST=$(GRADE_SYNTH)/dsfb.v \
	  EQUIV_NETLIST=$(GRADE_LAYOUT)/final.v EQUIV_DIR=$(GRADE_DIR)/equiv

# FACTS OF ONE MODEL ARC OF THE GRADE (run 25)
.PHONY: model-arc-facts-grade
model-arc-facts-grade: grade-final
	$(GRADE_MAKE) model-arc-facts VIEWS_DIR=$(GRADE_DIR)/views VIEW_RESULTS=$(GRADE_LAYOUT)

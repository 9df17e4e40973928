# ECO 1: COUNTER FREEZE
# Release 1.0 stays as it is. The change is a patch to a copy of its RTL and
# bench, synthesized on its own, and the layout change is a script on the
# routed database of release 1.0.

ECO_DIR     := build/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/freeze.patch
ECO_CONFIG  := signoff/dsfb_eco1.toml
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_RELEASE := build/flow
ECO_SOURCES  = design.json $(RTL_FILES) $(wildcard tb/*.sv)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-synth eco eco-final signoff-eco-function equiv-eco

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)/dsfb.v
eco: $(ECO_LAYOUT)/final.def
eco-final: $(ECO_LAYOUT)/final.gds

# PATCHED COPY
# The copy's design description names the copy's files, so that the sign-off
# reads the patched RTL and bench.
$(ECO_SRC)/design.json: $(call flow_sums,$(ECO_PATCH) $(ECO_SOURCES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $@
	grep -c '"$(ECO_SRC)/' $@

# SYNTHESIS OF THE PATCHED RTL
# The same script as release 1.0, on the copy. Its netlist is the reference of
# the equivalence checks, not the layout's source.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_SYNTH)/dsfb.v $(ECO_SYNTH)/reference/dsfb_ref.v &: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)"
endif

signoff-eco-function: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

# LAYOUT
# Each stage of the change saves its database in the ECO's own folder and
# reads release 1.0's routed database from the release's, also when another
# layout's make (the spare stepping's) reads the ECO's result.
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_COMMON = $(FLOW_COMMON) flow/settings_floorplan.tcl flow/settings_place.tcl flow/settings_route.tcl \
             flow/settings_eco1.tcl

# $(call eco_stage,SCRIPT)
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO_LAYOUT) RELEASE_DIR=$(ECO_RELEASE) \
	  $(call pnr_run,flow/$(1).tcl,$(ECO_LOGS)/$(1).log) > /dev/null \
	  || { tail -n 30 $(ECO_LOGS)/$(1).log; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

# Another layout's make (the spare stepping's) reads the ECO's result as a
# plain file, built by the make that called it.
ifeq ($(FLOW_RESULTS),$(ECO_RELEASE))
$(ECO_LAYOUT)/eco1_edit.odb: PNR_THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT)/eco1_edit.odb: $(ECO_RELEASE)/final.odb $(call flow_sums,$(ECO_COMMON) flow/eco1_edit.tcl)
	$(call eco_stage,eco1_edit)

$(ECO_LAYOUT)/eco1_repair.odb: PNR_THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT)/eco1_repair.odb: $(ECO_LAYOUT)/eco1_edit.odb $(call flow_sums,$(ECO_COMMON) flow/eco1_repair.tcl)
	$(call eco_stage,eco1_repair)

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v &: $(ECO_LAYOUT)/eco1_repair.odb \
		$(call flow_sums,$(ECO_COMMON) flow/settings_scan.tcl flow/settings_cts.tcl flow/eco1_final.tcl)
	$(call eco_stage,eco1_final)

# The macros have no layout in the kit and stay as their LEF abstracts.
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/merge_gds.py $(TECH_DIR)/asap7.lyt
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd tech_file=$(TECH_DIR)/asap7.lyt \
	  -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" -rd empty_cells='fake(ram7|regfile)_.*' \
	  -rd out_file=$@ > $(ECO_LOGS)/merge_gds.log 2>&1 || { cat $(ECO_LOGS)/merge_gds.log; exit 1; }
	tail -n 2 $(ECO_LOGS)/merge_gds.log
endif

# EQUIVALENCE
# The ECO layout's netlist against the patched RTL as synthesized. Against the
# word-level reference of the patched RTL, the proof could not pair 1,110
# registers, because neither synthesis's guidance matches both designs, and it
# stopped on differences that rest on them. The sign-off's equiv and rtl checks
# compare the layout with the same netlist and with the patched RTL.
equiv-eco: $(ECO_LAYOUT)/final.v $(ECO_SYNTH)/dsfb.v $(ECO_SYNTH)/reference/dsfb_ref.v build/synth/dsfb.v
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_SYNTH) EQUIV_GOLDEN_NETLIST=$(ECO_SYNTH)/dsfb.v \
	  EQUIV_HINTS=build/synth/stages EQUIV_NETLIST=$(ECO_LAYOUT)/final.v EQUIV_DIR=$(ECO_DIR)/equiv

# OWN CHECKS ON THE ECO LAYOUT
# The release's checks on the changed layout. The outline check reads the
# floorplan, which the ECO does not touch: the sign-off's frozen outline
# compares die and core with the release instead.
ECO_OWN_CHECKS := eco-check-clock-insertion eco-check-strap-share eco-check-vt-share eco-check-gds-layers \
                  eco-check-v1-corners eco-scan-shift eco-xcheck

.PHONY: eco-own-checks $(ECO_OWN_CHECKS) views-eco

eco-own-checks:
	$(call run_checks,ECO own checks,$(ECO_OWN_CHECKS))

eco-check-clock-insertion: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_LOGS)
	CLOCK_INPUT=$< $(call pnr_run,scripts/clock_insertion.tcl,$(ECO_LOGS)/clock_insertion.log)

eco-check-strap-share: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_LOGS)
	STRAP_INPUT=$< $(call pnr_run,scripts/strap_share.tcl,$(ECO_LOGS)/strap_share.log)

eco-check-vt-share: $(ECO_LAYOUT)/final.v
	tclsh scripts/vt_share.tcl $<

eco-check-gds-layers: $(ECO_LAYOUT)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $< $(KIT_LAYER_MAP)

eco-check-v1-corners: $(ECO_LAYOUT)/final.gds
	$(PYTHON_EXE) scripts/v1_corners.py $<

eco-scan-shift: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_LAYOUT)/final.v SCAN_RUN=$(ECO_DIR)/scan

eco-xcheck: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory xcheck NETLIST= XCHECK_RTL="$(ECO_RTL)" XCHECK_RUN=$(ECO_DIR)/xcheck

# HAND-OFF VIEWS OF RELEASE 1.1
ECO_VIEWS := $(ECO_DIR)/views

views-eco: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS) VIEW_RESULTS=$(ECO_LAYOUT) \
	  ABSTRACT_CHECK_DIR=$(ECO_DIR)/view_checks CHIP_DIR=$(ECO_DIR)/chip_trial

# PICTURE
# The ECO's cells marked on the layout around them (runs/images/19_eco1_cells.png).
.PHONY: eco-image
eco-image: $(ECO_LAYOUT)/eco1_cells.png

$(ECO_LAYOUT)/eco1_cells.png: $(ECO_LAYOUT)/final.def scripts/eco_image.tcl
	LAYOUT_DEF=$< ECO_CELLS='eco1_*' LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/eco_image.log; exit 1; }

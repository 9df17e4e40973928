# ECO 2: REGISTRATION HOLD (RELEASE 1.4)
# Release 1.3 stays as it is. The change is a second patch, applied to a copy
# after ECO 1's, synthesized on its own, and made in metal alone on release
# 1.3's routed database with the spare cells placed there.

ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := eco/freeze.patch eco/hold.patch
ECO2_CONFIG  := signoff/dsfb_eco2.toml
ECO2_SYNTH   := $(ECO2_DIR)/synth
ECO2_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv)
ECO2_RTL      = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-src eco2-synth signoff-eco2-function signoff-eco2-lock

eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_SYNTH)/dsfb.v

# PATCHED COPY
$(ECO2_SRC)/design.json: $(call flow_sums,$(ECO2_PATCHES) $(ECO2_SOURCES))
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_SOURCES) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sed -i -E 's#"(rtl|tb)/#"$(ECO2_SRC)/\1/#' $@
	grep -c '"$(ECO2_SRC)/' $@

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's reference for the ECO's netlist, not the layout's source.
ifneq ($(SYNTH_DIR),$(ECO2_SYNTH))
$(ECO2_SYNTH)/dsfb.v $(ECO2_SYNTH)/reference/dsfb_ref.v &: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH) SYNTH_RTL="$(ECO2_RTL)"
endif

signoff-eco2-function: $(ECO2_SRC)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_function

signoff-eco2-lock: $(ECO2_SRC)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design --out build/signoff/eco2_lock

# LAYOUT
# Each stage saves its database in the ECO's own folder and reads release
# 1.3's routed database from the stepping's.
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_LOGS   := $(ECO2_LAYOUT)/logs
ECO2_COMMON  = $(FLOW_COMMON) flow/settings_floorplan.tcl flow/settings_place.tcl flow/settings_route.tcl \
               flow/settings_eco2.tcl

.PHONY: eco2 eco2-final

eco2: $(ECO2_LAYOUT)/final.def
eco2-final: $(ECO2_LAYOUT)/final.gds

# $(call eco2_stage,SCRIPT)
define eco2_stage
	@mkdir -p $(ECO2_LOGS)
	@echo "eco2: $(1)"
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO2_LAYOUT) RELEASE_DIR=$(SPARE_LAYOUT) \
	  $(call pnr_run,flow/$(1).tcl,$(ECO2_LOGS)/$(1).log) > /dev/null \
	  || { tail -n 30 $(ECO2_LOGS)/$(1).log; echo "eco2: $(1) failed, see $(ECO2_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_LOGS)/times.txt
endef

$(ECO2_LAYOUT)/eco2_edit.odb: PNR_THREADS = $(ROUTE_THREADS)
$(ECO2_LAYOUT)/eco2_edit.odb: $(SPARE_LAYOUT)/final.odb $(call flow_sums,$(ECO2_COMMON) flow/eco2_edit.tcl)
	$(call eco2_stage,eco2_edit)

$(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v &: PNR_THREADS = $(ROUTE_THREADS)
$(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v &: $(ECO2_LAYOUT)/eco2_edit.odb \
		$(call flow_sums,$(ECO2_COMMON) flow/eco2_final.tcl)
	$(call eco2_stage,eco2_final)

# The macros have no layout in the kit and stay as their LEF abstracts.
$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def flow/merge_gds.py $(TECH_DIR)/asap7.lyt
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO2_LAYOUT)/final.def -rd tech_file=$(TECH_DIR)/asap7.lyt \
	  -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" -rd empty_cells='fake(ram7|regfile)_.*' \
	  -rd out_file=$@ > $(ECO2_LOGS)/merge_gds.log 2>&1 || { cat $(ECO2_LOGS)/merge_gds.log; exit 1; }
	tail -n 2 $(ECO2_LOGS)/merge_gds.log

# PICTURE
# The spares that the change took and its rerouted nets, marked on the layout
# (runs/images/29_eco2_spares.png).
.PHONY: eco2-image
eco2-image: $(ECO2_LAYOUT)/eco2_spares.png

$(ECO2_LAYOUT)/eco2_spares.png: $(ECO2_LAYOUT)/final.def scripts/eco2_image.tcl
	LAYOUT_DEF=$< ECO_SPARES=$(ECO2_LAYOUT)/used_spares.txt ECO_NETS=$(ECO2_LAYOUT)/rerouted_nets.txt LAYOUT_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads 1 -exit scripts/eco2_image.tcl \
	  > $(ECO2_LOGS)/eco2_image.log 2>&1 || { tail -5 $(ECO2_LOGS)/eco2_image.log; exit 1; }
	grep -h "framed" $(ECO2_LOGS)/eco2_image.log

# OWN CHECKS ON THE ECO'S LAYOUT
# The release's checks on the ECO's folder, the spare check with the spares
# that the change took, scan shift through every chain and the four-state
# reset check on the routed netlist. The outline check reads the floorplan,
# which the change does not touch: the sign-off's frozen outline compares die
# and core with release 1.3 instead.
ECO2_OWN_CHECKS := eco2-check-clock-insertion eco2-check-strap-share eco2-check-vt-share eco2-check-gds-layers \
                   eco2-check-v1-corners eco2-check-spares eco2-scan-shift eco2-xcheck

.PHONY: eco2-own-checks $(ECO2_OWN_CHECKS) views-eco2 eco2-check-lef eco2-check-lef-case equiv-eco2

eco2-own-checks:
	$(call run_checks,ECO 2 own checks,$(ECO2_OWN_CHECKS))

eco2-check-clock-insertion: $(ECO2_LAYOUT)/final.odb
	@mkdir -p $(ECO2_LOGS)
	CLOCK_INPUT=$< $(call pnr_run,scripts/clock_insertion.tcl,$(ECO2_LOGS)/clock_insertion.log)

eco2-check-strap-share: $(ECO2_LAYOUT)/final.odb
	@mkdir -p $(ECO2_LOGS)
	STRAP_INPUT=$< $(call pnr_run,scripts/strap_share.tcl,$(ECO2_LOGS)/strap_share.log)

eco2-check-vt-share: $(ECO2_LAYOUT)/final.v
	tclsh scripts/vt_share.tcl $<

eco2-check-gds-layers: $(ECO2_LAYOUT)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $< $(KIT_LAYER_MAP)

eco2-check-v1-corners: $(ECO2_LAYOUT)/final.gds
	$(PYTHON_EXE) scripts/v1_corners.py $<

eco2-check-spares: $(ECO2_LAYOUT)/final.odb
	@mkdir -p $(ECO2_LOGS)
	SPARE_USED=$(ECO2_LAYOUT)/used_spares.txt $(call check_spares,$<,$(ECO2_LOGS)/check_spares.log)

eco2-scan-shift: $(ECO2_LAYOUT)/final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO2_LAYOUT)/final.v SCAN_RUN=$(ECO2_DIR)/scan

eco2-xcheck: $(ECO2_LAYOUT)/final.v
	$(MAKE) --no-print-directory xcheck NETLIST=$(ECO2_LAYOUT)/final.v XCHECK_RUN=$(ECO2_DIR)/xcheck

# HAND-OFF VIEWS OF RELEASE 1.4
# Written by the procedure of release 1.2.1. The change is in metal alone, so
# the abstract must not differ from release 1.3's.
ECO2_VIEWS := $(ECO2_DIR)/views

views-eco2: $(ECO2_LAYOUT)/final.gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO2_VIEWS) VIEW_RESULTS=$(ECO2_LAYOUT) \
	  ABSTRACT_CHECK_DIR=$(ECO2_DIR)/view_checks CHIP_DIR=$(ECO2_DIR)/chip_trial
	$(MAKE) --no-print-directory eco2-check-lef

LEF_BEFORE ?= $(SPARE_DIR)/views/dsfb.lef
LEF_AFTER ?= $(ECO2_VIEWS)/dsfb.lef

eco2-check-lef:
	@test -s $(LEF_BEFORE) || { echo "LEF CHECK FAIL: no abstract of release 1.3 at $(LEF_BEFORE)"; exit 1; }
	@test -s $(LEF_AFTER) || { echo "LEF CHECK FAIL: no abstract of release 1.4 at $(LEF_AFTER)"; exit 1; }
	@if ! cmp -s $(LEF_BEFORE) $(LEF_AFTER); then \
	  { diff $(LEF_BEFORE) $(LEF_AFTER) || true; } | head -20; \
	  echo "LEF CHECK FAIL: $(LEF_AFTER) differs from $(LEF_BEFORE)"; exit 1; fi
	@echo "LEF CHECK PASS: $(LEF_AFTER) is $(LEF_BEFORE), $$(wc -l < $(LEF_AFTER)) lines"

# The check must reject an abstract with one pin shape moved by a track.
eco2-check-lef-case:
	@mkdir -p $(ECO2_DIR)/cases
	@awk '!done && /^ *RECT / { $$2 = $$2 + 0.072; $$4 = $$4 + 0.072; done = 1 } { print }' $(LEF_AFTER) \
	  > $(ECO2_DIR)/cases/moved_pin.lef
	@cmp -s $(LEF_AFTER) $(ECO2_DIR)/cases/moved_pin.lef && { echo "FAIL moved_pin: the case left the LEF unchanged"; exit 1; } || true
	@if $(MAKE) --no-print-directory eco2-check-lef LEF_AFTER=$(ECO2_DIR)/cases/moved_pin.lef > $(ECO2_DIR)/cases/moved_pin.log 2>&1; then \
	  echo "FAIL moved_pin: the LEF check passed a moved pin"; exit 1; fi
	@grep -q "LEF CHECK FAIL" $(ECO2_DIR)/cases/moved_pin.log || { cat $(ECO2_DIR)/cases/moved_pin.log; exit 1; }
	@echo "rejected moved_pin: $$(grep -m1 'LEF CHECK FAIL' $(ECO2_DIR)/cases/moved_pin.log)"

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL as synthesized.
equiv-eco2: $(ECO2_LAYOUT)/final.v $(ECO2_SYNTH)/dsfb.v $(ECO2_SYNTH)/reference/dsfb_ref.v
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO2_SYNTH) EQUIV_GOLDEN_NETLIST=$(ECO2_SYNTH)/dsfb.v \
	  EQUIV_NETLIST=$(ECO2_LAYOUT)/final.v EQUIV_DIR=$(ECO2_DIR)/equiv

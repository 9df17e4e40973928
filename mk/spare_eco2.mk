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

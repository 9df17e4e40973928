# PHYSICAL FLOW
# The router's command line (pnr_run) comes from tools/pnr.mk.

FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= build/synth/dsfb.v
FLOW_SDC ?= constraints/func.sdc
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR ?= build/tech
FLOW_LOGS = $(FLOW_RESULTS)/logs
FLOW_SUMS = $(FLOW_RESULTS)/sums
FLOW_TECH = $(addprefix $(TECH_DIR)/,asap7_tech_1x_201209.lef make_tracks.tcl setRC.tcl rcx_patterns.rules)
OPENROAD ?= openroad

export PLATFORM_DIR = $(FLOW_PLATFORM)
export TECH_DIR
export RESULTS_DIR = $(FLOW_RESULTS)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
# A speed grade's own settings, read by every stage after the release's
FLOW_GRADE_SETTINGS ?=
export FLOW_GRADE_SETTINGS

FLOW_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place 7_global_route \
	8_clock_tree 9_route_global 10_route_detail 11_eco
ROUTE_THREADS ?= 8
export ROUTE_THREADS
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
FLOW_CELL_GDS = $(addprefix $(FLOW_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
FLOW_LEFS = $(TECH_DIR)/asap7_tech_1x_201209.lef \
	$(addprefix $(FLOW_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_256x32.lef fakeregfile_128x64.lef)

.PHONY: route final flow-clock-tree flow-route-global flow-route-detail flow-eco flow-final flow-gds \
	flow-final-images
.PHONY: place flow flow-floorplan flow-pdn flow-scan-swap flow-global-place flow-scan-stitch flow-detail-place \
	flow-global-route flow-check flow-images

place: flow
flow: flow-global-route flow-check flow-images
flow-floorplan: $(FLOW_RESULTS)/1_floorplan.odb
flow-pdn: $(FLOW_RESULTS)/2_pdn.odb
flow-scan-swap: $(FLOW_RESULTS)/3_scan_swap.odb
flow-global-place: $(FLOW_RESULTS)/4_global_place.odb
flow-scan-stitch: $(FLOW_RESULTS)/5_scan_stitch.odb
flow-detail-place: $(FLOW_RESULTS)/6_detail_place.odb
flow-global-route: $(FLOW_RESULTS)/7_global_route.odb
flow-clock-tree: $(FLOW_RESULTS)/8_clock_tree.odb
flow-route-global: $(FLOW_RESULTS)/9_route_global.odb
flow-route-detail: $(FLOW_RESULTS)/10_route_detail.odb
flow-eco: $(FLOW_RESULTS)/11_eco.odb
flow-final: $(FLOW_RESULTS)/final.odb
flow-gds: $(FLOW_RESULTS)/final.gds

route: flow-route-detail
final: flow-gds flow-final-images

# CONTENT SUMS
# A stage reruns when the content of one of its inputs changes, not its time
# stamp: the sum file is rewritten only when the sum differs.
$(FLOW_SUMS)/%.sum: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

flow_sums = $(addprefix $(FLOW_SUMS)/,$(addsuffix .sum,$(1)))
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(FLOW_SDC) $(FLOW_GRADE_SETTINGS)

# $(call flow_stage,SCRIPT,STAGE)
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(2)"
	@start=$$(date +%s); \
	$(call pnr_run,flow/$(1).tcl,$(FLOW_LOGS)/$(2).log) > /dev/null \
	  || { tail -n 30 $(FLOW_LOGS)/$(2).log; echo "flow: $(2) failed, see $(FLOW_LOGS)/$(2).log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

# A layout on another outline may keep another layout's pin order (FLOW_PIN_ORDER)
FLOW_PIN_ORDER ?=

# STAGES
$(FLOW_RESULTS)/1_floorplan.odb: $(call flow_sums,$(FLOW_COMMON) flow/settings_floorplan.tcl flow/floorplan.tcl \
		$(FLOW_NETLIST) $(FLOW_TECH) $(FLOW_PIN_ORDER))
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_RESULTS)/2_pdn.odb: $(FLOW_RESULTS)/1_floorplan.odb $(call flow_sums,$(FLOW_COMMON) flow/settings_pdn.tcl flow/pdn.tcl)
	$(call flow_stage,pdn,2_pdn)

$(FLOW_RESULTS)/3_scan_swap.odb: $(FLOW_RESULTS)/2_pdn.odb $(call flow_sums,$(FLOW_COMMON) flow/settings_scan.tcl flow/scan_swap.tcl)
	$(call flow_stage,scan_swap,3_scan_swap)

# A stepping with spare cells places them in a stage of its own, which global
# placement then starts from (FLOW_PLACE_INPUT, its settings' PLACE_INPUT_STAGE).
FLOW_PLACE_INPUT ?= 3_scan_swap
# and may start from another layout's register places (PLACE_START_DEF)
FLOW_PLACE_START ?=

$(FLOW_RESULTS)/3_spares.odb: $(FLOW_RESULTS)/3_scan_swap.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_floorplan.tcl flow/settings_scan.tcl flow/spares.tcl)
	$(call flow_stage,spares,3_spares)

$(FLOW_RESULTS)/4_global_place.odb: $(FLOW_RESULTS)/$(FLOW_PLACE_INPUT).odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_place.tcl flow/global_place.tcl $(FLOW_PLACE_START))
	$(call flow_stage,global_place,4_global_place)

$(FLOW_RESULTS)/5_scan_stitch.odb: $(FLOW_RESULTS)/4_global_place.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_scan.tcl flow/scan_stitch.tcl)
	$(call flow_stage,scan_stitch,5_scan_stitch)

$(FLOW_RESULTS)/6_detail_place.odb $(FLOW_RESULTS)/placed.def $(FLOW_RESULTS)/placed.v &: $(FLOW_RESULTS)/5_scan_stitch.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_place.tcl flow/detail_place.tcl)
	$(call flow_stage,detail_place,6_detail_place)

$(FLOW_RESULTS)/7_global_route.odb: $(FLOW_RESULTS)/6_detail_place.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_route.tcl flow/global_route.tcl)
	$(call flow_stage,global_route,7_global_route)

$(FLOW_RESULTS)/8_clock_tree.odb: $(FLOW_RESULTS)/6_detail_place.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_floorplan.tcl flow/settings_place.tcl flow/settings_scan.tcl \
		flow/settings_cts.tcl flow/clock_tree.tcl scripts/clock_insertion.tcl)
	$(call flow_stage,clock_tree,8_clock_tree)

$(FLOW_RESULTS)/9_route_global.odb: $(FLOW_RESULTS)/8_clock_tree.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_route.tcl flow/route_global.tcl)
	$(call flow_stage,route_global,9_route_global)

# Detailed routing and the ECO take the router's threads.
$(FLOW_RESULTS)/10_route_detail.odb: PNR_THREADS = $(ROUTE_THREADS)
$(FLOW_RESULTS)/10_route_detail.odb: $(FLOW_RESULTS)/9_route_global.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_route.tcl flow/route_detail.tcl)
	$(call flow_stage,route_detail,10_route_detail)

$(FLOW_RESULTS)/11_eco.odb: PNR_THREADS = $(ROUTE_THREADS)
$(FLOW_RESULTS)/11_eco.odb: $(FLOW_RESULTS)/10_route_detail.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_route.tcl flow/eco.tcl)
	$(call flow_stage,eco,11_eco)

$(FLOW_RESULTS)/final.odb $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.v &: $(FLOW_RESULTS)/11_eco.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_route.tcl flow/settings_cts.tcl flow/final.tcl)
	$(call flow_stage,final,12_final)

# The macros have no layout in the kit and stay as their LEF abstracts.
$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/final.def flow/merge_gds.py $(TECH_DIR)/asap7.lyt
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FLOW_RESULTS)/final.def -rd tech_file=$(TECH_DIR)/asap7.lyt \
	  -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" -rd empty_cells='fake(ram7|regfile)_.*' \
	  -rd out_file=$@ > $(FLOW_LOGS)/merge_gds.log 2>&1 || { cat $(FLOW_LOGS)/merge_gds.log; exit 1; }
	tail -n 2 $(FLOW_LOGS)/merge_gds.log

# CHECKS AND PICTURES
flow-check: $(FLOW_RESULTS)/6_detail_place.odb
	@mkdir -p $(FLOW_LOGS)
	CHECK_DATABASE=$(FLOW_RESULTS)/6_detail_place.odb $(call pnr_run,scripts/check_floorplan.tcl,$(FLOW_LOGS)/check_floorplan.log)

flow-images: $(FLOW_RESULTS)/layout.png $(FLOW_RESULTS)/congestion.png
flow-final-images: $(FLOW_RESULTS)/final.png $(FLOW_RESULTS)/final_small.png

$(FLOW_RESULTS)/final.png: $(FLOW_RESULTS)/final.def scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_RESULTS)/final.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl > $(FLOW_LOGS)/final_image.log 2>&1

$(FLOW_RESULTS)/final_small.png: $(FLOW_RESULTS)/final.def scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_RESULTS)/final.def LAYOUT_IMAGE=$@ LAYOUT_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl > $(FLOW_LOGS)/final_small_image.log 2>&1

$(FLOW_RESULTS)/layout.png: $(FLOW_RESULTS)/6_detail_place.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_RESULTS)/6_detail_place.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl > $(FLOW_LOGS)/layout_image.log 2>&1

$(FLOW_RESULTS)/congestion.png: $(FLOW_RESULTS)/7_global_route.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_RESULTS)/7_global_route.def LAYOUT_IMAGE=$@ LAYOUT_MARKERS=$(FLOW_RESULTS)/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl \
	  > $(FLOW_LOGS)/congestion_image.log 2>&1

# PROJECT CHECKS
# Each check reads the layout it judges and exits non-zero on a miss or when
# it cannot read its input.
FLOW_CASES = tests/cases/flow
KIT_LAYER_MAP = $(FLOW_PLATFORM)/KLayout/asap7.lyt

.PHONY: flow-checks check-clock-insertion check-strap-share check-vt-share check-gds-layers check-outline \
	check-v1-corners flow-check-cases

flow-checks: check-outline check-clock-insertion check-strap-share check-vt-share check-gds-layers check-v1-corners

check-outline: $(FLOW_RESULTS)/3_scan_swap.odb
	OUTLINE_INPUT=$< $(call pnr_run,scripts/outline.tcl,$(FLOW_LOGS)/outline.log)

check-clock-insertion: $(FLOW_RESULTS)/final.odb
	CLOCK_INPUT=$< $(call pnr_run,scripts/clock_insertion.tcl,$(FLOW_LOGS)/clock_insertion.log)

check-strap-share: $(FLOW_RESULTS)/final.odb
	STRAP_INPUT=$< $(call pnr_run,scripts/strap_share.tcl,$(FLOW_LOGS)/strap_share.log)

check-vt-share: $(FLOW_RESULTS)/final.v
	tclsh scripts/vt_share.tcl $<

check-gds-layers: $(FLOW_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $< $(KIT_LAYER_MAP)

check-v1-corners: $(FLOW_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/v1_corners.py $<

# Each check must reject its bad input with the expected message.
# $(call expect_failure,NAME,COMMAND,MESSAGE)
define expect_failure
	@mkdir -p $(FLOW_LOGS)/cases
	@if $(2) > $(FLOW_LOGS)/cases/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed a bad input"; exit 1; fi
	@grep -qF "$(3)" $(FLOW_LOGS)/cases/$(1).log || { echo "FAIL $(1): expected '$(3)'"; cat $(FLOW_LOGS)/cases/$(1).log; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F "$(3)" $(FLOW_LOGS)/cases/$(1).log)"
endef

flow-check-cases: $(TECH_DIR)/stack.checked
	$(call expect_failure,late_clock,CLOCK_INPUT=$(FLOW_CASES)/late_clock.def CLOCK_SDC=$(FLOW_CASES)/late_clock.sdc \
	  $(call pnr_run,scripts/clock_insertion.tcl,$(FLOW_LOGS)/cases/late_clock.pnr.log),FAIL clock insertion: clk reaches)
	$(call expect_failure,missing_clock_input,CLOCK_INPUT=$(FLOW_CASES)/missing.odb \
	  $(call pnr_run,scripts/clock_insertion.tcl,$(FLOW_LOGS)/cases/missing_clock_input.pnr.log),FAIL clock insertion: cannot read)
	$(call expect_failure,wide_straps,STRAP_INPUT=$(FLOW_CASES)/wide_straps.def \
	  $(call pnr_run,scripts/strap_share.tcl,$(FLOW_LOGS)/cases/wide_straps.pnr.log),FAIL M7 straps)
	$(call expect_failure,missing_strap_input,STRAP_INPUT=$(FLOW_CASES)/missing.odb \
	  $(call pnr_run,scripts/strap_share.tcl,$(FLOW_LOGS)/cases/missing_strap_input.pnr.log),FAIL strap share: cannot read)
	$(call expect_failure,slvt_heavy,tclsh scripts/vt_share.tcl $(FLOW_CASES)/slvt_heavy.v,FAIL Vt share: SLVT)
	$(call expect_failure,missing_netlist,tclsh scripts/vt_share.tcl $(FLOW_CASES)/missing.v,FAIL Vt share: cannot read)
	$(call expect_failure,square_core,OUTLINE_INPUT=$(FLOW_CASES)/square_core.def \
	  $(call pnr_run,scripts/outline.tcl,$(FLOW_LOGS)/cases/square_core.pnr.log),FAIL outline: core 1.000:1)
	$(call expect_failure,missing_outline_input,OUTLINE_INPUT=$(FLOW_CASES)/missing.odb \
	  $(call pnr_run,scripts/outline.tcl,$(FLOW_LOGS)/cases/missing_outline_input.pnr.log),FAIL outline: cannot read)
	$(PYTHON_EXE) $(FLOW_CASES)/m8_shape.py $(FLOW_LOGS)/cases/m8_shape.gds
	$(call expect_failure,m8_shape,$(PYTHON_EXE) scripts/gds_layers.py $(FLOW_LOGS)/cases/m8_shape.gds $(KIT_LAYER_MAP),FAIL M8)
	$(call expect_failure,missing_gds,$(PYTHON_EXE) scripts/gds_layers.py $(FLOW_CASES)/missing.gds $(KIT_LAYER_MAP),FAIL GDS layers: cannot read)
	$(PYTHON_EXE) $(FLOW_CASES)/v1_corner.py $(FLOW_LOGS)/cases/v1_corner.gds
	$(call expect_failure,v1_corner,$(PYTHON_EXE) scripts/v1_corners.py $(FLOW_LOGS)/cases/v1_corner.gds,FAIL V1 uncapped pairs)
	$(call expect_failure,missing_v1_gds,$(PYTHON_EXE) scripts/v1_corners.py $(FLOW_CASES)/missing.gds,FAIL V1 corners: cannot read)

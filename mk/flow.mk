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

FLOW_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place 7_global_route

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

# CONTENT SUMS
# A stage reruns when the content of one of its inputs changes, not its time
# stamp: the sum file is rewritten only when the sum differs.
$(FLOW_SUMS)/%.sum: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

flow_sums = $(addprefix $(FLOW_SUMS)/,$(addsuffix .sum,$(1)))
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(FLOW_SDC)

# $(call flow_stage,SCRIPT,STAGE)
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(2)"
	@start=$$(date +%s); \
	$(call pnr_run,flow/$(1).tcl,$(FLOW_LOGS)/$(2).log) > /dev/null \
	  || { tail -n 30 $(FLOW_LOGS)/$(2).log; echo "flow: $(2) failed, see $(FLOW_LOGS)/$(2).log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

# STAGES
$(FLOW_RESULTS)/1_floorplan.odb: $(call flow_sums,$(FLOW_COMMON) flow/settings_floorplan.tcl flow/floorplan.tcl \
		$(FLOW_NETLIST) $(FLOW_TECH))
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_RESULTS)/2_pdn.odb: $(FLOW_RESULTS)/1_floorplan.odb $(call flow_sums,$(FLOW_COMMON) flow/settings_pdn.tcl flow/pdn.tcl)
	$(call flow_stage,pdn,2_pdn)

$(FLOW_RESULTS)/3_scan_swap.odb: $(FLOW_RESULTS)/2_pdn.odb $(call flow_sums,$(FLOW_COMMON) flow/settings_scan.tcl flow/scan_swap.tcl)
	$(call flow_stage,scan_swap,3_scan_swap)

$(FLOW_RESULTS)/4_global_place.odb: $(FLOW_RESULTS)/3_scan_swap.odb \
		$(call flow_sums,$(FLOW_COMMON) flow/settings_place.tcl flow/global_place.tcl)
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

# CHECKS AND PICTURES
flow-check: $(FLOW_RESULTS)/6_detail_place.odb
	@mkdir -p $(FLOW_LOGS)
	CHECK_DATABASE=$(FLOW_RESULTS)/6_detail_place.odb $(call pnr_run,scripts/check_floorplan.tcl,$(FLOW_LOGS)/check_floorplan.log)

flow-images: $(FLOW_RESULTS)/layout.png $(FLOW_RESULTS)/congestion.png

$(FLOW_RESULTS)/layout.png: $(FLOW_RESULTS)/6_detail_place.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_RESULTS)/6_detail_place.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl > $(FLOW_LOGS)/layout_image.log 2>&1

$(FLOW_RESULTS)/congestion.png: $(FLOW_RESULTS)/7_global_route.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_RESULTS)/7_global_route.def LAYOUT_IMAGE=$@ LAYOUT_MARKERS=$(FLOW_RESULTS)/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads 1 -exit scripts/layout_image.tcl \
	  > $(FLOW_LOGS)/congestion_image.log 2>&1

# CHECK OF THE HAND-OFF VIEWS
# The abstract is read with the derived technology LEF and no other block
# data, as the chip reads it, and compared with the GDS, the routed DEF, the
# netlist and every corner's timing model.
VIEWS_DIR ?= build/views
ABSTRACT_CHECK_DIR ?= $(BUILD)/view_checks
ABSTRACT_CASES = $(ABSTRACT_CHECK_DIR)/cases
ABSTRACT_DEF ?= $(VIEW_RESULTS)/final.def
ABSTRACT_TECH_LEF ?= $(TECH_DIR)/asap7_tech_1x_201209.lef
ABSTRACT_LAYER_MAP ?= $(FLOW_PLATFORM)/KLayout/asap7.lyt
ABSTRACT_CORNERS = SS TT FF

# Each edge takes the pin layer whose direction in the technology LEF runs
# across that edge.
ABSTRACT_PIN_LAYERS = M4 M5

# $(call check_abstract,VIEWS)
check_abstract = $(PYTHON_EXE) scripts/check_abstract.py --views $(1) --cell dsfb --tech-lef $(ABSTRACT_TECH_LEF) \
	--def $(ABSTRACT_DEF) --layer-map $(ABSTRACT_LAYER_MAP) --corners $(ABSTRACT_CORNERS) --pin-layers $(ABSTRACT_PIN_LAYERS)

.PHONY: check-abstract check-abstract-cases

# The views are read as they stand. A prerequisite on them would rebuild the
# layout when a flow input is newer.
check-abstract:
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	$(call check_abstract,$(VIEWS_DIR)) 2>&1 | tee $(ABSTRACT_CHECK_DIR)/check_abstract.log

# BAD INPUTS
# Each case must fail the check with the message given.
# $(call abstract_case,NAME,MESSAGE)
define abstract_case
	@if $(call check_abstract,$(ABSTRACT_CASES)/$(1)) > $(ABSTRACT_CASES)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed a bad input"; exit 1; fi
	@grep -qF "$(2)" $(ABSTRACT_CASES)/$(1).log || { echo "FAIL $(1): expected '$(2)'"; cat $(ABSTRACT_CASES)/$(1).log; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F "$(2)" $(ABSTRACT_CASES)/$(1).log)"
endef

check-abstract-cases:
	@mkdir -p $(ABSTRACT_CASES)
	@$(call check_abstract,$(VIEWS_DIR)) > $(ABSTRACT_CASES)/good.log 2>&1 \
	  || { cat $(ABSTRACT_CASES)/good.log; echo "FAIL good views: the check rejects $(VIEWS_DIR)"; exit 1; }
	@echo "passed good views: $$(tail -n 1 $(ABSTRACT_CASES)/good.log)"
	$(PYTHON_EXE) tests/cases/views_abstract/make_cases.py --views $(VIEWS_DIR) --cell dsfb \
	  --tech-lef $(ABSTRACT_TECH_LEF) --layer-map $(ABSTRACT_LAYER_MAP) --out $(ABSTRACT_CASES) > $(ABSTRACT_CASES)/make_cases.log
	$(call abstract_case,wrong_edge,FAIL edge: rast_)
	$(call abstract_case,missing_port,missing from the LEF)
	$(call abstract_case,off_track,is off the M4 tracks)
	$(call abstract_case,wrong_layer,FAIL pin layer: scan_)
	$(call abstract_case,m8_lef,FAIL layers: LEF OBS names M8)
	$(call abstract_case,m8_gds,FAIL layers: GDS has 1 shape on M8)
	$(call abstract_case,missing_obs,FAIL obstruction: M3)
	$(call abstract_case,supply_layer,FAIL supply: VDD on M6)
	$(call abstract_case,wrong_size,FAIL outline: GDS top cell extent)
	$(call abstract_case,unparsed_lef,FAIL cannot read)
	$(call abstract_case,lib_missing_pin,missing from dsfb_TT.lib)
	$(call abstract_case,missing_corner,dsfb_FF.lib: no such file)
	$(call abstract_case,netlist_direction,FAIL direction)
	$(call abstract_case,bus_width,FAIL bus width)

# HAND-OFF VIEWS
# The chip team receives the GDS, the abstract, a timing model for each corner,
# the netlist with its parasitics, the constraints and the stack derivation.
VIEWS_DIR := $(BUILD)/views
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SUMS = $(VIEWS_DIR)/sums
VIEW_LAYOUT = $(VIEW_RESULTS)/final.odb $(VIEW_RESULTS)/final.spef
SIGNOFF_SDC_PROCEDURES = /opt/signoff/sdc.tcl

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dsfb_$(corner).lib) $(VIEWS_DIR)/dsfb.lef \
       $(VIEWS_DIR)/dsfb.gds $(VIEWS_DIR)/dsfb.v $(VIEWS_DIR)/dsfb.spef \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/dsfb_$(mode).sdc) $(VIEWS_DIR)/derive_stack.tcl
	$(MAKE) --no-print-directory view-checks VIEWS_DIR=$(VIEWS_DIR)

# CONTENT SUMS
# A view is written again when the content of a file that its session reads
# changes, not its time stamp.
$(VIEW_SUMS)/%.sum: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

view_sums = $(addprefix $(VIEW_SUMS)/,$(addsuffix .sum,$(1)))

# The kit's Liberty of one corner, as flow/views.tcl picks it.
# $(call view_libraries,CORNER)
view_libraries = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(sort $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

VIEW_SESSION = flow/views.tcl flow/views_tables.tcl flow/settings.tcl $(VIEW_LAYOUT) $(FLOW_LEFS)

# CONSTRAINTS OF EACH MODE
# Resolved at SS in a session of the router that holds the routed layout.
define view_constraints
$(VIEWS_DIR)/dsfb_$(1).sdc: $(call view_sums,$(VIEW_SESSION) constraints/$(1).sdc $(SIGNOFF_SDC_PROCEDURES) \
		$(VIEW_RESULTS)/final.def $(call view_libraries,SS))
	@mkdir -p $(VIEWS_DIR)
	RESULTS_DIR=$(VIEW_RESULTS) VIEW_MODE=$(1) VIEW_SDC=constraints/$(1).sdc VIEWS_DIR=$(VIEWS_DIR) \
	  $$(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/views_$(1).log) > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(mode))))

# TIMING MODEL OF EACH CORNER
# Written from the functional constraints of the views, one corner a session.
define view_model
$(VIEWS_DIR)/dsfb_$(1).lib: $(call view_sums,$(VIEW_SESSION) $(VIEWS_DIR)/dsfb_func.sdc $(call view_libraries,$(1)))
	@mkdir -p $(VIEWS_DIR)
	RESULTS_DIR=$(VIEW_RESULTS) VIEW_CORNER=$(1) VIEW_SDC=$(VIEWS_DIR)/dsfb_func.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  $$(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/views_$(1).log) > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
	test -s $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

$(VIEWS_DIR)/dsfb.lef: $(VIEWS_DIR)/dsfb_SS.lib
	test -s $@

$(VIEWS_DIR)/dsfb.gds: $(VIEW_RESULTS)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dsfb.v: $(VIEW_RESULTS)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dsfb.spef: $(VIEW_RESULTS)/final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_RESULTS)/final.spef $@

$(VIEWS_DIR)/derive_stack.tcl: flow/derive_stack.tcl
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# TIMING MODEL CHECK
# The views are read as they stand, with the routed layout in $(VIEW_RESULTS).
# The router times the layout and the models at SS and FF, one corner a
# session, and OpenSTA loads each mode's constraints as the chip will. The
# last step prints the table and the verdict.
TIMING_CHECK_DIR = $(VIEWS_DIR)/check
TIMING_CHECK_CORNERS = SS FF
TIMING_CASES = tests/cases/views_timing
TIMING_CASE_DIR = $(VIEWS_DIR)/cases
STA ?= sta
STA_THREADS ?= 4

# $(call timing_session,STEP,LOG,VARIABLES)
timing_session = RESULTS_DIR=$(VIEW_RESULTS) TIMING_STEP=$(1) TIMING_CHECK_DIR=$(TIMING_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) $(3) \
	$(call pnr_run,scripts/check_timing_models.tcl,$(TIMING_CHECK_DIR)/$(2).log) > /dev/null

.PHONY: check-timing-models check-timing-models-cases

check-timing-models:
	@rm -rf $(TIMING_CHECK_DIR) && mkdir -p $(TIMING_CHECK_DIR)
	@failed=""; \
	for mode in $(VIEW_MODES); do \
	  $(call timing_session,constraints,block_$$mode,TIMING_MODE=$$mode TIMING_SOURCE=block \
	    TIMING_SDC=constraints/$$mode.sdc) || failed="$$failed block_$$mode"; \
	  $(call timing_session,constraints,view_$$mode,TIMING_MODE=$$mode TIMING_SOURCE=view \
	    TIMING_SDC=$(VIEWS_DIR)/dsfb_$$mode.sdc) || failed="$$failed view_$$mode"; \
	  TIMING_STEP=load TIMING_CHECK_DIR=$(TIMING_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) TIMING_MODE=$$mode \
	    $(STA) -threads $(STA_THREADS) -no_splash -exit scripts/check_timing_models.tcl \
	    > $(TIMING_CHECK_DIR)/load_$$mode.log 2>&1 || failed="$$failed load_$$mode"; \
	done; \
	for corner in $(TIMING_CHECK_CORNERS); do \
	  $(call timing_session,flat,flat_$$corner,TIMING_CORNER=$$corner) || failed="$$failed flat_$$corner"; \
	  $(call timing_session,model,model_$$corner,TIMING_CORNER=$$corner) || failed="$$failed model_$$corner"; \
	done; \
	for step in $$failed; do grep -h "^FAIL\|^Error" $(TIMING_CHECK_DIR)/$$step.log || tail -n 5 $(TIMING_CHECK_DIR)/$$step.log; done; \
	status=0; \
	TIMING_STEP=verdict TIMING_CHECK_DIR=$(TIMING_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	  tclsh scripts/check_timing_models.tcl | tee $(TIMING_CHECK_DIR)/verdict.log || status=1; \
	if [ -n "$$failed" ]; then echo "FAIL timing models: sessions$$failed stopped, see $(TIMING_CHECK_DIR)"; exit 1; fi; \
	exit $$status

# BAD INPUTS
# The check must pass the views first. tests/cases/views_timing/make_cases.tcl
# then writes each case, a copy of the views with one fault, and each must fail
# the check with the message given.
# $(call timing_case,NAME,MESSAGE)
define timing_case
	@if $(MAKE) --no-print-directory check-timing-models VIEWS_DIR=$(TIMING_CASE_DIR)/$(1) \
	    > $(TIMING_CASE_DIR)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed a bad input"; exit 1; fi
	@grep -qF -- "$(2)" $(TIMING_CASE_DIR)/$(1).log \
	  || { tail -n 20 $(TIMING_CASE_DIR)/$(1).log; echo "FAIL $(1): expected '$(2)'"; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F -- "$(2)" $(TIMING_CASE_DIR)/$(1).log)"
endef

check-timing-models-cases:
	@mkdir -p $(TIMING_CASE_DIR)
	@$(MAKE) --no-print-directory check-timing-models > $(TIMING_CASE_DIR)/good.log 2>&1 \
	  || { tail -n 20 $(TIMING_CASE_DIR)/good.log; echo "FAIL good views: the check rejects $(VIEWS_DIR)"; exit 1; }
	@echo "passed good views: $$(tail -n 1 $(TIMING_CASE_DIR)/good.log)"
	tclsh $(TIMING_CASES)/make_cases.tcl $(VIEWS_DIR) $(TIMING_CASE_DIR)
	$(call timing_case,dropped_arc,has no setup arc from clk to rast_valid)
	$(call timing_case,shifted_arc,north at SS: clock-to-output)
	$(call timing_case,missing_corner,cannot read $(TIMING_CASE_DIR)/missing_corner/dsfb_FF.lib)
	$(call timing_case,cut_model,cannot parse $(TIMING_CASE_DIR)/cut_model/dsfb_TT.lib)
	$(call timing_case,moved_budget,with the views' SDC)
	$(call timing_case,sourced_procedures,does not stand alone: source /opt/signoff/sdc.tcl)
	$(call timing_case,unknown_port,OpenSTA on loading)

# BAD INPUTS OF THE MODEL TABLES
# tests/cases/views_tables/make_cases.tcl writes each case, the model
# writer's FF model with one fault, and the views session given it in place
# of the writer's must stop with the message given. The good input is the
# session that wrote $(VIEWS_DIR)/dsfb_FF.lib.
VIEWS_TABLES_CASES = tests/cases/views_tables
VIEWS_TABLES_CASE_DIR = $(VIEWS_DIR)/cases_tables

# $(call views_tables_case,NAME,MESSAGE)
define views_tables_case
	@mkdir -p $(VIEWS_TABLES_CASE_DIR)/$(1)
	@if RESULTS_DIR=$(VIEW_RESULTS) VIEW_CORNER=FF VIEW_SDC=$(VIEWS_DIR)/dsfb_func.sdc \
	    VIEWS_DIR=$(VIEWS_TABLES_CASE_DIR)/$(1) VIEW_WRITER_LIB=$(VIEWS_TABLES_CASE_DIR)/$(1).lib \
	    $(call pnr_run,flow/views.tcl,$(VIEWS_TABLES_CASE_DIR)/$(1).log) > /dev/null 2>&1; then \
	  echo "FAIL $(1): the model tables passed a bad input"; exit 1; fi
	@grep -qF -- "$(2)" $(VIEWS_TABLES_CASE_DIR)/$(1).log \
	  || { tail -n 20 $(VIEWS_TABLES_CASE_DIR)/$(1).log; echo "FAIL $(1): expected '$(2)'"; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F -- "$(2)" $(VIEWS_TABLES_CASE_DIR)/$(1).log)"
endef

.PHONY: views-tables-cases
views-tables-cases: $(VIEWS_DIR)/dsfb_FF.lib
	@rm -rf $(VIEWS_TABLES_CASE_DIR) && mkdir -p $(VIEWS_TABLES_CASE_DIR)
	tclsh $(VIEWS_TABLES_CASES)/make_cases.tcl $(VIEWS_DIR)/model_writer/dsfb_FF.lib $(VIEWS_TABLES_CASE_DIR)
	$(call views_tables_case,no_arc,l2_evict_ready has a path to)
	$(call views_tables_case,cut_table,cannot read the values)
	$(call views_tables_case,unknown_type,timing type 'setup_falling' is not one that this step knows)

# FACTS OF ONE MODEL ARC
# The writer's setup and hold tables of one input against flat timing at
# each index point, for each endpoint named, at SS and FF (run 25).
FACTS_PORT ?= l2_evict_ready
FACTS_ENDPOINTS ?= u_fill.eq_count[1]$$_SDFF_PP0_/D u_fill.eq_count[2]$$_SDFF_PP0_/D
FACTS_DIR = $(VIEWS_DIR)/facts

.PHONY: model-arc-facts
model-arc-facts: $(VIEWS_DIR)/dsfb_SS.lib $(VIEWS_DIR)/dsfb_FF.lib
	@mkdir -p $(FACTS_DIR)
	@for corner in SS FF; do \
	  RESULTS_DIR=$(VIEW_RESULTS) VIEWS_DIR=$(VIEWS_DIR) FACTS_CORNER=$$corner FACTS_PORT='$(FACTS_PORT)' \
	    FACTS_ENDPOINTS='$(FACTS_ENDPOINTS)' $(call pnr_run,scripts/model_arc_facts.tcl,$(FACTS_DIR)/arc_$$corner.log) \
	    > /dev/null || { tail -n 20 $(FACTS_DIR)/arc_$$corner.log; exit 1; }; \
	  grep -v '^\[\|^read \|^generated-by' $(FACTS_DIR)/arc_$$corner.log > $(FACTS_DIR)/arc_$$corner.txt; \
	  echo "wrote $(FACTS_DIR)/arc_$$corner.txt"; \
	done

# PROBE OF THE MODEL WRITER
# One full adder whose worst path runs from its carry output into its sum
# output (tests/probes/adder_model.tcl): exits 1 while the model writer
# leaves that path out, as it did in run 25.
.PHONY: probe-model-writer
probe-model-writer:
	@mkdir -p $(BUILD)/probes
	@status=0; PROBE_DIR=$(BUILD)/probes $(call pnr_run,tests/probes/adder_model.tcl,$(BUILD)/probes/adder_model.log) \
	  > /dev/null || status=$$?; grep -E '^(flat|model|DIFFER|EQUAL|FAIL)' $(BUILD)/probes/adder_model.log; exit $$status

# PORT-BY-PORT MODEL DIFFERENCES
# scripts/model_differences.py on the views' check folder; its bad input is a
# copy of that folder with the FF model figures cut short.
.PHONY: model-differences model-differences-case
model-differences:
	$(PYTHON_EXE) scripts/model_differences.py views=$(TIMING_CHECK_DIR)

model-differences-case:
	@rm -rf $(VIEWS_DIR)/cases_differences && mkdir -p $(VIEWS_DIR)/cases_differences
	@cp $(TIMING_CHECK_DIR)/figures_*.txt $(VIEWS_DIR)/cases_differences/
	@head -n 20 $(TIMING_CHECK_DIR)/figures_FF_model.txt > $(VIEWS_DIR)/cases_differences/figures_FF_model.txt
	@if $(PYTHON_EXE) scripts/model_differences.py cut=$(VIEWS_DIR)/cases_differences \
	    > $(VIEWS_DIR)/cases_differences.log 2>&1; then echo "FAIL model differences: passed a cut file"; exit 1; fi
	@grep -qF "figures_FF_model.txt is cut short" $(VIEWS_DIR)/cases_differences.log \
	  || { cat $(VIEWS_DIR)/cases_differences.log; echo "FAIL model differences case: expected 'is cut short'"; exit 1; }
	@echo "rejected cut figures: $$(tail -n 1 $(VIEWS_DIR)/cases_differences.log)"

# SPARE CHECK CASES
# The compact derivative's placed base must pass the spare check.
# tests/cases/spares/make_cases.tcl then writes copies of it, each with one
# fault, and the check must reject every copy with the message given.
SPARE_CASES = $(COMPACT_DIR)/cases/spares
SPARE_CASES_INPUT = $(COMPACT_LAYOUT)/6_detail_place.odb
spare_cases_check = SPARE_INPUT=$(1) FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
  $(call pnr_run,scripts/check_spares.tcl,$(2))

# $(call spare_case,NAME,MESSAGE)
define spare_case
	@if $(call spare_cases_check,$(SPARE_CASES)/$(1).odb,$(SPARE_CASES)/$(1).pnr.log) > $(SPARE_CASES)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the spare check passed a bad input"; exit 1; fi
	@grep -qF -- "$(2)" $(SPARE_CASES)/$(1).log \
	  || { tail -n 20 $(SPARE_CASES)/$(1).log; echo "FAIL $(1): expected '$(2)'"; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F -- "$(2)" $(SPARE_CASES)/$(1).log)"
endef

check-spares-cases:
	@test -s $(SPARE_CASES_INPUT) || { echo "FAIL spare cases: no placed base at $(SPARE_CASES_INPUT)"; exit 1; }
	@rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	@$(call spare_cases_check,$(SPARE_CASES_INPUT),$(SPARE_CASES)/base.pnr.log) > $(SPARE_CASES)/base.log 2>&1 \
	  || { tail -n 20 $(SPARE_CASES)/base.log; echo "FAIL good input: the spare check rejects the placed base"; exit 1; }
	@echo "passed base: $$(grep -m1 '^spare check passed:' $(SPARE_CASES)/base.log)"
	@SPARE_INPUT=$(SPARE_CASES_INPUT) SPARE_CASE_DIR=$(SPARE_CASES) FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS) \
	  $(call pnr_run,tests/cases/spares/make_cases.tcl,$(SPARE_CASES)/make_cases.log) > /dev/null \
	  || { tail -n 20 $(SPARE_CASES)/make_cases.log; echo "FAIL spare cases: the cases were not written"; exit 1; }
	$(call spare_case,missing_cell,lacks)
	$(call spare_case,wrong_count,spare groups in the layout)
	$(call spare_case,unfixed,is PLACED)
	$(call spare_case,unmarked,has no do-not-touch mark)
	$(call spare_case,stray_name,but is not named)
	$(call spare_case,input_on_logic,is on the functional net)
	$(call spare_case,loaded_output,is loaded by)
	$(call spare_case,flop_off_clock,/CLK comes from port)
	$(call spare_case,flop_off_chain,is on no scan chain)
	$(call spare_case,far_group,cells lie beyond)
	$(call spare_case,missing_input,FAIL spare check: cannot read)

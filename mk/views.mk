# HAND-OFF VIEWS
# The chip team receives the GDS, the abstract, a timing model for each corner,
# the netlist with its parasitics, the constraints and the stack derivation.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dsfb_$(corner).lib) $(VIEWS_DIR)/dsfb.lef \
       $(VIEWS_DIR)/dsfb.gds $(VIEWS_DIR)/dsfb.v $(VIEWS_DIR)/dsfb.spef \
       $(VIEWS_DIR)/dsfb_func.sdc $(VIEWS_DIR)/dsfb_shift.sdc $(VIEWS_DIR)/derive_stack.tcl

$(VIEWS_DIR)/dsfb_%.lib: $(FLOW_RESULTS)/final.odb flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/views_$*.log) > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	test -s $@

$(VIEWS_DIR)/dsfb.lef: $(VIEWS_DIR)/dsfb_SS.lib
	test -s $@

$(VIEWS_DIR)/dsfb.gds: $(FLOW_RESULTS)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dsfb.v: $(FLOW_RESULTS)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dsfb.spef: $(FLOW_RESULTS)/final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/final.spef $@

$(VIEWS_DIR)/dsfb_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/derive_stack.tcl: flow/derive_stack.tcl
	mkdir -p $(VIEWS_DIR)
	cp $< $@

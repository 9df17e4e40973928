# SYNTHESIS

SYNTH_DIR ?= build/synth
TECH_DIR ?= build/tech
SYNTH_KIT ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= $(or $(THREADS),4)
SYNTH_RTL = rtl/dsfb_pkg.sv $(filter-out rtl/dsfb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# LVT and SLVT at the slow corner, the macros last because the first file sets the units
SYNTH_MACROS := fakeram7_256x32 fakeregfile_128x64
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,$(SYNTH_MACROS),$(SYNTH_KIT)/lib/NLDM/$(macro).lib)
SYNTH_LEFS = $(TECH_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,L SL,$(SYNTH_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(SYNTH_MACROS),$(SYNTH_KIT)/lef/$(macro).lef)
# SYNTH_EFFORT (low, medium, high, max) is left empty for the synthesis's default.
SYNTH_EFFORT ?=
SYNTH_WORDS = top=dsfb sdc=constraints/func.sdc rc=$(TECH_DIR)/setRC.tcl threads=$(SYNTH_THREADS) \
              $(if $(SYNTH_EFFORT),effort=$(SYNTH_EFFORT)) \
              $(addprefix lib=,$(SYNTH_LIBS)) $(addprefix lef=,$(SYNTH_LEFS))

.PHONY: synth synth-depth

synth: $(SYNTH_DIR)/dsfb.v $(SYNTH_DIR)/reference/dsfb_ref.v

# Synthesis reruns when the content of an input changes, not its date, since a
# new checkout dates every file anew.
$(SYNTH_DIR)/dsfb.v: $(call flow_sums,tools/synth.tcl constraints/func.sdc $(SYNTH_RTL) \
		$(TECH_DIR)/asap7_tech_1x_201209.lef $(TECH_DIR)/setRC.tcl) | $(TECH_DIR)/stack.checked
	rm -rf $@ $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl out=$(SYNTH_DIR) stages=$(SYNTH_DIR)/stages $(SYNTH_WORDS) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log
	head -4 $(SYNTH_DIR)/cells.rpt

# The equivalence reference is the RTL as word-level cells. It has no scan
# outputs, because the RTL ties them low and the layout stitches them.
$(SYNTH_DIR)/reference/dsfb_ref.v: $(call flow_sums,$(SYNTH_RTL))
	rm -rf $(SYNTH_DIR)/reference
	mkdir -p $(SYNTH_DIR)/reference
	gatesyn ref --top dsfb $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/reference/findings.txt -o $@ $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/reference/ref.log 2>&1 || { tail -40 $(SYNTH_DIR)/reference/ref.log; exit 1; }

# Trial of another scoreboard depth on a copy of the RTL: make synth-depth SB_DEPTH=40
DEPTH_DIR = $(SYNTH_DIR)/depth_$(SB_DEPTH)

synth-depth: $(TECH_DIR)/stack.checked
	test -n "$(SB_DEPTH)"
	rm -rf $(DEPTH_DIR)
	mkdir -p $(DEPTH_DIR)/rtl
	cp $(SYNTH_RTL) $(DEPTH_DIR)/rtl/
	sed -i -E 's/(localparam int SB_DEPTH *= *)[0-9]+/\1$(SB_DEPTH)/' $(DEPTH_DIR)/rtl/dsfb_pkg.sv
	grep -q -E 'localparam int SB_DEPTH *= *$(SB_DEPTH);' $(DEPTH_DIR)/rtl/dsfb_pkg.sv
	gatesyn tools/synth.tcl out=$(DEPTH_DIR) $(SYNTH_WORDS) $(addprefix $(DEPTH_DIR)/,$(SYNTH_RTL)) \
	  > $(DEPTH_DIR)/synth.log 2>&1 || { tail -40 $(DEPTH_DIR)/synth.log; exit 1; }
	grep -h -E "FLOW-04[0-2]" $(DEPTH_DIR)/synth.log
	head -4 $(DEPTH_DIR)/cells.rpt

# INDEX WARNINGS
# A size cast that keeps its signed operand's sign (SV-003) and a read that
# can pass the end of a vector (SV-276) leave the netlist free to build any
# value where the RTL's simulation gives x. The frozen RTL's synthesis
# (release 1.0's) carries both at the bank arbiter, and the check must reject
# it, and a log that is not there.
SYNTH_INDEX_WARNINGS := SV-003|SV-276
SYNTH_WARNINGS_BAD ?= build/synth

.PHONY: synth-warnings synth-warnings-cases
synth-warnings:
	@test -s $(SYNTH_DIR)/synth.log || { echo "FAIL synthesis warnings: no log at $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -q "PROOF-001" $(SYNTH_DIR)/synth.log \
	  || { echo "FAIL synthesis warnings: $(SYNTH_DIR)/synth.log has no self-check line, so the run did not end"; exit 1; }
	@if grep -E "^Warning: \[($(SYNTH_INDEX_WARNINGS))" $(SYNTH_DIR)/synth.log; then \
	  echo "FAIL synthesis warnings: $(SYNTH_DIR)/synth.log warns of an index or select that can name no place"; exit 1; fi
	@echo "PASS synthesis warnings: no index or select in $(SYNTH_DIR)/synth.log that can name no place"

synth-warnings-cases: $(SYNTH_WARNINGS_BAD)/dsfb.v
	@for case in $(SYNTH_WARNINGS_BAD) $(SYNTH_WARNINGS_BAD)/missing; do \
	  if $(MAKE) --no-print-directory synth-warnings SYNTH_DIR=$$case > $(SYNTH_WARNINGS_BAD)/warnings_case.log 2>&1; then \
	    echo "FAIL synthesis warnings cases: $$case passed"; exit 1; fi; \
	  echo "rejected $$case: $$(grep -m1 '^FAIL' $(SYNTH_WARNINGS_BAD)/warnings_case.log)"; \
	done

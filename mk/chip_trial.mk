# CHIP TRIAL
# The block's abstract is placed as a macro in a small chip, in each
# orientation that keeps its pin layers across their edges, and every signal
# pin is routed to a pin on the die's edge. The router's command line
# (pnr_run) comes from tools/pnr.mk.
TECH_DIR ?= build/tech
CHIP_DIR ?= $(BUILD)/chip_trial
CHIP_BLOCK_LEF ?= $(VIEWS_DIR)/dsfb.lef
CHIP_NETLIST = $(CHIP_DIR)/chip_trial.v
CHIP_ORIENTATIONS = R0 MX MY R180
CHIP_CASES = tests/cases/chip_trial

.PHONY: chip-trial-netlist check-chip-trial check-chip-trial-cases

# The abstract and the stack are read where the views and the stack
# derivation put them, and are not rebuilt here.
chip-trial-netlist:
	@test -s $(CHIP_BLOCK_LEF) || { echo "FAIL chip trial: no abstract at $(CHIP_BLOCK_LEF), see make views"; exit 1; }
	@test -s $(TECH_DIR)/asap7_tech_1x_201209.lef -a -s $(TECH_DIR)/make_tracks.tcl \
	  || { echo "FAIL chip trial: no derived stack in $(TECH_DIR), see make stack"; exit 1; }
	@mkdir -p $(CHIP_DIR)
	@tclsh $(CHIP_CASES)/make_netlist.tcl $(CHIP_BLOCK_LEF) dsfb chip_trial $(CHIP_NETLIST)

# $(call chip_trial_run,FOLDER,ORIENTATION,CASE,ABSTRACT)
chip_trial_run = rm -rf $(CHIP_DIR)/$(1) && mkdir -p $(CHIP_DIR)/$(1) && \
	CHIP_BLOCK_LEF=$(or $(4),$(CHIP_BLOCK_LEF)) CHIP_NETLIST=$(CHIP_NETLIST) CHIP_ORIENT=$(2) CHIP_CASE=$(3) \
	CHIP_OUT=$(CHIP_DIR)/$(1) $(call pnr_run,scripts/chip_trial.tcl,$(CHIP_DIR)/$(1)/trial.log) > /dev/null 2>&1

# An orientation passes only with a clean exit, its own PASS line and its
# summary.
check-chip-trial: chip-trial-netlist
	@start=$$(date +%s); failed=""; \
	for orientation in $(CHIP_ORIENTATIONS); do \
	  folder=$(CHIP_DIR)/$$orientation; \
	  status=0; $(call chip_trial_run,$$orientation,$$orientation,) || status=$$?; \
	  grep -E "^(PASS|FAIL) |^$$orientation: block origin" $$folder/trial.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q "^chip trial $$orientation: PASS" $$folder/trial.log \
	      || ! grep -q ' PASS$$' $$folder/summary.txt 2>/dev/null; then \
	    failed="$$failed $$orientation"; \
	  fi; \
	done; \
	echo; \
	printf '%-6s %-18s %-6s %10s %10s %8s %8s  %s\n' orient "origin (um)" routed violations "wire (um)" "route s" "run s" verdict; \
	for orientation in $(CHIP_ORIENTATIONS); do \
	  cat $(CHIP_DIR)/$$orientation/summary.txt 2>/dev/null || printf '%-6s no summary, see %s\n' $$orientation $(CHIP_DIR)/$$orientation/trial.log; \
	done; \
	echo "chip trial: $$(( $$(date +%s) - start )) s, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Each case must be rejected with the message that names its fault.
# $(call chip_trial_case,NAME,ORIENTATION,CASE,MESSAGE,ABSTRACT)
define chip_trial_case
	@if $(call chip_trial_run,cases/$(1),$(2),$(3),$(5)); then \
	  echo "FAIL $(1): the chip trial passed a bad input"; exit 1; fi
	@grep -qF "$(4)" $(CHIP_DIR)/cases/$(1)/trial.log || { \
	  echo "FAIL $(1): expected '$(4)'"; grep -E '^(PASS|FAIL) |^Error' $(CHIP_DIR)/cases/$(1)/trial.log; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F "$(4)" $(CHIP_DIR)/cases/$(1)/trial.log)"
endef

check-chip-trial-cases: chip-trial-netlist
	$(call chip_trial_case,off_grid,R0,$(CHIP_CASES)/off_grid.tcl,FAIL R0 pins on tracks)
	$(call chip_trial_case,no_offset,MY,$(CHIP_CASES)/no_offset.tcl,FAIL MY pins on tracks)
	$(call chip_trial_case,pin_inside,R0,$(CHIP_CASES)/pin_inside.tcl,FAIL R0 die pins)
	$(call chip_trial_case,wire_into_block,R0,$(CHIP_CASES)/wire_into_block.tcl,FAIL R0 block outline)
	$(call chip_trial_case,turned,R90,,FAIL R90 orientation R90 lays pins along)
	$(call chip_trial_case,missing_abstract,R0,,FAIL R0 cannot read,$(CHIP_CASES)/missing.lef)

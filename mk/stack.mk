# SEVEN-LAYER STACK

STACK_KIT ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR ?= build/tech
STACK_FILES := asap7_tech_1x_201209.lef make_tracks.tcl setRC.tcl rcx_patterns.rules asap7.lyt asap7.lyp
STACK_SOURCES := lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp
STACK_CASES := $(basename $(notdir $(wildcard tests/cases/stack/*.tcl)))

.PHONY: stack check-stack check-stack-cases

stack: $(TECH_DIR)/stack.checked

$(addprefix $(TECH_DIR)/,$(STACK_FILES)) &: flow/derive_stack.tcl $(addprefix $(STACK_KIT)/,$(STACK_SOURCES))
	mkdir -p $(TECH_DIR)
	tclsh flow/derive_stack.tcl $(STACK_KIT) $(TECH_DIR)

$(TECH_DIR)/stack.checked: scripts/check_stack.tcl $(addprefix $(TECH_DIR)/,$(STACK_FILES))
	tclsh scripts/check_stack.tcl $(STACK_KIT) $(TECH_DIR) > $(TECH_DIR)/check.log || { cat $(TECH_DIR)/check.log; exit 1; }
	cat $(TECH_DIR)/check.log
	touch $@

check-stack:
	tclsh scripts/check_stack.tcl $(STACK_KIT) $(TECH_DIR)

# Each case damages a copy of the derived files and prints the failure that
# the check must report on it.
check-stack-cases: $(TECH_DIR)/stack.checked
	@for name in $(STACK_CASES); do \
	  folder=$(TECH_DIR)/cases/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && \
	  cp $(addprefix $(TECH_DIR)/,$(STACK_FILES)) $$folder/ && \
	  expected=$$(tclsh tests/cases/stack/$$name.tcl $$folder) || exit 1; \
	  if tclsh scripts/check_stack.tcl $(STACK_KIT) $$folder > $$folder/check.log; then \
	    echo "FAIL $$name: the stack check passed a damaged stack"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expected" $$folder/check.log; then \
	    echo "FAIL $$name: expected 'FAIL $$expected'"; cat $$folder/check.log; exit 1; \
	  fi; \
	  echo "rejected $$name: $$(grep -m1 -F "FAIL $$expected" $$folder/check.log)"; \
	done

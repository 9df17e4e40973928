# DRC WINDOW COVERAGE
# The sign-off checks drc on a seeded sample of the die's windows. Each seed
# is run once for a layout, in a folder of its own, and the windows that the
# runs drew are counted together. make -j2 runs two draws at a time.
#
# The draw favours windows with more signal wires, so those over and beside
# the macros come up rarely. On release 1.0's layout three draws reached 42%
# of the windows, and about 75 draws are expected for 95%.
DRC_CONFIG ?= signoff/dsfb_eco1.toml
DRC_SEEDS ?= $(shell seq 1 90)
DRC_GOAL ?= 95
DRC_CORES ?= 4
DRC_COVERAGE_DIR = $(BUILD)/drc_coverage
# Wire shapes whose windows must all be drawn (an ECO's rerouted nets)
DRC_REQUIRE ?=

# The default seed is 0, so a whole sign-off run of the same layout counts as
# the draw of seed 0. Its folder is the configuration's name.
DRC_WHOLE ?= $(BUILD)/signoff/$(basename $(notdir $(DRC_CONFIG)))

DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py --config $(DRC_CONFIG)

.PHONY: drc-coverage drc-windows-cases

# A folder whose report records the layout's DEF checksum and a drc check
# is not run again, whatever its verdict.
drc-seed-%:
	@mkdir -p $(DRC_COVERAGE_DIR)
	@if [ "$*" = 0 ] && $(DRC_WINDOWS) --done $(DRC_WHOLE) > /dev/null; then \
	  echo "seed 0: drawn by the whole sign-off run in $(DRC_WHOLE)"; exit 0; fi; \
	folder=$(BUILD)/signoff/drc_seed_$*; \
	status=0; $(DRC_WINDOWS) --done $$folder > $(DRC_COVERAGE_DIR)/seed_$*.done || status=$$?; \
	if [ $$status = 0 ]; then echo "seed $*: already drawn on this layout in $$folder"; exit 0; fi; \
	if [ $$status != 1 ]; then cat $(DRC_COVERAGE_DIR)/seed_$*.done; exit 1; fi; \
	start=$$(date +%s); \
	signoff run $(DRC_CONFIG) --only drc --seed $* -j $(DRC_CORES) --out $$folder > $(DRC_COVERAGE_DIR)/seed_$*.log 2>&1 || true; \
	echo "seed $*: $$(tail -n 1 $(DRC_COVERAGE_DIR)/seed_$*.log), $$(( $$(date +%s) - start )) s"

# The script judges each run's verdict, so that a failed draw is still listed
# with the others.
drc-coverage: $(addprefix drc-seed-,$(DRC_SEEDS))
	@whole=""; \
	if $(DRC_WINDOWS) --done $(DRC_WHOLE) > /dev/null; then whole=$(DRC_WHOLE); \
	else echo "seed 0: no whole sign-off run of this layout in $(DRC_WHOLE)"; fi; \
	runs=$${whole:+0=$$whole}; \
	for seed in $(DRC_SEEDS); do \
	  if [ $$seed != 0 ]; then runs="$$runs $$seed=$(BUILD)/signoff/drc_seed_$$seed"; \
	  elif [ -z "$$whole" ]; then runs="$$runs 0=$(BUILD)/signoff/drc_seed_0"; fi; \
	done; \
	$(DRC_WINDOWS) --goal $(DRC_GOAL) --jobs $(DRC_CORES) $(if $(DRC_REQUIRE),--require $(DRC_REQUIRE)) \
	  --table $(DRC_COVERAGE_DIR)/windows.tsv $$runs \
	  | tee $(DRC_COVERAGE_DIR)/coverage.log

# BAD INPUTS
# The cases are copies of the whole sign-off run of release 1.0, each with one
# fault, and each must fail the script with the message given.
DRC_CASES_CONFIG ?= signoff/dsfb.toml
DRC_CASES_RUN ?= $(BUILD)/signoff/dsfb
DRC_CASES = $(DRC_COVERAGE_DIR)/cases
DRC_CASES_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py --config $(DRC_CASES_CONFIG) --jobs $(DRC_CORES)

# $(call drc_windows_case,NAME,ARGUMENTS,MESSAGE)
define drc_windows_case
	@if $(DRC_CASES_WINDOWS) $(2) > $(DRC_CASES)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the script passed a bad input"; exit 1; fi
	@grep -qF "$(3)" $(DRC_CASES)/$(1).log || { echo "FAIL $(1): expected '$(3)'"; cat $(DRC_CASES)/$(1).log; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F "$(3)" $(DRC_CASES)/$(1).log)"
endef

drc-windows-cases:
	@mkdir -p $(DRC_CASES)
	@$(DRC_CASES_WINDOWS) --goal 20 0=$(DRC_CASES_RUN) > $(DRC_CASES)/good.log 2>&1 \
	  || { cat $(DRC_CASES)/good.log; echo "FAIL good run: the script rejects $(DRC_CASES_RUN)"; exit 1; }
	@echo "passed good run: $$(tail -n 1 $(DRC_CASES)/good.log)"
	@$(PYTHON_EXE) tests/cases/drc_windows/make_cases.py --run $(DRC_CASES_RUN) --out $(DRC_CASES) > $(DRC_CASES)/make_cases.log
	$(call drc_windows_case,missing_report,7=$(DRC_CASES)/missing_report,FAIL seed 7: cannot read)
	$(call drc_windows_case,unread_report,7=$(DRC_CASES)/unread_report,FAIL seed 7: cannot read)
	$(call drc_windows_case,no_drc_check,7=$(DRC_CASES)/no_drc_check,holds no drc check)
	$(call drc_windows_case,drc_failed,7=$(DRC_CASES)/drc_failed,FAIL seed 7: the drc check is fail)
	$(call drc_windows_case,other_layout,7=$(DRC_CASES)/other_layout,was run on another layout)
	$(call drc_windows_case,missing_clip,7=$(DRC_CASES)/missing_clip,the report ran the deck on 77)
	$(call drc_windows_case,unread_clip,7=$(DRC_CASES)/unread_clip,cannot read the clip)
	$(call drc_windows_case,off_grid,7=$(DRC_CASES)/off_grid,is off the window grid)
	$(call drc_windows_case,nudged,7=$(DRC_CASES)/nudged,is off the window grid)
	$(call drc_windows_case,twice_drawn,7=$(DRC_CASES)/twice_drawn,are both on window)
	$(call drc_windows_case,under_goal,--goal 95 0=$(DRC_CASES_RUN),FAIL coverage 20.1% is under the goal of 95%)
	$(call drc_windows_case,seed_twice,0=$(DRC_CASES_RUN) 0=$(DRC_CASES_RUN),seed 0 is given twice)
	@echo "case_net M4 1.000 1.000 230.000 154.000" > $(DRC_CASES)/whole_die.txt
	$(call drc_windows_case,required_window,--require $(DRC_CASES)/whole_die.txt 0=$(DRC_CASES_RUN),and was not drawn)
	@echo "case_net M4 1.000 1.000" > $(DRC_CASES)/short_line.txt
	$(call drc_windows_case,unread_wire_list,--require $(DRC_CASES)/short_line.txt 0=$(DRC_CASES_RUN),is not a net$(comma) a layer and a box)

# DRC WINDOW COVERAGE
# The sign-off checks drc on a seeded sample of the die's windows. Each seed
# is run once for a layout, in a folder of its own that gives way to a small
# record of what it drew, and the windows that the runs drew are counted
# together. make -j2 runs two draws at a time.
#
# The draw favours windows with more signal wires, so those over and beside
# the macros come up rarely. On release 1.0's layout three draws reached 42%
# of the windows, and about 75 draws are expected for 95%.
DRC_CONFIG ?= $(COMPACT_CONFIG)
DRC_SEEDS ?= $(shell seq 1 90)
DRC_GOAL ?= 95
DRC_CORES ?= 4
DRC_COVERAGE_DIR = $(BUILD)/drc_coverage
DRC_RECORDS = $(DRC_COVERAGE_DIR)/records
# Wire shapes whose windows must all be drawn (an ECO's rerouted nets)
DRC_REQUIRE ?=

# The default seed is 0, so a whole sign-off run of the same layout counts as
# the draw of seed 0. Its folder is the configuration's name.
DRC_WHOLE ?= $(BUILD)/signoff/$(basename $(notdir $(DRC_CONFIG)))

DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py --config $(DRC_CONFIG)

.PHONY: drc-coverage drc-records drc-windows-cases

# A seed is drawn once for a layout. A record or a folder that names the
# layout's DEF checksum and a drc check is not run again, whatever its verdict.
# Any other folder is deleted before the draw, so that no clip of a broken run
# is counted with the new ones.
drc-seed-%:
	@mkdir -p $(DRC_RECORDS)
	@if [ "$*" = 0 ] && $(DRC_WINDOWS) --done $(DRC_WHOLE) > /dev/null; then \
	  echo "seed 0: drawn by the whole sign-off run in $(DRC_WHOLE)"; exit 0; fi; \
	record=$(DRC_RECORDS)/seed_$*.json; \
	if $(DRC_WINDOWS) --done $$record > /dev/null; then echo "seed $*: recorded on this layout in $$record"; exit 0; fi; \
	folder=$(BUILD)/signoff/drc_seed_$*; \
	status=0; $(DRC_WINDOWS) --done $$folder > $(DRC_COVERAGE_DIR)/seed_$*.done || status=$$?; \
	if [ $$status = 0 ]; then echo "seed $*: already drawn on this layout in $$folder"; exit 0; fi; \
	if [ $$status != 1 ]; then cat $(DRC_COVERAGE_DIR)/seed_$*.done; exit 1; fi; \
	rm -rf $$folder $$record; \
	start=$$(date +%s); \
	signoff run $(DRC_CONFIG) --only drc --seed $* -j $(DRC_CORES) --out $$folder > $(DRC_COVERAGE_DIR)/seed_$*.log 2>&1 || true; \
	echo "seed $*: $$(tail -n 1 $(DRC_COVERAGE_DIR)/seed_$*.log), $$(( $$(date +%s) - start )) s"; \
	$(call drc_record,$*)

# RECORDS
# Each draw's folder takes about 0.7 GB, so it is deleted once its record is
# written. A run with any fault keeps its folder for its markers, and one whose
# report can't be read gets no record, so that its seed is drawn again.
# $(call drc_record,SEED)
drc_record = status=0; \
	$(DRC_WINDOWS) --jobs $(DRC_CORES) --record $(DRC_RECORDS)/seed_$(1).json $(1)=$(BUILD)/signoff/drc_seed_$(1) \
	  > $(DRC_COVERAGE_DIR)/seed_$(1).record || status=$$?; \
	if [ $$status = 0 ]; then rm -rf $(BUILD)/signoff/drc_seed_$(1); \
	  echo "seed $(1): recorded in $(DRC_RECORDS)/seed_$(1).json, folder deleted"; \
	else echo "seed $(1): $$(tail -n 1 $(DRC_COVERAGE_DIR)/seed_$(1).record), folder kept"; fi

# Folders drawn before records were kept are recorded by drc-records.
drc-record-%:
	@mkdir -p $(DRC_RECORDS)
	@if [ "$*" = 0 ] && $(DRC_WINDOWS) --done $(DRC_WHOLE) > /dev/null; then \
	  echo "seed 0: the whole sign-off run in $(DRC_WHOLE) is kept"; exit 0; fi; \
	if $(DRC_WINDOWS) --done $(DRC_RECORDS)/seed_$*.json > /dev/null; then \
	  echo "seed $*: recorded on this layout in $(DRC_RECORDS)/seed_$*.json"; exit 0; fi; \
	$(call drc_record,$*)

drc-records: $(addprefix drc-record-,$(DRC_SEEDS))

# The script judges each run's verdict, so that a failed draw is still listed
# with the others. A seed's record is counted where it has one, else its folder.
drc-coverage: $(addprefix drc-seed-,$(DRC_SEEDS))
	@whole=""; \
	if $(DRC_WINDOWS) --done $(DRC_WHOLE) > /dev/null; then whole=$(DRC_WHOLE); \
	else echo "seed 0: no whole sign-off run of this layout in $(DRC_WHOLE)"; fi; \
	runs=$${whole:+0=$$whole}; \
	for seed in $(DRC_SEEDS); do \
	  if [ $$seed = 0 ] && [ -n "$$whole" ]; then continue; fi; \
	  if [ -f $(DRC_RECORDS)/seed_$$seed.json ]; then runs="$$runs $$seed=$(DRC_RECORDS)/seed_$$seed.json"; \
	  else runs="$$runs $$seed=$(BUILD)/signoff/drc_seed_$$seed"; fi; \
	done; \
	$(DRC_WINDOWS) --goal $(DRC_GOAL) --jobs $(DRC_CORES) $(if $(DRC_REQUIRE),--require $(DRC_REQUIRE)) \
	  --table $(DRC_COVERAGE_DIR)/windows.tsv $$runs \
	  | tee $(DRC_COVERAGE_DIR)/coverage.log

# BAD INPUTS
# The cases are copies of the whole sign-off run of release 1.5.2, each with
# one fault, and each must fail the script with the message given. The record
# cases are copies of that run's record, and records that the script wrote of
# the bad folders, which must fail as their folders do.
DRC_CASES_CONFIG ?= $(COMPACT_CONFIG)
DRC_CASES_RUN ?= $(BUILD)/signoff/dsfb_compact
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
	@$(DRC_CASES_WINDOWS) --record $(DRC_CASES)/good.json 7=$(DRC_CASES_RUN) > $(DRC_CASES)/good_record.log 2>&1 \
	  || { cat $(DRC_CASES)/good_record.log; echo "FAIL good record: the script does not record $(DRC_CASES_RUN)"; exit 1; }
	@$(DRC_CASES_WINDOWS) --goal 20 7=$(DRC_CASES)/good.json > $(DRC_CASES)/good_count.log 2>&1 \
	  || { cat $(DRC_CASES)/good_count.log; echo "FAIL good record: the script rejects $(DRC_CASES)/good.json"; exit 1; }
	@[ "$$(tail -n 1 $(DRC_CASES)/good_count.log)" = "$$(tail -n 1 $(DRC_CASES)/good.log)" ] \
	  || { echo "FAIL good record: its count differs from its folder's"; exit 1; }
	@echo "passed good record: $$(tail -n 1 $(DRC_CASES)/good_count.log)"
	@$(PYTHON_EXE) tests/cases/drc_windows/make_cases.py --run $(DRC_CASES_RUN) --record $(DRC_CASES)/good.json \
	  --out $(DRC_CASES) > $(DRC_CASES)/make_cases.log
	$(call drc_windows_case,missing_report,7=$(DRC_CASES)/missing_report,FAIL seed 7: cannot read)
	$(call drc_windows_case,unread_report,7=$(DRC_CASES)/unread_report,FAIL seed 7: cannot read)
	$(call drc_windows_case,no_drc_check,7=$(DRC_CASES)/no_drc_check,holds no drc check)
	$(call drc_windows_case,drc_failed,7=$(DRC_CASES)/drc_failed,FAIL seed 7: the drc check is fail)
	$(call drc_windows_case,other_layout,7=$(DRC_CASES)/other_layout,was run on another layout)
	$(call drc_windows_case,missing_clip,7=$(DRC_CASES)/missing_clip,clips in $(DRC_CASES)/missing_clip/drc$(comma) the report ran the deck on)
	$(call drc_windows_case,unread_clip,7=$(DRC_CASES)/unread_clip,cannot read the clip)
	$(call drc_windows_case,off_grid,7=$(DRC_CASES)/off_grid,is off the window grid)
	$(call drc_windows_case,nudged,7=$(DRC_CASES)/nudged,is off the window grid)
	$(call drc_windows_case,twice_drawn,7=$(DRC_CASES)/twice_drawn,are both on window)
	$(call drc_windows_case,under_goal,--goal 95 0=$(DRC_CASES_RUN),is under the goal of 95%)
	$(call drc_windows_case,seed_twice,0=$(DRC_CASES_RUN) 0=$(DRC_CASES_RUN),seed 0 is given twice)
	@echo "case_net M4 1.000 1.000 100.000 100.000" > $(DRC_CASES)/wide_box.txt
	$(call drc_windows_case,required_window,--require $(DRC_CASES)/wide_box.txt 0=$(DRC_CASES_RUN),and was not drawn)
	@echo "case_net M4 1.000 1.000" > $(DRC_CASES)/short_line.txt
	$(call drc_windows_case,unread_wire_list,--require $(DRC_CASES)/short_line.txt 0=$(DRC_CASES_RUN),is not a net$(comma) a layer and a box)

# Records of bad folders keep their faults, and a folder with no readable
# report gets no record.
	$(call drc_windows_case,record_of_drc_failed,--record $(DRC_CASES)/record_of_drc_failed.json 7=$(DRC_CASES)/drc_failed,FAIL seed 7: the drc check is fail)
	$(call drc_windows_case,count_of_drc_failed,7=$(DRC_CASES)/record_of_drc_failed.json,FAIL seed 7: the drc check is fail)
	$(call drc_windows_case,record_of_off_grid,--record $(DRC_CASES)/record_of_off_grid.json 7=$(DRC_CASES)/off_grid,is off the window grid)
	$(call drc_windows_case,count_of_off_grid,7=$(DRC_CASES)/record_of_off_grid.json,is off the window grid)
	$(call drc_windows_case,record_of_missing_clip,--record $(DRC_CASES)/record_of_missing_clip.json 7=$(DRC_CASES)/missing_clip,the report ran the deck on)
	$(call drc_windows_case,count_of_missing_clip,7=$(DRC_CASES)/record_of_missing_clip.json,the report ran the deck on)
	@rm -f $(DRC_CASES)/record_of_unread_report.json
	$(call drc_windows_case,record_of_unread_report,--record $(DRC_CASES)/record_of_unread_report.json 7=$(DRC_CASES)/unread_report,no record written)
	@if [ -e $(DRC_CASES)/record_of_unread_report.json ]; then echo "FAIL record_of_unread_report: a record was written"; exit 1; fi

# Edited records
	$(call drc_windows_case,record_other_layout,7=$(DRC_CASES)/record_other_layout.json,was run on another layout)
	$(call drc_windows_case,done_other_layout,--done $(DRC_CASES)/record_other_layout.json,was run on another layout)
	$(call drc_windows_case,record_drc_failed,7=$(DRC_CASES)/record_drc_failed.json,FAIL seed 7: the drc check is fail)
	$(call drc_windows_case,record_off_grid,7=$(DRC_CASES)/record_off_grid.json,is off the window grid of)
	$(call drc_windows_case,record_moved,7=$(DRC_CASES)/record_moved.json,is off the window grid: its extent)
	$(call drc_windows_case,record_missing_clip,7=$(DRC_CASES)/record_missing_clip.json,the report ran the deck on)
	$(call drc_windows_case,record_window_count,7=$(DRC_CASES)/record_window_count.json,windows on the die$(comma) the grid)
	$(call drc_windows_case,record_grid,7=$(DRC_CASES)/record_grid.json,the window grid was)
	$(call drc_windows_case,record_twice_drawn,7=$(DRC_CASES)/record_twice_drawn.json,are both on window)
	$(call drc_windows_case,record_kept_fault,7=$(DRC_CASES)/record_kept_fault.json,holds no shapes)
	$(call drc_windows_case,record_no_clips,7=$(DRC_CASES)/record_no_clips.json,is not a drc window record)
	$(call drc_windows_case,record_unread,7=$(DRC_CASES)/record_unread.json,cannot read the record)
	$(call drc_windows_case,record_other_seed,8=$(DRC_CASES)/good.json,is the record of seed 7)

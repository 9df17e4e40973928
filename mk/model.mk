# An include must not take over the default goal of the makefile that reads it
model_saved_goal := $(.DEFAULT_GOAL)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_LIMIT := 300

# CONFIGURATIONS
# Each run names its source and the constants it changes (NAME=VALUE).
MODEL_RUNS := messages messages_cross_tile messages_two_writers messages_errors \
              messages_flush messages_turns messages_buffer \
              pipeline pipeline_three_reads

messages_source := dsfb_messages
messages_set :=
messages_cross_tile_source := dsfb_messages
messages_cross_tile_set := CROSS_TILE_GATES=1 TILE_COUNT=2
messages_two_writers_source := dsfb_messages
messages_two_writers_set := SLOT_COUNT=3 WRITER_SLOTS=2 READ_COUNT=1 WRITE_DEPTH=2 BACKEND_DEPTH=3
messages_errors_source := dsfb_messages
messages_errors_set := ERROR_BUDGET=2 READ_COUNT=1
messages_flush_source := dsfb_messages
messages_flush_set := FLUSH=1 READ_COUNT=1
messages_turns_source := dsfb_messages
messages_turns_set := SLOT_COUNT=3 MISS_FREE=2 FREE_TARGET=2 TILE_COUNT=4 READ_COUNT=1
messages_buffer_source := dsfb_messages
messages_buffer_set := INPUT_BUFFER=1 TILE_COUNT=2
pipeline_source := dsfb_pipeline
pipeline_set :=
pipeline_three_reads_source := dsfb_pipeline
pipeline_three_reads_set := READ_COUNT=3 SB_DEPTH=2

# FAULT RUNS
# Each must stop with the message given, found in the verifier log.
MODEL_FAULTS := fault_hold fault_replay fault_skid fault_evict_order \
                fault_writeback fault_ageing fault_retire_fold fault_fill_fold \
                fault_allocation_bypass fault_overflow_replay fault_miss_entry \
                fault_overflow_hold fault_pause fault_turns fault_buffer \
                fault_miss_handover

fault_hold_source := dsfb_messages
fault_hold_set := HOLD_SLOTS=0
fault_hold_expect := slot replaced before its reads reached the bank
fault_replay_source := dsfb_messages
fault_replay_set := REPLAY_ON_EVENTS=0
fault_replay_expect := liveness property "every read returns" violated
fault_skid_source := dsfb_messages
fault_skid_set := APPLY_AT_ACCEPT=0
fault_skid_expect := registered write dropped
fault_evict_order_source := dsfb_messages
fault_evict_order_set := FILL_AFTER_EVICT_READ=0
fault_evict_order_expect := victim quad overwritten before its eviction read
fault_writeback_source := dsfb_messages
fault_writeback_set := FILL_AFTER_WRITEBACK=0
fault_writeback_expect := read of undefined value in memory
fault_ageing_source := dsfb_messages
fault_ageing_set := EVICTION_AGES=0
fault_ageing_expect := bank requester starved
fault_retire_fold_source := dsfb_pipeline
fault_retire_fold_set := FOLD_RETIRE=0
fault_retire_fold_expect := no sleeping read is already ready
fault_fill_fold_source := dsfb_pipeline
fault_fill_fold_set := FOLD_FILL=0
fault_fill_fold_expect := no sleeping read is already ready
fault_allocation_bypass_source := dsfb_pipeline
fault_allocation_bypass_set := ALLOCATION_BYPASS=0
fault_allocation_bypass_expect := tile allocated twice
fault_overflow_replay_source := dsfb_pipeline
fault_overflow_replay_set := REPLAY_ON_EVENTS=0
fault_overflow_replay_expect := no overflow read is already ready
fault_miss_entry_source := dsfb_messages
fault_miss_entry_set := MISS_WITHOUT_ENTRY=0 CROSS_TILE_GATES=1 TILE_COUNT=2
fault_miss_entry_expect := liveness property "every read returns" violated
fault_overflow_hold_source := dsfb_messages
fault_overflow_hold_set := OVERFLOW_HOLD=0
fault_overflow_hold_expect := tile filled again while a read it could serve waits
fault_pause_source := dsfb_messages
fault_pause_set := PAUSE=0
fault_pause_expect := tile filled again while a read it could serve waits
fault_turns_source := dsfb_messages
fault_turns_set := TURNS=0 SLOT_COUNT=3 MISS_FREE=2 FREE_TARGET=2 TILE_COUNT=4 READ_COUNT=1
fault_turns_expect := waiting miss passed by more registrations than the reserve
fault_buffer_source := dsfb_messages
fault_buffer_set := BUFFER_GUARD=0 INPUT_BUFFER=1
fault_buffer_expect := tile filled again while a read it could serve waits
fault_miss_handover_source := dsfb_messages
fault_miss_handover_set := MISS_HANDOVER=0 WRITE_DEPTH=1 BACKEND_DEPTH=2
fault_miss_handover_expect := liveness property "every read returns" violated

.PHONY: model model-faults model-tools model-clean \
        $(addprefix model-run-,$(MODEL_RUNS)) $(addprefix model-run-,$(MODEL_FAULTS))

model: $(addprefix model-run-,$(MODEL_RUNS))

model-faults: $(addprefix model-run-,$(MODEL_FAULTS))

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur (apt-get install rumur)"; \
	  exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: no C compiler ($(MODEL_CC))"; exit 1; }

model-clean:
	rm -rf $(MODEL_BUILD)

# BUILD
# The configured source is checked line by line, so a constant that was
# renamed in the model stops the run instead of being ignored.
define model_build
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1)_source).m mk/model.mk | model-tools
	@mkdir -p $(MODEL_BUILD)
	@cp $$< $$@.tmp
	@for setting in $($(1)_set); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: [0-9]*;" $$@.tmp || { echo "model: $(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: [0-9]*;/  $$$$name: $$$$value;/" $$@.tmp; \
	done
	@mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $$@.c $$<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_FAULTS),$(eval $(call model_build,$(run))))

# RUNS
define model_check
model-run-$(1): $(MODEL_BUILD)/$(1)
	@start=$$$$(date +%s); \
	status=0; timeout $(MODEL_LIMIT) ./$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	took=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$$$status -ne 0 ]; then \
	  echo "model $(1): FAIL after $$$$took s, see $(MODEL_BUILD)/$(1).log"; \
	  grep -A2 'error trace for the error\|violated\|not hit' $(MODEL_BUILD)/$(1).log | head -20; exit 1; \
	else \
	  echo "model $(1): pass, $$$$states in $$$$took s"; \
	fi
endef

define model_fault
model-run-$(1): $(MODEL_BUILD)/$(1)
	@status=0; timeout $(MODEL_LIMIT) ./$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$$$status -eq 0 ]; then \
	  echo "model $(1): FAIL, the fault was not found"; exit 1; \
	elif ! grep -q '$($(1)_expect)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAIL, stopped on another error, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	else \
	  echo 'model $(1): caught, $($(1)_expect)'; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_check,$(run))))
$(foreach run,$(MODEL_FAULTS),$(eval $(call model_fault,$(run))))

# BANK ARBITER
# Every reachable state of one bank's arbiter, with the rotation among aged
# requesters and with a fixed order. The Interface bounds the wait of a write,
# fill beat or eviction read at 8 cycles; the case with a bound of 5 must fail.
BANK_WAIT_BOUND := 8

.PHONY: model-bank model-bank-case
model-bank:
	python3 model/bank_arbiter.py $(BANK_WAIT_BOUND)

model-bank-case:
	@if python3 model/bank_arbiter.py 5 > $(BUILD)/bank_arbiter_case.log; then \
	  echo "FAIL bank arbiter case: a bound of 5 cycles passed"; exit 1; fi
	@echo "rejected bound of 5: $$(grep FAIL $(BUILD)/bank_arbiter_case.log)"

.DEFAULT_GOAL := $(model_saved_goal)

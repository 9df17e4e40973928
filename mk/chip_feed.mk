# STATIC DROP WITH THE CHIP'S FEED
# The powers are those of a sign-off run, whose folder also holds the report
# and the drop files that the feed over every pin is compared with.
CHIP_FEED_DIR ?= $(BUILD)/chip_feed
CHIP_FEED_POWER ?= $(BUILD)/signoff/dsfb_compact/power/instances.tsv
CHIP_FEED_LAYOUT ?= $(BUILD)/compact/flow/final.odb
CHIP_FEED_PITCHES ?= 7.68 40 50
CHIP_FEED_BUMP ?= 10
CHIP_FEED_SOURCES ?=
CHIP_FEED_CASES := tests/cases/chip_feed

# $(call chip_feed_run,SETTINGS,LOG)
chip_feed_run = CHIP_FEED_OUT=$(CHIP_FEED_DIR) CHIP_FEED_LAYOUT=$(CHIP_FEED_LAYOUT) CHIP_FEED_POWER=$(CHIP_FEED_POWER) \
	CHIP_FEED_PITCHES="$(CHIP_FEED_PITCHES)" CHIP_FEED_BUMP=$(CHIP_FEED_BUMP) CHIP_FEED_SOURCES=$(CHIP_FEED_SOURCES) CHIP_FEED_LIMITS=signoff/dsfb.limits.toml \
	$(1) $(call pnr_run,scripts/chip_feed_ir.tcl,$(2))

.PHONY: chip-feed-ir chip-feed-ir-cases

chip-feed-ir: PNR_THREADS = 4
chip-feed-ir:
	@mkdir -p $(CHIP_FEED_DIR)
	@$(call chip_feed_run,,$(CHIP_FEED_DIR)/chip_feed_ir.log) > $(CHIP_FEED_DIR)/chip_feed_ir.out 2>&1 \
	  || { grep '^FAIL' $(CHIP_FEED_DIR)/chip_feed_ir.out || tail -n 30 $(CHIP_FEED_DIR)/chip_feed_ir.out; exit 1; }
	@cat $(CHIP_FEED_DIR)/chip_feed_ir.txt

# Each case must be rejected with the message given.
# $(call chip_feed_rejects,NAME,SETTINGS,MESSAGE)
define chip_feed_rejects
	@mkdir -p $(CHIP_FEED_DIR)/cases
	@if $(call chip_feed_run,CHIP_FEED_OUT=$(CHIP_FEED_DIR)/cases/$(1) $(2),$(CHIP_FEED_DIR)/cases/$(1).log) \
	    > $(CHIP_FEED_DIR)/cases/$(1).out 2>&1; then \
	  echo "FAIL $(1): the analysis took a bad input"; exit 1; fi
	@grep -qF "$(3)" $(CHIP_FEED_DIR)/cases/$(1).out \
	  || { echo "FAIL $(1): expected '$(3)'"; tail -n 5 $(CHIP_FEED_DIR)/cases/$(1).out; exit 1; }
	@echo "rejected $(1): $$(grep -m1 -F "$(3)" $(CHIP_FEED_DIR)/cases/$(1).out)"
endef

chip-feed-ir-cases: PNR_THREADS = 4
chip-feed-ir-cases:
	$(call chip_feed_rejects,off_strap,CHIP_FEED_SOURCES=$(CHIP_FEED_CASES)/off_strap.src,lies on no M7 strap of VDD)
	$(call chip_feed_rejects,missing_layout,CHIP_FEED_LAYOUT=$(CHIP_FEED_CASES)/missing.odb,FAIL chip feed: cannot read the layout)
	$(call chip_feed_rejects,no_drop,CHIP_FEED_SIGNOFF=$(CHIP_FEED_CASES)/no_drop,items drop/VDD)
	$(call chip_feed_rejects,unparsed_power,CHIP_FEED_POWER=$(CHIP_FEED_CASES)/unparsed_power/power/instances.tsv,line 3 of)

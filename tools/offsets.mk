# SRAM clock offsets as routed, and the flat hold's worst path, on the flat read of flat.mk

OFFSETS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef FLAT_ENV
include $(OFFSETS_PROJECT)/tools/flat.mk
endif
OFFSETS_OUT ?= $(FLAT_BUILD)/offsets
OFFSETS_CORNERS ?= slow typ fast
OFFSETS_MODE ?= func

# The plan and the spread bound of each level, as its layout was built with them
offsets_setting = $(shell sed -n 's/^export $(2) *=[ ]*//p' $(OFFSETS_PROJECT)/flow/$(1)/config.mk)
OFFSETS_ENV = LANE_OFFSET_NS=$(call offsets_setting,lane,SRAM_CLOCK_OFFSET) \
  LANE_SPREAD_NS=$(call offsets_setting,lane,SRAM_CLOCK_SPREAD) \
  TOP_OFFSET_NS=$(call offsets_setting,rfc,SRAM_CLOCK_OFFSET) \
  TOP_SPREAD_NS=$(call offsets_setting,rfc,SRAM_CLOCK_SPREAD)

# One laypnr session a corner; a failed one prints the end of its log and the others still run.
define offsets_session
env -u RFC_TEST_PINS_FREE -u RFC_NO_PORT_DRIVERS $(FLAT_ENV) OUT=$(OFFSETS_OUT) $(OFFSETS_ENV) \
  MODE=$(OFFSETS_MODE) CORNER=$(1) SDC_FILE=$(FLAT_PROJECT)/constraints/rfc_$(OFFSETS_MODE).sdc \
  LIB_FILES="$(call flat_libs,$(1))" \
  $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(OFFSETS_OUT)/offsets_$(1).log \
  $(OFFSETS_PROJECT)/scripts/sram_offsets.tcl > /dev/null 2>&1 || { tail -5 $(OFFSETS_OUT)/offsets_$(1).log; status=1; }
endef

# Tables of every corner in one file, with the wall time
OFFSETS_PARTS = $(foreach corner,$(OFFSETS_CORNERS),$(OFFSETS_OUT)/offsets_$(corner).txt)
OFFSETS_HOLD = $(foreach corner,$(OFFSETS_CORNERS),$(OFFSETS_OUT)/hold_$(corner).rpt)
.PHONY: sram-offsets
sram-offsets:
	@mkdir -p $(OFFSETS_OUT)
	@rm -f $(OFFSETS_PARTS) $(OFFSETS_HOLD) $(OFFSETS_OUT)/offsets_summary.txt
	@start=$$(date +%s); status=0; \
	$(foreach corner,$(OFFSETS_CORNERS),$(call offsets_session,$(corner));) \
	{ cat $(OFFSETS_PARTS) && echo "run_time_s $$(( $$(date +%s) - start ))"; } > $(OFFSETS_OUT)/offsets_summary.txt \
	  || status=1; \
	cat $(OFFSETS_OUT)/offsets_summary.txt; echo "sram-offsets: exit $$status"; exit $$status

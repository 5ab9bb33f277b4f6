# Clock trunk reports and the hand-off of a routed level, included by the project's Makefile

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
HANDOFF_TARGETS = trunks trunks-test handoff

ifndef LEVEL

# Entry points: each runs this file again for one level, with that level's config.mk.
.PHONY: $(foreach target,$(HANDOFF_TARGETS),$(target)-lane $(target)-rfc)
$(addsuffix -lane,$(HANDOFF_TARGETS)):
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=lane $(@:-lane=)
$(addsuffix -rfc,$(HANDOFF_TARGETS)):
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=rfc $(@:-rfc=)

else

PROJECT_DIR := $(abspath $(dir $(HANDOFF_MK))/..)
include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 4
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
LAYPNR_SCRIPT = $(LAYPNR) -exit -no_init -threads $(THREADS)

PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
upper = $(shell echo $(1) | tr a-z A-Z)
comma = ,

# Nothing here builds a stage: a database, GDS or SPEF that is missing fails the target.
# HANDOFF_STAGE names another saved stage for a trial, ABSTRACT_STAGE the stage that the
# abstract views must come from.
OUT = $(BUILD_DIR)/$(LEVEL)
HANDOFF_STAGE ?= final
ABSTRACT_STAGE ?= $(HANDOFF_STAGE)
DB = $(OUT)/$(HANDOFF_STAGE).odb
HANDOFF = $(BUILD_DIR)/handoff/$(LEVEL)
HANDOFF_WORK = $(BUILD_DIR)/handoff/work/$(LEVEL)
SCRATCH = $(BUILD_DIR)/trunks

# Clock trunks
trunks_check = env DB=$(1) REPORT=$(2) $(LAYPNR_SCRIPT) -log $(2:.txt=.log) $(PROJECT_DIR)/scripts/clock_trunks.tcl \
  > /dev/null 2>&1
TRUNKS_REPORT = $(OUT)/clock_trunks$(if $(filter final,$(HANDOFF_STAGE)),,_$(HANDOFF_STAGE)).txt
.PHONY: trunks
trunks: $(DB)
	rm -f $(TRUNKS_REPORT)
	$(call trunks_check,$(DB),$(TRUNKS_REPORT)); status=$$?; \
	  grep -E '^(# (clk|cfg_clk):|FAIL|clock_trunks)' $(TRUNKS_REPORT) || tail -20 $(TRUNKS_REPORT:.txt=.log); exit $$status

# The check itself, on the clock tree stage: it passes there, fails once one trunk net is
# taken off the rule, and fails on the placement, which has no tree yet.
TRUNKS_TEST_NET ?= clknet_0_clk
.PHONY: trunks-test
trunks-test: $(OUT)/cts.odb $(OUT)/place.odb
	rm -rf $(SCRATCH)/$(LEVEL)
	mkdir -p $(SCRATCH)/$(LEVEL)
	$(call trunks_check,$(OUT)/cts.odb,$(SCRATCH)/$(LEVEL)/cts.txt) || { grep FAIL $(SCRATCH)/$(LEVEL)/cts.txt; exit 1; }
	grep '^clock_trunks ok' $(SCRATCH)/$(LEVEL)/cts.txt

	env GOOD_DB=$(OUT)/cts.odb NET=$(TRUNKS_TEST_NET) BAD_DB=$(SCRATCH)/$(LEVEL)/cts_no_rule.odb \
	  $(LAYPNR_SCRIPT) -log $(SCRATCH)/$(LEVEL)/drop_rule.log $(PROJECT_DIR)/tests/cases/trunks/drop_rule.tcl \
	  > /dev/null 2>&1 || { tail -20 $(SCRATCH)/$(LEVEL)/drop_rule.log; exit 1; }
	! $(call trunks_check,$(SCRATCH)/$(LEVEL)/cts_no_rule.odb,$(SCRATCH)/$(LEVEL)/cts_no_rule.txt)
	grep '^FAIL clk: trunk net $(TRUNKS_TEST_NET) is on rule none' $(SCRATCH)/$(LEVEL)/cts_no_rule.txt

	! $(call trunks_check,$(OUT)/place.odb,$(SCRATCH)/$(LEVEL)/place.txt)
	grep '^FAIL clk: no clock tree' $(SCRATCH)/$(LEVEL)/place.txt
	@echo "trunks-test $(LEVEL): 3 passed, 0 failed"

# Hand-off: layout, abstract, timing views, power-connected netlist, parasitics, constraints
CORNERS_OUT = slow typ fast
MODES = func shift
HANDOFF_FILES = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(foreach corner,$(CORNERS_OUT),$(DESIGN_NAME)_$(corner).lib) \
  $(DESIGN_NAME).v $(DESIGN_NAME).spef $(foreach mode,$(MODES),$(DESIGN_NICKNAME)_$(mode).sdc) \
  $(if $(filter rfc,$(LEVEL)),power_taps.txt)

$(HANDOFF)/$(DESIGN_NAME).gds: $(OUT)/$(HANDOFF_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME).spef: $(OUT)/$(HANDOFF_STAGE).spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: $(PROJECT_DIR)/constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/power_taps.txt: $(OUT)/power_taps.txt
	mkdir -p $(@D)
	cp $< $@

# Every instance, fillers and taps included, with both rails, held to the LEF's supply pins
$(HANDOFF)/$(DESIGN_NAME).v: $(DB)
	mkdir -p $(@D) $(HANDOFF_WORK)
	env DB=$(DB) NETLIST=$@.new $(LAYPNR_SCRIPT) -log $(HANDOFF_WORK)/power_netlist.log \
	  $(PROJECT_DIR)/scripts/write_power_netlist.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF_WORK)/power_netlist.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/check_power_netlist.py $@.new $(addprefix --lef ,$(CELL_LEFS)) \
	  --instances $$(awk '$$1 == "instances" {print $$2}' $(HANDOFF_WORK)/power_netlist.log)
	mv $@.new $@

ifeq ($(LEVEL),lane)

# The lane's own abstract, as the top was built with it. Its logs tell the stage it read.
define abstract_stage
	@grep -q '^read .*/$(ABSTRACT_STAGE)\.odb ' $(OUT)/abstract_$(1).log || \
	  { echo "$(LEVEL): the $(1) abstract is not from $(ABSTRACT_STAGE).odb:"; grep -h '^read .*\.odb ' $(OUT)/abstract_$(1).log; exit 1; }
endef

$(HANDOFF)/$(DESIGN_NAME).lef: $(OUT)/$(DESIGN_NAME).lef
	$(call abstract_stage,slow)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(OUT)/$(DESIGN_NAME)_%.lib
	$(call abstract_stage,$*)
	mkdir -p $(@D)
	cp $< $@

else

# The top's abstract, written as the lane's is, one corner a session, in a folder of its own
# that links the stage's database and parasitics under the names the script reads.
VIEWS = $(HANDOFF_WORK)/views_$(ABSTRACT_STAGE)
$(VIEWS)/done: $(OUT)/$(ABSTRACT_STAGE).odb $(wildcard $(OUT)/$(ABSTRACT_STAGE).spef) $(SDC_FILE) $(SLOW_LIBS) $(TYP_LIBS) \
  $(FAST_LIBS) $(PROJECT_DIR)/flow/common/abstract.tcl
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	ln -s $(filter %.odb %.spef,$^) $(VIEWS)/
	$(foreach corner,$(CORNERS_OUT),env OUT=$(VIEWS) CORNER=$(corner) ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) \
	  LIB_FILES="$($(call upper,$(corner))_LIBS)" $(LAYPNR_SCRIPT) -log $(VIEWS)/abstract_$(corner).log \
	  $(PROJECT_DIR)/flow/common/abstract.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/abstract_$(corner).log; exit 1; };)
	touch $@

$(HANDOFF)/$(DESIGN_NAME).lef: $(VIEWS)/done
	mkdir -p $(@D)
	cp $(VIEWS)/$(notdir $@) $@

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(VIEWS)/done
	mkdir -p $(@D)
	cp $(VIEWS)/$(notdir $@) $@

endif

# Manifest: name, size in bytes and SHA-256 of each file
MANIFEST_TITLE = $(DESIGN_NAME) at $(HANDOFF_STAGE)$(if $(filter-out $(HANDOFF_STAGE),$(ABSTRACT_STAGE)),$(comma) \
  abstract views from $(ABSTRACT_STAGE))
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	{ echo "# $(MANIFEST_TITLE): file, bytes, sha256"; \
	  cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; done; } > $@.new
	mv $@.new $@
	cat $@

# The folder is collected anew each time, so that no file of an earlier stage or run stays.
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) $(HANDOFF)/MANIFEST

endif

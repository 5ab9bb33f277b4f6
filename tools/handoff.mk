# Clock trunk reports and the hand-off of a routed level, included by the project's Makefile

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
HANDOFF_TARGETS = trunks trunks-test handoff handoff-check handoff-test

ifndef LEVEL

# Entry points: each runs this file again for one level, with that level's config.mk.
.PHONY: $(foreach target,$(HANDOFF_TARGETS),$(target)-lane $(target)-rfc)
$(addsuffix -lane,$(HANDOFF_TARGETS)):
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=lane $(@:-lane=)
$(addsuffix -rfc,$(HANDOFF_TARGETS)):
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=rfc $(@:-rfc=)

# Both levels' views and their read-back, with one manifest over both folders
HANDOFF_BUILD_DIR = $(or $(BUILD_DIR),$(abspath $(dir $(HANDOFF_MK))/..)/build)
HANDOFF_ROOT = $(HANDOFF_BUILD_DIR)/handoff
HANDOFF_SETTINGS = HANDOFF_ROOT=$(HANDOFF_ROOT)
.PHONY: handoff handoff-test
handoff:
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-lane $(HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-rfc $(HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check-lane $(HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check-rfc $(HANDOFF_SETTINGS)
	for level in lane rfc; do sed -e '/^#/!s@^@'$$level/@ $(HANDOFF_ROOT)/$$level/MANIFEST; done \
	  > $(HANDOFF_ROOT)/MANIFEST
	@echo "handoff: both levels in $(HANDOFF_ROOT), read back"

handoff-test:
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-test-lane $(HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-test-rfc $(HANDOFF_SETTINGS)

else

PROJECT_DIR := $(abspath $(dir $(HANDOFF_MK))/..)
include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 4
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
LAYPNR_SCRIPT = $(LAYPNR) -exit -no_init -threads $(THREADS)
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
upper = $(shell echo $(1) | tr a-z A-Z)
comma = ,

# Nothing here builds a stage: a database, GDS or SPEF that is missing fails the target.
# HANDOFF_STAGE names another saved stage for a trial, ABSTRACT_STAGE the stage that the
# abstract views must come from. The top's build folder, its sign-off run's name and its
# release are settings.
TOP_BUILD ?= $(BUILD_DIR)/rfc
SIGNOFF_TOP ?= rfc
TOP_RELEASE ?= release 2.2
OUT = $(abspath $(if $(filter rfc,$(LEVEL)),$(TOP_BUILD),$(BUILD_DIR)/$(LEVEL)))
HANDOFF_STAGE ?= final
ABSTRACT_STAGE ?= $(HANDOFF_STAGE)
DB = $(OUT)/$(HANDOFF_STAGE).odb
HANDOFF_ROOT ?= $(BUILD_DIR)/handoff
HANDOFF = $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_WORK = $(HANDOFF_ROOT)/work/$(LEVEL)
SCRATCH = $(BUILD_DIR)/trunks

# Clock trunks. A report that was written, failing or not, gets the digest of the database it
# read beside it (sha256sum's format, path from the report's folder) for the exit report.
trunks_check = env DB=$(1) REPORT=$(2) $(LAYPNR_SCRIPT) -log $(2:.txt=.log) $(PROJECT_DIR)/scripts/clock_trunks.tcl \
  > /dev/null 2>&1
TRUNKS_REPORT = $(OUT)/clock_trunks$(if $(filter final,$(HANDOFF_STAGE)),,_$(HANDOFF_STAGE)).txt
.PHONY: trunks
trunks: $(DB)
	rm -f $(TRUNKS_REPORT) $(TRUNKS_REPORT).inputs
	$(call trunks_check,$(DB),$(TRUNKS_REPORT)); status=$$?; \
	  [ ! -f $(TRUNKS_REPORT) ] || (cd $(dir $(TRUNKS_REPORT)) && sha256sum $$(realpath -m --relative-to=. $(abspath $(DB)))) \
	  > $(TRUNKS_REPORT).inputs || status=1; \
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
  $(DESIGN_NAME).v $(foreach corner,$(CORNERS_OUT),$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS_OUT),$(DESIGN_NICKNAME)_$(mode)_$(corner).sdc)) \
  $(if $(filter rfc,$(LEVEL)),$(if $(filter 1,$(HANDOFF_WITH_TAPS)),taps.csv)) $(DESIGN_NAME)_spares.csv

$(HANDOFF)/$(DESIGN_NAME).gds: $(OUT)/$(HANDOFF_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

# Parasitics at each corner, with the capacitance scaled as sign-off times the corners
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ = 1.00
SPEF_SCALE_fast = 0.88
$(HANDOFF)/$(DESIGN_NAME)_%.spef: $(OUT)/$(HANDOFF_STAGE).spef
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_DIR)/flow/common/scale_spef.py $< $@.new $(SPEF_SCALE_$*)
	mv $@.new $@

# Constraints of each mode at each corner, with the budgets' references resolved in a session
# of that corner alone on its own parasitics. The register nearest the mean clock arrival
# differs by corner, so each corner has its own SDC.
SDC_WORK = $(HANDOFF_WORK)/sdc
define sdc_rule
$(HANDOFF)/$(DESIGN_NICKNAME)_$(1)_$(2).sdc: $(PROJECT_DIR)/constraints/$(DESIGN_NICKNAME)_$(1).sdc $(DB) \
  $(HANDOFF)/$(DESIGN_NAME)_$(2).spef $(PROJECT_DIR)/scripts/handoff_sdc.tcl
	mkdir -p $$(@D) $(SDC_WORK)
	env -u RFC_TEST_PINS_FREE -u RFC_NO_PORT_DRIVERS DB=$(DB) CORNER=$(2) SPEF=$(HANDOFF)/$(DESIGN_NAME)_$(2).spef \
	  SDC_FILE=$$< OUTPUT=$(SDC_WORK)/$(1)_$(2).sdc PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$$($(call upper,$(2))_LIBS)" \
	  $$(LAYPNR_SCRIPT) -log $(SDC_WORK)/$(1)_$(2).log $(PROJECT_DIR)/scripts/handoff_sdc.tcl \
	  > /dev/null 2>&1 || { tail -20 $(SDC_WORK)/$(1)_$(2).log; exit 1; }
	{ echo "# Generated by scripts/handoff_sdc.tcl from constraints/$$(notdir $$<) on $(HANDOFF_STAGE).odb at the $(2) corner: each at_mean_arrival budget reference resolved in a session with that corner alone, on $(DESIGN_NAME)_$(2).spef"; \
	  cat $(SDC_WORK)/$(1)_$(2).sdc; } > $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS_OUT),$(eval $(call sdc_rule,$(mode),$(corner)))))

# Supply taps with their currents, from the supply check of the routed top. That check reads
# a whole sign-off run's drop results; CI has none and leaves the table out (HANDOFF_WITH_TAPS=0),
# which the manifest's first line then says.
HANDOFF_WITH_TAPS ?= 1
TAPS_CSV ?= $(BUILD_DIR)/supply/$(SIGNOFF_TOP)/taps.csv
$(HANDOFF)/taps.csv: FORCE
	@test -s $(TAPS_CSV) || { echo "$(LEVEL): no taps file $(TAPS_CSV); the top's supply check writes it (make supply-rfc)"; exit 1; }
	@rows=$$(grep -c 'VDD\|VSS' $(TAPS_CSV)); [ $$rows -ge 24 ] || \
	  { echo "$(LEVEL): $(TAPS_CSV) names $$rows taps, not the 24 of six a rail on each edge"; exit 1; }
	mkdir -p $(@D)
	cp $(TAPS_CSV) $@

.PHONY: FORCE
FORCE:

# Spare cells: level, instance, cell, place and orientation, from the routed DEF. The script
# also checks the spares' mix, reach and share, and the list is not written if one fails.
$(HANDOFF)/$(DESIGN_NAME)_spares.csv: $(OUT)/$(HANDOFF_STAGE).def $(PROJECT_DIR)/scripts/spare_cells.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON) $(PROJECT_DIR)/scripts/spare_cells.py --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --level $(DESIGN_NICKNAME) --list $@.new --report $(HANDOFF_WORK)/spares.txt > /dev/null \
	  || { cat $(HANDOFF_WORK)/spares.txt; exit 1; }
	mv $@.new $@

# Every instance, fillers and taps included, with both rails, held to the LEF's supply pins
$(HANDOFF)/$(DESIGN_NAME).v: $(DB)
	mkdir -p $(@D) $(HANDOFF_WORK)
	env DB=$(DB) NETLIST=$@.new $(LAYPNR_SCRIPT) -log $(HANDOFF_WORK)/power_netlist.log \
	  $(PROJECT_DIR)/scripts/write_power_netlist.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF_WORK)/power_netlist.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/check_power_netlist.py $@.new $(addprefix --lef ,$(CELL_LEFS)) \
	  --instances $$(awk '$$1 == "instances" {print $$2}' $(HANDOFF_WORK)/power_netlist.log)
	mv $@.new $@

# Each corner's timing view must come from a session that read that corner's libraries alone.
# $(1) corner, $(2) the session's log, $(3) the view
define one_corner
	@others=$$(grep '^read .*\.lib ' $(2) | grep -v '$(1)' || true); [ -z "$$others" ] || \
	  { echo "$(LEVEL): the $(1) view's session also read:"; echo "$$others"; exit 1; }
	@grep -q 'timing_type : max_clock_tree_path' $(3) || { echo "$(LEVEL): $(3) has no clock latency"; exit 1; }
endef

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
	$(call one_corner,$*,$(OUT)/abstract_$*.log,$<)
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
	$(call one_corner,$*,$(VIEWS)/abstract_$*.log,$(VIEWS)/$(notdir $@))
	mkdir -p $(@D)
	cp $(VIEWS)/$(notdir $@) $@

endif

# Manifest: each file with its stage, the commit it comes from, its size and SHA-256. A
# layout file comes from the last commit before its stage was written, since the build does
# not record one; constraints come from the commit checked out now.
# A sign-off run with --record rewrites runs/signoff.csv before the hand-off is collected; that
# file alone leaves the commit named clean, and the manifest's first line says it changed.
GIT = git -C $(PROJECT_DIR)
CHANGED_FILES := $(shell $(GIT) status --porcelain --untracked-files=no | cut -c4-)
HEAD_COMMIT := $(shell $(GIT) rev-parse --short=12 HEAD)$(if $(filter-out runs/signoff.csv,$(CHANGED_FILES)),+modified)
RECORD_NOTE = $(if $(filter runs/signoff.csv,$(CHANGED_FILES)), (runs/signoff.csv rewritten by the sign-off record))
commit_before = $(shell $(GIT) log -1 --format=%h --abbrev=12 --before=@$$(stat -L -c %Y $(1)))
MANIFEST_TITLE = $(DESIGN_NAME)$(if $(filter rfc,$(LEVEL)),: $(TOP_RELEASE)$(comma) from $(patsubst $(PROJECT_DIR)/%,%,$(OUT))$(comma)) \
  at $(HANDOFF_STAGE)$(if $(filter-out $(HANDOFF_STAGE),$(ABSTRACT_STAGE)),$(comma) \
  abstract views from $(ABSTRACT_STAGE))
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	{ echo "# $(MANIFEST_TITLE), collected at $(HEAD_COMMIT)$(RECORD_NOTE): file, stage, commit, bytes, sha256"; \
	  $(if $(filter rfc,$(LEVEL)),$(if $(filter 1,$(HANDOFF_WITH_TAPS)),,echo "# taps.csv left out: no sign-off run to take the tap currents from";)) \
	  cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	    case $$file in \
	      *.sdc) stage=$(HANDOFF_STAGE); commit=$(HEAD_COMMIT);; \
	      *.lef|*.lib) stage=$(ABSTRACT_STAGE); commit=$(call commit_before,$(OUT)/$(ABSTRACT_STAGE).odb);; \
	      taps.csv) stage=supply; commit=$(call commit_before,$(TAPS_CSV));; \
	      *) stage=$(HANDOFF_STAGE); commit=$(call commit_before,$(DB));; \
	    esac; \
	    echo "$$file $$stage $$commit $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; done; } > $@.new
	mv $@.new $@
	cat $@

# The folder is collected anew each time, so that no file of an earlier stage or run stays.
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) $(HANDOFF)/MANIFEST

# Read-back of the views, as the chip will read them
CHECK_DIR := $(shell readlink -m $(HANDOFF_ROOT))/check/$(LEVEL)
HANDOFF_OBSTRUCTED = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_FREE = TopMetal2
HANDOFF_TAPS = $(if $(filter rfc,$(LEVEL)),--taps $(PROJECT_DIR)/signoff/$(SIGNOFF_TOP).toml)
HANDOFF_PERIOD = 6.060
HANDOFF_CLOCK_PIN = clk
HANDOFF_INPUT_PIN = $(if $(filter rfc,$(LEVEL)),mc_valid,disp_valid)
HANDOFF_OUTPUT_PIN = $(if $(filter rfc,$(LEVEL)),mc_ready,res_valid)
CHECK_LOG = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# (1) The abstract: the LEF on its own, then with the Liberty view in a small top that places
# the block and times a port, at each corner. $(1) LEF, $(2) folder, $(3) Liberty views by
# corner (the corner stands for %), $(4) corners.
define check_abstract
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_check_lef.py $(1) --macro $(DESIGN_NAME) \
	  --obstructed $(HANDOFF_OBSTRUCTED) --free $(HANDOFF_FREE) $(HANDOFF_TAPS) > $(2)/lef.txt 2>&1; status=$$?; \
	  cat $(2)/lef.txt; exit $$status
	$(foreach corner,$(4),env BLOCK=$(DESIGN_NAME) WORK=$(2) CLOCK_PIN=$(HANDOFF_CLOCK_PIN) \
	  INPUT_PIN=$(HANDOFF_INPUT_PIN) OUTPUT_PIN=$(HANDOFF_OUTPUT_PIN) PERIOD=$(HANDOFF_PERIOD) \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CELL_LEFS=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef BLOCK_LEF=$(1) \
	  LIB_FILES=$(firstword $($(call upper,$(corner))_LIBS)) BLOCK_LIB=$(subst %,$(corner),$(3)) \
	  $(LAYPNR_SCRIPT) -log $(2)/place_$(corner).log $(PROJECT_DIR)/scripts/handoff_place.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(placed|pins|input|output|FAIL|handoff_place)|Error' $(2)/place_$(corner).log \
	  | sed 's/^/$(corner): /'; [ $$status = 0 ] || exit 1;)
endef

# (2) The netlist read by synthesis, with the LEF's supply pins added to the libraries, and
# proved equal to the routed netlist. The checker refuses paths through a link and inputs in
# its working folder, so it runs in the real folder with its inputs in in/. Antenna diodes are
# left out, since the routed netlist has none. $(1) netlist, $(2) folder.
define EQ_HANDOFF_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(notdir $(SLOW_LIBS)),'in/$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]
$(if $(word 2,$(EQ_CLOCKS)),control_rule: off)
ignored_cells: ['sg13g2_antennanp']
budget_wall_s: 1800
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQ_HANDOFF_JOB
define check_netlist
	rm -rf $(2)/eq
	mkdir -p $(2)/eq/in
	$(foreach lib,$(SLOW_LIBS),$(PYTHON) $(PROJECT_DIR)/scripts/handoff_power_lib.py $(lib) $(2)/eq/in/$(notdir $(lib)) \
	  $(addprefix --lef ,$(CELL_LEFS)) || exit 1;)
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIBS),--lib $(2)/eq/in/$(notdir $(lib))) \
	  -o $(2)/eq/in/ref.v --findings $(2)/eq/in/findings.txt $(1) > $(2)/eq/ref.log 2>&1 || { tail -20 $(2)/eq/ref.log; exit 1; }
	cp -L $(OUT)/$(HANDOFF_STAGE).v $(2)/eq/in/net.v
	printf '%s\n' "$$EQ_HANDOFF_JOB" | grep -v '^$$' > $(2)/eq/job.yaml
	cd $(2)/eq && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log | cut -c1-400; \
	  echo "equivalence $(LEVEL): exit $$status"; exit $$status
endef

# (3) Each mode's SDC against the netlist: any warning or error while it is read fails.
# $(1) netlist, $(2) folder, $(3) SDC files
define check_sdc
	$(foreach sdc,$(3),env -u RFC_TEST_PINS_FREE -u RFC_NO_PORT_DRIVERS DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(1) \
	  SDC_FILE=$(sdc) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEFS="$(CELL_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
	  $(LAYPNR_SCRIPT) -log $(2)/sdc_$(basename $(notdir $(sdc))).log $(PROJECT_DIR)/scripts/handoff_read_sdc.tcl \
	  > /dev/null 2>&1; status=$$?; \
	  sed -n '/^handoff_read_sdc: reading/,$$p' $(2)/sdc_$(basename $(notdir $(sdc))).log > $(2)/sdc_$(basename $(notdir $(sdc))).txt; \
	  cat $(2)/sdc_$(basename $(notdir $(sdc))).txt; \
	  ! grep -qiE 'not found|STA-[0-9]+|warning|error' $(2)/sdc_$(basename $(notdir $(sdc))).txt && [ $$status = 0 ] || exit 1;)
endef

HANDOFF_SDCS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS_OUT),$(HANDOFF)/$(DESIGN_NICKNAME)_$(mode)_$(corner).sdc))
HANDOFF_READ = $(addprefix $(HANDOFF)/,$(DESIGN_NAME).lef $(foreach corner,$(CORNERS_OUT),$(DESIGN_NAME)_$(corner).lib) \
  $(DESIGN_NAME).v) $(HANDOFF_SDCS)
.PHONY: handoff-check
handoff-check: $(HANDOFF_READ)
	rm -rf $(CHECK_DIR)/good
	mkdir -p $(CHECK_DIR)/good
	$(call check_abstract,$(HANDOFF)/$(DESIGN_NAME).lef,$(CHECK_DIR)/good,$(HANDOFF)/$(DESIGN_NAME)_%.lib,$(CORNERS_OUT))
	$(call check_netlist,$(HANDOFF)/$(DESIGN_NAME).v,$(CHECK_DIR)/good)
	$(call check_sdc,$(HANDOFF)/$(DESIGN_NAME).v,$(CHECK_DIR)/good,$(HANDOFF_SDCS))
	@echo "handoff-check $(LEVEL): 3 passed, 0 failed"

# Each check on a bad input of tests/cases/handoff, which it must stop with its own message
CASES = $(PROJECT_DIR)/tests/cases/handoff
DAMAGE = $(PYTHON) $(CASES)/damage.py
# $(1) case, $(2) the check's call, $(3) the message that it must give
define bad_input
	rm -rf $(CHECK_DIR)/$(1)
	mkdir -p $(CHECK_DIR)/$(1)
	echo "$(1): the check must fail"
	! ( $(2) ) > $(CHECK_DIR)/$(1)/check.txt 2>&1
	grep -m1 -E '$(3)' $(CHECK_DIR)/$(1)/check.txt
endef
BAD = $(CHECK_DIR)/bad
.PHONY: handoff-test
handoff-test: $(HANDOFF_READ)
	mkdir -p $(BAD)
	$(DAMAGE) lef_no_pin $(HANDOFF)/$(DESIGN_NAME).lef $(BAD)/no_pin.lef $(HANDOFF_OUTPUT_PIN)
	$(call bad_input,lef_no_pin,$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=$(LEVEL) handoff-check-abstract \
	  CHECK_LEF=$(BAD)/no_pin.lef CHECK_CORNERS=slow CHECK_OUT=$(CHECK_DIR)/lef_no_pin,is not in the LEF view)
	$(DAMAGE) lef_top_metal2 $(HANDOFF)/$(DESIGN_NAME).lef $(BAD)/top_metal2.lef
	$(call bad_input,lef_top_metal2,$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=$(LEVEL) handoff-check-abstract \
	  CHECK_LEF=$(BAD)/top_metal2.lef CHECK_CORNERS=slow CHECK_OUT=$(CHECK_DIR)/lef_top_metal2,obstruction on TopMetal2)
	$(DAMAGE) lib_no_arcs $(HANDOFF)/$(DESIGN_NAME)_slow.lib $(BAD)/no_arcs_slow.lib $(HANDOFF_INPUT_PIN)
	$(call bad_input,lib_no_arcs,$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=$(LEVEL) handoff-check-abstract \
	  CHECK_LIBS=$(BAD)/no_arcs_%.lib CHECK_CORNERS=slow CHECK_OUT=$(CHECK_DIR)/lib_no_arcs,FAIL input u_block)
	$(DAMAGE) netlist_swapped_cell $(HANDOFF)/$(DESIGN_NAME).v $(BAD)/swapped_cell.v
	$(call bad_input,netlist_swapped_cell,$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=$(LEVEL) handoff-check-netlist \
	  CHECK_NETLIST=$(BAD)/swapped_cell.v CHECK_OUT=$(CHECK_DIR)/netlist_swapped_cell,exit 1$$)
	cat $(HANDOFF)/$(DESIGN_NICKNAME)_func_slow.sdc $(CASES)/unknown_pin.sdc > $(BAD)/unknown_pin.sdc
	$(call bad_input,sdc_unknown_pin,$(MAKE) --no-print-directory -f $(HANDOFF_MK) LEVEL=$(LEVEL) handoff-check-sdc \
	  CHECK_SDCS=$(BAD)/unknown_pin.sdc CHECK_OUT=$(CHECK_DIR)/sdc_unknown_pin,u_no_such_register.*not found|not found.*u_no_such_register)
	@echo "handoff-test $(LEVEL): 5 passed, 0 failed"

# Single checks on the inputs given, for the bad cases
CHECK_LEF ?= $(HANDOFF)/$(DESIGN_NAME).lef
CHECK_LIBS ?= $(HANDOFF)/$(DESIGN_NAME)_%.lib
CHECK_CORNERS ?= $(CORNERS_OUT)
CHECK_NETLIST ?= $(HANDOFF)/$(DESIGN_NAME).v
CHECK_SDCS ?= $(HANDOFF_SDCS)
CHECK_OUT ?= $(CHECK_DIR)/single
.PHONY: handoff-check-abstract handoff-check-netlist handoff-check-sdc
handoff-check-abstract:
	mkdir -p $(CHECK_OUT)
	$(call check_abstract,$(CHECK_LEF),$(CHECK_OUT),$(CHECK_LIBS),$(CHECK_CORNERS))
handoff-check-netlist:
	mkdir -p $(CHECK_OUT)
	$(call check_netlist,$(CHECK_NETLIST),$(shell readlink -m $(CHECK_OUT)))
handoff-check-sdc:
	mkdir -p $(CHECK_OUT)
	$(call check_sdc,$(CHECK_NETLIST),$(CHECK_OUT),$(CHECK_SDCS))

endif

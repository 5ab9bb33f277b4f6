# Synthesis and layout of the lane and the top, included by the project's Makefile

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS_MK := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 4
include $(PROJECT_DIR)/flow/threads.mk

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
CONVERT ?= convert
EQCHECK ?= eqcheck
POPPY ?= poppy
SIGNOFF ?= signoff

LEVEL_TARGETS = synth floorplan place abstract check picture equivalence early check-flow
LANE_TARGETS = cts grt route final

ifndef LEVEL

# Entry points: each runs this file again for one level, with that level's config.mk.
.PHONY: $(foreach stage,$(LEVEL_TARGETS),$(stage)-lane $(stage)-rfc)
$(foreach stage,$(LEVEL_TARGETS),$(stage)-lane):
	$(MAKE) --no-print-directory -f $(TOOLS_MK) LEVEL=lane $(@:-lane=)

# Clock tree, routing and the final layout
.PHONY: $(foreach stage,$(LANE_TARGETS),$(stage)-lane $(stage)-rfc)
$(foreach stage,$(LANE_TARGETS),$(stage)-lane):
	$(MAKE) --no-print-directory -f $(TOOLS_MK) LEVEL=lane $(@:-lane=)

# The top's floorplan reads the routed lane's abstract, and its GDS takes in the lane's.
floorplan-rfc place-rfc check-rfc picture-rfc equivalence-rfc early-rfc check-flow-rfc: abstract-lane
$(foreach stage,$(LANE_TARGETS),$(stage)-rfc): abstract-lane
final-rfc: final-lane
$(foreach stage,$(LEVEL_TARGETS) $(LANE_TARGETS),$(stage)-rfc):
	$(MAKE) --no-print-directory -f $(TOOLS_MK) LEVEL=rfc $(@:-rfc=)

# A functional ECO on the routed top runs as a build with ECO_STAGE=1 (tools/eco.mk), with
# FILE_LIST naming the changed sources and ECO_BASE the routed build it starts from. Release
# 1.2's ECO was built so from commit 0df1bcc (make eco-rfc there).

# Nets over SLOW_NETS_LIMIT ns of transition at the slow corner, on the top
SLOW_NETS_LIMIT ?= 1.0
.PHONY: slow-nets
slow-nets:
	for top in rfc; do \
	  env -u RFC_TEST_PINS_FREE PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) \
	    LANE_DIR=$(BUILD_DIR)/lane TOP_DIR=$(BUILD_DIR)/$$top SDC_FILE=$(PROJECT_DIR)/constraints/rfc_func.sdc \
	    SLEW_LIMIT_NS=$(SLOW_NETS_LIMIT) OUT_FILE=$(BUILD_DIR)/$$top/slow_nets.txt \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/$$top/slow_nets.log \
	    $(PROJECT_DIR)/scripts/slow_nets.tcl > /dev/null 2>&1 || { tail -5 $(BUILD_DIR)/$$top/slow_nets.log; exit 1; }; \
	  echo "$$top: $$(head -1 $(BUILD_DIR)/$$top/slow_nets.txt)"; \
	done

# CI: both levels synthesised and placed at full size, with the lane's views for the top
.PHONY: ci-flow
ci-flow: place-rfc

# The team's tools, looked for before a long run starts. They are installed on the machine
# and come from no package, so a missing one can only be named.
TEAM_TOOLS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)
.PHONY: tools-present
tools-present:
	@missing=""; \
	for tool in $(TEAM_TOOLS); do command -v $$tool > /dev/null 2>&1 || missing="$$missing $$tool"; done; \
	[ -z "$$missing" ] || { echo "missing team tools:$$missing (the machine's own, at the versions of tools/README.rst)"; exit 1; }

else

include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
OUT = $(BUILD_DIR)/$(LEVEL)
STAMPS = $(OUT)/stamps
ORFS_RESULTS = $(OUT)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_LOGS = $(OUT)/orfs/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# Sources: rtl/files.f, one path a line from the project's root; +incdir+ and comments allowed
FILE_LIST ?= $(PROJECT_DIR)/rtl/files.f
RTL_FILES = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's@//.*@@' -e 's/#.*//' $(FILE_LIST) | grep -v '^[+-]' | grep .))
RTL_INCLUDES = $(addprefix $(PROJECT_DIR)/,$(shell sed -n 's/^+incdir+//p' $(FILE_LIST) | tr '+' ' '))
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
upper = $(shell echo $(1) | tr a-z A-Z)
SYNTH_LIBS = $(filter-out $(SYNTH_BLACKBOX_LIBS),$(SLOW_LIBS))
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
                 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*

FLOORPLAN_SCRIPTS = $(filter-out %/pre_cts.tcl %/post_cts.tcl,$(wildcard $(PROJECT_DIR)/flow/$(LEVEL)/*.tcl)) $(addprefix $(PROJECT_DIR)/flow/common/, \
  tracks.tcl fastroute.tcl capture_flops.tcl scan_swap.tcl write_def.tcl)
# The level's own scripts count for placement too, since its placement hooks are among them.
PLACE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/common/,scan_stitch.tcl spares.tcl report_place.tcl) \
  $(PROJECT_DIR)/scripts/spare_plan.py \
  $(filter-out %/pre_cts.tcl %/post_cts.tcl,$(wildcard $(PROJECT_DIR)/flow/$(LEVEL)/*.tcl))

ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(OUT)/orfs \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) SDC_FILE=$(SDC_FILE) \
       SKIP_REPORT_METRICS=1

# Layout scripts of our own (reports, DEF, abstracts) run in laypnr with these.
LAYOUT_ENV = OUT=$(OUT) RESULTS_DIR=$(ORFS_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) \
             DESIGN_NAME=$(DESIGN_NAME) CHANNEL=$(CHANNEL)
LAYPNR_SCRIPT = $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS)

# A stage is redone only when the content of its inputs changes: it depends on a stamp that
# holds the hash of its input files and its command line, and the stamp is rewritten only
# when that hash changes.
.PHONY: FORCE
FORCE:
$(STAMPS)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(STAMP_INPUTS) $(TOOLS_MK)); echo '$(STAMP_TEXT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): inputs of $* changed"; fi

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

# Synthesis, in the functional mode: the test pins are held by the SDC's case analysis.
$(STAMPS)/synth.stamp: STAMP_INPUTS = $(FILE_LIST) $(RTL_FILES) $(SDC_FILE) $(SYNTH_LIBS) $(ADDITIONAL_LEFS) \
  $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
SYNTH = env -u RFC_TEST_PINS_FREE SYNTH_THREADS=$(LAYOUT_THREADS) SLOW_LIB_FILES="$(SYNTH_LIBS)" \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" DESIGN_NAME=$(DESIGN_NAME) \
  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" VERILOG_FILES="$(RTL_FILES)" VERILOG_INCLUDE_DIRS="$(RTL_INCLUDES)" \
  SDC_HELPER_DIR=/opt/signoff SDC_FILE=$(SDC_FILE) \
  $(GATESYN) --run-record $(OUT)/synth/run.json $(PROJECT_DIR)/tools/synth.tcl $(OUT)/synth
$(STAMPS)/synth.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(SYNTH)

$(OUT)/synth/synth.v: $(STAMPS)/synth.stamp
	rm -rf $(OUT)/synth
	mkdir -p $(OUT)/synth
	$(SYNTH) > $(OUT)/synth/synth.log 2>&1 || { tail -40 $(OUT)/synth/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(OUT)/synth/synth.log

.PHONY: synth
synth: $(OUT)/synth/synth.v

# floorplan: outline, pins, macros, scan flops, power grid. The scan swap makes the flops
# again under their names, so the flow's own copy of the SDC drops exceptions that named them
# (STA-3294); placement reads the project's SDC instead, whose patterns find them again.
$(STAMPS)/floorplan.stamp: $(OUT)/synth/synth.v
$(STAMPS)/floorplan.stamp: STAMP_INPUTS = $(OUT)/synth/synth.v $(SDC_FILE) $(FLOORPLAN_SCRIPTS) \
  $(PROJECT_DIR)/flow/$(LEVEL)/config.mk $(ADDITIONAL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)
$(STAMPS)/floorplan.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV)

$(OUT)/floorplan.odb: $(STAMPS)/floorplan.stamp
	rm -rf $(OUT)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(OUT)/synth/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(OUT)/floorplan.log 2>&1 || { tail -40 $(OUT)/floorplan.log; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.odb $(OUT)/floorplan.odb
	cp $(SDC_FILE) $(ORFS_RESULTS)/2_floorplan.sdc
	cp $(SDC_FILE) $(OUT)/floorplan.sdc
	if [ -f $(ORFS_RESULTS)/power_taps.txt ]; then cp $(ORFS_RESULTS)/power_taps.txt $(OUT)/power_taps.txt; fi
	env $(LAYOUT_ENV) STAGE=floorplan $(LAYPNR_SCRIPT) -log $(OUT)/floorplan_def.log $(PROJECT_DIR)/flow/common/write_def.tcl \
	  > /dev/null 2>&1 || { tail -20 $(OUT)/floorplan_def.log; exit 1; }

.PHONY: floorplan
floorplan: $(OUT)/floorplan.odb

# placement: global placement, scan stitching, repair, detailed placement
$(STAMPS)/place.stamp: $(OUT)/floorplan.odb
$(STAMPS)/place.stamp: STAMP_INPUTS = $(OUT)/floorplan.odb $(OUT)/floorplan.sdc $(PLACE_SCRIPTS) \
  $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
$(STAMPS)/place.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV) $(SLOW_LIBS)

$(OUT)/place.odb: $(STAMPS)/place.stamp
	$(ORFS) do-place > $(OUT)/place.log 2>&1 || { tail -40 $(OUT)/place.log; exit 1; }
	cp $(ORFS_RESULTS)/3_place.odb $(OUT)/place.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(OUT)/place.sdc
	cp $(ORFS_RESULTS)/scan_chains.txt $(OUT)/scan_chains.txt
	env $(LAYOUT_ENV) STAGE=place LIB_FILES="$(SLOW_LIBS)" $(LAYPNR_SCRIPT) -log $(OUT)/place_report.log \
	  $(PROJECT_DIR)/flow/common/report_place.tcl \
	  > /dev/null 2>&1 || { tail -20 $(OUT)/place_report.log; exit 1; }
	cat $(OUT)/place_summary.txt

.PHONY: place
place: $(OUT)/place.odb

# Stages after placement. Each copies the flow's result to STAGE.odb and .sdc, writes
# STAGE.def, and reports both corners in the functional mode, a session a corner as sign-off
# times them, into STAGE_summary.txt with the stage's wall time.
ROUTE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/common/,pre_cts.tcl post_cts.tcl clock_sizing.tcl sram_clock_hold.tcl sram_clock.tcl tracks.tcl fastroute.tcl \
  pre_global_route.tcl post_global_route.tcl post_route.tcl extract.tcl cut_resistance.tcl scale_spef.py gds_rewrite.py \
  report_stage.tcl write_def.tcl check_route.tcl) $(wildcard $(PROJECT_DIR)/flow/$(LEVEL)/*.tcl) \
  $(addprefix $(PROJECT_DIR)/tools/,noise_cures.tcl clock_repair.tcl)
STAGE_REPORT = $(PROJECT_DIR)/flow/common/report_stage.tcl

# $(1) stage, $(2) parasitics (placement, global_routing or extraction)
define stage_report
	env $(LAYOUT_ENV) STAGE=$(1) $(LAYPNR_SCRIPT) -log $(OUT)/$(1)_def.log $(PROJECT_DIR)/flow/common/write_def.tcl \
	  > /dev/null 2>&1 || { tail -20 $(OUT)/$(1)_def.log; exit 1; }
	rm -f $(OUT)/$(1).spef
	$(foreach corner,slow fast,env -u RFC_TEST_PINS_FREE $(LAYOUT_ENV) STAGE=$(1) CORNER=$(corner) PARASITICS=$(2) \
	  LIB_FILES="$($(call upper,$(corner))_LIBS)" $(LAYPNR_SCRIPT) -log $(OUT)/$(1)_report_$(corner).log $(STAGE_REPORT) \
	  > /dev/null 2>&1 || { tail -20 $(OUT)/$(1)_report_$(corner).log; exit 1; };)
	{ cat $(OUT)/$(1)_slow.txt; grep -v '^\(cells\|clock_cells\|cell_area\|utilization\|wire_length\)' $(OUT)/$(1)_fast.txt; \
	  cat $(OUT)/$(1)_extra.txt 2>/dev/null; echo "run_time_s $$(( $$(date +%s) - $$(cat $(OUT)/$(1).start) ))"; } \
	  > $(OUT)/$(1)_summary.txt
	rm -f $(OUT)/$(1).start
	cat $(OUT)/$(1)_summary.txt
endef

# A stage starts from the saved result of the one before, since a floorplan run that comes
# out as before clears the flow's folder without the later stages being run again.
# $(1) saved stage, $(2) and $(3) the flow's names of its database and SDC
define stage_input
	mkdir -p $(ORFS_RESULTS)
	cp $(OUT)/$(1).odb $(ORFS_RESULTS)/$(2).odb
	cp $(OUT)/$(1).sdc $(ORFS_RESULTS)/$(3).sdc
endef

# clock tree, with timing repair on the SDC read again after it (post_cts.tcl)
$(STAMPS)/cts.stamp: $(OUT)/place.odb
$(STAMPS)/cts.stamp: STAMP_INPUTS = $(OUT)/place.odb $(OUT)/place.sdc $(SDC_FILE) $(ROUTE_SCRIPTS) \
  $(PROJECT_DIR)/flow/$(LEVEL)/config.mk $(SLOW_LIBS) $(FAST_LIBS)
$(STAMPS)/cts.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV) $(if $(filter rfc,$(LEVEL)),CLOCK_GATE_SPLIT=$(CLOCK_GATE_SPLIT))

$(OUT)/cts.odb: $(STAMPS)/cts.stamp
	date +%s > $(OUT)/cts.start
	$(call stage_input,place,3_place,3_place)
	$(ORFS) do-cts > $(OUT)/cts.log 2>&1 || { tail -40 $(OUT)/cts.log; exit 1; }
	cp $(ORFS_RESULTS)/4_cts.odb $(OUT)/cts.odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(OUT)/cts.sdc
	grep -h 'CTS-0901\|clock nets:' $(OUT)/cts.log | sed 's/^/# /' > $(OUT)/cts_extra.txt
	$(call stage_report,cts,placement)

.PHONY: cts
cts: $(OUT)/cts.odb

# Global route, with repair on its parasitics. Overflow fails the stage after its reports,
# since the detailed route cannot mend it; ALLOW_OVERFLOW=1 keeps the result for a trial.
$(STAMPS)/grt.stamp: $(OUT)/cts.odb
$(STAMPS)/grt.stamp: STAMP_INPUTS = $(OUT)/cts.odb $(OUT)/cts.sdc $(ROUTE_SCRIPTS) $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
$(STAMPS)/grt.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV)

$(OUT)/grt.odb: $(STAMPS)/grt.stamp
	date +%s > $(OUT)/grt.start
	$(call stage_input,cts,4_cts,4_cts)
	$(ORFS) do-5_1_grt > $(OUT)/grt.log 2>&1 || { tail -40 $(OUT)/grt.log; exit 1; }
	cp $(ORFS_RESULTS)/5_1_grt.odb $(OUT)/grt.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(OUT)/grt.sdc
	congestion=$(ORFS_RESULTS)/../../../../reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/congestion.rpt; \
	  if [ -f $$congestion ]; then cp $$congestion $(OUT)/grt_congestion.rpt; else : > $(OUT)/grt_congestion.rpt; fi
	{ grep -h 'GRT-9038\|GRT-9010\|GRT-9011\|GRT-0018' $(OUT)/grt.log | sed 's/^/# /'; \
	  awk '/Final congestion report/ {found = 1} found && /^Total/ {print "first_overflow_tracks", $$NF; exit}' $(OUT)/grt.log; \
	  awk '/GRT-9010/ {for (i = 1; i < NF; i++) if ($$i == "by") last = $$(i + 1)} END {print "overflow_tracks", last + 0}' \
	    $(OUT)/grt.log; \
	  grep -h 'GRT-0018' $(OUT)/grt.log | tail -1 | awk '{print "global_wire_length_um", $$(NF-1)}'; \
	  cat $(ORFS_RESULTS)/grt_timing.txt; } > $(OUT)/grt_extra.txt
	$(call stage_report,grt,global_routing)
	@overflow=$$(awk '$$1 == "overflow_tracks" {print $$2}' $(OUT)/grt_summary.txt); \
	if [ "$$overflow" != 0 ] && [ "$(ALLOW_OVERFLOW)" != 1 ]; then \
	  echo "$(LEVEL): global route overflows by $$overflow tracks"; rm -f $(OUT)/grt.odb; exit 1; fi

.PHONY: grt
grt: $(OUT)/grt.odb

# detailed route; an ECO build takes its routed database from the ECO stage instead
ifneq ($(ECO_STAGE),1)
$(STAMPS)/route.stamp: $(OUT)/grt.odb
$(STAMPS)/route.stamp: STAMP_INPUTS = $(OUT)/grt.odb $(OUT)/grt.sdc $(ROUTE_SCRIPTS) $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
$(STAMPS)/route.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV)

$(OUT)/route.odb: $(STAMPS)/route.stamp
	date +%s > $(OUT)/route.start
	$(call stage_input,grt,5_1_grt,5_1_grt)
	$(ORFS) do-5_2_route > $(OUT)/route.log 2>&1 || { tail -40 $(OUT)/route.log; exit 1; }
	cp $(ORFS_RESULTS)/5_2_route.odb $(OUT)/route.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(OUT)/route.sdc
	{ grep -h 'DRT-9[0-9]*\].*violation\|DRT-0199\|DRT-0198' $(OUT)/route.log | tail -3 | sed 's/^/# /'; \
	  echo "router_violations $$(grep -c '^violation type' $(ORFS_RESULTS)/../../../../reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_route_drc.rpt)"; } \
	  > $(OUT)/route_extra.txt
	$(call stage_report,route,extraction)

endif

.PHONY: route
route: $(OUT)/route.odb

# Final layout: filler cells, final database and DEF, and the GDS with the SRAMs' layouts
$(STAMPS)/final.stamp: $(OUT)/route.odb
$(STAMPS)/final.stamp: STAMP_INPUTS = $(OUT)/route.odb $(OUT)/route.sdc $(ROUTE_SCRIPTS) $(ADDITIONAL_GDS) \
  $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
$(STAMPS)/final.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV)

$(OUT)/final.odb: $(STAMPS)/final.stamp
	date +%s > $(OUT)/final.start
	$(call stage_input,route,5_2_route,5_1_grt)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(OUT)/final.log 2>&1 \
	  || { tail -40 $(OUT)/final.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(OUT)/final.sdc
	python3 $(PROJECT_DIR)/flow/common/gds_rewrite.py $(ORFS_RESULTS)/6_final.gds $(OUT)/final.gds
	cp $(ORFS_RESULTS)/6_final.v $(OUT)/final.v
	env $(LAYOUT_ENV) STAGE=final $(LAYPNR_SCRIPT) -log $(OUT)/final_check.log $(PROJECT_DIR)/flow/common/check_route.tcl \
	  > /dev/null 2>&1 || { tail -20 $(OUT)/final_check.log; exit 1; }
	$(call stage_report,final,extraction)

.PHONY: final
final: $(OUT)/final.odb

# Abstract of the level at ABSTRACT_STAGE: LEF, and a timing view for each corner, each in a
# session of its own so that no corner's delays leak into another's view. The views read the
# project's SDC (SDC_FILE), not the flow's copy, with RFC_NO_PORT_DRIVERS set by abstract.tcl,
# and a routed stage's extracted wires.
ABSTRACT_CORNERS = slow typ fast
ABSTRACT_STAGE ?= final
$(STAMPS)/abstract.stamp: $(OUT)/$(ABSTRACT_STAGE).odb
$(STAMPS)/abstract.stamp: STAMP_INPUTS = $(OUT)/$(ABSTRACT_STAGE).odb $(wildcard $(OUT)/$(ABSTRACT_STAGE).spef) \
  $(SDC_FILE) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(PROJECT_DIR)/flow/common/abstract.tcl
$(STAMPS)/abstract.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(LAYOUT_ENV) $(ABSTRACT_CORNERS) $(ABSTRACT_STAGE)

# Beside each corner's clock latency file go the digests of the database and SPEF that its session
# read (sha256sum's format, in the same folder), which the exit report compares with the build's.
$(OUT)/$(DESIGN_NAME).lef: $(STAMPS)/abstract.stamp
	rm -f $(foreach corner,$(ABSTRACT_CORNERS),$(OUT)/$(DESIGN_NAME)_$(corner)_latency.txt.inputs)
	$(foreach corner,$(ABSTRACT_CORNERS),env $(LAYOUT_ENV) CORNER=$(corner) ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  LIB_FILES="$($(call upper,$(corner))_LIBS)" $(LAYPNR_SCRIPT) -log $(OUT)/abstract_$(corner).log \
	  $(PROJECT_DIR)/flow/common/abstract.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/abstract_$(corner).log; exit 1; }; \
	  (cd $(OUT) && sha256sum $(ABSTRACT_STAGE).odb $$(ls $(ABSTRACT_STAGE).spef 2>/dev/null)) \
	  > $(OUT)/$(DESIGN_NAME)_$(corner)_latency.txt.inputs || exit 1;)
	touch $@

.PHONY: abstract
abstract: $(OUT)/$(DESIGN_NAME).lef

# floorplan and scan targets held against the placed design
.PHONY: check
check: $(OUT)/place.odb
	env $(foreach var,DIE_AREA CORE_AREA MACRO_PLACE_HALO SRAM_CHANNEL SRAM_OFFSET SCAN_CHAINS SCAN_CLOCK_CHAINS SCAN_EXCLUDE \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CHECK_UTILIZATION SCAN_FIRST_PORT CHANNEL,$(var)="$($(var))") \
	  DESIGN_LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" DEF=$(OUT)/place.def \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Picture of a stage of the level (PICTURE_STAGE, the placement by default), in um a pixel:
# cells are drawn only down to about 3.5. The colours are then cut to 32 so that the file
# stays small enough to keep.
PICTURE_RESOLUTION ?= $(if $(filter lane,$(LEVEL)),2,3)
PICTURE_STAGE ?= place
.PHONY: picture
picture: $(OUT)/$(PICTURE_STAGE).odb
	env QT_QPA_PLATFORM=offscreen DEF=$(OUT)/$(PICTURE_STAGE).def IMAGE=$(OUT)/$(PICTURE_STAGE).png \
	  RESOLUTION=$(PICTURE_RESOLUTION) \
	  LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(PROJECT_DIR)/flow/common/picture.tcl > $(OUT)/picture.log 2>&1
	$(CONVERT) $(OUT)/$(PICTURE_STAGE).png -colors 32 PNG8:$(OUT)/$(PICTURE_STAGE).png

# Equivalence of the flow's last netlist (EQ_STAGE: the placed one with scan, or a synthesis) to the RTL. The checker
# refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real build folder with its inputs in in/. Scan is held off: scan_en and the test pins are
# constants, and scan_out, which the RTL ties low, leaves both the reference and a copy of
# the netlist. Hardened blocks stay black boxes.
EQ_DIR = $(shell readlink -f $(OUT))/eqcheck
define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]
mode: replace
golden_x: $(EQ_GOLDEN_X)
coarse_cells: true
clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]
constants: {$(EQ_CONSTANTS)}
$(if $(word 2,$(EQ_CLOCKS)),control_rule: off)
hints: ['in/stages']
budget_wall_s: $(EQ_BUDGET_S)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef
comma = ,
EQ_BUDGET_S ?= 1800
EQ_STAGE ?= place

.PHONY: equivalence
EQ_NETLIST = $(if $(filter synth,$(EQ_STAGE)),$(OUT)/synth/synth.v,$(OUT)/$(EQ_STAGE).v)
equivalence: $(if $(filter synth,$(EQ_STAGE)),$(OUT)/synth/synth.v,$(OUT)/$(EQ_STAGE).odb)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/,\s*\bscan_out\b(?=\s*[,)])//; s/\boutput(\s+\[[^]]*\])?\s+scan_out;/wire$$1 scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	! grep -q 'output.*scan_out' $(EQ_DIR)/in/net.v
	cp -r $(OUT)/synth/stages $(EQ_DIR)/in/stages
	$(file >$(OUT)/eqcheck.yaml,$(EQ_JOB))
	grep -v '^$$' $(OUT)/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "eqcheck $(LEVEL): exit $$status"; exit $$status

# Sign-off's early run: constraints and taps on the placed layout
.PHONY: early
early: $(OUT)/place.odb
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/$(LEVEL).toml -j $(THREADS) --early $(OUT)/place.def \
	  --out $(BUILD_DIR)/ci/early-$(LEVEL)

# Placed database against its constraints, macros, supply and placement, one session a
# mode: func and shift as sign-off reads them, flow with the test pins free as placement did
CHECK_MODES = func shift flow
CHECK_PENDING ?= $(PROJECT_DIR)/signoff/pending
check_sdc = $(PROJECT_DIR)/constraints/$(DESIGN_NICKNAME)_$(if $(filter flow,$(1)),func,$(1)).sdc
.PHONY: check-flow
check-flow: $(OUT)/place.odb
	status=0; $(foreach mode,$(CHECK_MODES),env $(if $(filter flow,$(mode)),RFC_TEST_PINS_FREE=1,-u RFC_TEST_PINS_FREE) \
	  DESIGN_LEVEL=$(LEVEL) MODE=$(mode) FIRST_MODE=$(firstword $(CHECK_MODES)) DB=$(OUT)/place.odb \
	  LIB_FILES="$(SLOW_LIBS)" SDC_FILES=$(call check_sdc,$(mode)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  READ_LOGS=$(OUT)/floorplan.log FLOW_LOGS="$(OUT)/synth/synth.log $(OUT)/place.log" \
	  PLACE_LOG=$(ORFS_LOGS)/3_3_place_gp.log OVERFLOW_LIMIT=0.10 PENDING=$(CHECK_PENDING) \
	  $(LAYPNR_SCRIPT) -log $(OUT)/check_flow_$(mode).log $(PROJECT_DIR)/scripts/check_flow.tcl \
	  > /dev/null 2>&1 || status=1; grep -E '^(ok|FAIL|pending|     )|^check_flow' $(OUT)/check_flow_$(mode).log;) \
	exit $$status

ifeq ($(ECO_STAGE),1)
include $(PROJECT_DIR)/tools/eco.mk
endif

endif

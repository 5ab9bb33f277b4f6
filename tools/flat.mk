# Flat timing and clock arrival of the top with the lanes' routed netlists, included by the project's Makefile

FLAT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD ?= $(FLAT_PROJECT)/build
FLAT_OUT ?= $(FLAT_BUILD)/flat
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 4

# Inputs, the top's from its build folder TOP_BUILD. FLAT_TOP_SPEF=none times the top's nets
# without wires, for a top that is not routed yet.
TOP_BUILD ?= $(FLAT_BUILD)/rfc
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_LANE_NETLIST ?= $(FLAT_BUILD)/lane/final.v
FLAT_LANE_SPEF ?= $(FLAT_BUILD)/lane/final.spef
FLAT_LANES = u_lane0 u_lane1 u_lane2 u_lane3

# Sessions, and FLAT_GATE=0 to report without failing on slack or spread
FLAT_MODES ?= func shift
FLAT_TIMING_CORNERS ?= slow fast
FLAT_SKEW_CORNERS ?= slow typ fast
FLAT_SKEW_MODE ?= func
FLAT_SKEW_LIMIT_NS ?= 0.7
FLAT_GATE ?= 1
FLAT_PENDING ?= $(FLAT_PROJECT)/signoff/pending

# Liberty by corner: standard cells from the platform, the top's and the lane's SRAMs from the kit
FLAT_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_CELL_CORNER_slow = slow_1p08V_125C
FLAT_CELL_CORNER_typ = typ_1p20V_25C
FLAT_CELL_CORNER_fast = fast_1p32V_m40C
FLAT_SRAM_CORNER_slow = slow_1p08V_125C
FLAT_SRAM_CORNER_typ = typ_1p20V_25C
FLAT_SRAM_CORNER_fast = fast_1p32V_m55C
flat_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(FLAT_CELL_CORNER_$(1)).lib \
  $(foreach sram,$(FLAT_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(FLAT_SRAM_CORNER_$(1)).lib)

FLAT_ENV = DESIGN_NAME=rfc_top LANES="$(FLAT_LANES)" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) OUT=$(FLAT_OUT) GATE=$(FLAT_GATE) \
  SKEW_LIMIT_NS=$(FLAT_SKEW_LIMIT_NS) PENDING=$(FLAT_PENDING)

# One laypnr session: $(1) check (timing or skew), $(2) mode, $(3) corner. It prints the end of its log when it
# fails, and the caller goes on with the next session.
define flat_session
env -u RFC_TEST_PINS_FREE -u RFC_NO_PORT_DRIVERS $(FLAT_ENV) MODE=$(2) CORNER=$(3) \
  SDC_FILE=$(FLAT_PROJECT)/constraints/rfc_$(2).sdc LIB_FILES="$(call flat_libs,$(3))" \
  $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(FLAT_OUT)/$(1)_$(2)_$(3).log \
  $(FLAT_PROJECT)/scripts/flat_$(1).tcl > /dev/null 2>&1 || { tail -5 $(FLAT_OUT)/$(1)_$(2)_$(3).log; status=1; }
endef

# Each mode at each corner; the summary holds every figure and the wall time.
FLAT_TIMING_PARTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_OUT)/timing_$(mode)_$(corner).txt))
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_TIMING_PARTS) $(FLAT_OUT)/timing_summary.txt
	@start=$$(date +%s); status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(call flat_session,timing,$(mode),$(corner));)) \
	{ cat $(FLAT_TIMING_PARTS) && echo "run_time_s $$(( $$(date +%s) - start ))"; } > $(FLAT_OUT)/timing_summary.txt \
	  || status=1; \
	cat $(FLAT_OUT)/timing_summary.txt; echo "flat-timing: exit $$status"; exit $$status

# Digests of the netlists and SPEF that a session read, in $(1).inputs beside its output $(1), with
# paths from the output's folder so that sha256sum -c checks them there. The exit report compares
# them with the files in the build.
FLAT_LAYOUT = $(abspath $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF))
define flat_inputs
[ ! -f $(1) ] || (cd $(dir $(1)) && sha256sum $$(realpath -m --relative-to=. $(FLAT_LAYOUT))) > $(1).inputs || status=1
endef

# Clock arrival at every register and SRAM clock pin, a session a corner
FLAT_SKEW_PARTS = $(foreach corner,$(FLAT_SKEW_CORNERS),$(FLAT_OUT)/skew_$(corner).txt)
.PHONY: flat-skew
flat-skew:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_SKEW_PARTS) $(FLAT_SKEW_PARTS:=.inputs) $(FLAT_OUT)/skew_summary.txt
	@start=$$(date +%s); status=0; \
	$(foreach corner,$(FLAT_SKEW_CORNERS),$(call flat_session,skew,$(FLAT_SKEW_MODE),$(corner)); \
	  $(call flat_inputs,$(FLAT_OUT)/skew_$(corner).txt);) \
	{ cat $(FLAT_SKEW_PARTS) && echo "run_time_s $$(( $$(date +%s) - start ))"; } > $(FLAT_OUT)/skew_summary.txt \
	  || status=1; \
	cat $(FLAT_OUT)/skew_summary.txt; echo "flat-skew: exit $$status"; exit $$status

# Parts of the clk spread at each corner: trunk at each lane's pin, each lane's own sinks, and the
# top's sinks by the clock gate above them. A report only: the spread itself is judged above.
FLAT_PARTS = $(foreach corner,$(FLAT_SKEW_CORNERS),$(FLAT_OUT)/parts_$(corner).txt)
.PHONY: flat-clock-parts
flat-clock-parts:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_PARTS)
	@status=0; \
	$(foreach corner,$(FLAT_SKEW_CORNERS),$(call flat_session,parts,$(FLAT_SKEW_MODE),$(corner));) \
	for part in $(FLAT_PARTS); do grep -E '^(# |lane |top none )' $$part || status=1; done; \
	echo "flat-clock-parts: exit $$status"; exit $$status

# Bad inputs, each of which must stop both checks with the script's own message: a SPEF that does not
# exist, a lane SPEF cut off inside a net, and a SPEF of another design given for the top.
FLAT_CASES = $(FLAT_PROJECT)/tests/cases/flat

# $(1) case, $(2) the setting that brings it in, $(3) the message expected
define flat_bad_input
for check in timing skew; do \
  out=$(FLAT_OUT)/bad_$(1); \
  if $(MAKE) --no-print-directory -f $(FLAT_PROJECT)/tools/flat.mk flat-$$check $(2) FLAT_OUT=$$out FLAT_MODES=func \
    FLAT_TIMING_CORNERS=slow FLAT_SKEW_CORNERS=slow FLAT_GATE=0 > $$out.$$check.log 2>&1; then \
    echo "FAIL $(1) $$check: passed"; status=1; \
  elif grep -q 'flat: .*$(3)' $$out/$${check}_func_slow.log; then \
    echo "pass $(1) $$check: $$(grep -h -o 'flat: .*$(3).*' $$out/$${check}_func_slow.log | head -1)"; \
  else \
    echo "FAIL $(1) $$check: stopped without '$(3)'"; status=1; \
  fi; \
done
endef

.PHONY: flat-bad-input
flat-bad-input:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	$(call flat_bad_input,absent,FLAT_TOP_SPEF=$(FLAT_CASES)/absent.spef,TOP_SPEF .*absent.spef is missing); \
	$(call flat_bad_input,truncated,FLAT_LANE_SPEF=$(FLAT_CASES)/truncated.spef,LANE_SPEF .*truncated.spef could not be read); \
	$(call flat_bad_input,foreign,FLAT_TOP_SPEF=$(FLAT_CASES)/foreign.spef,have no parasitics); \
	exit $$status

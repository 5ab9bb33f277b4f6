# Path inventory of the routed layouts at a shorter clk period, included by the project's Makefile or run with make -f

INV_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
INV_BUILD ?= $(INV_PROJECT)/build
INV_OUT ?= $(INV_BUILD)/inventory
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
THREADS ?= 4

# Layouts: the lane's and the top's build folders, the ECO'd top for release 1.2
INV_LANE_BUILD ?= $(INV_BUILD)/lane
INV_TOP_BUILD ?= $(INV_BUILD)/eco/rfc
INV_LANES = u_lane0 u_lane1 u_lane2 u_lane3

# The period replaces every 6.666 in the functional SDCs, the clock and the bounds of one period.
INV_PERIOD ?= 6.060
INV_SLEW_LIMIT_NS ?= 1.0

# Sessions as view:corner. Setup is read at slow, hold at fast.
INV_SESSIONS ?= lane:slow macro:slow flat:slow lane:fast macro:fast flat:fast

INV_CELL_CORNER_slow = slow_1p08V_125C
INV_CELL_CORNER_typ = typ_1p20V_25C
INV_CELL_CORNER_fast = fast_1p32V_m40C
INV_SRAM_CORNER_slow = slow_1p08V_125C
INV_SRAM_CORNER_typ = typ_1p20V_25C
INV_SRAM_CORNER_fast = fast_1p32V_m55C
INV_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
inv_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(INV_CELL_CORNER_$(1)).lib \
  $(foreach sram,$(INV_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(INV_SRAM_CORNER_$(1)).lib)

# Each view's design, netlist, wires, constraints and extra Liberty; $(1) corner
inv_env_lane = DESIGN_NAME=rfc_lane NETLIST=$(INV_LANE_BUILD)/final.v SPEF=$(INV_LANE_BUILD)/final.spef \
  SDC_FILE=$(INV_OUT)/sdc/lane_func.sdc LIB_FILES="$(call inv_libs,$(1))"
inv_env_macro = DESIGN_NAME=rfc_top NETLIST=$(INV_TOP_BUILD)/final.v SPEF=$(INV_TOP_BUILD)/final.spef \
  SDC_FILE=$(INV_OUT)/sdc/rfc_func.sdc LIB_FILES="$(call inv_libs,$(1)) $(INV_LANE_BUILD)/rfc_lane_$(1).lib"
inv_env_flat = DESIGN_NAME=rfc_top NETLIST=$(INV_TOP_BUILD)/final.v SPEF=$(INV_TOP_BUILD)/final.spef \
  SDC_FILE=$(INV_OUT)/sdc/rfc_func.sdc LIB_FILES="$(call inv_libs,$(1))" \
  LANE_NETLIST=$(INV_LANE_BUILD)/final.v LANE_SPEF=$(INV_LANE_BUILD)/final.spef LANES="$(INV_LANES)"

# One laypnr session: $(1) view, $(2) corner. Slow nets are counted at slow only.
define inv_session
env -u RFC_TEST_PINS_FREE -u RFC_NO_PORT_DRIVERS $(call inv_env_$(1),$(2)) VIEW=$(1) CORNER=$(2) OUT=$(INV_OUT) \
  $(if $(filter slow,$(2)),SLEW_LIMIT_NS=$(INV_SLEW_LIMIT_NS)) \
  $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(INV_OUT)/$(1)_$(2).log \
  $(INV_PROJECT)/scripts/path_inventory.tcl > /dev/null 2>&1 || { tail -5 $(INV_OUT)/$(1)_$(2).log; status=1; }
endef

.PHONY: path-inventory
path-inventory:
	@mkdir -p $(INV_OUT)/sdc
	@for level in rfc lane; do \
	  sed 's/6\.666/$(INV_PERIOD)/g' $(INV_PROJECT)/constraints/$${level}_func.sdc > $(INV_OUT)/sdc/$${level}_func.sdc; \
	done
	@start=$$(date +%s); status=0; \
	$(foreach session,$(INV_SESSIONS),$(call inv_session,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))));) \
	echo "sessions $$(( $$(date +%s) - start )) s"; \
	$(PYTHON) $(INV_PROJECT)/scripts/path_groups.py --rtl $(INV_PROJECT)/rtl \
	  $(foreach session,$(filter %:slow,$(INV_SESSIONS)),$(INV_OUT)/$(subst :,_,$(session))_setup.tsv) \
	  $(foreach session,$(filter %:fast,$(INV_SESSIONS)),$(INV_OUT)/$(subst :,_,$(session))_hold.tsv) \
	  > $(INV_OUT)/groups.txt || status=1; \
	echo "path-inventory: exit $$status"; exit $$status

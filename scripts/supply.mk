# Supply check of each routed level at the supply limits' power, from sign-off's drop run

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

SUPPLY_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SUPPLY_CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SUPPLY_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SUPPLY_OUT ?= $(BUILD)/supply

# Lane. The fills' energy is spent in the top's cache SRAMs and fill path, so a lane
# adds no fill power to its own workload's.
SUPPLY_LANE_RUN ?= $(BUILD)/signoff/lane
SUPPLY_LANE_DEF ?= $(BUILD)/lane/final.def
SUPPLY_LANE_FILL_MW ?= 0
SUPPLY_LANE_SOURCES ?= signoff/lane.toml
SUPPLY_LANE_LEFS ?= $(SUPPLY_CELL_LEF) $(SUPPLY_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Top: the workload's power plus 0.5 fills a cycle at 150 MHz and 144 pJ a fill
SUPPLY_RFC_RUN ?= $(BUILD)/signoff/rfc
SUPPLY_RFC_DEF ?= $(BUILD)/rfc/final.def
SUPPLY_RFC_FILL_MW ?= 10.8
SUPPLY_RFC_SOURCES ?= signoff/rfc.toml
SUPPLY_RFC_LEFS ?= $(SUPPLY_CELL_LEF) \
  $(SUPPLY_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SUPPLY_SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(BUILD)/lane/rfc_lane.lef

.PHONY: supply-lane supply-rfc supply-cases

supply-lane:
	$(PYTHON) scripts/supply.py --run $(SUPPLY_LANE_RUN) --def $(SUPPLY_LANE_DEF) \
	  --tech-lef $(SUPPLY_TECH_LEF) $(addprefix --lef ,$(SUPPLY_LANE_LEFS)) \
	  --fill-mw $(SUPPLY_LANE_FILL_MW) --sources $(SUPPLY_LANE_SOURCES) --level lane \
	  --out $(SUPPLY_OUT)/lane

supply-rfc:
	$(PYTHON) scripts/supply.py --run $(SUPPLY_RFC_RUN) --def $(SUPPLY_RFC_DEF) \
	  --tech-lef $(SUPPLY_TECH_LEF) $(addprefix --lef ,$(SUPPLY_RFC_LEFS)) \
	  --fill-mw $(SUPPLY_RFC_FILL_MW) --sources $(SUPPLY_RFC_SOURCES) --level rfc \
	  --out $(SUPPLY_OUT)/rfc

# Small cases with known figures and broken inputs, each with the exit status it must give
supply-cases:
	mkdir -p $(SUPPLY_OUT)
	SUPPLY_CASES_OUT=$(abspath $(SUPPLY_OUT))/cases bash tests/cases/supply/run.sh

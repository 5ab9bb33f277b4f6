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

# Top: the workload's power plus 0.5 fills a cycle at 165 MHz and 144 pJ a fill. The top's
# build folder and the name of its sign-off run are settings; the results go to a folder of
# that name.
TOP_BUILD ?= $(BUILD)/rfc
SIGNOFF_TOP ?= rfc
SUPPLY_RFC_RUN ?= $(BUILD)/signoff/$(SIGNOFF_TOP)
SUPPLY_RFC_DEF ?= $(TOP_BUILD)/final.def
SUPPLY_RFC_FILL_MW ?= 11.9
SUPPLY_RFC_SOURCES ?= signoff/$(SIGNOFF_TOP).toml
SUPPLY_RFC_LEFS ?= $(SUPPLY_CELL_LEF) \
  $(SUPPLY_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SUPPLY_SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(BUILD)/lane/rfc_lane.lef

.PHONY: supply-lane supply-rfc supply-cases rails-lane rails-rfc

# Grid currents with the cells' rails as drawn. Sign-off's drop run lets each cell's supply
# pin bridge the rail under it (scripts/rail_solve.py says how), which crowds the current
# between two straps into the few rail segments that no pin spans. For each rail, the grid
# solver's own netlist is written as sign-off's run loads it (scripts/rail_network.tcl, in
# OpenROAD, the solver that sign-off runs), solved as written, which must give sign-off's
# currents, and solved again with the cells' pin nodes taken out. The density check judges
# the second solve; sign-off's figures are reported beside it.
SUPPLY_OPENROAD ?= openroad
SUPPLY_RAILS_THREADS ?= 4
# $(1) level, $(2) sign-off run, $(3) "MASTER REPORT.json" of a hardened block placed in it
define rails_recipe
	rm -rf $(SUPPLY_OUT)/$(1)/network $(SUPPLY_OUT)/$(1)/rails
	mkdir -p $(SUPPLY_OUT)/$(1)/network $(SUPPLY_OUT)/$(1)/rails
	set -o pipefail; block_power=""; \
	if [ -n "$(3)" ]; then \
	  block_power="$(word 1,$(3)) $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1000)' $(word 2,$(3)))" || exit 2; \
	fi; \
	status=0; \
	for net in VDD VSS; do \
	  ( $(PYTHON) scripts/rail_sources.py $(2)/ir/$$net.tcl $(SUPPLY_OUT)/$(1)/network/$$net.sources && \
	    RAIL_ODB=$(2)/layout/final.odb RAIL_POWER=$(2)/power/instances.tsv RAIL_BLOCK_POWER="$$block_power" \
	    RAIL_SOURCES=$(SUPPLY_OUT)/$(1)/network/$$net.sources RAIL_NET=$$net RAIL_VOLTS=$(SUPPLY_VOLTS) \
	    RAIL_OUT=$(SUPPLY_OUT)/$(1)/network/$$net \
	    $(SUPPLY_OPENROAD) -no_init -no_splash -threads $(SUPPLY_RAILS_THREADS) -exit scripts/rail_network.tcl \
	      > $(SUPPLY_OUT)/$(1)/network/$$net.log 2>&1 && \
	    grep -q '^rail_network: wrote' $(SUPPLY_OUT)/$(1)/network/$$net.log && \
	    $(PYTHON) scripts/rail_solve.py --spice $(SUPPLY_OUT)/$(1)/network/$$net/$$net.sp \
	      --blocks $(SUPPLY_OUT)/$(1)/network/$$net/blocks.txt --net $$net \
	      --compare $(2)/ir/$$net.current.csv --out $(SUPPLY_OUT)/$(1)/rails ) & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(SUPPLY_OUT)/$(1)/network/*.log; exit 2; fi
endef
SUPPLY_VOLTS ?= 1.2

rails-lane:
	$(call rails_recipe,lane,$(SUPPLY_LANE_RUN),)

rails-rfc:
	$(call rails_recipe,$(SIGNOFF_TOP),$(SUPPLY_RFC_RUN),rfc_lane $(SUPPLY_LANE_RUN)/report.json)

supply-lane: rails-lane
	$(PYTHON) scripts/supply.py --run $(SUPPLY_LANE_RUN) --def $(SUPPLY_LANE_DEF) \
	  --tech-lef $(SUPPLY_TECH_LEF) $(addprefix --lef ,$(SUPPLY_LANE_LEFS)) \
	  --fill-mw $(SUPPLY_LANE_FILL_MW) --sources $(SUPPLY_LANE_SOURCES) --level lane \
	  --rails $(SUPPLY_OUT)/lane/rails --out $(SUPPLY_OUT)/lane

supply-rfc: rails-rfc
	$(PYTHON) scripts/supply.py --run $(SUPPLY_RFC_RUN) --def $(SUPPLY_RFC_DEF) \
	  --tech-lef $(SUPPLY_TECH_LEF) $(addprefix --lef ,$(SUPPLY_RFC_LEFS)) \
	  --fill-mw $(SUPPLY_RFC_FILL_MW) --sources $(SUPPLY_RFC_SOURCES) --level $(SIGNOFF_TOP) \
	  --rails $(SUPPLY_OUT)/$(SIGNOFF_TOP)/rails --out $(SUPPLY_OUT)/$(SIGNOFF_TOP)

# Small cases with known figures and broken inputs, each with the exit status it must give
supply-cases:
	mkdir -p $(SUPPLY_OUT)
	SUPPLY_CASES_OUT=$(abspath $(SUPPLY_OUT))/cases bash tests/cases/supply/run.sh
	RAILS_CASES_OUT=$(abspath $(SUPPLY_OUT))/rails_cases bash tests/cases/rails/run.sh

# Functional ECO of the top on release 1.1's routed database, included by tools/tools.mk
# inside a level's build when ECO_STAGE=1. The patched RTL is synthesised by the level's own rule
# (FILE_LIST names the patched copy); the ECO stage then stands in for the route stage, and
# the final stage fills, merges and reports as for any level.

ECO_BASE ?= $(PROJECT_DIR)/build/rfc
ECO_SIBLINGS ?= u_register_file.stop_on_error$$_DFFE_PP0P_=u_register_file.enable$$_DFFE_PP0P_
# slack that the repair keeps in hand on the register port's read crossing, in ns
ECO_CROSSING_TARGET ?= 0.8
ECO_CROSSING_SLEW ?= 0.5
ECO_CROSSING_BUFFER ?= sg13g2_buf_4
ECO_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/eco/,cone.py edits.tcl eco.tcl)
ECO_LEFS = $(filter-out %/sg13g2_stdcell.lef,$(ADDITIONAL_LEFS))
ORFS_OBJECTS = $(OUT)/orfs/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base

$(STAMPS)/eco.stamp: $(OUT)/synth/synth.v
$(STAMPS)/eco.stamp: STAMP_INPUTS = $(OUT)/synth/synth.v $(addprefix $(ECO_BASE)/,synth/synth.v route.odb route.sdc \
  route.def final.v scan_chains.txt) $(ECO_SCRIPTS) $(ROUTE_SCRIPTS) $(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
  $(SLOW_LIBS) $(FAST_LIBS) $(ECO_LEFS)
$(STAMPS)/eco.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV) $(ECO_SIBLINGS) $(ECO_CROSSING_TARGET) $(ECO_CROSSING_SLEW) $(ECO_CROSSING_BUFFER)

# The cones as database edits, then one laypnr session in the flow's own set-up of the routed
# stage (its variables written by the flow's vars target)
$(OUT)/route.odb: $(STAMPS)/eco.stamp
	date +%s > $(OUT)/route.start
	python3 $(PROJECT_DIR)/flow/eco/cone.py $(addprefix --liberty ,$(firstword $(SLOW_LIBS))) \
	  $(addprefix --lef ,$(ECO_LEFS)) --base $(ECO_BASE)/synth/synth.v --patched $(OUT)/synth/synth.v \
	  --layout $(ECO_BASE)/final.v --def $(ECO_BASE)/route.def $(foreach sibling,$(ECO_SIBLINGS),--sibling '$(sibling)') \
	  --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-twin sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	  --chains $(ECO_BASE)/scan_chains.txt --chains-out $(OUT)/scan_chains.txt \
	  --tcl $(OUT)/eco_edits.tcl --record $(OUT)/eco_cone.txt
	rm -rf $(OUT)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(ECO_BASE)/route.odb $(ORFS_RESULTS)/5_2_route.odb
	cp $(ECO_BASE)/route.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	cp $(ECO_BASE)/power_taps.txt $(OUT)/power_taps.txt
	$(ORFS) vars > $(OUT)/eco_vars.log 2>&1 || { tail -20 $(OUT)/eco_vars.log; exit 1; }
	env $(LAYOUT_ENV) ORFS_VARS=$(ORFS_OBJECTS)/vars.tcl ECO_OUT=$(OUT) ECO_EDITS=$(OUT)/eco_edits.tcl \
	  PROJECT_DIR=$(PROJECT_DIR) RFC_SDC_FILE=$(SDC_FILE) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) ECO_CROSSING_TARGET=$(ECO_CROSSING_TARGET) \
	  ECO_CROSSING_SLEW=$(ECO_CROSSING_SLEW) ECO_CROSSING_BUFFER=$(ECO_CROSSING_BUFFER) \
	  $(LAYPNR_SCRIPT) -log $(OUT)/eco.log $(PROJECT_DIR)/flow/eco/eco.tcl > /dev/null 2>&1 \
	  || { tail -40 $(OUT)/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(OUT)/route.sdc
	{ grep -h 'DRT-9[0-9]*\].*violation\|DRT-0199\|DRT-0198' $(OUT)/eco.log | tail -3 | sed 's/^/# /'; \
	  echo "router_violations $$(grep -c '^violation type' $(OUT)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_route_drc.rpt)"; \
	  cat $(OUT)/eco_summary.txt; } > $(OUT)/route_extra.txt
	$(call stage_report,route,extraction)

.PHONY: eco
eco: $(OUT)/route.odb

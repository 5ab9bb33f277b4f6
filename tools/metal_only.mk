# Metal-only ECO of a routed level with laypnr, then the flow's final report and GDS

# From the project's root, with an edit list (format in flow/eco/metal_only.tcl):
#   make -f tools/metal_only.mk metal-only-lane METAL_ONLY_EDITS=tests/cases/metal_only/lane_inverter_pair.txt
# The level's routed build (final.odb, .sdc and .def) is METAL_ONLY_BASE, by default the level's
# own build folder. The results go beside it as metal_only.odb, .def, .v, .sdc, .spef and .gds,
# with metal_only_start.def, the DEF that the ECO started from, for sign-off's [frozen] table.

METAL_ONLY_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(METAL_ONLY_MK))tools.mk

ifndef LEVEL

.PHONY: metal-only-lane metal-only-rfc metal-only-cases-lane metal-only-cases-rfc
metal-only-lane metal-only-rfc:
	$(MAKE) --no-print-directory -f $(METAL_ONLY_MK) LEVEL=$(@:metal-only-%=%) metal-only
metal-only-cases-lane metal-only-cases-rfc:
	$(MAKE) --no-print-directory -f $(METAL_ONLY_MK) LEVEL=$(@:metal-only-cases-%=%) metal-only-cases

else

METAL_ONLY_BASE ?= $(OUT)
METAL_ONLY_EDITS ?=
METAL_ONLY_EDIT_FILE = $(abspath $(METAL_ONLY_EDITS))
# The router's antenna cure may otherwise add repeaters or diodes; bridges keep every cell.
METAL_ONLY_ROUTE_ARGS ?= -bridge_antennas
METAL_ONLY_THREADS ?= 4
METAL_ONLY_RESULTS = $(OUT)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/metal_only

METAL_ONLY_RUN = env $(LAYOUT_ENV) LIB_FILES="$(SLOW_LIBS)" METAL_ONLY_BASE=$(METAL_ONLY_BASE) \
  METAL_ONLY_ROUTE_ARGS="$(METAL_ONLY_ROUTE_ARGS)"

$(STAMPS)/metal_only.stamp: STAMP_INPUTS = $(addprefix $(METAL_ONLY_BASE)/,final.odb final.sdc final.def) \
  $(METAL_ONLY_EDIT_FILE) $(PROJECT_DIR)/flow/eco/metal_only.tcl $(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
  $(FASTROUTE_TCL) $(ROUTE_SCRIPTS) $(SLOW_LIBS) $(FAST_LIBS) $(ADDITIONAL_GDS)
$(STAMPS)/metal_only.stamp: STAMP_TEXT = $(TOOL_VERSIONS) $(ORFS) $(LAYOUT_ENV) $(METAL_ONLY_ROUTE_ARGS)

# The ECO routes on fewer threads than the level's stages, so its own routes may differ in
# detail from a run at the level's count.
$(OUT)/metal_only.odb: override LAYOUT_THREADS := $(METAL_ONLY_THREADS)
$(OUT)/metal_only.odb: $(STAMPS)/metal_only.stamp
	@[ -n "$(METAL_ONLY_EDITS)" ] && [ -f $(METAL_ONLY_EDIT_FILE) ] || { echo "METAL_ONLY_EDITS names no edit list"; exit 1; }
	date +%s > $(OUT)/metal_only.start
	cp $(METAL_ONLY_BASE)/final.def $(OUT)/metal_only_start.def
	$(METAL_ONLY_RUN) METAL_ONLY_EDITS=$(METAL_ONLY_EDIT_FILE) METAL_ONLY_OUT=$(OUT)/metal_only \
	  $(LAYPNR_SCRIPT) -log $(OUT)/metal_only.log $(PROJECT_DIR)/flow/eco/metal_only.tcl > /dev/null 2>&1 \
	  || { rm -f $(OUT)/metal_only.odb; grep 'metal-only' $(OUT)/metal_only.log | tail -5; tail -5 $(OUT)/metal_only.log; exit 1; }
	grep '^metal-only' $(OUT)/metal_only.log
	rm -rf $(METAL_ONLY_RESULTS)
	mkdir -p $(METAL_ONLY_RESULTS)
	cp $(OUT)/metal_only.odb $(METAL_ONLY_RESULTS)/6_1_fill.odb
	cp $(OUT)/metal_only.sdc $(METAL_ONLY_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=metal_only do-6_report do-gds > $(OUT)/metal_only_final.log 2>&1 \
	  || { rm -f $(OUT)/metal_only.odb; tail -40 $(OUT)/metal_only_final.log; exit 1; }
	python3 $(PROJECT_DIR)/flow/common/gds_rewrite.py $(METAL_ONLY_RESULTS)/6_final.gds $(OUT)/metal_only.gds
	env $(LAYOUT_ENV) STAGE=metal_only $(LAYPNR_SCRIPT) -log $(OUT)/metal_only_check.log \
	  $(PROJECT_DIR)/flow/common/check_route.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/metal_only_check.log; exit 1; }
	cat $(OUT)/metal_only_edits.txt >> $(OUT)/metal_only_extra.txt
	$(call stage_report,metal_only,extraction)

.PHONY: metal-only
metal-only: $(OUT)/metal_only.odb

# Edit lists of the level that the ECO must refuse, on the same routed build. Each names on its
# first line the refusal that it must give; one that is accepted, or refused for another
# reason, fails.
METAL_ONLY_CASES = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/metal_only/$(LEVEL)_refused_*.txt))
.PHONY: metal-only-cases
metal-only-cases: override LAYOUT_THREADS := $(METAL_ONLY_THREADS)
metal-only-cases:
	@[ -n "$(METAL_ONLY_CASES)" ] || { echo "no $(LEVEL)_refused_*.txt in tests/cases/metal_only"; exit 1; }
	@status=0; for case in $(METAL_ONLY_CASES); do \
	  name=$$(basename $$case .txt); log=$(OUT)/metal_only_$$name.log; \
	  expected=$$(sed -n '1s/^# refused: //p' $$case); \
	  if $(METAL_ONLY_RUN) METAL_ONLY_EDITS=$$case METAL_ONLY_OUT=$(OUT)/metal_only_$$name \
	    $(LAYPNR_SCRIPT) -log $$log $(PROJECT_DIR)/flow/eco/metal_only.tcl > /dev/null 2>&1; then \
	    echo "FAIL $$name: accepted"; status=1; \
	  elif [ -n "$$expected" ] && grep 'metal-only: refused: ' $$log | grep -qF -- "$$expected"; then \
	    echo "ok   $$name"; \
	  else \
	    echo "FAIL $$name: $$(grep -m1 'metal-only: refused' $$log || tail -1 $$log)"; status=1; \
	  fi; \
	done; exit $$status

endif

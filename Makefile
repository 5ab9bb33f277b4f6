# Reference-frame decompressor and resampler: build, test and sign-off

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
BUILD := build
THREADS ?= 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := tb/cells/sg13g2_slgcp_1.sv

RTL_FILES = $(shell cat rtl/files.f)
TB_FILES = $(shell python3 scripts/design_field.py design.json bench.files)

.PHONY: all lint sim model doc-example ci signoff doc-pins exit-report exit-report-cases clean

all: sim

# Lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -DFUNCTIONAL --top-module rfc_top rtl/lint.vlt \
	  $(KIT_MODELS) $(CELL_MODELS) $(RTL_FILES)

# Testbench in Verilator, one run per plusargs entry of design.json
$(BUILD)/sim/Vrfc_tb: $(RTL_FILES) $(TB_FILES) $(CELL_MODELS)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(THREADS) --top-module rfc_tb --Mdir $(BUILD)/sim/obj \
	  -o ../Vrfc_tb $(KIT_MODELS) $(CELL_MODELS) $(RTL_FILES) $(TB_FILES) >$(BUILD)/sim/build.log 2>&1 \
	  || (tail -30 $(BUILD)/sim/build.log; exit 1)

sim: $(BUILD)/sim/Vrfc_tb
	python3 scripts/run_bench.py $(BUILD)/sim/Vrfc_tb design.json $(BUILD)/sim

# Integration checks, as CI runs them
ci:
	bash scripts/ci.sh

# Whole sign-off from a clean checkout: both levels are built and signed off, lane first, then
# the project's own checks run on the sign-off runs and the documents are generated from them.
# Every check runs, and the target fails if any did.
SIGNOFF_CHECKS = supply-lane supply-rfc flat-timing flat-skew flat-clock-parts sram-offsets trunks-lane trunks-rfc \
  spares-lane spares-rfc equivalence-final-lane equivalence-final-rfc handoff scan-shift-lane scan-shift-rfc \
  four-state-rtl four-state-final sim slow-nets doc-pins exit-report
signoff: prerequisites
	$(MAKE) final-rfc
	mkdir -p $(BUILD)/checks
	status=0; \
	signoff run signoff/lane.toml -j 8 --record || status=1; \
	signoff run signoff/rfc.toml -j 8 --record || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) $$check > $(BUILD)/checks/$$check.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  echo "$$result $$check $$(( $$(date +%s) - start ))s" | tee -a $(BUILD)/checks/summary.txt; \
	done; \
	exit $$status

# The routed netlists against the RTL in the equivalence checker, as the placed ones in CI
.PHONY: equivalence-final-lane equivalence-final-rfc
equivalence-final-lane equivalence-final-rfc:
	$(MAKE) $(@:equivalence-final-%=equivalence-%) EQ_STAGE=final

# Programs and Python packages that sign-off calls, looked for before its long build. The
# install commands are those of .ci/run; the other commands are the machine's own.
PIP_INSTALL = python3 -m pip install --quiet numpy scipy
APT_INSTALL = apt-get update -qq && apt-get install -y -qq make python3 tcl imagemagick
MACHINE_COMMANDS = signoff openroad yosys klayout verilator
.PHONY: prerequisites
prerequisites:
	@status=0; \
	$(MAKE) --no-print-directory tools-present || status=1; \
	for command in python3 convert; do \
	  command -v $$command > /dev/null 2>&1 || { echo "missing $$command; install with: $(APT_INSTALL)"; status=1; }; \
	done; \
	for module in numpy scipy; do \
	  python3 -c "import $$module" > /dev/null 2>&1 || { echo "python3 cannot import $$module; install with: $(PIP_INSTALL)"; status=1; }; \
	done; \
	for command in $(MACHINE_COMMANDS); do \
	  command -v $$command > /dev/null 2>&1 || { echo "missing $$command, which is installed with the machine (no package provides it)"; status=1; }; \
	done; \
	exit $$status

# Generated documents: the pin tables from the routed top, the exit criteria from the runs
COMMIT ?= $(shell git rev-parse --short HEAD)
doc-pins:
	python3 scripts/pin_table.py --def $(BUILD)/rfc/final.def --commit $(COMMIT) \
	  --pins doc/pins_rfc.rst --supply doc/pins_rfc_supply.rst --routing doc/pins_rfc_layers.rst
exit-report:
	python3 scripts/exit_report.py --build $(BUILD) --commit $(COMMIT) --out doc/signoff.rst
exit-report-cases:
	bash tests/cases/exit_report/run.sh

# Generated documentation
doc-example:
	python3 model/block_example.py doc/block_example.rst

include tools/tools.mk
include tools/sim.mk
include tools/flat.mk
include tools/offsets.mk
include tools/handoff.mk
include scripts/supply.mk
include scripts/spares.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/sim

# Release 1.2: release 1.1's frozen sources with eco/stop_on_error.patch applied in a copy under the build folder

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/stop_on_error.patch
ECO_INPUTS := $(ECO_PATCH) eco/design_paths.py design.json $(shell find rtl tb -type f)
ECO_BENCH_FILES = $(shell python3 scripts/design_field.py $(ECO)/design.json bench.files)
ECO_BAD_RUN := +test=axi_errors +seed=4 +period_ns=6.666

.PHONY: eco-src eco-sim eco-lint eco-sim-unpatched

# Copy and patch; a hunk that does not apply exactly stops here
$(ECO)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH))
	python3 eco/design_paths.py --copy $(ECO_SRC) --prefix $(ECO_SRC) --design $@

eco-src: $(ECO)/design.json

# Lint of the patched RTL
eco-lint: $(ECO)/design.json
	verilator --lint-only -Wall -Wno-DECLFILENAME -DFUNCTIONAL --top-module rfc_top $(ECO_SRC)/rtl/lint.vlt \
	  $(KIT_MODELS) $(ECO_SRC)/$(CELL_MODELS) $$(cat $(ECO_SRC)/rtl/files.f)

# Patched testbench on the patched RTL, every run of the patched design
$(ECO)/sim/Vrfc_tb: $(ECO)/design.json
	mkdir -p $(ECO)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(THREADS) --top-module rfc_tb --Mdir $(ECO)/sim/obj \
	  -o ../Vrfc_tb $(KIT_MODELS) $(ECO_SRC)/$(CELL_MODELS) $$(cat $(ECO_SRC)/rtl/files.f) $(ECO_BENCH_FILES) \
	  >$(ECO)/sim/build.log 2>&1 || (tail -30 $(ECO)/sim/build.log; exit 1)

eco-sim: $(ECO)/sim/Vrfc_tb
	python3 scripts/run_bench.py $(ECO)/sim/Vrfc_tb $(ECO)/design.json $(ECO)/sim

# Bad input: the patched testbench on release 1.1's RTL must fail the axi_errors run on its intake check
$(ECO)/unpatched/Vrfc_tb: $(ECO)/design.json $(RTL_FILES)
	mkdir -p $(ECO)/unpatched
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(THREADS) --top-module rfc_tb --Mdir $(ECO)/unpatched/obj \
	  -o ../Vrfc_tb $(KIT_MODELS) $(CELL_MODELS) $(RTL_FILES) $(ECO_BENCH_FILES) \
	  >$(ECO)/unpatched/build.log 2>&1 || (tail -30 $(ECO)/unpatched/build.log; exit 1)

eco-sim-unpatched: $(ECO)/unpatched/Vrfc_tb
	$(ECO)/unpatched/Vrfc_tb $(ECO_BAD_RUN) >$(ECO)/unpatched/axi_errors.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(ECO)/unpatched/axi_errors.log; then \
	  echo "eco-sim-unpatched: the patched bench passes on the unpatched RTL"; exit 1; fi
	@if ! grep -q '^BENCH FAIL' $(ECO)/unpatched/axi_errors.log; then \
	  echo "eco-sim-unpatched: no verdict in $(ECO)/unpatched/axi_errors.log"; exit 1; fi
	@grep -m1 'CHECK FAILED.*stop_on_error: intake still open' $(ECO)/unpatched/axi_errors.log \
	  || { echo "eco-sim-unpatched: the run failed, but not on the stop_on_error intake check"; exit 1; }
	@echo "eco-sim-unpatched: the patched bench fails on the unpatched RTL, as it should"

# Simulator runs of the project's own checks, included by the project's Makefile

SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_PROJECT)/build
SIM_THREADS ?= 4
POPPY ?= poppy
export PDK_ROOT ?= /opt/pdk

# The top's build folder, the design file with the bench's sources, and the RTL file list are
# settings, so that the ECO'd top and its patched sources run the same checks.
TOP_BUILD ?= $(SIM_BUILD)/rfc
DESIGN_FILE ?= $(SIM_PROJECT)/design.json
RTL_LIST ?= $(SIM_PROJECT)/rtl/files.f

# Netlists run from X with the kit's cell models, without their specify blocks, whose
# delays are all zero.
POPPY_SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
POPPY_NETLIST = $(POPPY_SIM) -nospecify

# scan shift of each level's netlist at SCAN_STAGE, the final one by default, the lane's
# linked in at the top
SCAN_STAGE ?= final
SCAN_OUT ?= $(SIM_BUILD)/scan
SCAN_SHIFT = python3 $(SIM_PROJECT)/scripts/scan_shift.py --build $(SIM_BUILD) --top-build $(TOP_BUILD) --stage $(SCAN_STAGE)
.PHONY: scan-shift-lane scan-shift-rfc scan-shift-damaged
scan-shift-lane:
	$(SCAN_SHIFT) --level lane --out $(SCAN_OUT)/lane -- $(POPPY_NETLIST) --top scan_shift_tb

scan-shift-rfc:
	$(SCAN_SHIFT) --level rfc --out $(SCAN_OUT)/rfc -- $(POPPY_NETLIST) --top scan_shift_tb

# Copies with two adjacent flops swapped (a chain one short) and with a chain cut must fail, and so
# must a bench whose first shift edge comes 30 ns after the change into shift mode.
scan-shift-damaged:
	$(SCAN_SHIFT) --level lane --swap 1:500:501 --out $(SCAN_OUT)/lane_swapped -- $(POPPY_NETLIST) --top scan_shift_tb
	$(SCAN_SHIFT) --level rfc --cut 3:60 --out $(SCAN_OUT)/rfc_cut -- $(POPPY_NETLIST) --top scan_shift_tb
	$(SCAN_SHIFT) --level lane --test-pin-lead 30 --out $(SCAN_OUT)/lane_early -- $(POPPY_NETLIST) --top scan_shift_tb

# The testbench in four states, where its check that no control output is X after
# reset bites: on the RTL, on the top's synthesized netlist with the lanes' RTL, and on
# the placed and the final netlists of both levels (scan held off by the bench).
FOUR_STATE_RUNS = --run '+test=workload' --run '+test=core_reset +seed=6' --run '+test=cfg_reset +seed=7'
FOUR_STATE_OUT ?= $(SIM_BUILD)/four_state
FOUR_STATE = python3 $(SIM_PROJECT)/scripts/four_state.py --design $(DESIGN_FILE) --files $(RTL_LIST) $(FOUR_STATE_RUNS)

.PHONY: four-state-rtl four-state-netlist four-state-placed four-state-final
four-state-rtl:
	$(FOUR_STATE) --out $(FOUR_STATE_OUT)/rtl -- $(POPPY_SIM) --top rfc_tb

four-state-netlist:
	$(FOUR_STATE) --out $(FOUR_STATE_OUT)/netlist --netlist $(TOP_BUILD)/synth/synth.v -- $(POPPY_NETLIST) --top rfc_tb

four-state-placed:
	$(FOUR_STATE) --out $(FOUR_STATE_OUT)/placed --netlist $(SIM_BUILD)/lane/place.v --netlist $(TOP_BUILD)/place.v \
	  -- $(POPPY_NETLIST) --top rfc_tb

four-state-final:
	$(FOUR_STATE) --out $(FOUR_STATE_OUT)/final --netlist $(SIM_BUILD)/lane/final.v --netlist $(TOP_BUILD)/final.v \
	  -- $(POPPY_NETLIST) --top rfc_tb

# Core resets against the register port's front end, each front-end flop free to take the value
# from before or after the reset at the edge that the reset meets (tests/reset_split). The copy
# in tests/cases/reset_split_before, whose front end takes the cleared synchronisers' outputs in
# its state machine, must fail it.
RESET_SPLIT_OUT ?= $(SIM_BUILD)/reset_split
RESET_SPLIT_SEEDS ?= 1 2 3 4 5 6
.PHONY: reset-split reset-split-before
reset-split:
	mkdir -p $(RESET_SPLIT_OUT)
	cd $(SIM_PROJECT) && for seed in $(RESET_SPLIT_SEEDS); do \
	  $(POPPY_SIM) -f tests/reset_split/files.f +incdir+tests/reset_split --top rfc_port_split_tb \
	    --seed $$seed > $(RESET_SPLIT_OUT)/seed_$$seed.log 2>&1 || { tail -5 $(RESET_SPLIT_OUT)/seed_$$seed.log; exit 1; }; \
	  grep -q '^SPLIT PASS' $(RESET_SPLIT_OUT)/seed_$$seed.log || exit 1; \
	  grep '^SPLIT' $(RESET_SPLIT_OUT)/seed_$$seed.log; \
	done

reset-split-before:
	mkdir -p $(RESET_SPLIT_OUT)
	cd $(SIM_PROJECT) && for seed in $(RESET_SPLIT_SEEDS); do \
	  if $(POPPY_SIM) -f tests/cases/reset_split_before/files.f +incdir+tests/cases/reset_split_before \
	    --top rfc_port_split_tb --seed $$seed > $(RESET_SPLIT_OUT)/before_$$seed.log 2>&1; then \
	    echo "seed $$seed: the copy from before the fix passed"; exit 1; fi; \
	  grep -q '^SPLIT FAIL' $(RESET_SPLIT_OUT)/before_$$seed.log || { tail -5 $(RESET_SPLIT_OUT)/before_$$seed.log; exit 1; }; \
	  grep -E '^SPLIT|hangs|served' $(RESET_SPLIT_OUT)/before_$$seed.log | head -2; \
	done

# The edge testbenches of the lane's and the front's arithmetic (tests/edges), and copies of
# the RTL with one width narrowed, each of which must fail them
.PHONY: edge-ranges edge-ranges-damaged
edge-ranges:
	sh $(SIM_PROJECT)/tests/edges/run.sh $(POPPY_SIM)

edge-ranges-damaged:
	sh $(SIM_PROJECT)/tests/edges/run.sh --damaged $(POPPY_SIM)

# Simulator runs of the project's own checks, included by the project's Makefile

SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_PROJECT)/build
SIM_THREADS ?= 4
POPPY ?= poppy
export PDK_ROOT ?= /opt/pdk

# Netlists run from X with the kit's cell models, without their specify blocks, whose
# delays are all zero.
POPPY_SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
POPPY_NETLIST = $(POPPY_SIM) -nospecify

# scan shift of each level's netlist at SCAN_STAGE, the final one by default, the lane's
# linked in at the top
SCAN_STAGE ?= final
.PHONY: scan-shift-lane scan-shift-rfc scan-shift-damaged
scan-shift-lane:
	python3 $(SIM_PROJECT)/scripts/scan_shift.py --level lane --build $(SIM_BUILD) --stage $(SCAN_STAGE) \
	  --out $(SIM_BUILD)/scan/lane -- $(POPPY_NETLIST) --top scan_shift_tb

scan-shift-rfc:
	python3 $(SIM_PROJECT)/scripts/scan_shift.py --level rfc --build $(SIM_BUILD) --stage $(SCAN_STAGE) \
	  --out $(SIM_BUILD)/scan/rfc -- $(POPPY_NETLIST) --top scan_shift_tb

# Copies with two adjacent flops swapped (a chain one short) and with a chain cut must fail, and so
# must a bench whose first shift edge comes 30 ns after the change into shift mode.
scan-shift-damaged:
	python3 $(SIM_PROJECT)/scripts/scan_shift.py --level lane --build $(SIM_BUILD) --stage $(SCAN_STAGE) --swap 1:500:501 \
	  --out $(SIM_BUILD)/scan/lane_swapped -- $(POPPY_NETLIST) --top scan_shift_tb
	python3 $(SIM_PROJECT)/scripts/scan_shift.py --level rfc --build $(SIM_BUILD) --stage $(SCAN_STAGE) --cut 3:60 \
	  --out $(SIM_BUILD)/scan/rfc_cut -- $(POPPY_NETLIST) --top scan_shift_tb
	python3 $(SIM_PROJECT)/scripts/scan_shift.py --level lane --build $(SIM_BUILD) --stage $(SCAN_STAGE) --test-pin-lead 30 \
	  --out $(SIM_BUILD)/scan/lane_early -- $(POPPY_NETLIST) --top scan_shift_tb

# The testbench in four states, where its check that no control output is X after
# reset bites: on the RTL, on the top's synthesized netlist with the lanes' RTL, and on
# the placed and the final netlists of both levels (scan held off by the bench).
FOUR_STATE_RUNS = --run '+test=workload' --run '+test=core_reset +seed=6' --run '+test=cfg_reset +seed=7'

.PHONY: four-state-rtl four-state-netlist four-state-placed four-state-final
four-state-rtl:
	python3 $(SIM_PROJECT)/scripts/four_state.py --out $(SIM_BUILD)/four_state/rtl $(FOUR_STATE_RUNS) \
	  -- $(POPPY_SIM) --top rfc_tb

four-state-netlist:
	python3 $(SIM_PROJECT)/scripts/four_state.py --out $(SIM_BUILD)/four_state/netlist \
	  --netlist $(SIM_BUILD)/rfc/synth/synth.v $(FOUR_STATE_RUNS) -- $(POPPY_NETLIST) --top rfc_tb

four-state-placed:
	python3 $(SIM_PROJECT)/scripts/four_state.py --out $(SIM_BUILD)/four_state/placed \
	  --netlist $(SIM_BUILD)/lane/place.v --netlist $(SIM_BUILD)/rfc/place.v $(FOUR_STATE_RUNS) \
	  -- $(POPPY_NETLIST) --top rfc_tb

four-state-final:
	python3 $(SIM_PROJECT)/scripts/four_state.py --out $(SIM_BUILD)/four_state/final \
	  --netlist $(SIM_BUILD)/lane/final.v --netlist $(SIM_BUILD)/rfc/final.v $(FOUR_STATE_RUNS) \
	  -- $(POPPY_NETLIST) --top rfc_tb

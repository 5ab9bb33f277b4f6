# Lane partition rfc_lane, hardened once and placed four times at the top
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rfc_lane
export DESIGN_NICKNAME = lane

# One SDC with scan_en left free, so that placement and repair also see the shift paths
export SDC_FILE ?= $(PROJECT_DIR)/constraints/lane_func.sdc
export RFC_TEST_PINS_FREE = 1

# line-buffer SRAMs
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Outline. The core stops one row and ten sites short of the die, so that edge pins
# keep a clear track in front of them.
export LANE_WIDTH ?= 976.32
export LANE_HEIGHT ?= 1070
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export LANE_WEST_MARGIN ?= 4.8
export CORE_AREA = $(LANE_WEST_MARGIN) 3.78 $(shell echo '$(LANE_WIDTH) - 4.8' | bc) $(shell echo '$(LANE_HEIGHT) - 3.78' | bc)

# floorplan scripts
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/lane/fastroute.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lane/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/common/capture_flops.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/lane/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/lane/supply_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lane/post_global_place.tcl

# spare cells: every register within SPARE_REACH um of a cluster's centre, and a cluster more
# for each SPARE_UNIT_REGISTERS registers of the units where fixes are likeliest
export SPARE_REACH = 128
export SPARE_UNITS = u_unpacker u_command_queue u_resampler.u_walker
export SPARE_UNIT_REGISTERS = 400
export SPARE_CORNER_KEEPOUT = 40
export SPARE_MOVE_LIMIT = 15
# spare flops as sinks of the lane's tree
export SPARE_FLOP_CLOCK = tree

# macros: keep-out around each, the pin channel inside an SRAM pair, and the pairs' distance
# from the core's west edge (centre: the same room on both sides)
export MACRO_PLACE_HALO = 5 5
export SRAM_CHANNEL ?= 40
export SRAM_OFFSET ?= centre

# edge pins: pitch of the feedthrough pins on Metal3, in tracks
export EDGE_PIN_TRACKS = 3

# supply straps on TopMetal1, derived in the floorplan description
export STRAP_WIDTH = 4.0
export STRAP_PITCH = 50.0
export SRAM_STRAP_WIDTH = 2.0
export SRAM_STRAP_PITCH = 20.0

# scan
export SCAN_CHAINS = 3
export SCAN_CLOCK_CHAINS = clk 3
export SCAN_EXCLUDE = *reset_sync* *reset_pipeline* *first_stage*

# clock tree: leaves of at most 8 sinks, IHP's fanout limit. The flow's own repair after the
# tree is skipped; post_cts.tcl reads the SDC again on the built tree and repairs then.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lane/pre_cts.tcl
# SRAMs clocked ahead of the registers, for their read paths (doc/floorplan.rst)
export CLOCK_FINISH_TCL = $(PROJECT_DIR)/flow/common/sram_clock.tcl
export SRAM_CLOCK_OFFSET = 0.30
export SRAM_CLOCK_SPREAD = 0.50
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export RFC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 150 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl
# The global route leaves one track of overflow beside an SRAM corner, an open item
# (flow-lane-grt-overflow in signoff/pending) that the detailed route clears. The overflow
# gate lets it through at this level only; the top's must be 0.
ALLOW_OVERFLOW ?= 1
# repair on the extracted wires at sign-off's corners, then the changed nets routed again. The SRAMs'
# clock now comes at a register leaf's depth, which left their address hold at 26 ps in the flow's view.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_route.tcl
# hold margin of the repair on the routed lane
export POST_ROUTE_HOLD_MARGIN = 0.05
export DETAILED_ROUTE_ARGS = -verbose 1 -droute_time_limit 2400

# final layout: filler cells without decaps, and the SRAMs' layouts for the GDS
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# Placement regions for the unpacker and the row reconstruction by the inner edge. They are
# off by default: they held timing, but the global route overflowed 2631 tracks with them
# against 699 without. REGION_KEEPOUT repeats the macros' keep-out, which the flow drops
# after the floorplan.
export LANE_REGIONS ?= 0
ifeq ($(LANE_REGIONS),1)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/lane/regions.tcl
export REGION_KEEPOUT = 5
export REGION_DENSITY = 0.65
endif

# Placement; the floorplan check holds utilisation to the first value, within the second.
# With the pin channels closed to the placer the logic fills about 68 % of the rows left, so
# the target density stands above that: the placer can then spread the crowded spots.
export CHECK_UTILIZATION = 63 3
export PLACE_DENSITY ?= 0.75
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# equivalence of the placed netlist, scan held off
export EQ_CLOCKS = clk
export EQ_CONSTANTS = scan_en: 0
export EQ_GOLDEN_X = free

# Top level rfc_top: the top centre's own logic and SRAMs, with the four lanes as hard macros
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rfc_top
export DESIGN_NICKNAME = rfc

# One SDC with scan_en and test_mode left free, so that placement and repair also see the shift paths
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rfc_func.sdc
export RFC_TEST_PINS_FREE = 1

# lanes, hardened: black boxes in synthesis, their abstract in layout
export SYNTH_BLACKBOXES = rfc_lane
export LANE_ABSTRACT_DIR ?= $(or $(BUILD_DIR),$(PROJECT_DIR)/build)/lane

# cache and tag SRAMs
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(LANE_ABSTRACT_DIR)/rfc_lane.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(LANE_ABSTRACT_DIR)/rfc_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(LANE_ABSTRACT_DIR)/rfc_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(LANE_ABSTRACT_DIR)/rfc_lane_typ.lib
# the lanes' views, which synthesis leaves out since it keeps the lanes as black boxes
export SYNTH_BLACKBOX_LIBS = $(LANE_ABSTRACT_DIR)/rfc_lane_slow.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Outline: west to east lane 0, lane 1, the top centre, lane 2, lane 3, with channels between
# them, under a north corridor and over a south corridor. The lanes' size is the abstract's.
export CHANNEL = 30
export NORTH_CORRIDOR = 49
export SOUTH_CORRIDOR = 26
export CENTRE_WIDTH ?= 2015.84
# Lanes 0 and 3 stand this far in from the die's ends, so that the top can wire the ties of
# their outer inputs, whose pins face the ends.
export END_MARGIN = 10.08
LANE_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(LANE_ABSTRACT_DIR)/rfc_lane.lef 2>/dev/null)
export LANE_WIDTH = $(or $(word 1,$(LANE_SIZE)),976.32)
export LANE_HEIGHT = $(or $(word 2,$(LANE_SIZE)),1070)
# The die is a whole number of sites wide and of rows high, so that the core fills it.
TOP_WIDTH = $(shell awk 'BEGIN {w = 4 * $(LANE_WIDTH) + $(CENTRE_WIDTH) + 4 * $(CHANNEL) + 2 * $(END_MARGIN); n = int(w / 0.48); if (n * 0.48 < w) n++; printf "%.2f", n * 0.48}')
TOP_HEIGHT = $(shell awk 'BEGIN {h = $(SOUTH_CORRIDOR) + $(LANE_HEIGHT) + $(NORTH_CORRIDOR); n = int(h / 3.78); if (n * 3.78 < h) n++; printf "%.2f", n * 3.78}')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)

# floorplan scripts
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/rfc/fastroute.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/rfc/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/rfc/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/common/capture_flops.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/rfc/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/rfc/spines.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rfc/post_global_place.tcl

# Density (%) beside the tag SRAM's ends (flow/rfc/macros.tcl). At 40 the placer split the
# footprint mapper's row logic round the west band (-0.556 ns before the tree).
export TAG_BAND_DENSITY = 50

# spare cells, as in the lane
export SPARE_REACH = 128
export SPARE_UNITS = u_register_file u_request_side.u_request_queue u_request_side.u_footprint_mapper \
  u_request_side.u_block_sequencer u_block_cache.u_tag_pipeline u_block_cache.u_read_master
export SPARE_UNIT_REGISTERS = 400
export SPARE_CORNER_KEEPOUT = 40
export SPARE_MOVE_LIMIT = 15
# spare flops with their clocks tied low (doc/floorplan.rst, Spare cells)
export SPARE_FLOP_CLOCK = tied
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/rfc/regions.tcl
# Capacitance that one shared tie cell of the outer lanes drives, in the lane view (flow/rfc/ties.tcl)
export TIE_RUN_CAP_PF = 1.0
export REGION_WIDTH = 60
export REGION_KEEPOUT = 5
export REGION_DENSITY = 0.5

# macros: keep-out around each, the pin channel inside an SRAM pair
export MACRO_PLACE_HALO = 5 5
export SRAM_CHANNEL = 40

# supply, derived in the floorplan description
export STRAP_WIDTH = 3.2
export STRAP_PITCH = 25.0
export SRAM_STRAP_WIDTH = 2.0
export SRAM_STRAP_PITCH = 20.0
export SPINE_WIDTH_NORTH = 12.0
export SPINE_WIDTH_SOUTH = 10.0
export TAPS = 6

# scan: the top's own chains are scan_in[0] to scan_in[3]; the lanes take the rest
export SCAN_CHAINS = 4
# chains 0 to 2 on clk, chain 3 on cfg_clk, as the constraints time them
export SCAN_CLOCK_CHAINS = clk 3 cfg_clk 1
export SCAN_FIRST_PORT = 0
export SCAN_EXCLUDE = *reset_sync* *reset_pipeline* g_lane_reset* *first_stage*

# routing: the top also routes signals on TopMetal1, and leaves TopMetal2 to the chip
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement; the floorplan check holds utilisation to the first value, within the second
export CHECK_UTILIZATION = 62 3
export PLACE_DENSITY ?= 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: the clk trunk of pre_cts.tcl, then trees under its centre buffer and cfg_clk
# with leaves of at most 8 sinks, IHP's fanout limit. post_cts.tcl reads the SDC again on
# the built tree and repairs then.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -apply_ndr none -max_skew 0.1
export SKIP_CTS_REPAIR_TIMING = 1
# the tree evened out again on its global routes (flow/common/post_cts.tcl)
export CLOCK_EVEN_ON_ROUTES = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/rfc/pre_cts.tcl
# Wide clock gates copied by placement before the tree (1), or left whole (0). Whole gates
# keep the routed netlist's clock gates one to one with the RTL's, which the equivalence
# checker needs to decide the routed top, and the block's spread stayed within 0.7 ns.
export CLOCK_GATE_SPLIT ?= 0
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
# SRAMs clocked ahead of the registers, for their read paths (doc/floorplan.rst)
export CLOCK_FINISH_TCL = $(PROJECT_DIR)/flow/common/sram_clock.tcl
export SRAM_CLOCK_OFFSET = 0.30
# 0.65 ns leaves 0.05 ns of the block's 0.7 ns clock spread for routing; at 0.55 the latest
# register behind the dispatcher's record gates held the data SRAMs to 0.0 to 0.2 ns ahead of
# their capture flops, and one read path missed by 0.061 ns; at 0.62 the tree stage left one
# SRAM 0.118 ns short of its target
export SRAM_CLOCK_SPREAD = 0.65
# an SRAM this far off its target on the global routes is chosen again there
export SRAM_CLOCK_RECHOOSE = 0.03
# the offset counts from each SRAM's earliest capture flop (flow/common/sram_clock.tcl)
export SRAM_CLOCK_REFERENCE = earliest
export CLOCK_MATCH_TCL = $(PROJECT_DIR)/flow/rfc/post_cts.tcl
export RFC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export HARD_BLOCKS = rfc_lane

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 150 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl
# The global route leaves one track of overflow after repair at the tag SRAM's north-west
# corner, an open item (flow-rfc-grt-overflow in signoff/pending) that the detailed route
# clears; the overflow gate lets it through.
ALLOW_OVERFLOW ?= 1
export DETAILED_ROUTE_ARGS = -verbose 1 -droute_time_limit 2400
# repair on the extracted wires at sign-off's corners, then the changed nets routed again
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_route.tcl
# Hold margin of the repair on the routed top. Sign-off read 23 ps less than the flow on a data
# SRAM's address (run 139), whose hold time is 0.31 ns, so the top repairs to 0.08 ns.
export POST_ROUTE_HOLD_MARGIN = 0.08

# final layout: filler cells without decaps, and the SRAMs' and the lane's layouts
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(LANE_ABSTRACT_DIR)/final.gds

# equivalence of the placed netlist, scan and test held off, lanes as black boxes
export EQ_CLOCKS = clk cfg_clk
export EQ_CONSTANTS = scan_en: 0, test_mode: 0
export EQ_GOLDEN_X = free

export DESIGN_NAME = mti
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

include $(PROJECT_DIR)/tools/pnr.mk

export NUM_CORES = 4
export OR_SEED = 7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/mti.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mti_func.sdc

# scan_en and test_mode stay free, so that shift paths get hold repair
export SCAN_INPUTS_FREE = 1

# libraries and macros
export MACRO_CELLS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/gds/$(cell).gds)

export CORNERS = slow fast
# the macros' views are the corrected copies that the Makefile writes
export MACRO_LIB_DIR = $(PROJECT_DIR)/build/lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(MACRO_CELLS),$(MACRO_LIB_DIR)/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(MACRO_CELLS),$(MACRO_LIB_DIR)/$(cell)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT_RATIO = 1.5
export FLOORPLAN_MARGIN = 10
export KEEPOUT_SIZE = 180
# outline frozen with the RTL: 2330.40 x 1553.58 um, sized by die_size.tcl
# for 53% on the frozen netlist; the script still reports the utilization
export FROZEN_CORE_ROWS = 405
export FROZEN_CORE_SITES = 4813
export KEEPOUT_CENTER = 0.40 0.55
# every port at its planned place (specification, "Pin plan")
export PIN_PLAN = $(FLOW_DIR)/pins.csv
export MACRO_HALO = 10
# the stock macro step, which runs on placed macros too, takes the same halo
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
# at 0.55 the datapath packed so tight that global routing overflowed on Metal2
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_DOMAINS = pclk 1 clk_core 7

# clock trees, both built in flow/clock_plan.tcl (specification, "Clock
# distribution"): pclk by the tree builder, clk_core by flow/clock_tree.tcl;
# the stock step then keeps them
export CTS_ARGS = -keep_tree
export CTS_CLUSTER_SIZE = 8
export PCLK_CLUSTER_DIAMETER = 80
export CLOCK_REPEATER_UM = 550
export CLOCK_ROOT_CELL = sg13g2_inv_8
export CLOCK_TRUNK_CELL = sg13g2_inv_16
export CLOCK_FREE_HEAD = sg13g2_buf_1
export CLOCK_HEAD_DRIVER = sg13g2_inv_4
export CLOCK_LEVEL_CELLS = sg13g2_inv_16 sg13g2_inv_16 sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_8
export CLOCK_TAP_CELL = sg13g2_inv_16
# leaf cells and taps sized to their load
export CLOCK_LEAF_SIZES = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CLOCK_LEAF_EFFORT = 4
# the latest taps, which set the trims' aim, with faster leaf cells
export CLOCK_FAST_LEAD = 0.015
export CLOCK_FAST_EFFORTS = 3
export CLOCK_FAST_ROUNDS = 6
export CLOCK_WIRE_PF_PER_UM = 0.000145
export CLOCK_TAP_FANOUT = 4
export CLOCK_LEAF_FANOUT = 8
export CLOCK_MACRO_DEPTH = 4
export CLOCK_MACRO_CELL = sg13g2_buf_16
export CLOCK_MACRO_INVERTER = sg13g2_inv_16
export CLOCK_MACRO_OFFSET = 0.3
# bank gates, which synthesis infers from the registers' enables, on taps of
# their own below the third level, each with a buffer for its bank that is
# trimmed like a tap
export CLOCK_GATE_DEPTH = 3
export CLOCK_GATE_INVERTER = sg13g2_inv_8
export CLOCK_GATE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_GATE_FANOUT = 8
export CLOCK_BANK_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CLOCK_BANK_REACH_UM = 30
# trims: loads on the tap's output net
export CLOCK_TRIM_PROBE = sg13g2_inv_4
export CLOCK_LIGHT_TRIM_PROBE = sg13g2_inv_1
export CLOCK_BANK_TRIM_SHARE = 0.6
export CLOCK_LOAD_CELLS = sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1
export CLOCK_TRIM_NS = 0.01
export CLOCK_TRIM_ROUNDS = 6
# the routed block's balance: taps off the mean by more than CLOCK_BALANCE_TRIM_NS
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_balance.tcl
export CLOCK_BALANCE_TRIM_NS = 0.01
export CLOCK_BALANCE_SHARE = 0.8
export CLOCK_BALANCE_ROUNDS = 3
export CLOCK_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_plan.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export FUNC_SDC_FILE = $(SDC_FILE)
# hold into the SRAMs' data and address pins needs the wider margin
export HOLD_SLACK_MARGIN = 0.1
export POWER_SETUP_MARGIN = 0.1
# hold repair on the routed block, after the clock balance, with the
# parasitics of the sign-off corners' rules
export ECO_HOLD_MARGIN = 0.05
export ECO_RULES_SLOW = $(PROJECT_DIR)/build/views/rcx_max.rules
export ECO_RULES_FAST = $(PROJECT_DIR)/build/views/rcx_min.rules

# decap, in pF: each cell's capacitance at the typical corner
export DECAP_TARGET_PF = 1000
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the same for the router's settings, which the clock step reads too
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_LAYERS = Metal4-$(MAX_ROUTING_LAYER)

# decap is placed with the clock tree, so fill takes only what is left
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# chip supply grid assumed for the drop analysis: TopMetal2 straps east to
# west, one of each net per pitch, VSS half a pitch above VDD
export CHIP_STRAP_PITCH = 200
export CHIP_STRAP_OFFSET = 50

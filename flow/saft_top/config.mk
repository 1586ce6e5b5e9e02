PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_SCRIPTS := $(PROJECT_DIR)/flow/saft_top

export DESIGN_NAME = saft_top
export DESIGN_NICKNAME = saft_top
export PLATFORM = ihp-sg13g2

# sources
# top units only, the partition comes as views
TOP_UNITS = saft_top saft_framer saft_position saft_sequencer saft_broadcast saft_egress saft_tap \
  saft_clock_mux saft_clock_gate saft_sync saft_sync_catch saft_reset_sync
TOP_VERILOG_FILES ?= $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/saft_top.func.sdc

# libraries
# partition abstract
FOCUS_RESULTS ?= $(PROJECT_DIR)/build/saft_focus/results/ihp-sg13g2/saft_focus/base
FOCUS_LEF ?= $(FOCUS_RESULTS)/saft_focus.lef
FOCUS_SLOW_LIB ?= $(FOCUS_RESULTS)/saft_focus_slow.lib
FOCUS_FAST_LIB ?= $(FOCUS_RESULTS)/saft_focus_fast.lib
export ADDITIONAL_LEFS = $(FOCUS_LEF)
export ADDITIONAL_LIBS = $(FOCUS_SLOW_LIB)
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(FOCUS_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FOCUS_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep_gates.tcl
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/scripts/synth_report.tcl
export CELL_ESTIMATE = 11000

# floorplan
# die sized from the partition LEF
export FOCUS_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(FOCUS_LEF))
export DIE_MARGIN = 20
export SPINE_HEIGHT = 150
export FOCUS_GAP = 20
export FOCUS_CHANNEL = 30
DIE_WIDTH := $(shell echo $(FOCUS_SIZE) | awk '{print 2 * $(DIE_MARGIN) + 4 * $$1 + 3 * $(FOCUS_CHANNEL)}')
DIE_HEIGHT := $(shell echo $(FOCUS_SIZE) | awk '{print 2 * $(DIE_MARGIN) + $(SPINE_HEIGHT) + $(FOCUS_GAP) + $$2}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 $(DIE_MARGIN) $(DIE_WIDTH) $(DIE_HEIGHT)
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Tracks on the cell grid cut pin access at global route, which took 4 minutes before.
export MAKE_TRACKS = $(PROJECT_DIR)/flow/scripts/tracks.tcl

# placement
# estimates and repair margins
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl
# pins and spine regions
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/place.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/place_pull.tcl
# partition outputs beyond this reach get a repeater at the pin (15 fF of load)
export PARTITION_OUTPUT_REACH_UM = 50
# test control trees, built ahead of repair_design
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/test_tree.tcl
export TEST_TREE_PORTS = scan_en test_mode
# A reach of 700 um kept every tree net under 0.4 ns at the slow corner's estimates.
export TEST_TREE_REACH_UM = 700
export TEST_TREE_SLEW = 0.35
export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/supplies.tcl
# Spares are sized for 1.25%, because later repairs add about 12% more instances.
export SPARE_REACH_UM = 250
export SPARE_SHARE = 0.0125

# clock tree
# the Liberty fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
# Repeaters every 200 um along the 4 mm spine halve the balancing buffers (28 against 54).
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(TOP_SCRIPTS)/cts_detach.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_balance.tcl
export TOP_CTS_SDC = $(PROJECT_DIR)/constraints/saft_top.func.sdc
# The partition's clk pins are clocked early by its mean register arrival, from its clock report.
export FOCUS_CLOCK_REPORT ?= $(PROJECT_DIR)/build/saft_focus/reports/clock_final_slow.txt
# timing repaired in cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The repair after the tree works only on paths under this margin at its estimates. At 0.3 the
# placement of rel-14 left weak drivers on long nets at +0.306 ns there, +0.521 ns at the timing
# ECO's extraction (u_framer.write_data[24] through two sg13g2_buf_2 at 310 and 130 fF); at 0.6,
# 7 cells sized up gave +0.634 ns at the tree's estimates. A hold margin of 0.03 ns left a 6 ps
# miss at sign-off.
export SETUP_SLACK_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.06

# routing
export FASTROUTE_TCL = $(TOP_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_prepare.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_fill.tcl
# Layers come from fastroute.tcl, because this OpenROAD refuses -bottom_routing_layer and
# -top_routing_layer (DRT-0509).
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
# Antennas are repaired at global route, because decap and filler leave no row space for diodes
# after detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_finish.tcl
# stock metrics cost half a minute a stage
export SKIP_REPORT_METRICS = 1

# finishing
# The platform sets FILL_CONFIG after this file, hence the override.
export USE_FILL = 1
# extraction scaled to sign-off's
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_extraction.tcl
export RCX_CAP_SCALE = 1.12
override export FILL_CONFIG = $(PROJECT_DIR)/build/saft_top/fill.json
# FOCUS_GDS= streams the top with empty partitions before the partition's GDS exists.
export FOCUS_GDS ?= $(FOCUS_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(FOCUS_GDS)
ifeq ($(strip $(FOCUS_GDS)),)
override export GDS_ALLOW_EMPTY = saft_focus$$
endif

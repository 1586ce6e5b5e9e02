PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FOCUS_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = saft_focus
export DESIGN_NICKNAME = saft_focus
export PLATFORM = ihp-sg13g2

# sources
FOCUS_DESIGN = $(PROJECT_DIR)/designs/saft_focus.json
FOCUS_VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FOCUS_DESIGN)))
export VERILOG_FILES = $(FOCUS_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/saft_focus.func.sdc

# libraries, with the SRAMs' views from the kit
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_CANONICALIZE_TCL = $(FOCUS_SCRIPTS)/synth_keep_gates.tcl
export POST_SYNTH_TCL = $(FOCUS_SCRIPTS)/synth_report.tcl
export CELL_ESTIMATE = 15000

# floorplan
# The core holds 752,703 um2 of SRAMs and 117,724 um2 of cells at 52% starting utilization.
# The width past the table is the logic column, which overflowed global routing below 205 um.
FOCUS_WIDTH ?= 1190
export FOCUS_COLUMN_FLOOR_UM = 205
FOCUS_HEIGHT ?= 1410
# the first row starts one row up, so that its ground rail stays inside the die
FOCUS_CORE_SOUTH = 3.78
export DIE_AREA = 0 0 $(FOCUS_WIDTH) $(FOCUS_HEIGHT)
export CORE_AREA = 0 $(FOCUS_CORE_SOUTH) $(FOCUS_WIDTH) $(FOCUS_HEIGHT)
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FOCUS_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FOCUS_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(FOCUS_SCRIPTS)/pin_place.tcl
export TAPCELL_TCL = $(FOCUS_SCRIPTS)/rows.tcl
export PDN_TCL = $(FOCUS_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FOCUS_SCRIPTS)/pdn_pins.tcl
# diode spots beside input pins
export BOUNDARY_DIODES = 1
# diode spots beside the SRAMs' inputs, for the strict antenna deck
export SRAM_INPUT_DIODES = 1
export MAKE_TRACKS = $(FOCUS_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# A slew margin of 40% added 112 buffers at the SRAM pin rows and overflowed the band edges.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export LAYER_PARASITICS_FILE = $(FOCUS_SCRIPTS)/set_rc.tcl
export PLACE_DENSITY = 0.62
# Timing-driven placement diverged, because its buffers belong to no region and find little room.
# Setup is repaired after detailed placement instead.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FOCUS_SCRIPTS)/band_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FOCUS_SCRIPTS)/place_restore.tcl
# test control trees, built ahead of repair_design while the bands are regions
export PRE_RESIZE_TCL = $(FOCUS_SCRIPTS)/test_tree.tcl
export TEST_TREE_PORTS = scan_en test_mode
export TEST_TREE_REACH_UM = 700
export TEST_TREE_SLEW = 0.35
# the detailed placement optimizer would move cells across the band edges
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(FOCUS_SCRIPTS)/band_adopt.tcl
export POST_DETAIL_PLACE_TCL = $(FOCUS_SCRIPTS)/place_supplies.tcl
export SPARE_REACH_UM = 250
export SPARE_SHARE = 0.01

# clock tree
# the Liberty fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FOCUS_SCRIPTS)/cts_detach_srams.tcl
export POST_CTS_TCL = $(FOCUS_SCRIPTS)/cts_repair.tcl
export FOCUS_CTS_SDC = $(PROJECT_DIR)/constraints/saft_focus.func.sdc
export FOCUS_SRAM_LEAD = 0.4
export FOCUS_COLUMN_HALO = 10
export SKIP_CTS_REPAIR_TIMING = 1
# Routing adds about 0.4 ns to the worst setup paths, and a hold margin of 0.03 ns left a 6 ps
# miss at sign-off.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.06

# routing
export FASTROUTE_TCL = $(FOCUS_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_prepare.tcl
# Repair at global route left the voxel band too full for the antenna diodes (GRT-0232).
export SKIP_INCREMENTAL_REPAIR = 1
# The antenna diodes' incremental route uses these iterations too. The platform's 30 left
# overflow near the voxel band.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# antenna repair at global route
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_finish.tcl
# Layers come from the database, because this OpenROAD refuses -top_routing_layer (DRT-0509).
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
export SKIP_REPORT_METRICS = 1

# finishing
# No TopMetal2 fill here, because the top's straps and fill run over the partition.
# The platform sets FILL_CONFIG after this file, hence the override.
export USE_FILL = 1
# extraction scaled to sign-off's
export PRE_FINAL_REPORT_TCL = $(FOCUS_SCRIPTS)/final_extraction.tcl
export RCX_CAP_SCALE = 1.12
override export FILL_CONFIG = $(PROJECT_DIR)/build/saft_focus/fill.json
# TopMetal2 fill lanes for density (TM2.c), 10 um wide and 5 um clear of the top's straps, which
# are 10 um wide every 30 um at 22.68 um (mod 30) above the partition origin. One row of 10 um
# squares (TM2Fil.a1) a lane gives about 25.7%.
export FOCUS_TM2_LANES = 2.68 30 10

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
# The core holds the synthesized instance area, macros included, at 52% (the specification's
# starting utilization): 752,703 um2 of SRAMs and 117,724 um2 of cells over 1,190 x 1,406.22 um.
# The width beyond the table and its halo is the logic column, which carries the vertical buses
# past the table (Metal1 to Metal4 stop at the SRAMs) and holds every pin at its foot; at 1,000 um
# its 205 um were global routing's worst spot, with its foot 10 to 16 edges over, so all of the
# added width goes to the column. Below 205 um (950 um wide) the column overflowed.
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
# diode spots beside the input pins, kept free until routing (diode_spots.tcl)
export BOUNDARY_DIODES = 1
export MAKE_TRACKS = $(FOCUS_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# estimates with the capacitance that sign-off extracts after routing (set_rc.tcl), and slew and
# capacitance repaired with a margin of 20%. A slew margin of 40% put 112 more buffers at the
# SRAMs' pin rows, whose band edges then overflowed global routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export LAYER_PARASITICS_FILE = $(FOCUS_SCRIPTS)/set_rc.tcl
export PLACE_DENSITY = 0.62
# Timing-driven placement buffers nets with cells that belong to no region, for which only the
# strip beside the two-port macros and the south row are left, and it diverged. Setup is
# repaired after detailed placement instead (place_supplies.tcl).
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FOCUS_SCRIPTS)/band_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FOCUS_SCRIPTS)/place_restore.tcl
# the detailed placement optimizer would move cells across the band edges
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(FOCUS_SCRIPTS)/band_adopt.tcl
export POST_DETAIL_PLACE_TCL = $(FOCUS_SCRIPTS)/place_supplies.tcl
export SPARE_REACH_UM = 250
export SPARE_SHARE = 0.01

# clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so a leaf takes at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FOCUS_SCRIPTS)/cts_detach_srams.tcl
export POST_CTS_TCL = $(FOCUS_SCRIPTS)/cts_repair.tcl
export FOCUS_CTS_SDC = $(PROJECT_DIR)/constraints/saft_focus.func.sdc
export FOCUS_SRAM_LEAD = 0.4
export FOCUS_COLUMN_HALO = 10
export SKIP_CTS_REPAIR_TIMING = 1
# Routing adds about 0.4 ns to the worst setup paths over the estimates of the clock tree stage
# (runs/saft_focus_closure.rst), and a hold margin of 0.03 ns left a 6 ps miss at sign-off.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.06

# routing
export FASTROUTE_TCL = $(FOCUS_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_prepare.tcl
# Repair at global route left the voxel band too full for the antenna diodes' incremental route
# (GRT-0232). Timing is repaired after the clock tree, and the routed database by ECO.
export SKIP_INCREMENTAL_REPAIR = 1
# The antenna diodes' incremental route takes its overflow iterations from here; with the
# platform's 30 it stopped with overflow near the voxel band, with 100 it routes clean.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# antenna repair with a margin at global route, and jumpers only after detailed routing
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FOCUS_SCRIPTS)/route_finish.tcl
# Detailed routing takes its layers from the database (fastroute.tcl), and the obstruction keeps
# it off TopMetal1; this OpenROAD refuses -top_routing_layer (DRT-0509).
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
export SKIP_REPORT_METRICS = 1

# finishing
# Metal fill by the platform's rules, less TopMetal2: the partition has none, and the top's
# TopMetal2 straps and fill run over it. The Makefile writes the settings
# (flow/scripts/fill_config.py); the platform sets its own after this file, hence override.
export USE_FILL = 1
# the final extraction scaled to sign-off's (final_extraction.tcl)
export PRE_FINAL_REPORT_TCL = $(FOCUS_SCRIPTS)/final_extraction.tcl
export RCX_CAP_SCALE = 1.12
override export FILL_CONFIG = $(PROJECT_DIR)/build/saft_focus/fill.json
# TopMetal2 filler in the partition's own GDS, for its global density (TM2.c): lanes of 10 um
# between the top's TopMetal2 straps, which are 10 um wide every 30 um and centred 22.68 um
# (mod 30) above the partition's origin at y = 190 um (flow/saft_top/pdn.tcl), 5 um clear of
# them. Filler squares may be 10 um at most (TM2Fil.a1), so one row a lane gives about 25.7%.
# The partition's abstract marks the lanes as obstructions (abstract.tcl).
export FOCUS_TM2_LANES = 2.68 30 10

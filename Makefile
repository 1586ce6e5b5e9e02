FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PLATFORM = ihp-sg13g2

.PHONY: all focus top ci FORCE
all: focus

# A stage reruns when the hash of its files, its config.mk section, its recipe, the previous stage
# or the command-line variables changes. File dates are ignored, so the do- targets run
# unconditionally. Each stage's recipe is the variable LEVEL_STAGE_recipe, and the hash takes it
# expanded, with every setting that it passes; only the thread count and the checkout's own path
# are left out, because runs repeat at a fixed count and a kept build serves any count and place.
# Command-line variables by name, since MAKEOVERRIDES splits a value with a space into words.
stage_overrides = $(foreach variable,$(filter-out NUM_CORES SIGNOFF_CORES SIGNOFF_ARGS FOCUS_VIEWS_FROM,$(sort \
  $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name))))),$(variable)=$($(variable)))
# $(1) recipe text
recipe_text = $(subst $(CURDIR)/,,$(subst -threads $(NUM_CORES) ,-threads N ,$(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=N ,$(1))))

# $(1) level, $(2) stage, $(3) files, $(4) config sections, $(5) previous stage
define stage_hash
build/$(1)/stamps/$(2).sha: FORCE $(if $(5),build/$(1)/stamps/$(5).sha)
	@sha256sum $(3) /dev/null > $$@.files
	$$(if $$(value $(1)_$(2)_recipe),,$$(error no recipe $(1)_$(2)_recipe for the stage hash))
	@$$(shell mkdir -p $$(@D))$$(file >$$@.recipe,$$(call recipe_text,$$($(1)_$(2)_recipe)))
	@$(foreach section,$(4),grep -Eq '^# $(section)([ ,]|$$$$)' $($(1)_config) || \
	  { echo "$($(1)_config) has no section '# $(section)'"; exit 1; };)
	@{ cat $$@.files $$@.recipe; \
	  $(foreach section,$(4),awk '/^# $(section)([ ,]|$$$$)/,/^$$$$/' $($(1)_config);) \
	  $(if $(5),cat build/$(1)/stamps/$(5).sha;) \
	  echo '$(stage_overrides)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# $(1) level, $(2) short name for targets
define orfs_level
$(1)_results = build/$(1)/results/$(PLATFORM)/$(1)/base
$(1)_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$($(1)_config) WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES)

$(eval $(call stage_hash,$(1),synth,$($(1)_synth_files),sources libraries synthesis,))
$(eval $(call stage_hash,$(1),floorplan,$($(1)_floorplan_files),libraries floorplan,synth))
$(eval $(call stage_hash,$(1),place,$($(1)_place_files),libraries placement,floorplan))
$(1)_synth_recipe = $$($(1)_orfs) do-yosys-canonicalize do-yosys do-1_synth
$(1)_floorplan_recipe = $$($(1)_orfs) do-floorplan
$(1)_place_recipe = $$($(1)_orfs) do-place

$$($(1)_results)/1_synth.odb: build/$(1)/stamps/synth.sha
	$$($(1)_synth_recipe)

$$($(1)_results)/2_floorplan.odb: build/$(1)/stamps/floorplan.sha $$($(1)_results)/1_synth.odb
	$$($(1)_floorplan_recipe)

$$($(1)_results)/3_place.odb: build/$(1)/stamps/place.sha $$($(1)_results)/2_floorplan.odb
	$$($(1)_place_recipe)

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-clean
$(2)-synth: $$($(1)_results)/1_synth.odb
$(2)-floorplan: $$($(1)_results)/2_floorplan.odb
$(2)-place: $$($(1)_results)/3_place.odb
$(2)-clean:
	rm -rf build/$(1)
endef

# saft_focus
saft_focus_config = flow/saft_focus/config.mk
saft_focus_rtl = $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/saft_focus.json)
saft_focus_synth_files = $(saft_focus_rtl) constraints/saft_focus.func.sdc \
  flow/scripts/synth_keep_gates.tcl flow/scripts/synth_report.tcl
saft_focus_floorplan_files = flow/scripts/fastroute.tcl flow/scripts/tracks.tcl flow/scripts/scan_replace.tcl flow/scripts/macro_place.tcl \
  flow/scripts/pin_place.tcl flow/scripts/rows.tcl flow/scripts/pdn.tcl flow/scripts/pdn_pins.tcl flow/scripts/diode_spots.tcl
saft_focus_place_files = flow/scripts/band_regions.tcl flow/scripts/place_restore.tcl flow/scripts/scan_stitch.tcl flow/scripts/band_adopt.tcl flow/scripts/buffer_pull.tcl \
  flow/scripts/place_supplies.tcl flow/scripts/spares.tcl flow/scripts/set_rc.tcl flow/scripts/test_tree.tcl
$(eval $(call orfs_level,saft_focus,focus))

focus: focus-place focus-timing

focus_placed = $(saft_focus_results)/3_place.odb
focus_routed = $(saft_focus_results)/5_route.odb
focus_final = $(saft_focus_results)/6_final.odb
focus_gds = $(saft_focus_results)/saft_focus_fill.gds
focus_reports = build/saft_focus/reports
focus_modes = func shift bist
cell_libs = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
sram_libs = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
focus_slow_libs = $(cell_libs)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(sram_libs)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(sram_libs)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
PDK_ROOT ?= /opt/pdk
openroad_run = openroad -no_init -exit -threads $(NUM_CORES)
# A report's lines that start with $(1), and its Error lines. Fails on an Error line, or when no
# line starts with $(1), since the pipe's status is that of its last command.
report_lines = awk '/^$(1)/ {print; found = 1} /^Error/ {print; bad = 1} END {exit bad || !found}'
openroad_python = openroad -python -no_init -exit

.PHONY: focus-timing focus-ci focus-congestion focus-abstract focus-image
# placed timing in every mode
focus-timing: $(focus_placed)
	@mkdir -p $(focus_reports)
	for mode in $(focus_modes); do \
	  DB=$(focus_placed) MODE=$$mode SDC=constraints/saft_focus.$$mode.sdc LIBS="$(focus_slow_libs)" \
	  RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl REPORT=$(focus_reports)/timing_$$mode.txt \
	  $(openroad_run) flow/scripts/report_modes.tcl | grep TIMING || exit 1; \
	done
	$(call test_trees,$(focus_placed),$(focus_slow_libs),$(focus_reports))

# $(1) database, $(2) libraries, $(3) reports
tree_bounds = TREE_MAX_DEPTH=4 TREE_MAX_INSERTION=2.5 TREE_MAX_SLEW=0.5
define test_trees
DB=$(1) LIBS="$(2)" RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl TREE_PORTS="scan_en test_mode" \
  REPORT=$(3)/test_trees.txt $(tree_bounds) $(openroad_run) flow/scripts/test_tree_report.tcl > $(3)/test_trees.log 2>&1 || \
  { grep -E "^TREE|ERROR|Error" $(3)/test_trees.log; exit 1; }
grep "^TREE" $(3)/test_trees.log
endef

# CI checks of the placed partition
focus-ci: $(focus_placed)
	@mkdir -p $(focus_reports)
	for mode in $(focus_modes); do \
	  DB=$(focus_placed) MODE=$$mode SDC=constraints/saft_focus.$$mode.sdc LIBS="$(focus_slow_libs)" \
	  $(openroad_run) flow/scripts/ci_checks.tcl > $(focus_reports)/ci_$$mode.log 2>&1 || \
	  { grep -E "CI FAIL|Error" $(focus_reports)/ci_$$mode.log | head -20; exit 1; }; \
	  grep "CI: all checks passed" $(focus_reports)/ci_$$mode.log; \
	done
	DB=$(focus_placed) DEF=build/saft_focus/3_place.def $(openroad_run) flow/scripts/write_def.tcl > /dev/null
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) python3 scripts/check_floorplan.py \
	  --def build/saft_focus/3_place.def --config $(saft_focus_config) \
	  --synth-report $(focus_reports)/$(PLATFORM)/saft_focus/base/synth_cells.txt
	signoff run signoff/saft_focus.toml --early $(focus_placed)

# congestion after global routing
focus-congestion: $(focus_placed)
	DB=$(focus_placed) REPORT=$(focus_reports)/congestion.rpt $(openroad_run) flow/scripts/congestion.tcl \
	  > $(focus_reports)/congestion.log 2>&1
	sed -n '/Final congestion report/,/Total wirelength/p' $(focus_reports)/congestion.log

# partition views for the top, from the placed database in CI
FOCUS_VIEWS_FROM ?= final
focus_view_db = $(if $(filter placed,$(FOCUS_VIEWS_FROM)),$(focus_placed),$(focus_final))
focus_view_spef = $(if $(filter placed,$(FOCUS_VIEWS_FROM)),,$(saft_focus_results)/6_final.spef)
check_libs_typ = $(cell_libs)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(sram_libs)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(sram_libs)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
# $(1) level, $(2) database, $(3) SPEF, $(4) reports, $(5) library prefix, $(6) settings
define write_views
@mkdir -p $(4)
for corner in slow typ fast; do \
  DB=$(2) SPEF=$(3) CORNER=$$corner SDC=constraints/$(1).func.sdc \
  VIEW_SDC=$(4)/view_$$corner.sdc RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
  LIBS="$$(case $$corner in slow) echo $($(5)_slow);; typ) echo $($(5)_typ);; fast) echo $($(5)_fast);; esac)" \
  LIBRARY=$(1) LIB_OUT=$($(1)_results)/$(1)_$$corner.lib \
  LEF_OUT=$$([ $$corner = slow ] && echo $($(1)_results)/$(1).lef) $(6) \
  $(openroad_run) flow/scripts/abstract.tcl > $(4)/abstract_$$corner.log 2>&1 || \
  { tail -20 $(4)/abstract_$$corner.log; exit 1; }; \
  grep FLW-0951 $(4)/abstract_$$corner.log; \
done
endef

focus-abstract: $(focus_view_db) flow/scripts/abstract.tcl
	$(call write_views,saft_focus,$(focus_view_db),$(focus_view_spef),$(focus_reports),check_libs,TM2_LANES="$(focus_tm2_lanes)")

# picture of the placed partition
focus-image: $(focus_placed)
	DB=$(focus_placed) DEF=build/saft_focus/3_place.def $(openroad_run) flow/scripts/write_def.tcl > /dev/null
	klayout -zz -r flow/scripts/layout_image.py -rd def_file=build/saft_focus/3_place.def \
	  -rd png_file=runs/saft_focus_place.png -rd lef_files="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

# clock tree
saft_focus_cts_files = flow/scripts/cts_detach_srams.tcl flow/scripts/cts_repair.tcl constraints/saft_focus.func.sdc
$(eval $(call stage_hash,saft_focus,cts,$(saft_focus_cts_files),libraries clock,place))
focus_tree = $(saft_focus_results)/4_cts.odb

saft_focus_cts_recipe = $(saft_focus_orfs) do-cts
$(focus_tree): build/saft_focus/stamps/cts.sha $(focus_placed)
	$(saft_focus_cts_recipe)

.PHONY: focus-cts focus-cts-timing focus-final-timing focus-tree-report
focus-cts: $(focus_tree)

# tree and timing at both corners
focus-cts-timing: $(focus_tree)
	$(MAKE) --no-print-directory focus-tree-report TREE_DB=$(focus_tree) TREE_SPEF= TREE_TAG=cts

focus-final-timing: $(focus_final)
	$(MAKE) --no-print-directory focus-tree-report TREE_DB=$(focus_final) \
	  TREE_SPEF=$(saft_focus_results)/6_final.spef TREE_TAG=final

focus-tree-report:
	@mkdir -p $(focus_reports)
	@status=0; $(foreach corner,slow fast, \
	  DB=$(TREE_DB) SPEF=$(TREE_SPEF) CORNER=$(corner) SDC=constraints/saft_focus.func.sdc LIBS="$(check_libs_$(corner))" \
	  RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl REPORT=$(focus_reports)/clock_$(TREE_TAG)_$(corner).txt \
	  $(openroad_run) flow/scripts/clock_report.tcl | $(call report_lines,CLOCK) || status=1; \
	  $(foreach mode,$(focus_modes), \
	  DB=$(TREE_DB) SPEF=$(TREE_SPEF) MODE=$(mode) SDC=constraints/saft_focus.$(mode).sdc LIBS="$(check_libs_$(corner))" CLOCK_TREE=1 \
	  RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl REPORT=$(focus_reports)/$(TREE_TAG)_timing_$(mode)_$(corner).txt \
	  $(openroad_run) flow/scripts/report_modes.tcl | sed -n 's/^TIMING/TIMING $(corner)/p' | grep . || status=1;)) \
	exit $$status


# routing and timing ECO
# A failed step deletes the routed database, so that make never takes it for a finished one.
# The ECO repairs hold to 0.1 ns. A pass repairs hold on its own extraction, and its new buffers
# come out faster once routed and extracted: at 0.06 ns the worst hold fell to +0.001 to +0.010
# ns at the next pass's extraction at both levels, and the partition's second pass then changed
# 210 to 271 nets to repair it again, which left nets over OpenROAD's antenna rule. The last pass
# repairs only where hold is under 0.03 ns (runs/route_passes.rst).
eco_environment = PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) RC=$(CURDIR)/flow/scripts/set_rc.tcl \
  RCX_RULES=$(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules \
  ECO_SLOW_CAP_SCALE=1.15 ECO_FAST_CAP_SCALE=0.85 HOLD_MARGIN=0.1 HOLD_FLOOR=0.03
# ECO passes after the main detailed route (flow/scripts/eco_route.tcl), two at each level. A pass
# extracts the routed database (at 1.15 and 0.85) and keeps its instance state; lists the gates at
# a strict antenna ratio of 150 or more on its starting wires, and in the last pass also those from
# 120 that share a net with one of them (flow/scripts/strict_antennas.py);
# repairs timing in one session for each mode on that extraction, the functional mode last so that
# its setup repair is kept, and on the last pass only what fails; on the last pass, lists the gates
# on the nets that it routes again whole (changed by its repairs, or with a gate on its lists)
# whose guides could give them a strict ratio of 100 or more (flow/scripts/eco_changed.tcl, then
# flow/scripts/strict_antennas.py with GUARD=1); gives diodes
# to the listed gates and to the gates over OpenROAD's own antenna rule (flow/scripts/eco_diodes.tcl);
# and routes every changed net once (flow/scripts/eco_reroute.tcl).
# A pass that changes nothing routes nothing. The second pass must leave no routing marker and no
# antenna net, and then no gate may stand at a strict ratio of 180 or more. Each pass's time is
# written to route_passes.txt, and its database kept as a copy (.pass1, .pass2) for its reports.
# $(1) reports, $(2) settings, $(3) level
define eco_passes
rm -f $@.eco $(1)/route_passes.txt
printf 'main detailed route: %s\n' "$$(grep -h '^Elapsed time' build/$(3)/logs/$(PLATFORM)/$(3)/base/5_2_route.log)" \
  >> $(1)/route_passes.txt
for pass in 1 2; do \
  start=$$(date +%s); \
  last=$$([ $$pass = 2 ] && echo 1 || echo 0); \
  $(eco_environment) STEP=extract DB=$@ SPEF=$(1)/eco_pass$$pass.spef STATE=$(1)/eco_state_$$pass.tcl \
    NOTED=$(1)/eco_noted_$$pass.txt ANTENNA_REPORT=$(1)/antennas_start_$$pass.txt \
    $(openroad_run) flow/scripts/eco_timing.tcl \
    > $(1)/eco_extract_pass$$pass.log 2>&1 || { tail -5 $(1)/eco_extract_pass$$pass.log; rm -f $@; exit 1; }; \
  DB=$@ MARGIN=$$([ $$last = 1 ] && echo 120 || echo 150) REPORT=$(1)/strict_antennas_$$pass.txt GATES=$(1)/strict_gates_$$pass.txt \
    $(openroad_python) flow/scripts/strict_antennas.py > $(1)/strict_antennas_$$pass.log 2>&1 || \
    { tail -5 $(1)/strict_antennas_$$pass.log; rm -f $@; exit 1; }; \
  grep FLW-0971 $(1)/strict_antennas_$$pass.log; \
  for mode in shift bist func; do \
    $(eco_environment) $(2) MODE=$$mode SDC=constraints/$(3).$$mode.sdc STEP=repair DB=$@ DB_OUT=$@.eco \
      ECO_SCOPE=$$([ $$last = 1 ] && echo misses || echo all) SPEF=$(1)/eco_pass$$pass.spef \
      NOTED=$(1)/eco_noted_$$pass.txt ANTENNA_REPORT=$(1)/antennas_start_$$pass.txt \
      $(openroad_run) flow/scripts/eco_timing.tcl \
      > $(1)/eco_timing_$${mode}_$$pass.log 2>&1 || \
      { grep -E "FLW|Error" $(1)/eco_timing_$${mode}_$$pass.log; rm -f $@ $@.eco; exit 1; }; \
    grep -E "FLW-098[0-2]|FLW-099[02]" $(1)/eco_timing_$${mode}_$$pass.log; \
    if [ -f $@.eco ]; then mv $@.eco $@; fi; \
  done; \
  guard=""; \
  if [ $$last = 1 ]; then \
    DB=$@ STATE=$(1)/eco_state_$$pass.tcl NOTED=$(1)/eco_noted_$$pass.txt CHANGED=$(1)/eco_changed_$$pass.txt \
      GATES=$(1)/strict_gates_$$pass.txt ANTENNA_REPORT=$(1)/antennas_start_$$pass.txt \
      $(openroad_run) flow/scripts/eco_changed.tcl > $(1)/eco_changed_$$pass.log 2>&1 || \
      { tail -5 $(1)/eco_changed_$$pass.log; rm -f $@; exit 1; }; \
    grep FLW-0995 $(1)/eco_changed_$$pass.log; \
    DB=$@ GUARD=1 NETS=$(1)/eco_changed_$$pass.txt MARGIN=100 REPORT=$(1)/guard_$$pass.txt GATES=$(1)/guard_gates_$$pass.txt \
      $(openroad_python) flow/scripts/strict_antennas.py > $(1)/guard_$$pass.log 2>&1 || \
      { tail -5 $(1)/guard_$$pass.log; rm -f $@; exit 1; }; \
    grep FLW-0973 $(1)/guard_$$pass.log; \
    guard=$(1)/guard_gates_$$pass.txt; \
  fi; \
  $(eco_environment) $(2) PASS=$$pass DB=$@ GATES=$(1)/strict_gates_$$pass.txt DIODE_RATIO=150 \
    ANTENNA_REPORT=$(1)/antennas_start_$$pass.txt GUARD_GATES=$$guard \
    $(openroad_run) flow/scripts/eco_diodes.tcl > $(1)/eco_diodes_$$pass.log 2>&1 || \
    { grep -E "FLW|Error" $(1)/eco_diodes_$$pass.log; rm -f $@; exit 1; }; \
  grep -E "FLW-09(60|74|75|76|77)" $(1)/eco_diodes_$$pass.log; \
  $(eco_environment) $(2) PASS=$$pass LAST_PASS=$$last DB=$@ \
    STATE=$(1)/eco_state_$$pass.tcl NOTED=$(1)/eco_noted_$$pass.txt REPORT=$(1)/route_passes.txt \
    ANTENNA_REPORT=$(1)/antennas_pass$$pass.txt $(openroad_run) flow/scripts/eco_reroute.tcl \
    > $(1)/eco_reroute_$$pass.log 2>&1 || { grep -E "FLW|Error" $(1)/eco_reroute_$$pass.log; rm -f $@; exit 1; }; \
  grep FLW-0998 $(1)/eco_reroute_$$pass.log; \
  cp $@ $@.pass$$pass; \
  echo "pass $$pass: $$(( $$(date +%s) - start )) s from extraction to the routed database" >> $(1)/route_passes.txt; \
done
DB=$@ MARGIN=180 VERIFY=1 REPORT=$(1)/strict_antennas.txt GATES=$(1)/strict_gates.txt \
  $(openroad_python) flow/scripts/strict_antennas.py > $(1)/strict_antennas.log 2>&1 || \
  { tail -5 $(1)/strict_antennas.log; rm -f $@; exit 1; }
grep FLW-0971 $(1)/strict_antennas.log
$(eco_environment) STEP=extract DB=$@ SPEF=$(1)/eco_repaired.spef $(openroad_run) flow/scripts/eco_timing.tcl \
  > $(1)/eco_extract_repaired.log 2>&1 || { rm -f $@; exit 1; }
for mode in shift bist func; do \
  $(eco_environment) $(2) MODE=$$mode SDC=constraints/$(3).$$mode.sdc STEP=report DB=$@ SPEF=$(1)/eco_repaired.spef \
    $(openroad_run) flow/scripts/eco_timing.tcl > $(1)/eco_report_$$mode.log 2>&1 && \
    grep FLW-0980 $(1)/eco_report_$$mode.log || { rm -f $@; exit 1; }; \
done
cat $(1)/route_passes.txt
endef
saft_focus_route_files = flow/scripts/fastroute.tcl flow/scripts/route_prepare.tcl flow/scripts/diode_spots.tcl flow/scripts/route_antennas.tcl \
  flow/scripts/route_fill.tcl flow/scripts/route_finish.tcl flow/scripts/eco_diodes.tcl flow/scripts/eco_reroute.tcl \
  flow/scripts/eco_timing.tcl flow/scripts/eco_route.tcl flow/scripts/eco_changed.tcl flow/scripts/column_foot.tcl $(wildcard constraints/saft_focus.*.sdc) \
  flow/scripts/strict_antennas.py
$(eval $(call stage_hash,saft_focus,route,$(saft_focus_route_files),libraries routing,cts))

define saft_focus_route_recipe
$(saft_focus_orfs) do-route
$(call eco_passes,$(focus_reports),BLOCK_TOP_METAL1=1 PARTITION_DIODES=0 SLOW_LIBS="$(check_libs_slow)" \
  FAST_LIBS="$(check_libs_fast)" ROUTE_SCRIPTS="flow/scripts/fastroute.tcl flow/scripts/column_foot.tcl",saft_focus)
endef
$(focus_routed): build/saft_focus/stamps/route.sha $(focus_tree)
	$(saft_focus_route_recipe)

# fill and final views
saft_focus_final_files = flow/scripts/fill_density.py flow/scripts/fill_config.py flow/scripts/final_extraction.tcl
$(eval $(call stage_hash,saft_focus,final,$(saft_focus_final_files),libraries finishing,route))
# TopMetal2 fill lanes
focus_tm2_lanes := $(shell sed -n 's/^export FOCUS_TM2_LANES = //p' $(saft_focus_config))
# the kit's SRAM GDS has empty cells beyond the platform's list
gds_allow_empty = 'RM_IHPSG13_.P_BITKIT_16x2_.*'

define saft_focus_final_recipe
python3 flow/scripts/fill_config.py $(FLOW_HOME)/platforms/$(PLATFORM)/fill.json build/saft_focus/fill.json \
  --drop TopMetal2
$(saft_focus_orfs) do-finish
$(saft_focus_orfs) do-gds GDS_ALLOW_EMPTY=$(gds_allow_empty)
klayout -b -r flow/scripts/fill_density.py -rd in_gds=$(saft_focus_results)/6_final.gds \
  -rd out_gds=$(focus_gds) -rd top_cell=saft_focus -rd lanes="$(focus_tm2_lanes)" \
  -rd die="$$(awk '/^DIEAREA/ {print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit}' $(saft_focus_results)/6_final.def)"
endef
$(focus_final) $(focus_gds) &: build/saft_focus/stamps/final.sha $(focus_routed)
	$(saft_focus_final_recipe)

.PHONY: focus-route focus-final
focus-route: $(focus_routed)
focus-final: $(focus_final) $(focus_gds)


# saft_top
saft_top_config = flow/saft_top/config.mk
# top stages follow the partition views
saft_top_views = $(addprefix $(saft_focus_results)/,saft_focus.lef saft_focus_slow.lib saft_focus_typ.lib saft_focus_fast.lib)
saft_top_synth_files = $(sort $(wildcard rtl/*.sv)) $(wildcard constraints/saft_top.*) $(saft_top_views) \
  flow/scripts/synth_keep_gates.tcl flow/scripts/synth_report.tcl
saft_top_floorplan_files = $(addprefix flow/saft_top/,floorplan.tcl macros.tcl pdn.tcl post_pdn.tcl scan_replace.tcl \
  fastroute.tcl) flow/scripts/tracks.tcl flow/scripts/diode_spots.tcl
saft_top_place_files = $(addprefix flow/saft_top/,place.tcl place_pull.tcl partition_repeaters.tcl place_release.tcl scan_stitch.tcl supplies.tcl) flow/scripts/buffer_pull.tcl flow/scripts/spares.tcl flow/scripts/set_rc.tcl \
  flow/scripts/test_tree.tcl
$(eval $(call orfs_level,saft_top,top))
$(saft_top_views) &: $(focus_view_db)
	$(MAKE) focus-abstract
build/saft_top/stamps/synth.sha build/saft_top/stamps/floorplan.sha: $(saft_top_views)

# partition clock latency
focus_clock_report = $(focus_reports)/clock_final_slow.txt
$(focus_clock_report): $(focus_final)
	$(MAKE) --no-print-directory focus-final-timing

top_placed = $(saft_top_results)/3_place.odb
top_tree = $(saft_top_results)/4_cts.odb
top_routed = $(saft_top_results)/5_route.odb
top_final = $(saft_top_results)/6_final.odb
top_gds = $(saft_top_results)/saft_top_fill.gds
saft_top_cts_files = $(addprefix flow/saft_top/,cts_detach.tcl cts_balance.tcl) flow/scripts/rebuffer_chains.tcl flow/scripts/test_tree.tcl \
  constraints/saft_top.func.sdc \
  $(focus_clock_report)
$(eval $(call stage_hash,saft_top,cts,$(saft_top_cts_files),libraries clock,place))
saft_top_route_files = $(addprefix flow/saft_top/,fastroute.tcl route_prepare.tcl) flow/scripts/diode_spots.tcl flow/scripts/route_antennas.tcl \
  flow/scripts/route_fill.tcl flow/scripts/route_finish.tcl flow/scripts/eco_diodes.tcl flow/scripts/eco_reroute.tcl \
  flow/scripts/eco_timing.tcl flow/scripts/eco_route.tcl flow/scripts/eco_changed.tcl flow/saft_top/fastroute.tcl $(wildcard constraints/saft_top.*.sdc) \
  flow/scripts/strict_antennas.py
$(eval $(call stage_hash,saft_top,route,$(saft_top_route_files),libraries routing,cts))
saft_top_final_files = flow/scripts/fill_density.py flow/scripts/fill_config.py flow/scripts/final_extraction.tcl $(focus_gds)
$(eval $(call stage_hash,saft_top,final,$(saft_top_final_files),libraries finishing,route))

build/saft_top/stamps/cts.sha: $(focus_clock_report)
build/saft_top/stamps/final.sha: $(focus_gds)

saft_top_cts_recipe = $(saft_top_orfs) FOCUS_CLOCK_REPORT=$(CURDIR)/$(focus_clock_report) do-cts
$(top_tree): build/saft_top/stamps/cts.sha $(top_placed)
	$(saft_top_cts_recipe)

define saft_top_route_recipe
$(saft_top_orfs) do-route
$(call eco_passes,$(top_reports),BLOCK_TOP_METAL1=0 PARTITION_DIODES=1 SLOW_LIBS="$(top_slow_libs)" \
  FAST_LIBS="$(top_fast_libs)" ROUTE_SCRIPTS=flow/saft_top/fastroute.tcl,saft_top)
endef
$(top_routed): build/saft_top/stamps/route.sha $(top_tree)
	$(saft_top_route_recipe)

define saft_top_final_recipe
python3 flow/scripts/fill_config.py $(FLOW_HOME)/platforms/$(PLATFORM)/fill.json build/saft_top/fill.json
$(saft_top_orfs) do-finish
$(saft_top_orfs) do-gds FOCUS_GDS=$(CURDIR)/$(focus_gds) GDS_ALLOW_EMPTY=$(gds_allow_empty)
klayout -b -r flow/scripts/fill_density.py -rd in_gds=$(saft_top_results)/6_final.gds \
  -rd out_gds=$(top_gds) -rd top_cell=saft_top \
  -rd die="$$(awk '/^DIEAREA/ {print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit}' $(saft_top_results)/6_final.def)"
endef
$(top_final) $(top_gds) &: build/saft_top/stamps/final.sha $(top_routed)
	$(saft_top_final_recipe)

# The ECO passes alone, from a copy of the main detailed route (5_3_fillcell.odb), into
# 5_route_eco.odb: for work on the passes, outside the stage hashes.
$(saft_top_results)/5_route_eco.odb: FORCE
	cp $(saft_top_results)/5_3_fillcell.odb $@
	$(call eco_passes,$(top_reports),BLOCK_TOP_METAL1=0 PARTITION_DIODES=1 SLOW_LIBS="$(top_slow_libs)" \
	  FAST_LIBS="$(top_fast_libs)" ROUTE_SCRIPTS=flow/saft_top/fastroute.tcl,saft_top)
$(saft_focus_results)/5_route_eco.odb: FORCE
	cp $(saft_focus_results)/5_3_fillcell.odb $@
	$(call eco_passes,$(focus_reports),BLOCK_TOP_METAL1=1 PARTITION_DIODES=0 SLOW_LIBS="$(check_libs_slow)" \
	  FAST_LIBS="$(check_libs_fast)" ROUTE_SCRIPTS="flow/scripts/fastroute.tcl flow/scripts/column_foot.tcl",saft_focus)
.PHONY: top-eco focus-eco
top-eco: $(saft_top_results)/5_route_eco.odb
focus-eco: $(saft_focus_results)/5_route_eco.odb

.PHONY: top-cts top-route top-final top-cts-timing top-final-timing top-tree-report
top-cts: $(top_tree)
top-route: $(top_routed)
top-final: $(top_final) $(top_gds)

# tree and timing at both corners
top_fast_libs = $(cell_libs)/sg13g2_stdcell_fast_1p32V_m40C.lib $(saft_focus_results)/saft_focus_fast.lib
top-cts-timing: $(top_tree)
	$(MAKE) --no-print-directory top-tree-report TREE_DB=$(top_tree) TREE_SPEF= TREE_TAG=cts

top-final-timing: $(top_final)
	$(MAKE) --no-print-directory top-tree-report TREE_DB=$(top_final) \
	  TREE_SPEF=$(saft_top_results)/6_final.spef TREE_TAG=final

top-tree-report:
	@mkdir -p $(top_reports)
	@status=0; $(foreach corner,slow fast, \
	  DB=$(TREE_DB) SPEF=$(TREE_SPEF) CORNER=$(corner) SDC=constraints/saft_top.func.sdc LIBS="$(top_$(corner)_libs)" \
	  FOCUS_CLOCK_REPORT=$(focus_reports)/clock_final_$(corner).txt RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
	  REPORT=$(top_reports)/clock_$(TREE_TAG)_$(corner).txt \
	  $(openroad_run) flow/saft_top/clock_report.tcl | $(call report_lines,CLOCK) || status=1; \
	  $(call reset_report,$(TREE_DB),$(TREE_SPEF),$(corner),1,$(top_reports)/reset_$(TREE_TAG)_$(corner).txt) || status=1; \
	  $(foreach mode,$(focus_modes), \
	  DB=$(TREE_DB) SPEF=$(TREE_SPEF) MODE=$(mode) SDC=constraints/saft_top.$(mode).sdc LIBS="$(top_$(corner)_libs)" \
	  CLOCK_TREE=1 RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
	  REPORT=$(top_reports)/$(TREE_TAG)_timing_$(mode)_$(corner).txt \
	  $(openroad_run) flow/scripts/report_modes.tcl | sed -n 's/^TIMING/TIMING $(corner)/p' | grep . || status=1;)) \
	exit $$status


top: top-place top-timing

# picture of the placed top
top-image: $(top_placed)
	DB=$(top_placed) DEF=build/saft_top/3_place.def $(openroad_run) flow/scripts/write_def.tcl > /dev/null
	klayout -zz -r flow/scripts/layout_image.py -rd def_file=build/saft_top/3_place.def \
	  -rd png_file=runs/saft_top_place.png -rd lef_files="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(saft_focus_results)/saft_focus.lef"

top_reports = build/saft_top/reports
top_slow_libs = $(cell_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(saft_focus_results)/saft_focus_slow.lib
top_typ_libs = $(cell_libs)/sg13g2_stdcell_typ_1p20V_25C.lib $(saft_focus_results)/saft_focus_typ.lib
top_libs_slow = $(top_slow_libs)
top_libs_typ = $(top_typ_libs)
top_libs_fast = $(top_fast_libs)

# top views
.PHONY: top-abstract
top-abstract: $(top_final)
	$(call write_views,saft_top,$(top_final),$(saft_top_results)/6_final.spef,$(top_reports),top_libs,)

.PHONY: top-timing top-early
# placed timing in every mode, and the core reset's distribution
top-timing: $(top_placed)
	@mkdir -p $(top_reports)
	for mode in $(focus_modes); do \
	  DB=$(top_placed) MODE=$$mode SDC=constraints/saft_top.$$mode.sdc LIBS="$(top_slow_libs)" \
	  RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl REPORT=$(top_reports)/timing_$$mode.txt \
	  $(openroad_run) flow/scripts/report_modes.tcl | grep TIMING || exit 1; \
	done
	$(call reset_report,$(top_placed),,slow,0,$(top_reports)/reset_placed_slow.txt)
	$(call test_trees,$(top_placed),$(top_slow_libs),$(top_reports))

# $(1) database, $(2) SPEF or none, $(3) corner, $(4) tree built, $(5) report
reset_report = DB=$(1) SPEF=$(2) CORNER=$(3) CLOCK_TREE=$(4) SDC=constraints/saft_top.func.sdc LIBS="$(top_$(3)_libs)" \
  RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl RESET_SOURCE='u_core_reset.stage2$$_DFF_PN0_' REPORT=$(5) \
  $(openroad_run) flow/saft_top/reset_report.tcl | $(call report_lines,RESET)

# early sign-off checks
top-early-synth: $(saft_top_results)/1_synth.odb
	signoff run signoff/saft_top.toml --early $(saft_top_results)/1_2_yosys.v --out build/signoff/saft_top.early_synth

top-early: $(top_placed)
	signoff run signoff/saft_top.toml --early $(top_placed)

# continuous integration
SIGNOFF_CORES ?= 3
.PHONY: ci ci-model ci-function-top ci-function-focus ci-top-early
ci: ci-model ci-function-top ci-function-focus focus-ci ci-top-early

# The placed partition is a prerequisite, so that two makes never build it at once.
ci-top-early: $(focus_placed)
	$(MAKE) --no-print-directory top-early-synth FOCUS_VIEWS_FROM=placed

ci-model:
	python3 model/gen_cases.py --check

ci-function-top:
	signoff run signoff/saft_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/saft_top.function

ci-function-focus:
	signoff run signoff/saft_focus.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/saft_focus.function


# own netlist checks, never rebuilding a database
CHECK_TOP_DB ?= $(top_placed)
CHECK_FOCUS_DB ?= $(focus_placed)
CHECK_TOP_NETLIST ?=
CHECK_FOCUS_NETLIST ?=
CHECK_TOP_SPEF ?=
CHECK_FOCUS_SPEF ?=
# CORNER in a SPEF path is replaced by the corner's name
FLAT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FLAT_FOCUS_NETLIST ?= $(CHECK_FOCUS_NETLIST)
FLAT_TOP_SPEF ?= $(CHECK_TOP_SPEF)
FLAT_FOCUS_SPEF ?= $(CHECK_FOCUS_SPEF)
corner_name_slow = slow_1p08V_125C
corner_name_fast = fast_1p32V_m40C
CHECK_CLOCKS ?= $(if $(FLAT_TOP_SPEF),propagated,ideal)
CHECK_DIR ?= build/checks
check_netlists = $(if $(CHECK_TOP_NETLIST),--top-netlist $(CHECK_TOP_NETLIST),--top-db $(CHECK_TOP_DB)) \
  $(if $(CHECK_FOCUS_NETLIST),--focus-netlist $(CHECK_FOCUS_NETLIST),--focus-db $(CHECK_FOCUS_DB))
check_libs_slow = $(focus_slow_libs)
check_libs_fast = $(cell_libs)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(sram_libs)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(sram_libs)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
flat_dir = $(CHECK_DIR)/flat_timing
flat_top = $(if $(FLAT_TOP_NETLIST),$(FLAT_TOP_NETLIST),$(flat_dir)/saft_top.v)
flat_focus = $(if $(FLAT_FOCUS_NETLIST),$(FLAT_FOCUS_NETLIST),$(flat_dir)/saft_focus.v)
flat_top_spef = $(if $(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(flat_dir)/saft_top.spef)
flat_focus_spef = $(if $(FLAT_FOCUS_NETLIST),$(FLAT_FOCUS_SPEF),$(flat_dir)/saft_focus.spef)

.PHONY: own-checks scan-shift xcheck flat-timing
own-checks:
	status=0; for target in scan-shift xcheck flat-timing; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# scan shift simulation
scan-shift:
	python3 scripts/scan_shift.py $(check_netlists) --out $(CHECK_DIR)/scan_shift

# four-state reset simulation
xcheck:
	python3 scripts/xcheck.py $(check_netlists) --out $(CHECK_DIR)/xcheck

# flat timing of all levels
flat-timing:
	@mkdir -p $(flat_dir)
	$(if $(FLAT_TOP_NETLIST),,DB=$(CHECK_TOP_DB) VERILOG=$(flat_top) SPEF=$(flat_top_spef) LIBS="$(check_libs_slow)" \
	  RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl openroad -no_init -exit -threads 1 scripts/write_netlist.tcl \
	  > $(flat_dir)/saft_top.write.log 2>&1 || { tail $(flat_dir)/saft_top.write.log; exit 1; })
	$(if $(FLAT_FOCUS_NETLIST),,DB=$(CHECK_FOCUS_DB) VERILOG=$(flat_focus) SPEF=$(flat_focus_spef) LIBS="$(check_libs_slow)" \
	  RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl openroad -no_init -exit -threads 1 scripts/write_netlist.tcl \
	  > $(flat_dir)/saft_focus.write.log 2>&1 || { tail $(flat_dir)/saft_focus.write.log; exit 1; })
	@status=0; $(foreach corner,slow fast,$(foreach mode,$(focus_modes), \
	  MODE=$(mode) CORNER=$(corner) SDC=constraints/saft_top.$(mode).sdc LIBS="$(check_libs_$(corner))" \
	  TOP_NETLIST=$(flat_top) FOCUS_NETLIST=$(flat_focus) TOP_SPEF=$(subst CORNER,$(corner_name_$(corner)),$(flat_top_spef)) \
	  FOCUS_SPEF=$(subst CORNER,$(corner_name_$(corner)),$(flat_focus_spef)) \
	  CLOCKS=$(CHECK_CLOCKS) REPORT=$(flat_dir)/$(mode)_$(corner).rpt \
	  sta -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(flat_dir)/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -h -E "^(FLAT|flat_timing|Error)" $(flat_dir)/$(mode)_$(corner).log;)) \
	exit $$status

# full sign-off
# Every part runs even after a failure, and the target fails if any part failed.
FINAL_CHECK_DIR = build/checks/final
.PHONY: signoff signoff-focus signoff-top final-checks
# partition sign-off beside the top's flow
.PHONY: top-built
top-built: $(top_final) $(top_gds)
signoff:
	@status=0; $(MAKE) --no-print-directory -j2 signoff-focus top-built || status=1; \
	for target in signoff-top final-checks; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

signoff-focus: $(focus_final) $(focus_gds)
	signoff run signoff/saft_focus.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-top: $(top_final) $(top_gds)
	signoff run signoff/saft_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

final-checks: $(focus_final) $(top_final)
	@mkdir -p $(FINAL_CHECK_DIR)
	@status=0; \
	$(MAKE) --no-print-directory own-checks CHECK_DIR=$(FINAL_CHECK_DIR) \
	  CHECK_TOP_NETLIST=$(saft_top_results)/6_final.v CHECK_TOP_SPEF=$(saft_top_results)/6_final.spef \
	  CHECK_FOCUS_NETLIST=$(saft_focus_results)/6_final.v CHECK_FOCUS_SPEF=$(saft_focus_results)/6_final.spef \
	  FLAT_TOP_NETLIST=build/signoff/saft_top/layout/final.v \
	  FLAT_TOP_SPEF=build/signoff/saft_top/parasitics/CORNER.spef \
	  FLAT_FOCUS_NETLIST=build/signoff/saft_focus/layout/final.v \
	  FLAT_FOCUS_SPEF=build/signoff/saft_focus/parasitics/CORNER.spef \
	  || status=1; \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) python3 scripts/check_floorplan.py \
	  --def $(saft_focus_results)/6_final.def --config $(saft_focus_config) \
	  --synth-report $(focus_reports)/$(PLATFORM)/saft_focus/base/synth_cells.txt || status=1; \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) python3 scripts/check_layout.py --level saft_focus \
	  --def $(saft_focus_results)/6_final.def --pending signoff/pending || status=1; \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) python3 scripts/check_layout.py --level saft_top \
	  --def $(saft_top_results)/6_final.def --lef '$$FLOW_HOME/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef' \
	  $(saft_focus_results)/saft_focus.lef --pending signoff/pending || status=1; \
	python3 scripts/ir_total.py --focus build/signoff/saft_focus --top build/signoff/saft_top \
	  --scale 1.25 --limit-pct 2.0 || status=1; \
	exit $$status

# off-grid Metal1 markers in the kit's SRAMs
# This is not part of final-checks, because the top's DRC takes the signed-off partition as a
# black box and leaves no marker to place.
TOP_DRC_DIR ?= build/signoff/saft_top/drc
.PHONY: top-drc-markers
top-drc-markers:
	klayout -b -r scripts/check_drc_markers.py -rd lyrdb=$(TOP_DRC_DIR)/back.lyrdb -rd gds=$(TOP_DRC_DIR)/checked.gds \
	  -rd top=saft_top -rd rule=metal1_pin_Offgrid -rd cells='RM_IHPSG13_.*'

# pictures from the filled GDS
.PHONY: focus-final-image top-final-image
focus-final-image: $(focus_gds)
	klayout -zz -r flow/scripts/gds_image.py -rd gds_file=$(focus_gds) -rd top_cell=saft_focus \
	  -rd png_file=runs/saft_focus_final.png -rd width=900

top-final-image: $(top_gds)
	klayout -zz -r flow/scripts/gds_image.py -rd gds_file=$(top_gds) -rd top_cell=saft_top \
	  -rd png_file=runs/saft_top_final.png -rd width=1600

include flow/handoff.mk
include flow/antenna_strict.mk

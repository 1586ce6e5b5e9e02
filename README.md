# Adelaide-SAFT

Adelaide-SAFT is the synthetic aperture focusing engine of an ultrasonic weld scanner's imaging
ASIC. It adds every 512-sample A-scan from the west stream into a 32-column aperture of 256 depth
rows as the probe carriage moves, and sends each column that leaves the aperture out on the east
stream as finished image. It is built in IHP SG13G2 at 120 MHz as a top level, `saft_top`, and one
hardened partition, `saft_focus`, placed four times, with 20 SRAMs, full scan, clock gating and
memory BIST through an IEEE 1149.1 test access port.

<img src="runs/saft_top_final.png" alt="saft_top, filled GDS" width="640">

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, packets, outcomes
where requests meet), [doc/plan.rst](doc/plan.rst) (structure, floorplan, clocking and budgets),
[doc/design_review.rst](doc/design_review.rst) (review findings and what covers them) and
[doc/integration.rst](doc/integration.rst) (notes for chip integration).

## Status

Release 1.2 is commit 9f57518. It was made as two runs, each from a clean checkout in an empty
build folder, at 12 threads:

- the record run, rel-18 ([runs/make_signoff_rel18.rst](runs/make_signoff_rel18.rst)): commit
  69f9567, `make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`. The partition gave
  SIGNOFF PASS. The top's sign-off failed one item only: the pending row for rel-14's clock slew
  miss, since nothing failed under it any more. Commit 7759d8f empties signoff/pending, which no
  stage hash reads; in the same folder, pulled to 7759d8f, `make signoff-top final-checks` with
  `--record` rebuilt no stage, gave SIGNOFF PASS for the top and passed every own check, and
  wrote runs/signoff.csv. Commit 9f57518 adds only that record;
- the release run, rel-19 ([runs/make_signoff_rel19.rst](runs/make_signoff_rel19.rst)): commit
  9f57518 in another empty folder, `make signoff NUM_CORES=12 SIGNOFF_CORES=6
  SIGNOFF_ARGS=--release`, which ends with `make final-checks`: both levels gave SIGNOFF PASS
  with `lock` and `record` compared, every own check passed, and the make exited with 0 after
  2 h 15 min 51 s. `make final-checks` run again on its own passed. The layouts, netlists and
  DEF of the two runs are identical at both levels (below).

| level | `signoff run --release`, run rel-19 on commit 9f57518 |
|---|---|
| `saft_focus` | `SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults` |
| `saft_top` | `SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt` |

On rel-19's filled GDS ([runs/make_signoff_rel19.rst](runs/make_signoff_rel19.rst)): the strict
antenna deck (`make antenna-focus antenna-top`) passes with 0 markers in the partition and in the
whole chip (antenna-strict-6); sign-off's drc with the PDK's extra rules (862 rules with density)
is clean at both levels (drc-extra-3); and the kit's DRC of the whole chip with the four filled
partitions flattened in (main rules and density) finds only the 1,024 `metal1_pin_Offgrid`
markers inside the kit's single-port SRAM cell, as on every release, and no other marker
(drc-flat-4). The same checks gave the same results on rel-18's GDS. `scripts/gds_digest.py`
gives the same digest for each level's filled GDS in both runs, and the final netlists, DEF and
databases have the same SHA-256 (digest-1).

What release 1.2 changed from release 1.1 (ee2c8b8), with the flow's reasons in doc/plan.rst:

- the route stage at both levels runs the main detailed route and then exactly two ECO passes,
  each with one detailed route, and fails if the second leaves a routing marker, a net over
  OpenROAD's antenna rule or a gate at a strict ratio of 180 (doc/plan.rst, Route stage;
  [runs/route_passes.rst](runs/route_passes.rst)). A pass extracts once, repairs every mode on
  that extraction, gives diodes to the gates over the strict margin and over OpenROAD's rule on
  the wires, and routes once; a net that gains a diode is routed again on its own global route
  with guides to the diode, and the second pass gives a diode to every gate on the nets that it
  routes again whole whose guides could put it at a strict ratio of 100. In rel-18 the top's
  stage took 22 min 33 s from its tree's database (main route 10 min 17 s, passes 242 s and
  415 s) and the partition's 20 min 4 s (11 min 20 s, 213 s, 189 s). Before, rel-14b's top ran
  at least five detailed routes after its main one, a strict round's route stood 29 min 41 s in
  one worker, and the run was stopped more than 64 minutes into the stage;
- the top's setup margin is back: +0.796 ns (func and bist, slow) against +0.784 ns in release
  1.1 and +0.396 ns in rel-14. rel-14's worst path ran through a buffer that timing-driven
  placement had left 680 um from its driver and load; the top now pulls misplaced buffers onto
  their pins' box before repair_design as well as before legalization, the repair after the tree
  works on paths under 0.6 ns, and clock gates get a far-register buffer only beyond 600 um
  (doc/plan.rst, Floorplan and Clocking);
- the partition's tree keeps the tree builder's repeaters on their branch: clock slew 56.1 ps
  against 142.8 ps, register skew 0.575 ns against 0.836 ns; the partition pulls its buffers too;
- the top's timing ECO gives a diode to each gate that it adds on a net fed by a partition, which
  mends release 1.1's failed own check (`hold7306/A` at 50.74 um): now 300 of 300 such gates
  within 26.27 um.

Worse than release 1.1, with the cause where one was found (runs/make_signoff_rel18.rst):

- top clock slew 74.8 -> 97.6 ps (limit 150) and `clk` port skew 0.352 -> 0.437 ns (limit 0.5):
  one leaf buffer at x = 4,230 um drives registers 140 um west of it and a far-register buffer
  506 um east of it for `u_egress.east_valid` and two other registers at the die's east end;
- top shift setup +2.814 -> +2.060 ns: `scan_en` reaches its registers through a chain of 70
  sg13g2_buf_1 in series (36.9 ns) that repair_design builds for the net's fanout limit of 8;
  the 50 ns `tck` period holds it, and func and bist hold `scan_en` at 0;
- top `tck` port skew in shift 0.422 -> 0.562 ns (limit 1.5 ns), at `u_tap.tdo` 0.562 ns after
  the mean of the 1,592 scan registers that `tck` clocks in that mode; its cause was not examined;
- partition placed cells 12,600 -> 12,827 (+1.8%, under the ceiling of 30,000), with hold
  +0.032 -> +0.090 ns, which fits the route stage's hold repair to a margin of 0.1 ns
  (doc/plan.rst, Route stage); the buffers were not counted by step, so that is not established;
- top placed cells 12,531 -> 12,709 (+1.4%, under the ceiling of 22,000): the final database
  holds 531 hold buffers; release 1.1's count was not read, so which step added the cells is not
  established.

Open:

- the router's stalls in its "guides tiles" iterations (rel-14b's ECO route, trial eco-8 and
  rel-16's top main route), whose cause is not found. The passes bound the number of detailed
  routes, not the time of each: the top's second pass routed 35 nets in 353 s in rel-18, against
  118 s for 43 in trial eco-21;
- a last pass can still leave a net over OpenROAD's rule or a gate at 180, since a detailed route
  moves nets that the pass did not change and joins a diode where it likes; the stage then fails
  (trials eco-10, eco-12, eco-18f to eco-20). The guard bounds only the nets that the pass routes
  again whole, and one guard diode in the partition stands 37.7 um from its gate;
- `scan_en`'s chain of 70 buffers (above): a tree would take a few ns, and nothing in the flow
  builds one;
- data-net slews: the largest is 2.148 ns at the top, on the net from the partition output
  `u_focus1/readout_valid` to a clock gate's enable, whose one repeater stands 737 um from the
  pin; 1.952 ns in the partition (slew-4). Both are under the Liberty's 2.507 ns, which sign-off
  holds, and the top's is over the flow's 2.0 ns repair target;
- the whole chip's LVS was not run, because the top's LVS takes the signed-off partition as a
  black box;
- scan capture patterns and fault coverage;
- dynamic IR drop.

Release 1.1 is commit ee2c8b8 (rel-13, [runs/make_signoff_rel13.rst](runs/make_signoff_rel13.rst)):
a record run of 3613668 from an empty folder and a release run of ee2c8b8 in the same folder,
with no stage rebuilt, gave SIGNOFF PASS at both levels (30 and 32 checks). Its `make
final-checks` failed one item: the top's layout check found `hold7306/A`, a gate that the timing
ECO had added on a net fed by a partition, 50.74 um from its nearest diode against the project's
reach of 50 um. Its partition clock slew was 142.8 ps, and its whole-chip and extra-rule DRC
were last run on release 1.0's layouts.

Release 1.0 is commit 137ddcd (rel-9, [runs/make_signoff_rel9.rst](runs/make_signoff_rel9.rst)):
SIGNOFF PASS at both levels from a clean checkout, own checks passing, with seven partition inputs
over the strict antenna limit and the top's reset tree sized by an ECO after routing.

![saft_focus, filled GDS](runs/saft_focus_final.png)

The table gives release 1.2's figures, from the release run rel-19 on commit 9f57518 unless the
row names another run; release 1.1's figure follows in brackets where it differs.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict, `saft_focus` | SIGNOFF PASS at a release | SIGNOFF PASS, 30 checks, `lock` and `record` compared | rel-19, 9f57518 |
| sign-off verdict, `saft_top` | SIGNOFF PASS at a release | SIGNOFF PASS, 32 checks, `lock` and `record` compared | rel-19, 9f57518 |
| project's own checks (`make final-checks`) | all pass | PASS: scan-shift (8 chains), xcheck (23 of 23), flat timing (6 of 6), check_floorplan, check_layout at both levels, whole-chip IR [release 1.1: the top's check_layout failed on `hold7306/A`]; also run on its own after the release run | rel-19, 9f57518 |
| partition core and starting utilization | 1,611,000 to 1,741,000 um2, 52% +/- 2 with the macros | 1,190 x 1,406.22 um = 1,673,402 um2; 52.1% with the macros (check_floorplan) | rel-19, 9f57518 |
| die area and aspect | 7,600,000 to 8,220,000 um2; 2.8 to 3.2 | 4,890 x 1,620 um = 7,921,800 um2; 3.02 | rel-19, 9f57518 |
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | rel-19, 9f57518 |
| memory BIST, `bench_mbist_cycles`, all 20 macros in parallel | at most 50,000 cycles | 36,034 at RTL and on the final top netlist | rel-19, 9f57518 |
| egress latency, readout to first east beat | at most 6 cycles | 5 at every partition, at RTL and on the final netlists | rel-19, 9f57518 |
| testbench runs | all pass, under 40 s together | 11 of 11 at both levels; gate level 22 of 22 at each level | rel-19, 9f57518 |
| line and branch coverage | 90%, 90% | partition 100% (376 of 376), 100% (142 of 142); top 98.8% (859 of 869), 94.3% (333 of 353) | rel-19, 9f57518 |
| mutants, `saft_top` | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20) | rel-19, 9f57518 |
| mutants, `saft_focus` | 85% of 30, 70% of 20 | 90% (27 of 30), 90% (18 of 20) | rel-19, 9f57518 |
| cells | partition ceiling 30,000, top 22,000, all about 71,000 (estimate) | placed: partition 12,827 [12,600], top 12,709 [12,531], all levels 64,017 (4 x 12,827 + 12,709) [62,931]; synthesized 7,526, 7,619 and 35,774. All levels stay under the estimate because the design has fewer registers than planned and no logic is added to reach a size (doc/plan.rst, Size) | rel-19, 9f57518 |
| setup and hold, partition | not negative | setup +0.397 ns (slow) [+0.336], hold +0.090 ns (fast) [+0.032], in every mode | rel-19, 9f57518 |
| setup and hold, top | not negative | setup +0.796 ns (slow, func and bist) [+0.784]; hold +0.034 ns (slow, every mode) [+0.035, fast, shift]; shift setup +2.060 ns [+2.814], on the `scan_en` buffer chain (Status) | rel-19, 9f57518 |
| slew, capacitance, fanout | Liberty and SDC limits | none over at either level | rel-19, 9f57518 |
| largest data-net slew (flow extraction, func, slow) | Liberty limit (2.507 ns) | partition 1.952 ns at `u_table_load.table_addr[5]` D, 700 pins over 1.0 ns; top 2.148 ns on `u_egress.g_side[1].u_side_gate.enable` from `u_focus1/readout_valid`, 790 pins over 1.0 ns (rel-14's top: 2.098 ns) | slew-4 on rel-18's final databases, 69f9567 |
| clock slew, port skew | 150 ps; 0.5 ns (`tck` 1.5 ns) | partition 56.1 ps [142.8], `clk` 0.233 ns [0.251]; top 97.6 ps [74.8], `clk` 0.437 ns [0.352] (cause in Status), `tck` 0.562 ns in shift [0.422] | rel-19, 9f57518 |
| partition clock tree | SRAMs about 0.4 ns ahead of the register mean | register mean 1.591 ns [1.613], skew 0.575 ns [0.836], SRAMs 0.368 to 0.431 ns ahead (slow) | rel-19, 9f57518 (`clock_final_slow.txt` of the run) |
| top clock tree, partitions' latency allowed for | partitions' registers within 0.1 ns of the top's register mean (slow) | 0.026 to 0.058 ns ahead of the top's register mean of 3.561 ns on the final database [0.013 to 0.068 behind 3.368] | `make top-final-timing` in rel-19's folder, 9f57518 |
| core reset distribution | ramp at each partition's `rst_n` within its views' 0.5 ns; no slew miss | final (flow extraction, slow): 70 cells (61 sg13g2_buf_1), worst slew 0.974 ns on the distribution, 0.236 ns at `u_focus3/rst_n`; 0 slew misses [71 cells, 0.955 ns, 0.291 ns]; placed figures not read in this release | `make top-final-timing` in rel-19's folder, 9f57518 |
| route stage | at most two detailed routes after the main one, each timed; no overflow, no marker | 0 overflow and 0 markers at both levels. Partition: main route 11 min 20 s, passes 204 s and 179 s, 19 min 56 s from the tree's database to the routed one; top: 14 min 6 s, 228 s and 364 s, 26 min 1 s, beside other runs (rel-18, with less beside it: 10 min 17 s, 242 s, 415 s, 22 min 33 s). rel-14b's top ran at least five routes after the main one and was stopped more than 64 minutes into the stage | rel-19, 9f57518 (`route_passes.txt`) |
| antenna | no violation | sign-off: 0 nets at both levels | rel-19, 9f57518 |
| antenna, strict deck (a diode counts only at the layers that reach it) | no marker (limit 200) | PASS: 0 markers in the partition (31 rules) and 0 in the whole chip, the top's cells and the four partitions | antenna-strict-6 on rel-19's filled GDS, 9f57518 |
| DRC of the filled GDS | no marker | partition clean (590 rules with density); top clean (590 rules with density, the partitions as signed-off black boxes) | rel-19, 9f57518 |
| DRC with the PDK's extra rules (`signoff run ... --only drc`, the top with `-D decks=extra_rules`) | no marker | partition clean (862 rules with density, 1,659 s); top clean (862 rules with density, 3,018 s) [release 1.1: run on release 1.0's layouts only] | drc-extra-3 on rel-19's filled GDS, 9f57518 |
| DRC of the whole chip, partitions flattened in | no marker | 1,024 `metal1_pin_Offgrid` markers inside the kit's single-port SRAM cell, no other marker (38 tables and density, 48 min 26 s) [release 1.1: run on release 1.0's layouts only] | drc-flat-4 on rel-19's filled GDS, 9f57518 |
| LVS | pass | partition 66,896 instances compared; top 56,220 instances compared, the partition as a signed-off black box | rel-19, 9f57518 |
| IR drop per level | at most 0.8% | partition VDD 0.178%, VSS 0.269%; top VDD 0.198%, VSS 0.175% (six TopMetal2 taps a rail) | rel-19, 9f57518 |
| whole-chip IR drop at 1.25 times the window's power | under 2% per rail | VDD 0.470%, VSS 0.556% (`scripts/ir_total.py`, percent of 1.20 V) | rel-19, 9f57518 |
| power in the workload window | none stated | partition 27.37 mW [27.29]; top 126.5 mW with the partitions [126.2] | rel-19, 9f57518 |
| decap, filler, spares, boundary diodes | decap in free rows, spares 1% within 250 um, a diode within 50 um of every partition input and of every gate that a partition feeds | partition: 0 empty sites, spares 1.57% within 228.2 um, 119 of 119 input diodes within 2.78 um; top: 0 empty sites, spares 1.05% within 229.3 um, 476 of 476 partition inputs within 23.68 um, 300 of 300 gates fed by partitions within 26.27 um [298 of 299, 50.74 um] | rel-19, 9f57518 |
| flat timing across the hierarchy | no miss, parasitics on every driver | met in every mode at both corners on sign-off's netlists and extraction, every driver annotated; worst setup +0.403 ns (func and bist, slow) [+0.340], worst hold +0.037 ns (fast) [+0.031] | rel-19, 9f57518 |
| scan chains, reset | 8 chains intact; no control output unknown | 8 chains intact (2,755 tck cycles); 23 of 23 control signals known after reset | rel-19, 9f57518 |
| CI | passes on a clean checkout, near 20 min | passes in 10 min 50 s with an empty HOME on the commit that records release 1.2 (the flow of 9f57518) [6 min 10 s on ee2c8b8] | ci-32, 16ec667 |

The runs are listed in [runs/README.rst](runs/README.rst). Hand-off views come from `make
top-abstract handoff`, described in [doc/integration.rst](doc/integration.rst).

## Tools

- `signoff` 1.6, the project's sign-off: `signoff run signoff/saft_focus.toml` and then
  `signoff run signoff/saft_top.toml`. Only SIGNOFF PASS at both levels is signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), Verilator 5, Python 3, GNU make.
- The IHP SG13G2 kit under `$PDK_ROOT` (default /opt/pdk), with its SRAM macros.

## Use

The test command, which `.ci/run` calls, is

    make -j 4 ci

It checks that the committed vectors are what the model generates, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, places the partition and holds it to its
floorplan and scan targets (`scripts/check_floorplan.py` and `flow/scripts/ci_checks.tcl`), and
runs `signoff run --early` on the placed partition and on the top's synthesized netlist, which
CI builds from the placed partition's views.

Sign-off of both levels from a clean checkout is

    make signoff NUM_CORES=12 SIGNOFF_CORES=6

It builds the partition through every stage to the filled GDS, then runs the partition's `signoff
run` beside the top's flow, then the top's, both in all three modes, and then the project's own
checks on the final netlists and layouts (`make final-checks`, with the whole-chip IR drop of
`scripts/ir_total.py`). `SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv. Sign-off takes the two only in
separate runs, so a release is a run with `--record`, a commit of runs/signoff.csv, and a run
with `--release` from that commit; in the same build folder the second run rebuilds nothing and
only signs off. These runs are recorded in
[runs/make_signoff_rel1.rst](runs/make_signoff_rel1.rst),
[runs/make_signoff_rel4.rst](runs/make_signoff_rel4.rst),
[runs/make_signoff_rel5.rst](runs/make_signoff_rel5.rst),
[runs/make_signoff_rel6.rst](runs/make_signoff_rel6.rst),
[runs/make_signoff_rel8.rst](runs/make_signoff_rel8.rst),
[runs/make_signoff_rel9.rst](runs/make_signoff_rel9.rst),
[runs/make_signoff_rel13.rst](runs/make_signoff_rel13.rst),
[runs/make_signoff_rel18.rst](runs/make_signoff_rel18.rst) and
[runs/make_signoff_rel19.rst](runs/make_signoff_rel19.rst). On this machine the command takes
1 h 15 min to 1 h 40 min with these settings from an empty folder, and took 2 h 16 min in rel-19
with the layout checks running beside it.

| target | what it builds |
|---|---|
| `make focus-synth`, `focus-floorplan`, `focus-place` | the partition's ORFS stages in build/saft_focus |
| `make focus-cts`, `focus-route`, `focus-final` | its clock tree, routing (the main detailed route, then two ECO passes, each with one detailed route of the nets that it changed: timing repair of every mode on the pass's own extraction, `flow/scripts/eco_timing.tcl`, and diodes for the strict antenna ratio and OpenROAD's rule, `flow/scripts/strict_antennas.py` and `eco_diodes.tcl`; doc/plan.rst, Route stage) and finishing, to the filled GDS `saft_focus_fill.gds` |
| `make focus-eco`, `top-eco` | the two ECO passes alone, from a copy of the level's main detailed route into `5_route_eco.odb`, outside the stage hashes (for work on the passes) |
| `make focus-timing`, `focus-cts-timing`, `focus-final-timing` | timing of every mode, placed, after the tree and on the final database with its extracted parasitics, with the tree's arrivals |
| `make focus-abstract` | the partition's LEF and Liberty (slow, typ, fast, one session each) from the final database, or from placement with `FOCUS_VIEWS_FROM=placed` |
| `make focus-congestion` | a global route of the placed partition, to read congestion |
| `make top-abstract` | the top's LEF and Liberty, one corner a session, from its final database |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC with a manifest in build/handoff, from the final databases and the sign-off runs (`flow/handoff.mk`) |
| `make top-synth` to `top-final`, `top-timing`, `top-cts-timing`, `top-final-timing` | the same stages and reports for the top, with the four partitions; the timing reports include the core reset's distribution (`flow/saft_top/reset_report.tcl`) |
| `make focus-image`, `top-image`, `focus-final-image`, `top-final-image` | the pictures in runs/ |
| `make top-early`, `top-early-synth` | sign-off's early checks on the top |
| `make scan-shift` | a pattern shifted through all eight scan chains of the netlists in Icarus, with each chain's length |
| `make xcheck` | four-state simulation of reset and idle, with no control output or partition output unknown |
| `make flat-timing` | setup and hold of the top and its four partitions linked flat, every mode at both corners |
| `make own-checks` | `scan-shift`, `xcheck` and `flat-timing`, on the placed databases unless `CHECK_*_NETLIST` and `CHECK_*_SPEF` are given |
| `make final-checks` | `scan-shift` and `xcheck` on the final netlists, `flat-timing` on sign-off's netlists and extraction of each corner, the floorplan and layout checks on the final DEFs, and the whole-chip IR drop from both sign-off reports |
| `make top-drc-markers` | where the top's off-grid Metal1 pin markers lie: each must be inside a kit SRAM (`scripts/check_drc_markers.py`); used on rel-1, before the partition was signed off |
| `make antenna-focus`, `antenna-top` | the kit's antenna deck made strict (a diode counts only at the layers that reach it), on the partition's filled GDS and on the top's, which holds the filled partitions (`flow/antenna_strict.mk`, `scripts/check_antenna.py`); `make antenna-cases` runs it on three small layouts from `tests/cases/antenna_cases.py` |
| `make signoff` | everything above to the GDS, then `signoff run` at both levels and `final-checks` |
| `make ci` | the continuous integration checks |

A stage reruns when its hash changes: the content of its input files, its sections of the level's
config.mk, the text of its recipe, the make variables given on the command line and the hash of
the stage before ([runs/stage_hashes.rst](runs/stage_hashes.rst)). `build/` may be a link to a
cache folder.
`python3 model/gen_cases.py` regenerates the vectors in tests/cases.
`python3 scripts/gds_digest.py FILE...` prints a GDS file's SHA-256 with its dates set to zero, to
compare the layouts of two builds.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, and models of the two SRAMs (the kit's core with faults the bench can switch on) |
| model/ | the reference model and the vector generator |
| tests/cases/, tests/faults/ | generated vectors, the deliberate faults for `signoff` |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| designs/ | design descriptions for sign-off |
| doc/, runs/ | documents, run records and layout pictures |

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

Release 1.1 is commit ee2c8b8. Its layouts come from rel-13: a clean checkout of commit 3613668,
built from an empty folder with `make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`,
which gave SIGNOFF PASS at both levels and wrote runs/signoff.csv. Commit ee2c8b8 adds only that
record. In the same folder, pulled to ee2c8b8, `make signoff NUM_CORES=12 SIGNOFF_CORES=6
SIGNOFF_ARGS=--release` rebuilt no stage (every stage hash was unchanged) and gave SIGNOFF PASS at
both levels with `signoff run --release`, `lock` and `record` compared
([runs/make_signoff_rel13.rst](runs/make_signoff_rel13.rst)). Sign-off refuses `--release` and
`--record` in one run ("CI and releases compare figures with the record; write it in a run of
your own"), so the record and the release are two runs on the same layouts. Release 1.1's
`make final-checks` failed one item: the top's layout check found `hold7306/A`, a gate that the
timing ECO had added on a net fed by a partition, 50.74 um from its nearest diode against the
project's reach of 50 um. Its partition clock slew was 142.8 ps, and its whole-chip and
extra-rule DRC were last run on release 1.0's layouts.

| level | `signoff run --release`, run rel-13 on commit ee2c8b8 |
|---|---|
| `saft_focus` | `SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults` |
| `saft_top` | `SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt` |

The strict antenna check (`make antenna-focus antenna-top`) passes on rel-13's filled GDS at
both levels: 0 markers in the partition and 0 in the whole chip (antenna-strict-3,
[runs/antenna_strict_2.rst](runs/antenna_strict_2.rst)).

Since release 1.1, main has changed the flow in these ways; main's partition signs off
(rel-16, a record run of 210b68a from an empty folder: `SIGNOFF PASS saft_focus: 29 passed`,
[runs/make_signoff_rel16.rst](runs/make_signoff_rel16.rst)), and main's top has no sign-off yet:

- the route stage at both levels runs the main detailed route and then exactly two ECO passes,
  each with one detailed route (doc/plan.rst, Route stage;
  [runs/route_passes.rst](runs/route_passes.rst)). A pass extracts once, repairs every mode on
  that extraction, gives diodes to the gates over the strict margin and over OpenROAD's rule on
  the wires, and routes once; a net that gains a diode is routed again on its own global route,
  the tree's non-default rule comes off before each ECO route, and only new and resized cells
  move. The second pass gives a diode to every gate on the nets that it routes again whole whose
  guides could put it at a strict ratio of 100, and must leave no marker, no net over OpenROAD's
  rule and no gate at a strict ratio of 180. In rel-16's partition the passes (of 210b68a) took
  201 s and 163 s after an 11 min 13 s main route; its top failed the stage (below). The passes
  of 4b59271 pass both levels on rel-16's main routes (trials eco-21f and eco-21: 204 s and
  174 s in the partition, 226 s and 183 s at the top, side by side at 12 threads each).
  Before, rel-14b's top ran at least five detailed routes after its main one and was stopped
  36 minutes into its first strict round;
- the top pulls misplaced buffers onto their pins' box before repair_design as well as before
  legalization, looking past other buffers: rel-14's worst setup path (+0.396 ns) ran through a
  buffer that timing-driven placement had left 680 um from its driver and load, and that the
  later pull could only bring to a repeater half way. The repair after the top's tree works on
  paths under 0.6 ns (0.3 before), and clock gates get a far-register buffer only beyond 600 um
  (doc/plan.rst, Floorplan and Clocking). In trials of the whole route stage on the rebuilt top
  the timing ECO's final report read func setup +0.815 ns (eco-16), against +0.510 ns in rel-14b
  at the same 1.15 scale; sign-off has not measured it;
- from before: the partition's tree keeps the tree builder's repeaters on their branch (clock
  slew 56.2 ps in rel-16, release 1.1 142.8 ps), the partition pulls its buffers too, and the
  top's timing ECO gives a diode to each gate that it adds on a net fed by a partition.

rel-16's top failed its route stage: its last ECO pass left `place6557/A` on net6557 over
OpenROAD's antenna rule (runs/make_signoff_rel16.rst). The cause (runs/route_passes.rst, probes
on trial eco-17b's database): the diodes session's incremental global routing gave each net that
got a diode a new global route and destroyed its wires, so the router laid those nets along new
paths and moved other nets' wires, net6557's among them, from a strict ratio of 6.4 to 290.6.
Commits b0997b5 and 4b59271 keep such a net's own global route, start each diode towards the
net's driver, and have the last pass guard every net that it routes again whole; trials eco-18
to eco-21 on rel-16's main routes show each step and the failures it answered. Its main
detailed route had also stood 28 min 30 s in one worker of the router's fourth iteration. A
record run of b0997b5 (rel-17) was stopped by hand when trial eco-20 failed; no record run of
4b59271 has been made. So main's top has neither sign-off nor record, no release 1.2 is named,
and runs/signoff.csv still holds release 1.1's record. The top's clock slew miss of rel-14 stays
in signoff/pending until main's top passes `clocks`.

Open:

- the record run and the release run of main from empty folders (release 1.2), `make
  final-checks` on the release, and the comparison of the two runs' layouts;
- main's top has not been built with the flow of 4b59271 from an empty folder: its route stage
  passes only in trials on rel-16's main route (eco-21), and its sign-off is not run;
- the router's stalls in its "guides tiles" iterations (rel-14b's ECO route, trial eco-8 and
  rel-16's main route at the top), whose cause is not found; the passes bound the number of
  detailed routes, not the time of each;
- a last pass can still leave a net over OpenROAD's rule or a gate at 180, since a detailed
  route moves nets that the pass did not change (4 in the top's last pass of eco-18) and joins a
  diode where it likes (through Metal4 in eco-19f); the stage then fails (trials eco-10, eco-12,
  eco-18f to eco-20). The guard bounds only the nets that the pass routes again whole;
- the whole chip's DRC with the partitions flattened in, the PDK's extra rules at the top and the
  strict antenna deck at the top ran on release 1.0's or 1.1's layouts, not on main's; on main's
  partition the extra rules (rel-16's sign-off, 862 rules) are clean;
- data-net slews reach about 2.0 ns at both levels, the Liberty's limit less the flow's 20%
  margin (slew-1, runs/route_passes.rst); the limit was not tightened. On eco-21's routed
  databases (slew-3, extraction at 1.0 of the kit's rules, not the final extraction) the largest
  are 1.750 ns in the partition and 1.856 ns at the top;
- the whole chip's LVS was not run, because the top's LVS takes the signed-off partition as a
  black box;
- scan capture patterns and fault coverage;
- dynamic IR drop.

Release 1.0 is commit 137ddcd (rel-9, [runs/make_signoff_rel9.rst](runs/make_signoff_rel9.rst)):
SIGNOFF PASS at both levels from a clean checkout, own checks passing, with seven partition inputs
over the strict antenna limit and the top's reset tree sized by an ECO after routing.

![saft_focus, filled GDS](runs/saft_focus_final.png)

The table gives release 1.1's figures. The figures of main's partition that differ from them,
from rel-16 on commit 210b68a, are below it; main's top has no sign-off figures yet. Main's route
stage has changed since 210b68a (4b59271 and 114bddf): its partition figures below are rel-16's,
and the changed stage has been run only as trials on rel-16's main routes (eco-21f, eco-21), not
signed off.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict, `saft_focus` | SIGNOFF PASS at a release | SIGNOFF PASS, 30 checks, `lock` and `record` compared | rel-13, ee2c8b8 |
| sign-off verdict, `saft_top` | SIGNOFF PASS at a release | SIGNOFF PASS, 32 checks, `lock` and `record` compared | rel-13, ee2c8b8 |
| project's own checks (`make final-checks`) | all pass | FAIL: the top's layout check, one gate fed by a partition (`hold7306/A`, added by the ECO) has its nearest diode 50.74 um away (limit 50); scan-shift, xcheck, flat timing (6 of 6), check_floorplan, the partition's check_layout and whole-chip IR pass | rel-13 record and release runs, 3613668 and ee2c8b8 |
| partition core and starting utilization | 1,611,000 to 1,741,000 um2, 52% +/- 2 with the macros | 1,190 x 1,406.22 um = 1,673,402 um2; 52.1% with the macros | rel-13, 3613668 |
| die area and aspect | 7,600,000 to 8,220,000 um2; 2.8 to 3.2 | 4,890 x 1,620 um = 7,921,800 um2; 3.02 | rel-13, ee2c8b8 |
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | rel-13, ee2c8b8 |
| memory BIST, `bench_mbist_cycles`, all 20 macros in parallel | at most 50,000 cycles | 36,034 at RTL and on the final top netlist | rel-13, ee2c8b8 |
| egress latency, readout to first east beat | at most 6 cycles | 5 at every partition, at RTL and on the final netlists | rel-13, ee2c8b8 |
| testbench runs | all pass, under 40 s together | 11 of 11 at both levels; gate level 22 of 22 at each level | rel-13, ee2c8b8 |
| line and branch coverage | 90%, 90% | partition 100% (376 of 376), 100% (142 of 142); top 98.8% (859 of 869), 94.3% (333 of 353) | rel-13, ee2c8b8 |
| mutants, `saft_top` | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20) | rel-13, ee2c8b8 |
| mutants, `saft_focus` | 85% of 30, 70% of 20 | 90% (27 of 30), 90% (18 of 20) | rel-13, ee2c8b8 |
| cells | partition ceiling 30,000, top 22,000, all about 71,000 (estimate) | placed: partition 12,600, top 12,531, all levels 62,931 (4 x 12,600 + 12,531); synthesized 7,526, 7,619 and 35,774. All levels stay under the estimate because the design has fewer registers than planned and no logic is added to reach a size (doc/plan.rst, Size) | rel-13, ee2c8b8 |
| setup and hold, partition | not negative | setup +0.336 ns (slow), hold +0.032 ns, in every mode | rel-13, ee2c8b8 |
| setup and hold, top | not negative | setup +0.784 ns (slow, func and bist), hold +0.035 ns (fast, shift); shift setup +2.814 ns | rel-13, ee2c8b8 |
| slew, capacitance, fanout | Liberty and SDC limits | none over at either level | rel-13, ee2c8b8 |
| clock slew, port skew | 150 ps; 0.5 ns (`tck` 1.5 ns) | partition 142.8 ps, 0.251 ns; top 74.8 ps, 0.352 ns (`tck` 0.422 ns in shift) | rel-13, ee2c8b8 |
| partition clock tree | SRAMs about 0.4 ns ahead of the register mean | register mean 1.613 ns, skew 0.836 ns, SRAMs 0.387 to 0.436 ns ahead (slow) | rel-13, ee2c8b8 (`make focus-final-timing` in the run) |
| top clock tree, partitions' latency allowed for | partitions' registers within 0.1 ns of the top's register mean (slow) | 0.013 to 0.068 ns behind the top's register mean of 3.368 ns on the final database (`make top-final-timing`) | rel-13, ee2c8b8 |
| core reset distribution | ramp at each partition's `rst_n` within its views' 0.5 ns; no slew miss | placed: 71 cells (63 sg13g2_buf_1), worst slew 0.991 ns on the distribution, 0.281 ns at `u_focus1/rst_n`, the same after the tree; final (flow extraction, slow): 0.955 ns and 0.291 ns; 0 slew misses; no ECO after routing | rel-13, ee2c8b8 (`flow/saft_top/reset_report.tcl`) |
| global and detailed route | no overflow, no marker | 0 overflow and 0 markers at both levels | rel-13, ee2c8b8 |
| antenna | no violation | sign-off: 0 nets at both levels | rel-13, ee2c8b8 |
| antenna, strict deck (a diode counts only at the layers that reach it) | no marker (limit 200) | PASS: 0 markers in the partition (4 min 24 s) and 0 in the whole chip | antenna-strict-3 on rel-13's filled GDS, 3613668 |
| DRC of the filled GDS | no marker | partition clean (590 rules with density); top clean (590 rules with density, the partitions as signed-off black boxes) | rel-13, ee2c8b8 |
| DRC with the PDK's extra rules (`signoff run ... --only drc`, the top with `-D decks=extra_rules`) | no marker | release 1.0's layouts: partition clean (862 rules with density); top clean (862 rules with density). Not run on release 1.1's | drc-extra-1, 3285fbe on rel-8's GDS |
| DRC of the whole chip, partitions flattened in | no marker | release 1.0's layouts: 1,024 `metal1_pin_Offgrid` markers inside the kit's single-port SRAM cell, no other marker. Not run on release 1.1's | drc-flat-2 on rel-8's GDS, 4ef4c04 |
| LVS | pass | partition 66,873 instances compared; top 56,099 instances compared, the partition as a signed-off black box | rel-13, ee2c8b8 |
| IR drop per level | at most 0.8% | partition VDD 0.180%, VSS 0.258%; top VDD 0.197%, VSS 0.194% (six TopMetal2 taps a rail) | rel-13, ee2c8b8 |
| whole-chip IR drop at 1.25 times the window's power | under 2% per rail | VDD 0.472%, VSS 0.564% (`scripts/ir_total.py`, percent of 1.20 V) | rel-13 record run, 3613668 |
| power in the workload window | none stated | partition 27.29 mW; top 126.2 mW with the partitions | rel-13, ee2c8b8 |
| decap, filler, spares, boundary diodes | decap in free rows, spares 1% within 250 um, a diode within 50 um of every partition input | partition: 0 empty sites, spares 1.60% within 228 um, 119 of 119 input diodes within 2.8 um; top: 0 empty sites, spares 1.06% within 229 um, 476 of 476 partition inputs within 23.7 um; 298 of 299 gates fed by partitions, the last (`hold7306`) at 50.74 um | rel-13 record run, 3613668 |
| flat timing across the hierarchy | no miss, parasitics on every driver | met in every mode at both corners on sign-off's netlists and extraction, every driver annotated; worst setup +0.340 ns (func and bist, slow), worst hold +0.031 ns (fast) | rel-13 record run, 3613668 |
| scan chains, reset | 8 chains intact; no control output unknown | 8 chains intact (2,755 tck cycles); 23 of 23 control signals known after reset | rel-13 record run, 3613668 |
| CI | passes on a clean checkout, near 20 min | passes in 6 min 10 s with an empty HOME on the release; 6 min 18 s on 4038c67 | ci-21, ee2c8b8; ci-22, 4038c67 |

Main's partition, rel-16 on 210b68a (`make signoff ... SIGNOFF_ARGS=--record` from an empty
folder; sign-off's figures unless named):

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict, `saft_focus` | SIGNOFF PASS | SIGNOFF PASS, 29 checks (a record run: `lock` compared; the record is written by the top's run, which did not finish) | rel-16, 210b68a |
| setup and hold, partition | not negative | setup +0.402 ns (slow), hold +0.093 ns (fast), in every mode (rel-14, c26a674: +0.370, +0.040) | rel-16, 210b68a |
| clock slew, port skew, partition | 150 ps; 0.5 ns | 56.2 ps at `u_sample1.a_dout[27]`; `clk` 0.233 ns (func, slow) | rel-16, 210b68a |
| placed cells, partition | ceiling 30,000 | 12,718 (rel-14: 12,581; the ECO's hold margin of 0.1 ns adds buffers) | rel-16, 210b68a |
| route stage, partition | at most two detailed routes after the main one, each timed | main route 11 min 13 s; pass 1 201 s (366 nets routed again, 28 joined to a diode); pass 2 163 s (46 and 3); 0 markers, 0 nets over OpenROAD's rule, no strict gate at 180 | rel-16, 210b68a (`route_passes.txt`) |
| DRC of the filled GDS, partition | no marker | clean with the PDK's extra rules (862 rules with density) | rel-16, 210b68a |
| antenna, partition | no violation | sign-off: 0 nets; the strict deck not run on rel-16's GDS | rel-16, 210b68a |
| LVS, partition | pass | 66,837 instances compared | rel-16, 210b68a |
| IR drop, partition | at most 0.8% | VDD 0.178%, VSS 0.269% | rel-16, 210b68a |
| power, partition | none stated | 27.37 mW | rel-16, 210b68a |
| largest data-net slew, partition (flow extraction, func, slow) | Liberty limit | 1.952 ns at `u_table_load.table_addr[5]` D; 677 pins over 1.0 ns | slew-2, rel-16's final database |
| CI | passes on a clean checkout, near 20 min | passes in 8 min 31 s with an empty HOME on 9dd515f (the flow of 210b68a), beside rel-16; 8 min 14 s on 0898292; 11 min 9 s on 4b59271; 9 min 1 s on 0231934; 9 min 9 s on 114bddf | ci-26, 9dd515f; ci-28, 0898292; ci-29, 4b59271; ci-30, 0231934; ci-31, 114bddf |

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
[runs/make_signoff_rel9.rst](runs/make_signoff_rel9.rst) and
[runs/make_signoff_rel13.rst](runs/make_signoff_rel13.rst). On this machine the command takes
1 h 15 min to 1 h 40 min with these settings from an empty folder.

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

# Adelaide-SAFT

Adelaide-SAFT is the synthetic aperture focusing engine of an ultrasonic weld scanner's imaging
ASIC. It adds every 512-sample A-scan from the west stream into a 32-column aperture of 256 depth
rows as the probe carriage moves, and sends each column that leaves the aperture out on the east
stream as finished image. It is built in IHP SG13G2 at 120 MHz as a top level, `saft_top`, and one
hardened partition, `saft_focus`, placed four times, with 20 SRAMs, full scan, clock gating and
memory BIST through an IEEE 1149.1 test access port.

<img src="runs/saft_top_final.png" alt="saft_top, filled GDS" width="480">

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, packets, outcomes
where requests meet), [doc/plan.rst](doc/plan.rst) (structure, floorplan, clocking and budgets),
[doc/design_review.rst](doc/design_review.rst) (review findings and what covers them) and
[doc/integration.rst](doc/integration.rst) (notes for chip integration).

## Status

Release 1.2 is commit 9f57518, and both levels are signed off. It was made by the record run
rel-18 on commit 69f9567 and the release run rel-19 on 9f57518, each from a clean checkout in an
empty build folder. rel-19 gave the verdicts below with `lock` and `record` compared, and all of
the project's own checks passed. The releases, their changes and their figures against the
release before are described in [doc/release_notes.rst](doc/release_notes.rst).

| level | `signoff run --release`, run rel-19 on commit 9f57518 |
|---|---|
| `saft_focus` | `SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults` |
| `saft_top` | `SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt` |

The main branch carries changes that are not yet released: a data-net transition limit of 1.0 ns
in every mode's SDC, planned trees for `scan_en` and the other test controls, two rules in the
top's clock tree step for far and early port registers, and a buffer beside each gate over
OpenROAD's antenna rule in the route stage's passes. Their record run rel-22, of commit e2412c7
from an empty folder, gave SIGNOFF PASS at both levels and passed every own check; commit
eea881a holds its record, and its release run is still to be made (runs/make_signoff_rel22.rst,
doc/release_notes.rst, Changes since release 1.2). In rel-22 the largest data-net slew is
0.939 ns, the top's shift setup +3.953 ns and its `clk` port skew 0.313 ns.

Open items of release 1.2, described in doc/release_notes.rst (Release 1.2, Open items):

- The router can stall in its "guides tiles" iterations, for a cause not yet found.
- A last ECO pass can still leave an antenna violation, and the route stage then fails.
- `scan_en` reaches its registers through a chain of 70 buffers rather than a tree (a tree on
  the main branch).
- The top's largest data-net slew, 2.148 ns, is over the flow's 2.0 ns repair target (0.906 ns
  on the main branch, rel-22).
- The whole chip's LVS was not run, because the top's LVS takes the partition as a black box.
- Scan capture patterns and a fault coverage figure have not been produced.
- Dynamic IR drop has not been analysed.

The table gives release 1.2's figures, from rel-19 on commit 9f57518 unless the row names another
run. Timing is at the slow corner unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at a release | PASS at both levels, 30 and 32 checks | rel-19, 9f57518 |
| own checks (`make final-checks`) | all pass | scan-shift, xcheck, flat timing, floorplan and layout checks, whole-chip IR | rel-19, 9f57518 |
| partition core, utilization | 1,611,000 to 1,741,000 um2, 52% +/- 2 with the macros | 1,190 x 1,406.22 um = 1,673,402 um2, 52.1% | rel-19, 9f57518 |
| die area, aspect | 7,600,000 to 8,220,000 um2, 2.8 to 3.2 | 4,890 x 1,620 um = 7,921,800 um2, 3.02 | rel-19, 9f57518 |
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | rel-19, 9f57518 |
| memory BIST, 20 macros in parallel | at most 50,000 cycles | 36,034 at RTL and gate level | rel-19, 9f57518 |
| egress latency, readout to first east beat | at most 6 cycles | 5 at every partition, at RTL and gate level | rel-19, 9f57518 |
| testbench runs | all pass, under 40 s together | 11 of 11 at both levels, gate level 22 of 22 at each | rel-19, 9f57518 |
| line and branch coverage | 90%, 90% | partition 100%, 100%; top 98.8%, 94.3% | rel-19, 9f57518 |
| mutants | 85% of 30, 70% of 20 | partition 90%, 90%; top 86.7%, 85% | rel-19, 9f57518 |
| cells | partition 30,000, top 22,000, all about 71,000 (estimate) | placed: partition 12,827, top 12,709, all 64,017; synthesized 7,526, 7,619, 35,774 (doc/plan.rst, Size) | rel-19, 9f57518 |
| setup and hold, partition | not negative | setup +0.397 ns, hold +0.090 ns (fast), every mode | rel-19, 9f57518 |
| setup and hold, top | not negative | setup +0.796 ns (func, bist), hold +0.034 ns (every mode), shift setup +2.060 ns | rel-19, 9f57518 |
| slew, capacitance, fanout | Liberty and SDC limits | none over at either level | rel-19, 9f57518 |
| largest data-net slew | Liberty's 2.507 ns | partition 1.952 ns, top 2.148 ns | slew-4, 69f9567 |
| clock slew, port skew | 150 ps, 0.5 ns (`tck` 1.5 ns) | partition 56.1 ps, `clk` 0.233 ns; top 97.6 ps, `clk` 0.437 ns, `tck` 0.562 ns (shift) | rel-19, 9f57518 |
| partition clock tree | SRAMs about 0.4 ns ahead of the register mean | SRAMs 0.368 to 0.431 ns ahead of 1.591 ns, skew 0.575 ns | rel-19, 9f57518 |
| top clock tree | partitions' registers within 0.1 ns of the top's mean | 0.026 to 0.058 ns ahead of 3.561 ns | rel-19's folder, 9f57518 |
| core reset distribution | within 0.5 ns at each `rst_n`, no slew miss | 70 cells, worst slew 0.974 ns, 0.236 ns at `u_focus3/rst_n`, 0 misses | rel-19's folder, 9f57518 |
| route stage | two ECO routes after the main one; no overflow, no marker | two passes, 0 overflow and 0 markers at both levels | rel-19, 9f57518 |
| antenna | no violation | 0 nets at both levels | rel-19, 9f57518 |
| antenna, strict deck | no marker (limit 200) | 0 markers in the partition and the whole chip | antenna-strict-6, 9f57518 |
| DRC of the filled GDS | no marker | clean at both levels (590 rules with density) | rel-19, 9f57518 |
| DRC with the PDK's extra rules | no marker | clean at both levels (862 rules with density) | drc-extra-3, 9f57518 |
| DRC of the whole chip, flat | no marker | 1,024 `metal1_pin_Offgrid` markers inside the kit's single-port SRAM cell, no other | drc-flat-4, 9f57518 |
| LVS | pass | partition 66,896 instances; top 56,220, partition as a black box | rel-19, 9f57518 |
| IR drop per level | at most 0.8% | partition VDD 0.178%, VSS 0.269%; top VDD 0.198%, VSS 0.175% | rel-19, 9f57518 |
| whole-chip IR drop, 1.25 x window power | under 2% per rail | VDD 0.470%, VSS 0.556% of 1.20 V (`scripts/ir_total.py`) | rel-19, 9f57518 |
| power in the workload window | none stated | partition 27.37 mW, top 126.5 mW with the partitions | rel-19, 9f57518 |
| decap and filler | decap in all free rows | 0 empty sites at both levels | rel-19, 9f57518 |
| spare cells | 1%, within 250 um | partition 1.57% within 228.2 um, top 1.05% within 229.3 um | rel-19, 9f57518 |
| boundary diodes | within 50 um of each partition input and each gate a partition feeds | partition 119 of 119 within 2.78 um; top 476 of 476 inputs within 23.68 um, 300 of 300 gates within 26.27 um | rel-19, 9f57518 |
| flat timing across the hierarchy | no miss, parasitics on every driver | met in every mode at both corners, worst setup +0.403 ns, hold +0.037 ns | rel-19, 9f57518 |
| scan chains, reset | 8 chains intact, no control output unknown | 8 chains (2,755 tck cycles), 23 of 23 control signals known | rel-19, 9f57518 |
| CI | passes on a clean checkout, near 20 min | 10 min 50 s | ci-32, 16ec667 |

The main branch's figures that differ from release 1.2's, from the record run rel-22 on commit
e2412c7 (not a release: its release run has not been made), unless the row names another run:

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS at both levels, 29 and 31 checks, `lock` compared | rel-22, e2412c7 |
| own checks (`make final-checks`) | all pass | all pass; flat timing worst setup +0.572 ns, hold +0.070 ns | rel-22, e2412c7 |
| data-net transition, every mode's SDC | at most 1.0 ns at the slow corner | limit set in all six SDCs and held by sign-off; 0 pins over; largest 0.939 ns (partition), 0.906 ns (top) | rel-22, e2412c7 |
| `scan_en` tree | about 8 buffers in series, a few ns | 4 at the top and 4 in the partition; 1.61 and 1.56 ns at placement | scan-tree-1, scan-tree-4, cc1f73b |
| setup and hold, partition | not negative | setup +0.354 ns, hold +0.080 ns (fast) | rel-22, e2412c7 |
| setup and hold, top | not negative; shift setup at least +2.814 ns | setup +0.854 ns, hold +0.084 ns (fast), shift setup +3.953 ns | rel-22, e2412c7 |
| clock slew, port skew | 150 ps, 0.5 ns (`tck` 1.5 ns); top `clk` at most 0.352 ns | partition 55.7 ps, `clk` 0.247 ns; top 72.9 ps, `clk` 0.313 ns, `tck` 0.430 ns (shift) | rel-22, e2412c7 |
| cells | partition 30,000, top 22,000 | placed: partition 13,189, top 13,814 | rel-22, e2412c7 |
| IR drop per level | at most 0.8% | partition VDD 0.340%, VSS 0.201%; top VDD 0.191%, VSS 0.185% | rel-22, e2412c7 |
| whole-chip IR drop, 1.25 x window power | under 2% per rail | VDD 0.663%, VSS 0.483% | rel-22, e2412c7 |
| power in the workload window | none stated | partition 27.67 mW, top 128.0 mW | rel-22, e2412c7 |
| route stage | two ECO routes, no overflow, no marker | 0 markers and 0 antenna nets at both levels | rel-22, e2412c7 |
| LVS | pass | partition 66,655 instances; top 56,476 | rel-22, e2412c7 |
| strict antenna, extra-rules DRC, whole-chip DRC | as release 1.2 | not run on rel-22's layouts | |
| CI | passes on a clean checkout | 5 min 15 s with an empty HOME | ci-35, 1ce70dd |

For release 1.3, the transition limit, the `scan_en` tree, the top's `clk` port skew and the
short README are met on the main branch (above). Still open: the release run of eea881a, the
layout checks on its GDS and the comparison of the two runs. The partition's VDD drop
(0.178% to 0.340%) and its `clk` port skew (0.233 to 0.247 ns) are worse than release 1.2's with
no cause found, and its setup (+0.397 to +0.354 ns) is worse by an antenna buffer on its worst
path (doc/release_notes.rst).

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

It builds the partition to the filled GDS, runs the partition's `signoff run` beside the top's
flow, then the top's, both in all three modes, and then the project's own checks on the final
netlists and layouts (`make final-checks`). `SIGNOFF_ARGS=--release` applies the release bars,
and `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv. Sign-off takes the two only
in separate runs, so a release is a run with `--record`, a commit of runs/signoff.csv, and a run
with `--release` from that commit. In the same build folder the second run rebuilds nothing and
only signs off. On this machine the command takes 1 h 15 min to 1 h 40 min from an empty folder
with these settings, and took 2 h 16 min in rel-19 with the layout checks running beside it.
Each run is recorded in runs/ and listed in doc/release_notes.rst.

| target | what it builds |
|---|---|
| `make focus-synth`, `focus-floorplan`, `focus-place` | the partition's ORFS stages in build/saft_focus |
| `make focus-cts`, `focus-route`, `focus-final` | its clock tree, routing (doc/plan.rst, Route stage) and finishing, to `saft_focus_fill.gds` |
| `make focus-eco`, `top-eco` | the two ECO passes alone, outside the stage hashes |
| `make focus-timing`, `focus-cts-timing`, `focus-final-timing` | timing of every mode, placed, after the tree and on the final database |
| `make focus-abstract`, `top-abstract` | each level's LEF and Liberty (the partition's from placement with `FOCUS_VIEWS_FROM=placed`) |
| `make focus-congestion` | a global route of the placed partition, to read congestion |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff |
| `make top-synth` to `top-final`, `top-timing`, `top-cts-timing`, `top-final-timing` | the same for the top, with the four partitions, and the core reset's distribution |
| `make focus-image`, `top-image`, `focus-final-image`, `top-final-image` | the pictures in runs/ |
| `make top-early`, `top-early-synth` | sign-off's early checks on the top |
| `make scan-shift` | a pattern shifted through all eight scan chains in Icarus |
| `make xcheck` | four-state simulation of reset and idle |
| `make flat-timing` | timing of the top and four partitions linked flat |
| `make own-checks` | `scan-shift`, `xcheck` and `flat-timing`, on the placed databases unless `CHECK_*_NETLIST` and `CHECK_*_SPEF` are given |
| `make final-checks` | the own checks on the final netlists, the floorplan and layout checks, and the whole-chip IR drop |
| `make top-drc-markers` | checks that the top's off-grid Metal1 pin markers lie inside kit SRAMs |
| `make antenna-focus`, `antenna-top`, `antenna-cases` | the strict antenna deck on each level's filled GDS, or on three small test layouts |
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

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

Release 1.4 is commit f4e81eb, and both levels are signed off. It was made by the record
run rel-25 on commit 01bc086 and the release run rel-26 on f4e81eb, each from a clean
checkout in an empty build folder beside the specification's lock. rel-26 gave the verdicts below
with `lock` and `record` compared, all of the project's own checks passed, and the layout checks
passed (runs/make_signoff_rel25.rst). The releases, their changes and their figures against the
release before are described in [doc/release_notes.rst](doc/release_notes.rst).

| level | `signoff run --release`, run rel-26 on commit f4e81eb |
|---|---|
| `saft_focus` | `SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults` |
| `saft_top` | `SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt` |

Release 1.4 mends three defects of release 1.3's RTL. A core reset early in a memory BIST run, or
with `tck` stopped, now sets the aborted flag. The table macro's enables change only at `clk`
edges when a core reset is asserted. Assertions no longer fire after a core reset shorter than a
`clk` period. The testbench has a check and a twelfth run for them, and the specification closes
nine outcomes that were open or untrue. The flow, pins and floorplan are release 1.3's, and each
release is a full layout run: no ECO of a frozen layout exists.

Since release 1.4 the jumps run ends with half-column moves across a step of the encoder count's
upper half, and the top's sign-off plants a second deliberate fault, in the products of that half
(runs/jumps_count_upper.rst). The RTL, constraints and flow are release 1.4's. Sign-off's faults
check caught both faults in faults-1, and CI passed in ci-45, but no full sign-off run has been
made since release 1.4.

Open items, described in doc/release_notes.rst (Release 1.4, Open items):

- The partition's tree hangs registers on trunk buffers, which sets its clock slew
  (77.0 ps at `table_data_q[21]`), within the 150 ps limit.
- The top's timing-driven placement stopped in its rebuffering when a NAND with `test_mode` stood
  in front of a pin, for a cause not found (runs/top_place_catch.rst).
- The one-slot partition's assertions were not simulated after a short reset.
- The router can stall in its "guides tiles" iterations, and a last route pass can still leave an
  antenna violation, which fails the stage. Neither happened in rel-25 or rel-26.
- The whole chip's LVS was not run, because the top's LVS takes the partition as a black box.
- Scan capture patterns and a fault coverage figure have not been produced.
- Dynamic IR drop has not been analysed.

The table gives release 1.4's figures, from rel-26 on commit f4e81eb unless the row names
another run. rel-25's folder, whose layout rel-26 repeats, gave the clock tree, reset and slew
reports. Timing is at the slow corner unless the row says otherwise. The figures that changed from
release 1.3, and the causes of those that got worse, are in doc/release_notes.rst (Release 1.4).

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at a release | PASS at both levels, 30 and 32 checks | rel-26, f4e81eb |
| own checks (`make final-checks`) | all pass | scan-shift, xcheck, flat timing, floorplan and layout checks, whole-chip IR | rel-26, f4e81eb |
| partition core, utilization | 1,611,000 to 1,741,000 um2, 52% +/- 2 with the macros | 1,190 x 1,406.22 um = 1,673,402 um2, 52.0% | rel-26, f4e81eb |
| die area, aspect | 7,600,000 to 8,220,000 um2, 2.8 to 3.2 | 4,890 x 1,620 um = 7,921,800 um2, 3.02 | rel-26, f4e81eb |
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | rel-26, f4e81eb |
| memory BIST, 20 macros in parallel | at most 50,000 cycles | 36,034 at RTL and gate level | rel-26, f4e81eb |
| egress latency, readout to first east beat | at most 6 cycles | 5 at every partition, at RTL and gate level | rel-26, f4e81eb |
| testbench runs | all pass, under 40 s together | 12 of 12 at both levels, gate level 24 of 24 at each | rel-26, f4e81eb |
| line and branch coverage | 90%, 90% | partition 100%, 100%; top 98.9%, 94.4% | rel-26, f4e81eb |
| mutants | 85% of 30, 70% of 20 | partition 90%, 90%; top 86.7%, 85% | rel-26, f4e81eb |
| cells | partition 30,000, top 22,000, all about 71,000 (estimate) | placed: partition 13,004, top 13,789, all 65,805; synthesized 7,380 and 7,668, without buffers and ties 6,967 and 7,295 (doc/plan.rst, Size) | rel-26, f4e81eb |
| setup and hold, partition | not negative | setup +0.490 ns, hold +0.092 ns (fast), every mode | rel-26, f4e81eb |
| setup and hold, top | not negative; shift setup at least +2.814 ns | setup +0.486 ns (func, bist), hold +0.104 ns (fast), shift setup +4.525 ns | rel-26, f4e81eb |
| slew, capacitance, fanout | Liberty and SDC limits | none over at either level | rel-26, f4e81eb |
| data-net transition, every mode's SDC | at most 1.0 ns at the slow corner | set in all six SDCs and held by sign-off; largest 0.931 ns (partition), 0.873 ns (top), 0 pins over | slew-7 on rel-25, 01bc086 |
| `scan_en` tree | about 8 buffers in series, a few ns | 4 at the top and 4 in the partition; 1.61 and 1.56 ns at placement | scan-tree-1, scan-tree-4, cc1f73b |
| clock slew, port skew | 150 ps, 0.5 ns (`tck` 1.5 ns); top `clk` at most 0.352 ns | partition 77.0 ps, `clk` 0.201 ns; top 123.0 ps, `clk` 0.265 ns, `tck` 0.465 ns (shift) | rel-26, f4e81eb |
| partition clock tree | SRAMs about 0.4 ns ahead of the register mean | SRAMs 0.391 to 0.480 ns ahead of 1.506 ns, skew 0.473 ns | rel-25's folder, 01bc086 |
| top clock tree | partitions' registers within 0.1 ns of the top's mean | 0.027 ns ahead to 0.016 ns behind 3.321 ns | rel-25's folder, 01bc086 |
| core reset distribution | within 0.5 ns at each `rst_n`, no slew miss | 74 cells, worst slew 0.612 ns, 0.155 ns at `u_focus2/rst_n`, 0 misses | rel-25's folder, 01bc086 |
| route stage | two ECO routes after the main one; no overflow, no marker | two passes, 0 overflow and 0 markers at both levels | rel-26, f4e81eb |
| antenna | no violation | 0 nets at both levels | rel-26, f4e81eb |
| antenna, strict deck | no marker (limit 200) | 0 markers in the partition and the whole chip | antenna-strict-9, 01bc086 |
| DRC of the filled GDS | no marker | clean at both levels (590 rules with density) | rel-26, f4e81eb |
| DRC with the PDK's extra rules | no marker | clean at both levels (862 rules with density) | drc-extra-6, 01bc086 |
| DRC of the whole chip, flat | no marker | 1,024 `metal1_pin_Offgrid` markers inside the kit's single-port SRAM cell, no other | drc-flat-6, 01bc086 |
| LVS | pass | partition 66,560 instances; top 56,311, partition as a black box | rel-26, f4e81eb |
| IR drop per level | at most 0.8% | partition VDD 0.156%, VSS 0.196%; top VDD 0.186%, VSS 0.157% | rel-26, f4e81eb |
| whole-chip IR drop, 1.25 x window power | under 2% per rail | VDD 0.428%, VSS 0.441% of 1.20 V (`scripts/ir_total.py`) | rel-26, f4e81eb |
| power in the workload window | none stated | partition 27.37 mW, top 126.2 mW with the partitions | rel-26, f4e81eb |
| decap and filler | decap in all free rows | 0 empty sites at both levels | rel-26, f4e81eb |
| spare cells | 1%, within 250 um | partition 1.55% within 231.64 um, top 1.13% within 229.33 um | rel-26, f4e81eb |
| boundary diodes | within 50 um of each partition input and each gate a partition feeds | partition 119 of 119 within 2.78 um; top 476 of 476 inputs within 23.68 um, 296 of 296 gates within 37.81 um | rel-26, f4e81eb |
| flat timing across the hierarchy | no miss, parasitics on every driver | met in every mode at both corners, worst setup +0.486 ns, hold +0.089 ns | rel-26, f4e81eb |
| scan chains, reset | 8 chains intact, no control output unknown | 8 chains (2,764 tck cycles), 23 of 23 control signals known | rel-26, f4e81eb |
| CI | passes on a clean checkout, near 20 min | 10 min 9 s with an empty HOME (ci-44 on 3a47bf7, before the longer jumps run, 9 min 57 s on the same machine) | ci-45, ab3bb79 |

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
only signs off. On this machine the command took 75 min 23 s (rel-25) and 78 min 50 s (rel-26)
from an empty folder with `NUM_CORES=10 SIGNOFF_CORES=5`, rel-26 with the layout checks running
beside it. Each run is recorded in runs/ and listed in doc/release_notes.rst.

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
`python3 scripts/ir_hotspot.py build/signoff/LEVEL/ir NET` reads sign-off's IR drop around its
worst pin: the rail's drop and the cells on it by power. `flow/scripts/trunk_sinks.tcl` lists the
registers that a clock tree hangs on a trunk buffer, and `flow/scripts/rail_vias.tcl` a supply's
rails and via stacks in a box; their settings are at the top of each script.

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

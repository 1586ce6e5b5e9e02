# Adelaide-SAFT

Adelaide-SAFT is the synthetic aperture focusing engine of an ultrasonic weld scanner's imaging
ASIC. It adds every 512-sample A-scan from the west stream into a 32-column aperture of 256 depth
rows as the probe carriage moves, and sends each column that leaves the aperture out on the east
stream as finished image. It is built in IHP SG13G2 at 120 MHz as a top level, `saft_top`, and one
hardened partition, `saft_focus`, placed four times, with 20 SRAMs, full scan, clock gating and
memory BIST through an IEEE 1149.1 test access port.

![saft_top placed](runs/saft_top_place.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, packets, outcomes
where requests meet), [doc/plan.rst](doc/plan.rst) (structure, floorplan, clocking and budgets),
[doc/design_review.rst](doc/design_review.rst) (review findings and what covers them) and
[doc/integration.rst](doc/integration.rst) (notes for chip integration).

## Status

The design is **not signed off**. The RTL, the reference model, the testbench, the constraints of
every mode and the flow through placement are in place at both levels, with the project's own
scan, four-state and flat timing checks, and the partition's clock tree is built. The top's tree,
routing, finishing, GDS and a full `signoff run` are not done yet, so the checks that need them
have no figure. Closed: the bench, coverage, throughput, memory BIST length, cell ceilings, placed
setup at both levels, scan chains, the four-state check, and setup and hold of the partition after
its clock tree. Open: the mutant bars at both levels, the partition's 52% utilization, its global
route overflow and register skew, flat hold across the levels (read before the trees), and every
step after the partition's clock tree.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | fn-2, 1635fe5 |
| memory BIST, `bench_mbist_cycles` | at most 50,000 cycles | 36,034 | fn-2, 1635fe5 |
| bench runs | all pass, under 40 s together | 10 of 10 pass at both levels, 8.7 s | fn-2, 1635fe5 |
| line and branch coverage | 90%, 90% | top 98.8%, 94.1%; partition 100%, 100% | fn-2, 1635fe5 |
| mutants, `saft_top` | 85% of 30, 70% of 20 | 70% (21 of 30, open), 75% | fn-2, 1635fe5 |
| mutants, `saft_focus` | 85% of 30, 70% of 20 | 83% (25 of 30, open), 75% | fn-2, 1635fe5 |
| cells, `saft_top` own | ceiling 22,000 (estimate 11,000) | 7,267 synthesized, 10,058 placed | place-6, 1635fe5 |
| cells, `saft_focus` each | ceiling 30,000 (estimate 15,000) | 6,989 synthesized, 10,043 placed | place-6, 1635fe5 |
| cells, all levels | estimate 71,000 | 35,223 synthesized, 50,230 placed | place-6, 1635fe5 |
| partition starting utilization | 52% | 23.8% (open) | place-6, 1635fe5 |
| top starting utilization (synthesized area over the spine's rows) | none stated | 22.5%, 30.0% placed | place-6, 1635fe5 |
| partition outline | about 1,060 x 1,330 um | 1,000 x 1,330 um | place-6, 1635fe5 |
| die | about 4,370 x 1,540 um, about 3:1 | 4,130 x 1,540 um, 2.68:1 | place-6, 1635fe5 |
| placed setup, `saft_focus`, slow corner | WNS no worse than -0.42 ns | func +0.143 / TNS 0, shift +19.715 / 0, bist +0.143 / 0 ns | place-6, 1635fe5 |
| placed setup, `saft_top`, slow corner | WNS no worse than -0.42 ns | func +0.774 / TNS 0, shift +4.144 / 0, bist +0.774 / 0 ns | place-6, 1635fe5 |
| global route of the placed partition | no overflow | 2,997 (FastRoute, open) | place-6, 1635fe5 |
| scan chains through both levels (`make scan-shift`) | 8 chains intact | 8 chains of 887 to 889 flops intact | own-2, 1635fe5 |
| no control output unknown after reset (`make xcheck`) | none | 23 of 23 known | own-2, 1635fe5 |
| flat timing across the hierarchy (`make flat-timing`) | no setup or hold miss | setup met at both corners; hold -0.707 ns slow, -0.294 ns fast before the clock tree (open) | own-2, 1635fe5 |
| partition clock tree, slow and fast corners | setup and hold met, SRAMs about 0.4 ns early | setup +0.046 ns, hold +0.032 / +0.031 ns, SRAMs 0.45 to 0.52 ns early (slow), register skew 0.715 ns | cts-1, 8940e75 |
| sign-off timing, IR drop, DRC, LVS, antenna, fill, decap, spares | the limits files | not run | |


The runs are listed in [runs/README.rst](runs/README.rst). Placed timing uses placement
parasitics and ideal clocks, with scan flops, clock gates, 5% derates and 0.25 ns setup
uncertainty. Open items are listed in [signoff/pending](signoff/pending).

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

    make signoff NUM_CORES=8 SIGNOFF_CORES=4

It builds the partition and then the top through every stage to the filled GDS, runs `signoff
run` at both levels in all three modes, and runs the project's own checks on the final netlists
and layouts (`make final-checks`). It takes about three hours on 8 cores.

| target | what it builds |
|---|---|
| `make focus-synth`, `focus-floorplan`, `focus-place` | the partition's ORFS stages in build/saft_focus |
| `make focus-cts`, `focus-route`, `focus-final` | its clock tree, routing (with the antenna ECO) and finishing, to the filled GDS `saft_focus_fill.gds` |
| `make focus-timing`, `focus-cts-timing`, `focus-final-timing` | timing of every mode, placed, after the tree and on the final database with its extracted parasitics, with the tree's arrivals |
| `make focus-abstract` | the partition's LEF and Liberty (slow, typ, fast, one session each) from the final database, or from placement with `FOCUS_VIEWS_FROM=placed` |
| `make focus-congestion` | a global route of the placed partition, to read congestion |
| `make top-synth` to `top-final`, `top-cts-timing`, `top-final-timing` | the same stages and reports for the top, with the four partitions |
| `make focus-image`, `top-image`, `focus-final-image`, `top-final-image` | the pictures in runs/ |
| `make top-early`, `top-early-synth` | sign-off's early checks on the top |
| `make scan-shift` | a pattern shifted through all eight scan chains of the netlists in Icarus, with each chain's length |
| `make xcheck` | four-state simulation of reset and idle, with no control output or partition output unknown |
| `make flat-timing` | setup and hold of the top and its four partitions linked flat, every mode at both corners |
| `make own-checks` | `scan-shift`, `xcheck` and `flat-timing`, on the placed databases unless `CHECK_*_NETLIST` and `CHECK_*_SPEF` are given |
| `make final-checks` | `own-checks` on the final netlists and parasitics, and the floorplan and layout checks on the final DEFs |
| `make signoff` | everything above to the GDS, then `signoff run` at both levels and `final-checks` |
| `make ci` | the continuous integration checks |

A stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
`python3 model/gen_cases.py` regenerates the vectors in tests/cases.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench |
| model/ | the reference model and the vector generator |
| tests/cases/, tests/faults/ | generated vectors, the deliberate faults for `signoff` |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| designs/ | design descriptions for sign-off |
| doc/, runs/ | documents, run records and layout pictures |

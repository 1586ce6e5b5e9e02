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

`signoff` gives SIGNOFF PASS at both levels from one clean checkout: `make signoff` on commit 3bf84fc (rel-4, 2 h 35 min on 12 threads). Of the project's own checks all passed but one, the top's boundary diodes (474 of 476 partition inputs), so `make signoff` exited with status 2; that miss is listed in signoff/pending with its cause and fix, and a release run (`signoff run --release`) has not been made.

**saft_focus**, rel-4: `SIGNOFF PASS saft_focus: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`. **saft_top**, rel-4: `SIGNOFF PASS saft_top: 30 passed; not applicable: lock, frozen, rebuilt, record`. Setup +0.437 ns (slow), hold +0.047 ns (fast) in every mode, no slew, capacitance or clock-slew miss, DRC clean with density (590 rules), LVS clean taking the signed-off partition as a black box, IR drop 0.182%, 125.2 mW, mutants 26 of 30 and 17 of 20, gate-level runs 22 of 22.

The commits after 3bf84fc change no flow stage's behaviour: flat timing again fails every partially
annotated driver (rerun on rel-4's files, where it passes), the two view-writing recipes share one
macro (`make -n` gives the same commands), and a comment in `flow/scripts/cts_repair.tcl` was
corrected.

`lock` is not applicable in a clean clone outside the project's workspace, where sign-off finds no
reference to compare the committed limits with; in the workspace it passes (signoff-focus-6,
signoff-top-5). The record of the runs is
[runs/make_signoff_rel4.rst](runs/make_signoff_rel4.rst), and the closure work that led to them
[runs/outline_1190.rst](runs/outline_1190.rst). Open items stand in
[signoff/pending](signoff/pending) with their figures and causes.

Closed in this pass: the outline at 52% starting utilization (1,190 x 1,410 um partitions, a
4,890 x 1,620 um die), the top's position path (a placement region for the unit and its gates;
it had spread over 1.7 mm), shift hold (the ECO repairs every mode on its own extraction), clock
slew at registers hung far from their buffers, the ECO's corner scaling as sign-off reads it,
the top's mutants (26 of 30) with macro access rules, a test-mode reset and a measured egress
latency in the bench, the partition's boundary diodes (spots kept from the floorplan on, all
119 within 2.8 um), the top's spares (sized for the repairs), flat timing with parasitics on every
driver, and the whole-chip IR drop from both levels' reports.

Open: the top's boundary diodes (two partition inputs lost their diode when the ECO buffered their nets), the partitions' registers 0.110 to 0.133 ns ahead of the top's register mean at the tree stage against 0.1 ns (the balance's buffer steps are too coarse; see doc/plan.rst, Clocking), and a release run with `signoff run --release`.

![saft_focus, filled GDS](runs/saft_focus_final.png)

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict, `saft_focus` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | rel-4, 3bf84fc |
| sign-off verdict, `saft_top` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | rel-4, 3bf84fc |
| project's own checks (`make final-checks`) | all pass | all pass but one: scan-shift, xcheck, flat timing (6 of 6), check_floorplan, the partition's check_layout and the whole-chip IR pass; the top's check_layout fails on 474 of 476 partition inputs with a diode (open) | rel-4, 3bf84fc |
| partition core and starting utilization | 1,611,000 to 1,741,000 um2, 52% +/- 2 with the macros | 1,190 x 1,406.22 um = 1,673,402 um2; 52.1% (752,703 um2 of SRAMs and 118,765 um2 of cells); standard-cell density of the placeable area 14.1% | rel-4, 3bf84fc |
| die area and aspect | 7,600,000 to 8,220,000 um2; 2.8 to 3.2 | 4,890 x 1,620 um = 7,921,800 um2; 3.02 | rel-4, 3bf84fc |
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | rel-4, 3bf84fc |
| memory BIST, `bench_mbist_cycles`, all 20 macros in parallel | at most 50,000 cycles | 36,034 at RTL and on the final top netlist (gate-level run) | rel-4, 3bf84fc |
| egress latency, readout to first east beat | at most 6 cycles | 5, measured by the bench at every partition, at RTL and on the final netlists | rel-4, 3bf84fc |
| bench runs | all pass, under 40 s together | 11 of 11 at both levels; gate level 22 of 22 at each level | rel-4, 3bf84fc |
| line and branch coverage | 90%, 90% | partition 100% (376 of 376), 100% (142 of 142); top 98.8% (859 of 869), 94.3% (333 of 353) | rel-4, 3bf84fc |
| mutants, `saft_top` | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20) | rel-4, 3bf84fc |
| mutants, `saft_focus` | 85% of 30, 70% of 20 | 90% (27 of 30), 90% (18 of 20) | rel-4, 3bf84fc |
| cells | partition ceiling 30,000, top 22,000, all about 71,000 (estimate) | partition 7,526 synthesized; top 7,619 synthesized, 12,462 placed; 35,774 synthesized in all levels against the 71,000 estimate | rel-4, 3bf84fc |
| setup and hold, partition | not negative | setup +0.252 ns (slow), hold +0.045 ns | rel-4, 3bf84fc |
| setup and hold, top | not negative | setup +0.437 ns (slow, framer's write data to the position multiplier), hold +0.047 ns (fast); shift setup +0.884 ns | rel-4, 3bf84fc |
| slew, capacitance, fanout | Liberty and SDC limits | partition none over; top none over (worst capacitance 288 fF of 300) | rel-4, 3bf84fc |
| clock slew, port skew | 150 ps; 0.5 ns | partition 61.8 ps, 0.243 ns; top 70.8 ps, 0.272 ns | rel-4, 3bf84fc |
| partition clock tree | SRAMs about 0.4 ns ahead of the register mean | register mean 1.523 ns, skew 0.509 ns (slow) | rel-4, 3bf84fc |
| top clock tree, partitions' latency allowed for | partitions' registers within 0.1 ns of the top's register mean (slow) | 0.110 to 0.133 ns ahead at the tree stage (clk pins 2.277 to 2.300 ns plus 1.523 ns inside, top mean 3.933 ns); open, see doc/plan.rst (Clocking) | rel-4, 3bf84fc |
| global and detailed route | no overflow, no marker | partition 0 overflow, 0 markers; top 0 overflow (20.96%), 0 markers after 7 iterations in 13 min 32 s | rel-4, 3bf84fc |
| antenna | no violation | partition 0 nets; top 0 nets | rel-4, 3bf84fc |
| DRC of the filled GDS | no marker | partition clean (862 rules, density); top clean (590 rules, density; the kit's extra rules left out as the tool does above 10,000 cells; partitions as signed-off black boxes) | rel-4, 3bf84fc |
| LVS | pass | partition 66,185 instances compared; top 55,964 instances compared, the partition as a black box | rel-4, 3bf84fc |
| IR drop per level | at most 0.8% | partition VDD 0.190%, VSS 0.253%; top VDD 0.182%, VSS 0.175% (six TopMetal2 taps a rail) | rel-4, 3bf84fc |
| whole-chip IR drop at 1.25 times the window's power | under 2% per rail | VDD 0.466%, VSS 0.535% (`scripts/ir_total.py`, percent of 1.20 V) | rel-4, 3bf84fc |
| power in the workload window | none stated | partition 26.96 mW; top 125.2 mW with the partitions | rel-4, 3bf84fc |
| decap, filler, spares, boundary diodes | decap in free rows, spares 1% within 250 um, a diode within 50 um of every partition input | partition: 0 empty sites, spares 1.73% within 228 um, 119 of 119 input diodes within 2.8 um; top: spares 1.07% within 229 um, 474 of 476 partition inputs with a diode (open), 300 of 300 gates fed by partitions | rel-4, 3bf84fc |
| flat timing across the hierarchy | no miss, parasitics on every driver | setup and hold met in every mode at both corners on sign-off's netlists and extraction, every driver annotated | rel-4, 3bf84fc |
| scan chains, reset | 8 chains intact; no control output unknown | 8 chains intact (2,755 tck cycles); 23 of 23 control signals known after reset | rel-4, 3bf84fc |
| CI | passes on a clean checkout, near 20 min | passes in 10 min 6 s with an empty HOME | ci-11, b6f7dd2 |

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
`scripts/ir_total.py`). `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv. The
release runs are recorded in [runs/make_signoff_rel1.rst](runs/make_signoff_rel1.rst) and
[runs/make_signoff_rel4.rst](runs/make_signoff_rel4.rst).

| target | what it builds |
|---|---|
| `make focus-synth`, `focus-floorplan`, `focus-place` | the partition's ORFS stages in build/saft_focus |
| `make focus-cts`, `focus-route`, `focus-final` | its clock tree, routing (with the antenna ECO and the timing ECO on the routed database's own extraction, `flow/scripts/eco_timing.tcl`) and finishing, to the filled GDS `saft_focus_fill.gds` |
| `make focus-timing`, `focus-cts-timing`, `focus-final-timing` | timing of every mode, placed, after the tree and on the final database with its extracted parasitics, with the tree's arrivals |
| `make focus-abstract` | the partition's LEF and Liberty (slow, typ, fast, one session each) from the final database, or from placement with `FOCUS_VIEWS_FROM=placed` |
| `make focus-congestion` | a global route of the placed partition, to read congestion |
| `make top-abstract` | the top's LEF and Liberty, one corner a session, from its final database |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC with a manifest in build/handoff, from the final databases and the sign-off runs (`flow/handoff.mk`) |
| `make top-synth` to `top-final`, `top-cts-timing`, `top-final-timing` | the same stages and reports for the top, with the four partitions |
| `make focus-image`, `top-image`, `focus-final-image`, `top-final-image` | the pictures in runs/ |
| `make top-early`, `top-early-synth` | sign-off's early checks on the top |
| `make scan-shift` | a pattern shifted through all eight scan chains of the netlists in Icarus, with each chain's length |
| `make xcheck` | four-state simulation of reset and idle, with no control output or partition output unknown |
| `make flat-timing` | setup and hold of the top and its four partitions linked flat, every mode at both corners |
| `make own-checks` | `scan-shift`, `xcheck` and `flat-timing`, on the placed databases unless `CHECK_*_NETLIST` and `CHECK_*_SPEF` are given |
| `make final-checks` | `scan-shift` and `xcheck` on the final netlists, `flat-timing` on sign-off's netlists and extraction of each corner, the floorplan and layout checks on the final DEFs, and the whole-chip IR drop from both sign-off reports |
| `make top-drc-markers` | where the top's off-grid Metal1 pin markers lie: each must be inside a kit SRAM (`scripts/check_drc_markers.py`); used on rel-1, before the partition was signed off |
| `make signoff` | everything above to the GDS, then `signoff run` at both levels and `final-checks` |
| `make ci` | the continuous integration checks |

A stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
`python3 model/gen_cases.py` regenerates the vectors in tests/cases.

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

# Adelaide-SAFT

Adelaide-SAFT is the synthetic aperture focusing engine of an ultrasonic weld scanner's imaging
ASIC. It adds every 512-sample A-scan from the west stream into a 32-column aperture of 256 depth
rows as the probe carriage moves, and sends each column that leaves the aperture out on the east
stream as finished image. It is built in IHP SG13G2 at 120 MHz as a top level, `saft_top`, and one
hardened partition, `saft_focus`, placed four times, with 20 SRAMs, full scan, clock gating and
memory BIST through an IEEE 1149.1 test access port.

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers, packets, outcomes
where requests meet), [doc/plan.rst](doc/plan.rst) (structure, floorplan, clocking and budgets),
[doc/design_review.rst](doc/design_review.rst) (review findings and what covers them) and
[doc/integration.rst](doc/integration.rst) (notes for chip integration).

## Status

The design is **not signed off**. Both levels go through the whole flow from RTL to the filled
GDS, and `make signoff` has run once from a clean checkout (rel-1, commit 31b5f24, 2 h 43 min on
7 threads): both levels OPEN, every failure listed. The RTL is frozen (doc/plan.rst, RTL freeze);
one change followed for a failing gate-level test (commit 346337b). What fails is listed in
[signoff/pending](signoff/pending) with its figure and cause, and the table below gives every
target with its measured figure.

Since rel-1 the flow repairs against the capacitance that sign-off extracts (1.12 times the kit's
OpenRCX rules, and 1.25 times the placement estimates on long nets), repairs slew and capacitance
after the clock tree, and mends what still misses by an ECO on the routed database's own
extraction ([runs/saft_focus_closure.rst](runs/saft_focus_closure.rst)). The partition's GDS
carries TopMetal2 filler between the top's straps. These runs were made stage by stage in the
build cache with the same make targets, not yet by one `make signoff` from a clean checkout.

**saft_focus** (signoff-focus-4 and -5): `SIGNOFF PASS saft_focus: 28 passed`. Setup
+0.095 ns at the slow corner, hold +0.001 ns at the fast corner, no slew, capacitance or clock
slew miss, DRC and LVS clean, IR drop 0.24%, 27.37 mW in the workload window, mutants 27 of 30
and 18 of 20, coverage 100% of lines and branches. signoff-focus-4 passed every check on the same
database and failed only on a pending row that the run had read before it was removed;
signoff-focus-5 ran the whole list again. Open there only by the project's own checks: the 52%
starting utilization (20.7%) and the boundary diodes' reach.

**saft_top** (signoff-top-4): `SIGNOFF FAIL saft_top (not signed off): 25 passed; failed: lvs,
clocks, electrical, levels; open: mutants, slack`. The four failed checks failed only on pending
rows that no longer failed (the run read them before they were removed); every item under them
passed. Among the 25 are DRC (main rules, no marker), routing, grid, antenna, equivalence,
crossings, coverage, the bench, gate-level simulation (22 of 22 on the synthesized and final
netlists, after the BIST collar fix), power (123.9 mW) and IR drop (0.169%); DRC and LVS take the
signed-off partition as a black box. Open: setup -0.288 ns at one endpoint of
the position path, behind a chain of 27 repair buffers that the tree stage now removes (the run
that removes them was stopped in detailed routing, so this database predates it), hold -0.056 ns
in shift at a synchronizer's input, and the mutant bar (23 of 30).
[runs/saft_top_signoff.rst](runs/saft_top_signoff.rst) has the details; rel-1's top DRC found
4096 off-grid Metal1 pins, all inside the kit's SRAMs, which the top read through the partition's
GDS before the partition passed ([runs/make_signoff_rel1.rst](runs/make_signoff_rel1.rst)).

![saft_top finished](runs/saft_top_final.png)

![saft_focus routed](runs/saft_focus_final.png)

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict, `saft_focus` | SIGNOFF PASS | SIGNOFF PASS, 28 checks (closed) | signoff-focus-5, a57d3aa tree |
| sign-off verdict, `saft_top` | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; slack and mutants open; lvs, clocks, electrical and levels failed only on pending rows removed after the run read them | signoff-top-4, a57d3aa tree |
| top DRC | no marker | none, main rules; the extra rules are left out, as the tool does at a release of over 10,000 cells | signoff-top-4, a57d3aa tree |
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | signoff-focus-5, a57d3aa tree |
| memory BIST, `bench_mbist_cycles` | at most 50,000 cycles | 36,034 | signoff-focus-5, a57d3aa tree |
| egress latency, `bench_egress_cycles` | as specified, 17 cycles | 17 | signoff-focus-5, a57d3aa tree |
| bench runs | all pass, under 40 s together | 11 of 11 pass at both levels, with the memory fault run; at gate level 22 of 22 at the partition, 22 of 22 at the top | signoff-focus-5, signoff-top-4, a57d3aa tree |
| line and branch coverage | 90%, 90% | partition 100% (376 of 376), 100% (142 of 142); top passes the check | signoff-focus-5, signoff-top-4, a57d3aa tree |
| mutants, `saft_top` | 85% of 30, 70% of 20 | 77% (23 of 30, open), 85% (17 of 20) | signoff-top-4, a57d3aa tree |
| mutants, `saft_focus` | 85% of 30, 70% of 20 | 90% (27 of 30), 90% (18 of 20) | signoff-focus-5, a57d3aa tree |
| cells, `saft_focus` each | ceiling 30,000 (estimate 15,000) | 7,526 synthesized | signoff-focus-5, a57d3aa tree |
| partition outline | about 1,060 x 1,330 um | 1,000 x 1,410 um | signoff-focus-5, a57d3aa tree |
| partition starting utilization | 52% | 20.7% (open) | own-5, a57d3aa tree |
| die | about 4,370 x 1,540 um, about 3:1 | 4,130 x 1,620 um, 2.55:1, 6.69 mm2 | top-final-1, a957312 tree |
| partition global route | no overflow | 0 | focus-final-9, 692d391 |
| partition detailed route, antennas | no marker, no violation | 0 markers after 7 iterations, 0 antenna violations after the ECO (10 before) | focus-final-9, 692d391 |
| partition clock tree, slow corner | SRAMs about 0.4 ns ahead of the register mean | 0.415 to 0.459 ns ahead, register skew 0.685 ns, mean 1.626 ns | focus-final-12, 30bc1ae tree |
| partition setup / hold, sign-off | not negative | setup +0.095 ns (slow), hold +0.001 ns (fast) | signoff-focus-5, a57d3aa tree |
| partition slew, capacitance, clock slew | Liberty and SDC limits | none over; clock slew at most 135 ps (typical) | signoff-focus-5, a57d3aa tree |
| partition IR drop | at most 0.8% | 0.241% VDD, 0.205% VSS | signoff-focus-5, a57d3aa tree |
| partition power in the workload window | none stated | 27.37 mW | signoff-focus-5, a57d3aa tree |
| partition DRC and LVS | no marker | both pass, TopMetal2 filler 25.7% | signoff-focus-5, a57d3aa tree |
| partition decap, filler, spares, boundary diodes | free sites decap, filler only where decap will not fit, spares 1% within 250 um | 0 empty sites, widest filler run 1.44 um, 1.43% spares within 221 um, 80 of 119 input diodes within 50 um (open) | own-5, a57d3aa tree |
| cells, `saft_top` own | ceiling 22,000 (estimate 11,000) | 7,619 synthesized, 12,417 placed without fill, decap and spares | signoff-top-4, own-5, a57d3aa tree |
| cells, all levels | estimate 71,000 | 37,723 synthesized (7,619 and 4 x 7,526) | signoff-focus-5, signoff-top-4, a57d3aa tree |
| top global and detailed route | no overflow, no marker | 0 overflow, 0 markers after 5 iterations; antenna ECO 0 nets left; timing ECO 39 nets routed again, 0 markers | top-final-3, -5, 30bc1ae and a57d3aa trees |
| top clock tree, partitions' latency allowed for | partitions' registers at the top's register mean | clk pins 1.713 to 1.731 ns plus 1.626 ns inside the partition, so the partitions' registers are 0.207 to 0.225 ns ahead of the top's register mean of 3.564 ns (slow, tree stage; open, no sign-off check fails on it) | top-final-3, 30bc1ae tree |
| top setup / hold, sign-off | not negative | setup -0.288 ns at 1 endpoint (the position path behind a chain of 27 repair buffers), hold -0.056 ns in shift (fast) at 3 endpoints (open); func and bist hold pass | signoff-top-4, a57d3aa tree |
| top slew, capacitance, clock slew | Liberty and SDC limits | none over | signoff-top-4, a57d3aa tree |
| top LVS, routing, grid, antenna, equivalence | pass | all pass; LVS takes the signed-off partition as a black box (its row in signoff/pending had not yet been removed when the run read it) | signoff-top-4, a57d3aa tree |
| top spares and boundary diodes | 1% within 250 um; a diode at each partition input and each gate a partition drives | 0.89% within 227 um (open); 459 of 476 partition inputs (open), 299 of 299 gates | own-5, a57d3aa tree |
| flat timing across the hierarchy (`make flat-timing`) | no setup or hold miss | setup -0.288 ns at 1 endpoint (the top's position path), hold not negative in any mode; 49 drivers without parasitics in the flow's SPEF (open) | own-5, a57d3aa tree |
| top IR drop, 6 TopMetal2 taps a rail | at most 0.8% | 0.169% VDD, 0.163% VSS, each partition drawing its own 27.37 mW at its TopMetal1 pins | signoff-top-4, a57d3aa tree |
| top power in the workload window | none stated | 123.9 mW | signoff-top-4, a57d3aa tree |
| gate-level bench, top | every run passes on the synthesized and final netlists | 22 of 22 (11 runs on each netlist, from three random starts and all ones) | signoff-top-4, a57d3aa tree |
| scan chains through both levels (`make scan-shift`) | 8 chains intact | 8 chains intact on the final netlists (2,755 tck cycles) | own-5, a57d3aa tree |
| no control output unknown after reset (`make xcheck`) | none | 23 of 23 known on the final netlists | own-5, a57d3aa tree |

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
and layouts (`make final-checks`). `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv.
From a clean checkout of 31b5f24 it took 2 h 43 min on 7 threads (rel-1,
[runs/make_signoff_rel1.rst](runs/make_signoff_rel1.rst)).

| target | what it builds |
|---|---|
| `make focus-synth`, `focus-floorplan`, `focus-place` | the partition's ORFS stages in build/saft_focus |
| `make focus-cts`, `focus-route`, `focus-final` | its clock tree, routing (with the antenna ECO and the timing ECO on the routed database's own extraction, `flow/scripts/eco_timing.tcl`) and finishing, to the filled GDS `saft_focus_fill.gds` |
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

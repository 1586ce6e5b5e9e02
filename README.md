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

The design is **not signed off**. Both levels have been taken through the whole flow once: the
partition and the top are placed, clocked, routed with no DRC marker and no antenna violation,
filled and streamed to GDS, the top's GDS holds the four partitions, and `signoff run` has run at
both levels in all three modes. The RTL is frozen (doc/plan.rst, RTL freeze). What failed is listed
in [signoff/pending](signoff/pending) with its figure and cause, and the table below gives every
target with its measured figure.

At the partition (signoff-focus-2), 23 checks pass, among them LVS, routing, antenna, grid, IR
drop (0.43% against 0.8%), power, equivalence, gate-level simulation and coverage. Open there:
setup and recovery at the slow corner (-0.62 ns at the SRAM enables, -0.31 ns on the reset
fanout) and a 6 ps hold miss at the fast corner, slew at 95 SRAM input pins, clock slew at six
registers, TopMetal2 density (the partition has no TopMetal2 of its own), the 52% utilization and
the mutant bar. The repair that these need after routing is written (`flow/scripts/eco_timing.tcl`)
but not yet part of the flow: tried once on a copy, it took setup to +0.45 ns with global-route
estimates but left hold at -0.38 ns and 6 routing markers (eco-1).

At the top (signoff-top-3 and signoff-top-rest), routing, grid, antenna, equivalence, crossings,
coverage, the bench, power and IR drop pass (0.17% from six TopMetal2 taps a rail, with each
partition's current drawn at its pins). Open there: setup -0.53 ns on the reset into a partition,
hold misses of up to 0.14 ns in shift and 0.02 ns in func, slew at a clock gate's enable and 16
drivers over 300 fF, one clock pin's slew, the partitions' GDS in LVS (it waits on the
partition's DRC), gate-level simulation of the synthesized top from one random start, the levels
check and the mutant bar. The top's DRC did not finish: after 70 minutes four of the six parts
of the kit's extra rules were still running and the main rules had not started, and the run ended
with the session, so the top has no DRC figure and no recorded row in runs/signoff.csv. Details are in [runs/saft_top_signoff.rst](runs/saft_top_signoff.rst).

![saft_top finished](runs/saft_top_final.png)

![saft_focus routed](runs/saft_focus_final.png)

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, `bench_ascan_cycles` | at most 1,100 cycles | 1,100 | signoff-focus-2, a957312 |
| memory BIST, `bench_mbist_cycles` | at most 50,000 cycles | 36,034 | signoff-focus-2, a957312 |
| egress latency, `bench_egress_cycles` | as specified, 17 cycles | 17 | signoff-focus-2, a957312 |
| bench runs | all pass, under 40 s together | 10 of 10 pass at both levels; at gate level all pass on the partition's netlists and the top's final netlist, 3 fail on the synthesized top from one random start (open) | signoff-focus-2, signoff-top-rest |
| line and branch coverage | 90%, 90% | partition 100% (376 of 376), 100% (142 of 142); top passes the check | signoff-focus-2, signoff-top-3 |
| mutants, `saft_top` | 85% of 30, 70% of 20 | 70% (21 of 30, open), 75% | signoff-top-rest, 6b7b9ca tree |
| mutants, `saft_focus` | 85% of 30, 70% of 20 | 83% (25 of 30, open) | signoff-focus-2, a957312 |
| cells, `saft_focus` each | ceiling 30,000 (estimate 15,000) | 7,386 synthesized, 11,074 placed without fill, decap and spares | signoff-focus-2, own-3, a957312 |
| partition outline | about 1,060 x 1,330 um | 1,000 x 1,410 um | signoff-focus-2, a957312 |
| partition starting utilization | 52% | 20.5% (open) | own-3, a957312 |
| die | about 4,370 x 1,540 um, about 3:1 | 4,130 x 1,620 um, 2.55:1, 6.69 mm2 | top-final-1, a957312 tree |
| partition global route | no overflow | 0 (from 2,997) | focus-route-1, ad83442 |
| partition detailed route, antennas | no marker, no violation | 0 markers after 13 iterations, 0 antenna violations after the ECO (17 before) | focus-route-1, ad83442 |
| partition clock tree, slow corner | SRAMs about 0.4 ns ahead of the register mean | 0.473 to 0.516 ns ahead, register skew 0.755 ns, mean 1.563 ns | focus-final-1, ad83442 |
| partition setup / hold, sign-off | not negative | setup -0.621 ns, recovery -0.312 ns (slow), hold -0.006 ns (fast) (open) | signoff-focus-2, a957312 |
| partition slew, capacitance, clock slew | Liberty and SDC limits | 95 SRAM pins over in slew, 2 in capacitance, 6 clock pins (open) | signoff-focus-2, a957312 |
| partition IR drop | at most 0.8% | 0.434% | signoff-focus-2, a957312 |
| partition power in the workload window | none stated | 27.28 mW (SRAMs 12.05, clock 8.68) | signoff-focus-2, a957312 |
| partition DRC and LVS | no marker | LVS passes; DRC only TM2.c, TopMetal2 density (open) | signoff-focus-2, a957312 |
| partition decap, filler, spares, boundary diodes | free sites decap, filler only where decap will not fit, spares 1% within 250 um | 0 empty sites, widest filler run 1.44 um, 1.49% spares within 221 um, 116 of 119 input diodes within 50 um (open) | own-3, a957312 |
| cells, `saft_top` own | ceiling 22,000 (estimate 11,000) | 7,267 synthesized, 11,037 placed without fill and decap | top-final-1, own-3, 6f90288 tree |
| cells, all levels | estimate 71,000 | 36,811 synthesized, about 55,300 placed without fill, decap and spares | signoff-focus-2, own-3 |
| top global and detailed route | no overflow, no marker | 0 overflow, 0 markers after 5 iterations, 11 antenna nets mended by the ECO | top-final-1, a957312 tree |
| top clock tree, partitions' latency allowed for | partitions' registers at the top's register mean | clk pins plus the partition's tree -0.078 to -0.057 ns (slow), +0.064 to +0.075 ns (fast) from the mean; register skew 0.770 ns | top-final-1, a957312 tree |
| top setup / hold, sign-off | not negative | setup -0.530 ns at 1 endpoint (reset into a partition), hold -0.019 ns (func, fast), -0.144 ns (shift) (open) | signoff-top-3, 6b7b9ca tree |
| top slew, capacitance, clock slew | Liberty and SDC limits | 6 pins over in slew (a clock gate's enable), 16 drivers over 300 fF, 1 clock pin (open) | signoff-top-3, 6b7b9ca tree |
| top LVS, routing, grid, antenna, equivalence | pass | routing, grid, antenna, equiv pass; LVS passes but for the partition's GDS, which waits on the partition's DRC (open) | signoff-top-3, 6b7b9ca tree |
| top spares and boundary diodes | 1% within 250 um; a diode at each partition input and each gate a partition drives | 0.94% within 227 um (open); 459 of 476 partition inputs (open), 299 of 299 gates | own-3, 6f90288 tree |
| flat timing across the hierarchy (`make flat-timing`) | no setup or hold miss | setup -0.676 ns at 141 endpoints (the partitions' reset recovery), hold -0.405 ns in shift (slow), -0.025 ns in func (fast) (open) | own-4, 6b7b9ca tree |
| top IR drop, 6 TopMetal2 taps a rail | at most 0.8% | 0.173% VDD, 0.16% VSS, each partition drawing its own 27.28 mW at its TopMetal1 pins | signoff-top-rest, 6b7b9ca tree |
| top power in the workload window | none stated | 123.42 mW, of which the four partitions 109.11 | signoff-top-rest, 6b7b9ca tree |
| gate-level bench, top | every run passes on the synthesized and final netlists | final netlist passes; synthesized netlist fails mbist, reset_tap, bist_traffic from one random start (open) | signoff-top-rest, 6b7b9ca tree |
| scan chains through both levels (`make scan-shift`) | 8 chains intact | 8 chains of 887 to 889 flops intact on the final netlists | own-3, a957312 tree |
| no control output unknown after reset (`make xcheck`) | none | 23 of 23 known on the final netlists | own-3, a957312 tree |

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
| `make final-checks` | `own-checks` on the final netlists and parasitics, the floorplan and layout checks on the final DEFs, and `top-drc-markers` |
| `make top-drc-markers` | where the top's off-grid Metal1 pin markers lie: each must be inside a kit SRAM (`scripts/check_drc_markers.py`) |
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

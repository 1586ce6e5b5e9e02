Runs
====

Each run that decided something has a record beside this table. Timing is at slow_1p08V_125C
with ideal clocks and placement parasitics unless a record says otherwise, with scan flops, clock
gates, 5% derates and 0.25 ns setup uncertainty. Overflow is FastRoute's, at the layer
adjustments that the routing stage is expected to use. Hold, DRC and area after routing have no
figure until the clock tree and routing run. A commit marked "tree" ran on the working tree that
was then committed as that commit with the same flow inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 10 12 10 7 9 7 14

   * - run
     - commit
     - level
     - stage reached
     - func WNS (ns)
     - func TNS (ns)
     - hold
     - overflow
     - DRC
     - area, record
   * - focus-place-1
     - ca0742f tree
     - saft_focus
     - placement
     - +0.533
     - 0
     - not run
     - 7,681
     - not run
     - 1,060 um wide, 19.5% start; saft_focus_place_width.rst
   * - focus-place-2 to -4
     - ca0742f tree
     - saft_focus
     - placement
     - not read
     - not read
     - not run
     - 7,874 to 9,261
     - not run
     - 1,000, 950 and 900 um wide; saft_focus_place_width.rst
   * - focus-place-dead-ends
     - ca0742f tree
     - saft_focus
     - placement
     - not read
     - not read
     - not run
     - 9,037 to 15,274
     - not run
     - cells moved between bands, rejected; saft_focus_place_dead_ends.rst
   * - focus-place-5
     - ca0742f tree
     - saft_focus
     - placement
     - +0.023
     - 0
     - not run
     - 8,290
     - not run
     - 1,000 x 1,330 um, 22.7% start, 31.6% placed, 9,535 cells; saft_focus_place_width.rst,
       saft_focus_place_supplies.rst
   * - top-place-1
     - ee5fe0b tree
     - saft_top
     - placement
     - -0.315
     - -0.395
     - not run
     - not run
     - not run
     - 4,370 x 1,540 um, no regions; saft_top_place_first.rst
   * - top-place-2, -3
     - ee5fe0b tree
     - saft_top
     - placement
     - -0.611, +0.158
     - -5.647, 0
     - not run
     - not run
     - not run
     - placement regions; saft_top_place_regions.rst
   * - top-place-4
     - ee5fe0b
     - saft_top
     - placement
     - -0.142
     - -0.142
     - not run
     - not run
     - not run
     - 4,130 x 1,540 um, 10,322 cells, 30.4% of the spine; saft_top_grid.rst, saft_top_scan.rst
   * - bench-1
     - dfc2a69
     - both
     - RTL bench
     -
     -
     -
     -
     -
     - 10 of 10 runs pass, bench_ascan_cycles 1,100, bench_mbist_cycles 36,034
   * - mut-1
     - dfc2a69
     - both
     - mutants, coverage
     -
     -
     -
     -
     -
     - top 22 of 30 and 16 of 20, lines 98.8%, branches 94.0%; focus 27 of 30 and 15 of 20
   * - mut-2
     - 217013d
     - both
     - mutants, faults
     -
     -
     -
     -
     -
     - top 24 of 30 and 16 of 20, focus 27 of 30 and 16 of 20, R8 fault caught
   * - ci-1
     - b76ab3a
     - both
     - CI: partition placed, top synthesized
     - +0.023
     - 0
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, 7 min 21 s; 10 of 10 bench runs, bench_ascan_cycles 1,100,
       bench_mbist_cycles 36,034, mutants top 24 of 30 (open) and focus 27 of 30, check_floorplan
       and early checks pass, 22.7% start; func, shift and bist WNS +0.023, +19.851 and +0.023 ns
       read afterwards on the same placement
   * - route-1 to -7
     - 1635fe5 tree
     - saft_focus
     - global route
     - +0.579 to +0.057
     - 0
     - not run
     - 11,004 to 3,878
     - not run
     - collars, band regions, column region, pins at the column's foot; saft_focus_route_bands.rst
   * - place-6
     - 1635fe5
     - both
     - placement, partition global route
     - +0.143 (focus), +0.774 (top)
     - 0, 0
     - not run
     - 2,997
     - not run
     - focus 6,989 cells synthesized, 10,043 placed, 23.8% start; top 7,267 and 10,058, 22.5% of
       the spine; shift +19.715 and +4.144, bist +0.143 and +0.774 ns
   * - fn-2
     - 1635fe5
     - both
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     - 10 of 10 runs at both levels, top lines 98.8% and branches 94.1%, partition 100% and 100%;
       mutants top 21 of 30 and 15 of 20, partition 25 of 30 and 15 of 20
   * - own-1
     - 1635fe5 tree
     - both
     - placed netlists
     - -0.142 (flat)
     - -0.142
     - -0.697
     -
     -
     - scan shift 8 chains intact, xcheck 5 of 23 unknown (chains ending without reset);
       scan_shift_placed.rst, xcheck_placed.rst, flat_timing_placed.rst
   * - own-2
     - 1635fe5
     - both
     - placed netlists
     - +0.329 (flat)
     - 0
     - -0.707 slow, -0.294 fast
     -
     -
     - scan shift 8 chains of 887 to 889 intact, xcheck 23 of 23 known; flat timing fails on hold
       before the clock tree
   * - cts-1
     - 8940e75
     - saft_focus
     - clock tree
     - +0.046
     - 0
     - +0.032 slow, +0.031 fast
     - not run
     - not run
     - 10,857 cells, 586 tree and 211 hold buffers, register skew 0.715 ns, SRAMs 0.45 to 0.52 ns
       ahead; saft_focus_cts.rst
   * - route-8
     - 8d4aa1d tree
     - saft_focus
     - global route
     - not read
     - not read
     - not run
     - 2,997 to 0
     - not run
     - Metal5 freed over the SRAMs, bands of 90, 110 and 90 um, Metal3 at 0.4, tree nets off
       the macros; saft_focus_route.rst
   * - focus-route-1
     - ad83442
     - saft_focus
     - detailed route, antenna ECO
     - not read
     - not read
     - not read
     - 0
     - 0 markers
     - 13 iterations, 916,700 um, 17 antenna nets mended by 23 diodes; saft_focus_signoff.rst
   * - focus-final-1
     - ad83442
     - saft_focus
     - finished, flow's extraction
     - -0.137 (recovery)
     - -0.547
     - +0.013 slow, +0.005 fast
     - 0
     - 0 markers
     - SRAMs 0.473 to 0.516 ns ahead, register skew 0.755 ns; saft_focus_signoff.rst
   * - signoff-focus-1, -2
     - ad83442 tree, a957312
     - saft_focus
     - sign-off
     - -0.621
     - not read
     - -0.006 fast
     - 0
     - M2.j, then TM2.c
     - 23 checks pass in -2, IR 0.434%, 27.28 mW; saft_focus_signoff.rst
   * - eco-1
     - a957312 tree
     - saft_focus
     - ECO on a copy of the routed partition
     - +0.452 (estimates)
     - not read
     - -0.375
     - 0
     - 6 markers
     - eco_timing.tcl against signoff-focus-2's extraction, slew misses 95 to 22; not applied
   * - top-final-1
     - a957312 tree
     - saft_top
     - finished, flow's extraction
     - -0.184
     - -0.184
     - +0.031 slow, -0.025 fast
     - 0
     - 0 markers
     - die 4,130 x 1,620 um, partitions -0.078 to +0.075 ns from the register mean; saft_top_signoff.rst
   * - own-3, own-4
     - 6f90288 tree, 6b7b9ca tree
     - both
     - final netlists and DEFs
     - -0.676 flat
     - -35.478 flat
     - -0.405 shift, -0.025 fast
     - 
     - 
     - scan-shift 8 chains intact, xcheck 23 of 23, layout checks (spares and diodes open at the
       top); saft_focus_signoff.rst, saft_top_signoff.rst
   * - signoff-top-3, signoff-top-rest
     - 6b7b9ca tree
     - saft_top
     - sign-off
     - -0.530
     - not read
     - -0.019 fast, -0.144 shift
     - 0
     - running (extra rules)
     - electrical, slack, clocks, LVS of the partition's GDS, gatesim on the synthesized netlist,
       levels open; IR 0.173%, 123.42 mW; saft_top_signoff.rst
   * - ci-2, ci-3
     - 8c22979, b14b60b
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkouts with an empty HOME, 8 min 28 s and 8 min 16 s; bench, mutants (open at both
       levels), check_floorplan (utilization open) and early checks pass
   * - ci-4, ci-5, ci-6
     - 6f90288, 6b7b9ca, bf7a755
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkouts with an empty HOME. ci-4 failed: two makes synthesized the partition at once
       (mv: cannot stat 1_synth.tmp.log). ci-5 failed: the constraint check listed the spare flops
       as unclocked. ci-6 passed in 9 min 39 s, with coverage at both levels
   * - rel-1
     - 31b5f24
     - both
     - make signoff, clean checkout
     - -0.621, -0.530
     - not read
     - -0.006, -0.144 shift
     - 0
     - top: metal1_pin_Offgrid only (kit SRAMs)
     - 2 h 43 min on 7 threads; both levels OPEN; top DRC ran to the end; flat timing fails as
       own-4; make_signoff_rel1.rst
   * - focus-probe-3
     - 6c2887d tree
     - saft_focus
     - sign-off timing groups only
     - +0.078
     - 0
     - +0.017
     - 0
     - not run
     - capacitance of sign-off's extraction in estimates and final report; 4 SRAM pins over in
       slew, 5 clock pins 207 ps; saft_focus_closure.rst
   * - focus-final-3 to -7
     - 346337b tree
     - saft_focus
     - global route
     - not read
     - not read
     - not read
     - 3 to 700
     - not run
     - slew margin 40%, tree splits by zone, region adjustment at the column's foot: all
       rejected; saft_focus_closure.rst
   * - focus-final-9 to -12
     - 692d391, 30bc1ae tree
     - saft_focus
     - finished, ECO on own extraction
     - +0.095
     - 0
     - +0.032
     - 0
     - 0 markers
     - routing keeps back less of Metal3 to Metal5; ECO upsized 2 gates; TopMetal2 filler
       25.7%; saft_focus_closure.rst
   * - signoff-focus-3, -4
     - 692d391 tree, 30bc1ae tree
     - saft_focus
     - sign-off
     - +0.095
     - 0
     - +0.001
     - 0
     - -3: TM2Fil.a1; -4: clean
     - -3: 24 passed, filler over 10 um; -4: 27 passed, failed only on a pending row that no
       longer failed (drc); saft_focus_closure.rst
   * - signoff-focus-5
     - a57d3aa tree
     - saft_focus
     - sign-off
     - +0.095
     - 0
     - +0.001
     - 0
     - clean
     - SIGNOFF PASS, 28 checks; saft_focus_closure.rst
   * - top-final-2 to -5
     - 30bc1ae to 0d0f067 trees
     - saft_top
     - finished, ECO on own extraction
     - -0.288
     - -0.288
     - +0.037
     - 0
     - 0 markers
     - rebuffer chain on the position path; -4's detailed route stopped; -5 is -3's routing with
       the ECO; saft_top_signoff.rst
   * - signoff-top-4
     - a57d3aa tree
     - saft_top
     - sign-off
     - -0.288
     - not read
     - -0.056 shift
     - 0
     - clean (main rules)
     - 25 passed; lvs, clocks, electrical and levels failed only on pending rows that no longer failed; slack and mutants open; IR 0.169%, 123.9 mW; saft_top_signoff.rst
   * - own-5
     - a57d3aa tree
     - both
     - final netlists and DEFs
     - -0.288 flat
     - -0.288 flat
     - 0.000 shift
     - 
     - 
     - scan-shift 8 chains intact, xcheck 23 of 23, layout checks (utilization, diodes and the
       top's spares open); flat timing lacks 49 drivers' parasitics in the flow's SPEF
   * - ci-7
     - 0d0f067
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 11 min 48 s
   * - ci-8
     - 2ab68de
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 8 min 42 s
   * - focus-place-13
     - 273afc5 tree
     - saft_focus
     - placement
     - +0.300
     - 0
     - not run
     - 0
     - not run
     - 1,190 um wide, 52.1% starting utilization with the macros; outline_1190.rst
   * - top-place-14 to -16
     - 273afc5 tree
     - saft_top
     - placement, on the partition's placed views
     - -0.596, -0.774, +0.665
     - -0.644, -4.875, 0
     - not run
     - 0 (-16)
     - not run
     - 4,890 um die; the position unit's region, first without and then with its gates; outline_1190.rst
   * - focus-final-13
     - 273afc5 tree
     - saft_focus
     - filled GDS
     - +0.248
     - 0
     - +0.033
     - 0
     - 0 markers
     - ECO by mode (shift hold -0.074 repaired); outline_1190.rst
   * - signoff-focus-6
     - 8734c04 tree
     - saft_focus
     - sign-off
     - +0.248
     - 0
     - +0.021
     - 0
     - clean
     - 27 passed; failed: clocks (3 register clock pins at 160 ps), electrical (307.5 fF), record; outline_1190.rst
   * - top-final-6
     - 8734c04 tree
     - saft_top
     - filled GDS
     - +0.260
     - 0
     - +0.039
     - 0
     - 0 markers
     - on focus-final-13; spares 1.09%, 476 of 476 input diodes; outline_1190.rst
   * - signoff-top-5
     - 8734c04 tree
     - saft_top
     - sign-off
     - passed
     - 0
     - -0.006 fast
     - 0
     - see record
     - setup passed; failed: clocks (8 pins, 239 ps), electrical (300.6 fF); hold open; outline_1190.rst
   * - top-trim-cts, -2, -3; focus-trim-cts
     - dd12860 tree
     - both
     - clock tree, in copies of the build folders
     - +0.232 (top), +0.304 (partition), estimates
     - 0
     - not read
     - not run
     - not run
     - branch trim and far-register buffers; partitions' registers 0.014 to 0.038 ns behind the top's mean; outline_1190.rst
   * - ci-9
     - f22226b
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 8 min 31 s
   * - rel-2
     - d3d120c
     - both
     - make signoff, clean checkout; stopped in the partition's routing
     - not read
     - not read
     - not read
     - 0
     - not run
     - stopped by hand once signoff-focus-6 showed the clock slew and capacitance misses; make_signoff_rel4.rst
   * - rel-3
     - 8c41331
     - both
     - make signoff, clean checkout; failed in the top's ECO
     - partition +0.236
     - 0
     - partition +0.034
     - 0
     - 0 markers
     - one antenna net left after the ECO's shift pass (FLW-0983); make_signoff_rel4.rst
   * - rel-4
     - 3bf84fc
     - both
     - make signoff, clean checkout, 12 threads
     - see record
     - 0
     - see record
     - 0
     - see record
     - make_signoff_rel4.rst
   * - tree-trim-1
     - tree
     - saft_top
     - clock tree on rel-4's placed top
     - +0.729
     - 0
     - +0.001
     - not run
     - not run
     - partitions' registers 0.057 to 0.081 ns ahead after the balance; tree_trim_diodes.rst
   * - eco-diode-1
     - tree
     - saft_top
     - ECO shift pass on rel-4's routed top
     - +0.246
     - 0
     - +0.021
     - 0
     - 0 markers
     - 476 of 476 partition inputs with a diode; tree_trim_diodes.rst
   * - drc-fill-1
     - tree
     - saft_top
     - sign-off's drc on rel-4's filled top GDS (``saft_top_fill.gds``)
     - not read
     - not read
     - not read
     - not run
     - 0 markers
     - 590 rules with density, 56 min; the configured sign-off GDS is 6_final.gds, before the spine's front-end fill
   * - rel-5
     - f7f523d
     - both
     - make signoff with ``--release``, clean checkout, 12 threads
     - partition +0.252, top +0.127
     - 0
     - +0.045, +0.044
     - 0
     - 0 markers
     - partition SIGNOFF PASS; top FAIL on record; flat timing -0.275 ns on the reset tree; make_signoff_rel5.rst
   * - eco-reset-1
     - tree
     - saft_top
     - reset ECO on rel-5's routed top
     - flat +0.403
     - 0
     - flat +0.086
     - 0
     - 0 markers
     - 66 of 70 reset tree buffers sized up; make_signoff_rel5.rst
   * - rel-5b
     - cf972ee
     - both
     - rel-5's folder brought up to cf972ee, make signoff with ``--release`` again
     - partition +0.252, top +0.570
     - 0
     - +0.045, +0.046
     - 0
     - 0 markers
     - SIGNOFF PASS at both levels, own checks pass, exit 0; not a clean checkout; make_signoff_rel5.rst
   * - rel-6
     - 6de7171
     - both
     - make signoff with ``--release``, clean checkout, 12 threads
     - partition +0.252, top +0.570
     - 0
     - +0.045, +0.046
     - 0
     - 0 markers
     - SIGNOFF PASS at both levels, own checks pass, exit 0 in 3 h 10 min; layouts equal rel-5b's; make_signoff_rel6.rst
   * - drc-flat-1
     - cf972ee
     - both
     - the kit's DRC (main rules, density) on the top's hand-off GDS with the partitions flattened in
     - not read
     - not read
     - not read
     - not run
     - 1,024
     - all ``metal1_pin_Offgrid`` inside the kit's single-port SRAM cell; 1 h 30 min; drc_flat_1.rst
   * - rel-8
     - 4ef4c04
     - both
     - make signoff with ``--release``, clean checkout, 12 threads; the top signs off its filled GDS
     - partition +0.252, top +0.570
     - 0
     - +0.045, +0.046
     - 0
     - 0 markers
     - SIGNOFF PASS at both levels, own checks pass, exit 0 in 1 h 15 min; every sign-off figure equals rel-6's; its commit fails CI's gen_cases check (ci-17); make_signoff_rel8.rst
   * - drc-extra-1
     - 3285fbe
     - both
     - sign-off's drc with the PDK's extra rules on rel-8's filled GDS
     - not read
     - not read
     - not read
     - not run
     - 0 markers
     - 862 rules with density at each level; partition 9 min 52 s, top 24 min 30 s; drc_extra_1.rst
   * - antenna-strict-1
     - 3285fbe
     - both
     - the strict antenna deck on rel-8's filled GDS
     - not read
     - not read
     - not read
     - not run
     - 68 markers
     - FAIL: 7 inputs, all inside the partition, 200.6 to 265.3, 3 of them over 220 (2P SRAM inputs); none at the top; antenna_strict_1.rst
   * - drc-flat-2
     - 4ef4c04
     - both
     - the kit's DRC (main rules, density) on rel-8's top GDS with the partitions flattened in
     - not read
     - not read
     - not read
     - not run
     - 1,024
     - all ``metal1_pin_Offgrid`` inside the kit's single-port SRAM cell, as drc-flat-1; 18 min 39 s; drc_flat_1.rst
   * - ci-10
     - bba1844
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 10 min 29 s
   * - ci-11
     - b6f7dd2
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 10 min 6 s (with the write_views recipe)
   * - ci-12
     - 518da17
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - failed in 10 min 4 s: sign-off's exceptions check found the partition's test_mode case analysis without a reason after the comment pass; fixed in f7f523d
   * - ci-13
     - f7f523d
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 8 min 57 s
   * - ci-14
     - af3d0cd
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 9 min 27 s (with the reset stage in the Makefile)
   * - ci-15
     - c368612
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 10 min 48 s (with the shared ECO routing)
   * - ci-16
     - 4b7ca27
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 5 min 23 s on a replaced machine, beside a flow run
   * - ci-17
     - 6b248c7
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - failed in 6 min 49 s: ``gen_cases --check`` found tests/cases/README.rst edited by hand (the antenna layouts' paragraph); fixed in 2418a3e, which writes it from model/gen_cases.py
   * - ci-18
     - 2418a3e
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 6 min 6 s
   * - rel-9
     - 137ddcd
     - both
     - make signoff with ``--release``, clean checkout, 12 threads
     - partition +0.252, top +0.570
     - 0
     - +0.045, +0.046
     - 0
     - 0 markers
     - release 1.0: SIGNOFF PASS at both levels, own checks pass, exit 0 in 1 h 28 min; databases and GDS identical to rel-8's; make_signoff_rel9.rst
   * - ci-19
     - 4f8e3c4
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 5 min 54 s
   * - ci-20
     - 99e4cc7
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 5 min 56 s
   * - rel-10
     - 99e4cc7
     - both
     - make signoff with ``--release --record``, clean checkout, 12 threads: layouts to the filled GDS, sign-off refused
     - ECO partition +0.329, top +0.649 (1.15 scale)
     - 0
     - +0.033, +0.019
     - 0
     - 0 markers
     - sign-off stopped: ``CI and releases compare figures with the record; write it in a run of your own``; a second make in the folder rebuilt from synthesis (``--record`` entered the stage hashes), fixed in 55a3a7a; stage_hashes.rst
   * - antenna-strict-2
     - 99e4cc7
     - both
     - the strict antenna deck on rel-10's filled GDS (SRAM input diodes)
     - not read
     - not read
     - not read
     - not run
     - 8 markers
     - partition PASS (0 markers); top FAIL: 1 gate at 200.9 in the top's own cells; antenna_strict_2.rst
   * - rel-11
     - 55a3a7a
     - both
     - make signoff with ``--record``, clean checkout, 12 threads
     - partition +0.341, top +0.726
     - 0
     - +0.032, +0.049
     - 0
     - 0 markers
     - SIGNOFF PASS at both levels, own checks pass, 82 min; layouts as rel-10's; its record was not committed
   * - stage-hash-1
     - 55a3a7a
     - both
     - stage hashes in rel-11's folder with the top's tree recipe changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - the top's tree, routing and finishing rerun, nothing before; stage_hashes.rst
   * - rel-12
     - 8b8161e
     - both
     - make signoff with ``--record``, clean checkout, 12 threads; stopped during the top's sign-off
     - ECO partition +0.329, top +0.088 (1.15 scale)
     - 0
     - +0.033, +0.003
     - 0
     - not run
     - the strict antenna stage at both levels (29 and 34 diodes); partition SIGNOFF PASS, strict deck PASS; the top's worst path ran through a buffer 425 um from its driver, so the run was stopped and 3613668 moves such buffers; doc/plan.rst, Floorplan
   * - rel-13 record
     - 3613668
     - both
     - make signoff with ``--record``, clean checkout, 12 threads
     - partition +0.336, top +0.784
     - 0
     - +0.032, +0.035
     - 0
     - 0 markers
     - SIGNOFF PASS at both levels; final-checks FAIL on one top layout item (a diode 50.74 um from an ECO buffer); 74 min 11 s; figures in signoff.csv at ee2c8b8; make_signoff_rel13.rst
   * - antenna-strict-3
     - 3613668
     - both
     - the strict antenna deck on rel-13's filled GDS
     - not read
     - not read
     - not read
     - not run
     - 0 markers
     - PASS at both levels: partition 4 min 24 s, whole chip 10 min 47 s; antenna_strict_2.rst
   * - rel-13 release
     - ee2c8b8
     - both
     - make signoff with ``--release`` in rel-13's folder: no stage rebuilt, sign-off and own checks only
     - partition +0.336, top +0.784
     - 0
     - +0.032, +0.035
     - 0
     - 0 markers
     - release 1.1: SIGNOFF PASS at both levels with lock and record compared; final-checks FAIL on the same one item as the record run; 45 min 24 s; make_signoff_rel13.rst
   * - ci-21
     - ee2c8b8
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 6 min 10 s
   * - ci-22
     - 4038c67
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 6 min 18 s
   * - tree-1
     - 137ddcd
     - saft_focus
     - release 1.0's partition rebuilt to the final database, clock tree read
     - not read
     - not read
     - not read
     - not read
     - not read
     - register skew 0.509 ns, clock slew 61.84 ps, as in rel-9; partition_clock_tree.rst
   * - tree-2
     - 4038c67
     - saft_focus
     - final database, clock tree read
     - +0.329 (ECO report)
     - 0
     - +0.033 (ECO report)
     - not read
     - not read
     - release 1.1's tree: register skew 0.836 ns, clock slew 142.84 ps; cause found; partition_clock_tree.rst
   * - top-eco-1
     - c26a674 tree
     - saft_top
     - the ECO diode procedure on a copy of 4038c67's routed top, then the layout check
     - not read
     - not read
     - not read
     - not read
     - 0 markers
     - one diode for hold7306/A, 5.80 um from its pin; 299 of 299 gates fed by partitions with a diode, farthest 45.94 um; plan.rst, Antenna diodes
   * - tree-3
     - c26a674 tree
     - saft_focus
     - tree-2's placement with the fixed tree step and the buffer pull, to the final database
     - +0.359 (ECO report)
     - 0
     - +0.038 (ECO report)
     - not read
     - not read
     - register skew 0.570 ns, clock slew 55.02 ps, SRAMs 0.384 to 0.425 ns ahead; partition_clock_tree.rst
   * - ci-23
     - c26a674
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 12 min 21 s beside the rel-14 run
   * - rel-14
     - c26a674
     - both
     - make signoff with ``--record`` from an empty folder; stopped in the top's sign-off
     - partition +0.370
     - 0
     - +0.040 (partition)
     - 0
     - 0 markers (partition, 862 rules)
     - partition SIGNOFF PASS, 29 checks; top clocks FAIL, 183 ps at ``scan_lockup_1/GATE_N``; make_signoff_rel14.rst
   * - antenna-strict-4
     - c26a674
     - saft_focus
     - the strict antenna deck on rel-14's filled partition GDS
     - not read
     - not read
     - not read
     - not run
     - 0 markers
     - PASS, 9 min 6 s beside two builds; antenna_strict_2.rst
   * - rel-15
     - c26a674, then 439dbbe
     - both
     - a second clean build from an empty folder; stopped after the partition, pulled to 439dbbe, stopped in the top's strict antenna stage
     - not read
     - not read
     - not read
     - not read
     - not read
     - partition identical to rel-14's (GDS digest, final netlist and DEF); make_signoff_rel14.rst
   * - rel-14b
     - 439dbbe
     - both
     - rel-14's folder pulled to 439dbbe: the top rebuilt from its clock tree, both sign-offs with ``--record``, final-checks
     - top +0.510 (ECO report)
     - 0
     - not read
     - not read
     - not read
     - partition SIGNOFF PASS, 29 checks, again; the top's tree step added 56 far-register buffers (54 in rel-14); stopped in the top's strict antenna stage; make_signoff_rel14.rst
   * - ci-24
     - f3e1102
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 10 min 36 s beside rel-14b
   * - ci-25
     - 3a8c715
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 11 min 50 s
   * - place-1
     - 8eaf904 tree
     - saft_top
     - placement, in rel-14's folder on its floorplan
     - +0.826 (placed, ideal)
     - 0
     - not run
     - not read
     - not read
     - buffer pull after global placement, through buffers: 182 moved (706.9 um); repair_design 99 buffers in 86 nets (124 in 110 in rel-14); ``place5129`` beside its driver; route_passes.rst
   * - cts-1
     - 8eaf904 tree, margin 0.3
     - saft_top
     - clock tree on place-1
     - +0.306 (tree estimate)
     - 0
     - 273 hold buffers
     - not read
     - not read
     - 52 far-register buffers with the 600 um reach for clock gates; route-1 its main route, 38 min 39 s at 4 threads; route_passes.rst
   * - cts-2
     - 8eaf904
     - saft_top
     - clock tree on place-1, setup margin 0.6
     - +0.634 (tree estimate)
     - 0
     - 273 hold buffers
     - not read
     - not read
     - 7 cells sized up; route-2 its main route, 22 min 20 s at 6 threads; timing ECO's first extraction +0.890 ns against +0.521 on route-1; route_passes.rst
   * - drt-reload-1, -2, inc-1
     - b5e1cb3 tree
     - saft_focus
     - rel-14's main route read back into the router
     - not read
     - not read
     - not read
     - not read
     - 94 markers, 0 with the non-default rule off; one diode changed 41 nets
     - the tree's non-default rule made every ECO route rip up clock nets; route_passes.rst
   * - eco-1 to eco-13
     - trees between b5e1cb3 and 210b68a
     - both
     - the two ECO passes alone, on rel-14's, rel-14b's, route-1's and route-2's main routes
     - top +0.849 (eco-11, ECO report)
     - 0
     - top +0.048 (eco-11)
     - not read
     - 0 markers
     - structures A to D: eco-1 and eco-11 passed; eco-3, -4, -5, -7, -9, -10 and -12 left a net over OpenROAD's rule or a strict gate at 180 in the last pass; eco-8 stopped in a slow router worker; route_passes.rst
   * - eco-14, eco-15
     - b5e1cb3, 210b68a
     - saft_focus
     - the two ECO passes, structure E
     - +0.360 (ECO report)
     - 0
     - +0.100
     - not read
     - 0 markers, 0 nets over the rule
     - eco-14: passes clean but 5 SRAM inputs over 0.60 ns slew; eco-15, the last pass of 210b68a on eco-14's first: no slew miss, 0 strict gates at 180; route_passes.rst
   * - slew-1
     - 210b68a (flow/scripts/slew_report.tcl)
     - both
     - rel-14's final databases, slow, flow extraction
     - not read
     - not read
     - not read
     - not read
     - not read
     - largest data-net slew: partition 1.960 ns at ``u_table_load.table_addr[5]`` D (642 pins over 1.0 ns); top 2.098 ns at ``place6451/A`` on ``focus_readout_data[87]`` (764 over 1.0 ns); route_passes.rst
   * - eco-16
     - 210b68a
     - saft_top
     - the two ECO passes (structure E) on route-2, 3 threads
     - +0.815 (ECO report)
     - 0
     - +0.073
     - not read
     - 0 markers, 0 nets over the rule
     - pass 1 397 nets routed again, 39 joined (643 s); pass 2 5 joined, none routed again (417 s); 0 strict gates at 180; route_passes.rst
   * - rel-16
     - 210b68a
     - both
     - record run from an empty folder; partition signed off, the top's route stage failed
     - partition +0.402
     - 0
     - partition +0.093
     - 0
     - partition clean (862 rules)
     - partition SIGNOFF PASS, 29 checks, 12,718 placed cells, route stage 11 min 13 s + 201 s + 163 s; the top's main route stood 28 min 30 s in one worker of a "guides tiles" iteration, then its last ECO pass left net6557 over OpenROAD's rule (FLW-0983); make_signoff_rel16.rst
   * - slew-2
     - 210b68a
     - saft_focus
     - rel-16's final database, slow, flow extraction
     - not read
     - not read
     - not read
     - not read
     - not read
     - largest data-net slew 1.952 ns at ``u_table_load.table_addr[5]`` D, 677 pins over 1.0 ns; route_passes.rst
   * - eco-17
     - a88ff53
     - saft_top
     - the two ECO passes on rel-16's top main route, 12 threads
     - +0.713 (pass 2 extraction)
     - 0
     - +0.094
     - not read
     - 0 markers
     - 2 diodes for OpenROAD's rule alone now given; pass 1 203 s, pass 2 (15 joined, none routed again) left net6557 over the rule again: failed; route_passes.rst
   * - eco-18
     - tree of b0997b5 (joined nets keep their global route)
     - saft_top
     - the two ECO passes on rel-16's top main route, 12 threads
     - +0.709 (ECO report)
     - 0
     - +0.091
     - not read
     - 0 markers, 0 nets over the rule
     - pass 1 197 s (341 routed again, 41 with a diode); pass 2 153 s (13 with a diode); passed; route_passes.rst
   * - eco-18f
     - tree of b0997b5 (as eco-18)
     - saft_focus
     - the two ECO passes on rel-16's partition main route
     - +0.360 (pass 2 extraction)
     - 0
     - +0.100
     - not read
     - 0 markers
     - pass 2 routed 35 nets again and left port_bist_addr[7] over OpenROAD's rule: failed; route_passes.rst
   * - guard-1
     - b0997b5 (strict_antennas.py GUARD)
     - saft_focus
     - the guides' bound against the wires' strict ratio on eco-18f's first-pass database
     - not read
     - not read
     - not read
     - not read
     - not run
     - 24,187 gates: 70 at 100 or more on their wires, none under 100 by the bound; route_passes.rst
   * - eco-19, eco-19f
     - tree of b0997b5 (with the guard on changed nets)
     - both
     - the two ECO passes on rel-16's main routes
     - top +0.709, partition +0.360 (pass 2 extraction)
     - 0
     - top +0.091, partition +0.100
     - not read
     - 0 markers
     - top passed as eco-18; partition failed: wire2252/A at 181.7 (strict, 180), its diodes joined through Metal4 and Metal5; route_passes.rst
   * - eco-20f
     - b0997b5
     - saft_focus
     - the two ECO passes on rel-16's partition main route
     - +0.359 (ECO report)
     - 0
     - +0.069
     - not read
     - 0 markers, 0 nets over the rule
     - pass 1 235 s, pass 2 183 s (40 changed, 5 strict and 38 guard diodes); passed; route_passes.rst
   * - eco-20
     - b0997b5
     - saft_top
     - the two ECO passes on rel-16's top main route
     - +0.710 (pass 2 extraction)
     - 0
     - +0.089
     - not read
     - 0 markers
     - pass 2 (14 diodes) left write_data_q[15] with two gates over OpenROAD's rule: failed; route_passes.rst
   * - rel-17
     - b0997b5
     - both
     - record run from an empty folder, stopped by hand at 13:37 in the partition's second pass when eco-20 failed
     - not read
     - not read
     - not read
     - not read
     - not run
     - no figures; route_passes.rst
   * - eco-21f
     - 4b59271
     - saft_focus
     - the two ECO passes on rel-16's partition main route, 12 threads beside eco-21
     - +0.350 (ECO report)
     - 0
     - +0.069
     - not read
     - 0 markers, 0 nets over the rule
     - pass 1 204 s; pass 2 174 s (68 nets guarded, 5 strict and 113 guard diodes); no strict gate at 180; passed; route_passes.rst
   * - eco-21
     - 4b59271
     - saft_top
     - the two ECO passes on rel-16's top main route, 12 threads beside eco-21f
     - +0.708 (ECO report)
     - 0
     - +0.086
     - not read
     - 0 markers, 0 nets over the rule
     - pass 1 226 s; pass 2 183 s (43 nets guarded, 14 strict and 98 guard diodes); no strict gate at 180; passed; route_passes.rst
   * - slew-3
     - 4b59271
     - both
     - eco-21f's and eco-21's routed databases, slow, extraction at 1.0 before fill
     - not read
     - not read
     - not read
     - not read
     - not read
     - largest data-net slew 1.750 ns (partition), 1.856 ns (top); route_passes.rst
   * - ci-26
     - 9dd515f
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 8 min 31 s beside rel-16
   * - ci-27
     - 1a28d8b
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 9 min 8 s
   * - ci-28
     - 0898292
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 8 min 14 s
   * - ci-29
     - 4b59271
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 11 min 9 s
   * - ci-30
     - 0231934
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 9 min 1 s
   * - ci-31
     - 114bddf
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 9 min 9 s
   * - rel-18
     - 69f9567, 7759d8f
     - both
     - record run from an empty folder; the top's first sign-off failed only the emptied pending row and was stopped; sign-off of the top and final-checks again on 7759d8f in the same folder, no stage rebuilt
     - partition +0.397, top +0.796
     - 0
     - partition +0.090, top +0.034
     - 0
     - partition clean (862 rules), top clean (590 rules)
     - SIGNOFF PASS at both levels (29 and 31 checks), record written (commit 9f57518), final-checks PASS; route stage partition 20 min 4 s, top 22 min 33 s; make_signoff_rel18.rst
   * - slew-4
     - 69f9567
     - both
     - rel-18's final databases, slow, flow extraction
     - not read
     - not read
     - not read
     - not read
     - not read
     - largest data-net slew partition 1.952 ns (700 pins over 1.0 ns), top 2.148 ns on a partition output's net (790); route_passes.rst
   * - antenna-strict-5
     - 69f9567
     - both
     - the strict antenna deck on rel-18's filled GDS
     - not read
     - not read
     - not read
     - not read
     - not run
     - PASS at both levels, 0 markers; antenna_strict_2.rst
   * - drc-flat-3
     - 69f9567
     - both
     - the kit's DRC (main rules, density) on rel-18's top GDS with the partitions flattened in
     - not read
     - not read
     - not read
     - not read
     - 1,024 metal1_pin_Offgrid in the kit's 1P SRAM, no other
     - 42 min 54 s at 4 parts; make_signoff_rel18.rst
   * - drc-extra-2
     - 69f9567
     - saft_top
     - sign-off's drc with the PDK's extra rules on rel-18's top GDS
     - not read
     - not read
     - not read
     - not read
     - clean (862 rules)
     - 2,969 s at -j 3; make_signoff_rel18.rst
   * - rel-19
     - 9f57518
     - both
     - release run from an empty folder
     - partition +0.397, top +0.796
     - 0
     - partition +0.090, top +0.034
     - 0
     - partition clean, top clean (590 rules)
     - SIGNOFF PASS at both levels (30 and 32 checks) with the release bars, lock and record compared; final-checks PASS; 2 h 15 min 51 s; make_signoff_rel19.rst
   * - digest-1
     - 9f57518
     - both
     - rel-18 against rel-19: gds_digest.py on the filled GDS, sha256sum on netlist, DEF, database
     - not read
     - not read
     - not read
     - not read
     - not read
     - identical at both levels; make_signoff_rel19.rst
   * - antenna-strict-6
     - 9f57518
     - both
     - the strict antenna deck on rel-19's filled GDS
     - not read
     - not read
     - not read
     - not read
     - not run
     - PASS at both levels, 0 markers; antenna_strict_2.rst
   * - drc-extra-3
     - 9f57518
     - both
     - sign-off's drc with the PDK's extra rules on rel-19's filled GDS
     - not read
     - not read
     - not read
     - not read
     - clean at both levels (862 rules)
     - make_signoff_rel19.rst
   * - drc-flat-4
     - 9f57518
     - both
     - the kit's DRC (main rules, density) on rel-19's top GDS with the partitions flattened in
     - not read
     - not read
     - not read
     - not read
     - 1,024 metal1_pin_Offgrid in the kit's 1P SRAM, no other
     - make_signoff_rel19.rst
   * - ci-32
     - 16ec667
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 10 min 50 s
   * - clock-leaf-1
     - e8ca906
     - saft_top
     - clock tree, baseline rebuild
     - +1.176
     - 0
     - +0.122 (shift -0.249)
     - not run
     - not run
     - clk port skew 0.419 ns, clock slew 105.6 ps at the tree; clock_leaf.rst
   * - clock-leaf-2
     - e8ca906 and a cluster diameter, not committed
     - saft_top
     - clock tree
     - +1.189
     - 0
     - +0.122 (shift -0.089, fast)
     - not run
     - not run
     - rejected: clk port skew 0.573 ns, clock slew 171.2 ps; clock_leaf.rst
   * - clock-leaf-3
     - b454c76 tree
     - saft_top
     - clock tree
     - +1.081
     - 0
     - +0.122, fast +0.029 (shift -0.077, fast)
     - not run
     - not run
     - clk port skew 0.313 ns (0.203 after global route), clock slew 68.5 ps; clock_leaf.rst
   * - scan-tree-1
     - cc1f73b tree
     - saft_top
     - placement
     - +0.648
     - 0
     - not run
     - not run
     - not run
     - scan_en 4 buffers in series, 1.61 ns; 10,382 instances after repair; scan_tree.rst
   * - scan-tree-3
     - cc1f73b
     - saft_top
     - clock tree
     - +1.029
     - 0
     - func +0.053, fast +0.036 (shift -0.129, fast)
     - not run
     - not run
     - 349 hold buffers; scan_tree.rst
   * - scan-tree-4
     - cc1f73b
     - saft_focus
     - placement
     - +0.343
     - 0
     - not run
     - not run
     - not run
     - scan_en 4 buffers in series, 1.56 ns; 10,376 instances after repair; scan_tree.rst
   * - scan-tree-5
     - cc1f73b
     - both
     - scan shift on the placed netlists
     - not read
     - not read
     - not run
     - not run
     - not run
     - PASS, 8 chains intact; scan_tree.rst
   * - scan-tree-6
     - cc1f73b
     - saft_focus
     - clock tree
     - +0.423
     - 0
     - +0.064, fast +0.027
     - not run
     - not run
     - 142 hold buffers; scan_tree.rst
   * - slew-5
     - e8ca906
     - both
     - rebuild of release 1.2 in an empty folder (same GDS digests as rel-19); slew and buffer reports on the final databases
     - not read
     - not read
     - not read
     - not read
     - not read
     - largest data-net slew partition 1.952 ns (700 pins over 1.0 ns), top 2.148 ns (790); buffers 2,363 and 3,130; transition_limit.rst
   * - limit-0
     - e8ca906 and the SDC limit, not committed
     - both
     - placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - placement repair against the 1.0 ns limit: partition 1,658 buffers (1,265 before), top 402 and 557 from timing-driven placement; transition_limit.rst
   * - limit-1
     - 837fc34
     - both
     - full build and sign-off from the partition's placement
     - partition +0.455
     - 0
     - partition +0.077
     - 0
     - partition clean
     - partition SIGNOFF FAIL on record only (cell area 4.4% over release 1.2's); the top's route stage failed on _11205_/B1 over OpenROAD's antenna rule; transition_limit.rst
   * - rel-20
     - 3934f43
     - both
     - record run from an empty folder
     - partition +0.354, top +1.048
     - 0
     - partition +0.080, top +0.097
     - 0
     - partition clean (862 rules), top clean (590 rules)
     - SIGNOFF PASS at both levels (28 and 30 checks, lock not applicable), record written (commit 950579a), final-checks PASS, 72 min 8 s; top clk port skew 0.477 ns; make_signoff_rel20.rst
   * - ci-33
     - 3934f43
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 5 min 43 s beside rel-20
   * - rel-21
     - 950579a
     - both
     - release run from an empty folder, stopped in the top's tree
     - not read
     - not read
     - not run
     - not run
     - not run
     - stopped by hand once rel-20's port skew was read; partition GDS digest equal to rel-20's; make_signoff_rel20.rst
   * - antenna-strict-7
     - 950579a
     - saft_focus
     - the strict antenna deck on rel-21's partition GDS
     - not read
     - not read
     - not read
     - not read
     - not run
     - PASS, 0 markers, 4 min 46 s; make_signoff_rel20.rst
   * - clock-leaf-4
     - 9789562 tree (a comment changed after the run)
     - saft_top
     - clock tree, then routing of a copy of rel-20's top
     - not read
     - not read
     - not read
     - 0
     - not run
     - port registers from -0.340/+0.352 to -0.091/+0.347 ns of the register mean at the tree; route stage failed on _09324_/C over OpenROAD's antenna rule after its last-pass diode; clock_leaf.rst
   * - drc-extra-4
     - 950579a
     - saft_focus
     - sign-off's drc with the PDK's extra rules on rel-21's partition GDS
     - not read
     - not read
     - not read
     - not read
     - clean (862 rules with density, 766 s)
     - signoff run --only drc -j 3 --out build/signoff/saft_focus.extra; make_signoff_rel20.rst
   * - ci-34
     - d2849ee
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed beside the record run rel-22
   * - rel-22
     - e2412c7
     - both
     - record run from an empty folder beside the lock
     - partition +0.354, top +0.854
     - 0
     - partition +0.080, top +0.084
     - 0
     - partition clean (862 rules), top clean (590 rules)
     - SIGNOFF PASS at both levels (29 and 31 checks), record written (commit eea881a), final-checks PASS, 67 min 9 s; top clk port skew 0.313 ns, clock slew 72.9 ps; make_signoff_rel22.rst
   * - ci-35
     - 1ce70dd
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 5 min 15 s
   * - rel-23
     - eea881a
     - both
     - release run from an empty folder beside the lock
     - partition +0.354, top +0.854
     - 0
     - partition +0.080, top +0.084
     - 0
     - partition clean (590 rules), top clean (590 rules)
     - SIGNOFF PASS at both levels (30 and 32 checks, lock and record compared), final-checks PASS, 67 min 32 s; release 1.3; make_signoff_rel23.rst
   * - digest-2
     - eea881a
     - both
     - rel-22 against rel-23: filled GDS, final netlist, DEF and database
     - not read
     - not read
     - not read
     - not read
     - not run
     - same gds_digest and SHA-256 at both levels; make_signoff_rel23.rst
   * - antenna-strict-8
     - eea881a
     - both
     - the strict antenna deck on rel-23's filled GDS
     - not read
     - not read
     - not read
     - not read
     - 0 markers in the partition and the whole chip
     - make antenna-focus antenna-top, 4 min 11 s and 12 min 11 s; make_signoff_rel23.rst
   * - drc-extra-5
     - eea881a
     - both
     - sign-off's drc with the PDK's extra rules on rel-23's filled GDS
     - not read
     - not read
     - not read
     - not read
     - clean at both levels (862 rules with density; 732 s and 1,489 s)
     - signoff run --only drc -j 3, the top with -D decks=extra_rules; make_signoff_rel23.rst
   * - drc-flat-5
     - eea881a
     - both
     - the kit's DRC (main rules, density) on rel-23's top GDS with the partitions flattened in
     - not read
     - not read
     - not read
     - not read
     - 1,024 metal1_pin_Offgrid in the kit's 1P SRAM, no other
     - 22 min 50 s; make_signoff_rel23.rst
   * - slew-6
     - eea881a
     - both
     - slew_report.tcl and buffer_count.tcl on rel-23's final databases
     - not read
     - not read
     - not read
     - not read
     - not run
     - largest data-net slew 0.939 ns (partition), 0.906 ns (top), 0 over 1.0 ns; 2,839 and 4,206 buffers; make_signoff_rel23.rst
   * - cause-1 to cause-4
     - 17a4651 (scripts) on eea881a's databases
     - both
     - trunk_sinks.tcl, ir_hotspot.py and rail_vias.tcl on rel-23's sign-off databases
     - not read
     - not read
     - not read
     - not read
     - not run
     - 16 partition registers on level-5 trunk buffers; partition VDD drop at a rail fed by one via stack under seven tree buffers; top VSS drop along the spine; partition_worse.rst, make_signoff_rel23.rst
   * - reset-report-1
     - 17a4651 on a copy of rel-23's folder
     - saft_top
     - make top-final-timing with the corrected reset report, no stage hash changed
     - not read
     - not read
     - not read
     - not read
     - not run
     - 79 cells, worst slew 0.650 ns, 0.183 ns at u_focus3/rst_n; the report of eea881a had stopped at hold9861; make_signoff_rel23.rst
   * - ci-36
     - 17a4651
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 5 min 43 s
   * - ci-37
     - 1751384
     - both
     - CI: partition placed, top synthesized
     - not read
     - not read
     - not run
     - not run
     - not run
     - clean checkout with an empty HOME, passed in 5 min 48 s; the commit that names release 1.3

``signoff.csv`` holds the main figures of the last recorded sign-off runs; ``signoff run
--record`` writes it, and the record check compares later runs with it. The placement pictures are
saft_focus_place.png and saft_top_place.png, and the pictures of the
finished levels, drawn from their filled GDS, are saft_focus_final.png and saft_top_final.png.
All four are drawn from rel-23's databases and GDS (release 1.3).

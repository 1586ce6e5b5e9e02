rel-2 to rel-4, make signoff from a clean checkout
==================================================

Each run cloned one commit into an empty folder under /var/cache, with nothing taken from the
build cache, and ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record     (rel-2, rel-3)
   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record    (rel-4)

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - run
     - commit
     - outcome
   * - rel-2
     - d3d120c
     - stopped by hand in the partition's detailed routing, after signoff-focus-6 in the build
       cache had failed clock slew on the same flow (three voxel-band registers hung on a branch
       buffer 785 um away) and capacitance (307.5 fF against 300)
   * - rel-3
     - 8c41331
     - the partition reached its filled GDS (setup +0.236 ns, hold +0.034 ns in every mode, no
       slew or capacitance miss after the ECO). The top's ECO stopped the run after 87 min: its
       shift pass routed 239 nets again, found 10 antenna nets, and one round of repair left one
       (``[ERROR FLW-0983] the ECO left 0 routing markers and 1 antenna nets``). The ECO now
       repairs up to four rounds (commit 3bf84fc).
   * - rel-4
     - 3bf84fc
     - see below

rel-4
-----

The partition's flow took 28 min. Its sign-off ran beside the top's flow, which needs only the
partition's views:

.. code-block:: text

   SIGNOFF PASS saft_focus: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace, where sign-off finds no
reference to compare the committed limits with; in the workspace it passed (signoff-focus-6,
signoff-top-5). ``record`` had no earlier record to compare with in the clean folder.

.. list-table:: saft_focus, rel-4
   :header-rows: 1
   :widths: 40 60

   * - figure
     - measured
   * - setup, slow corner
     - +0.252 ns, ``u_table.u_macro/A_DOUT[1]`` to ``u_table.a_dout[1]``
   * - hold, worst corner
     - +0.045 ns
   * - clock slew, typical corner
     - 61.8 ps at most (limit 150)
   * - port skew, slow corner
     - 0.243 ns (limit 0.5)
   * - IR drop
     - VDD 0.190%, VSS 0.253% (limit 0.8%)
   * - power, workload window
     - 26.96 mW
   * - core area
     - 1,673,200 um2 (1,611,000 to 1,741,000)
   * - mutants
     - 27 of 30, 18 of 20 in control logic
   * - coverage
     - 100% of lines (376), 100% of branches (142)
   * - DRC, LVS, antenna
     - clean (862 rules with density), 66,185 instances compared, 0 antenna nets

The top's flow ran beside that sign-off. Its tree stage put the partitions' registers 0.110 to
0.133 ns ahead of the top's register mean (clk pins 2.277 to 2.300 ns plus 1.523 ns inside the
partition, against 3.933 ns), outside the plan's 0.1 ns (doc/plan.rst, Clocking). Global routing
had no overflow (20.96%), and detailed routing ended with no violation after 7 iterations in
13 min 32 s. The antenna ECO cleared 20 nets. The ECO stage:

.. code-block:: text

   [INFO FLW-0980] shift, extracted: setup -0.726 ns, hold -0.193 ns, slew misses 0, capacitance misses 5
   [INFO FLW-0981] 239 nets routed again                     (antennas clean after the second round)
   [INFO FLW-0980] bist, extracted: setup -0.101 ns, hold 0.013 ns, slew misses 0, capacitance misses 1
   [INFO FLW-0981] 11 nets routed again
   [INFO FLW-0980] func, extracted: setup 0.365 ns, hold 0.021 ns, slew misses 0, capacitance misses 0
   [INFO FLW-0982] nothing to mend

These figures read the extraction's capacitance 1.15 times at the slow corner and 0.85 times at
the fast one. The top's sign-off:

.. code-block:: text

   SIGNOFF PASS saft_top: 30 passed; not applicable: lock, frozen, rebuilt, record

.. list-table:: saft_top, rel-4
   :header-rows: 1
   :widths: 40 60

   * - figure
     - measured
   * - setup, slow corner
     - +0.437 ns, ``u_framer.write_data[24]`` to ``u_position.partial[64]``; shift +0.884 ns
   * - hold, fast corner
     - +0.047 ns, ``u_egress.g_side[2].data[9]`` to ``u_egress.side_valid[2]`` (scan input)
   * - clock slew, typical; port skew, slow
     - 70.8 ps (limit 150); 0.272 ns (limit 0.5)
   * - capacitance, slow
     - 288 fF at most (limit 300)
   * - IR drop, six TopMetal2 taps a rail
     - VDD 0.182%, VSS 0.175% (limit 0.8%)
   * - power, workload window
     - 125.2 mW, of which 107.8 mW in the macros
   * - die
     - 4,890 x 1,620 um, 7,921,800 um2, aspect 3.02
   * - mutants
     - 26 of 30, 17 of 20 in control logic
   * - coverage
     - 98.8% of lines, 94.3% of branches
   * - DRC, LVS, antenna
     - clean (590 rules with density, the kit's extra rules left out), 55,964 instances compared
       with the partition as a signed-off black box, 0 antenna nets
   * - cells
     - 7,619 synthesized, 12,462 placed; 35,774 synthesized in all levels

The project's own checks (``make final-checks``):

.. code-block:: text

   scan_shift: PASS, 8 chains intact
   xcheck: PASS, 23 control signals known in every cycle after reset
   flat_timing: PASS, mode func, corner slow       (and the five other mode and corner pairs)
   check_floorplan: PASS                           (starting utilization 52.1%)
   check_layout: PASS                              (saft_focus)
   FAIL partition inputs with a diode                474 of 476  (target all)
   FAIL partition inputs, farthest diode (um)        no diode at u_focus3/scan_en  (target at most 50, pin to diode outline)
   check_layout: FAIL, 2 failed                    (saft_top)
   VDD: partition 0.19017% + top 0.18225% = 0.37242%, x 1.25 = 0.46552% (5.59 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, ok
   VSS: partition 0.25267% + top 0.17542% = 0.42809%, x 1.25 = 0.53511% (6.42 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, ok
   ir_total: PASS

``make signoff`` exited with status 2 after 2 h 35 min, from the top's check_layout. The two
pins' nets were buffered by the ECO's shift pass after the routing stage had placed their
diodes, so each diode stayed on the upstream net. The fix, reconnecting each boundary diode to
its pin's net after the ECO's repairs, is not yet in the flow (signoff/pending). The top's flat
timing on sign-off's extraction found every driver annotated. ``record`` wrote the 19 figures of
each level to runs/signoff.csv, which this commit carries.

Flat timing's annotation rule, after rel-4
------------------------------------------

Commit 8c41331 let a driver whose network missed only loads on the other side of a partition's
edge pass, because the flow's own SPEF joins the two levels' networks nowhere. With sign-off's
netlists and extraction, which final-checks reads since the same commit, no driver is even
partially annotated, so that allowance was dropped again: every partially annotated driver fails.
The stricter script was run once more on rel-4's files (func, fast corner) and on a bad input,
the flow's 6_final.v and 6_final.spef of the same run:

.. code-block:: text

   flat_timing: PASS, mode func, corner fast                      (sign-off's netlists and SPEF)
   FLAT FAIL: 283 drivers have loads but no parasitics, first {test_mode (1 loads outside its network)} ...
   flat_timing: FAIL, 2 problems in mode func, corner fast        (the flow's netlists and SPEF)

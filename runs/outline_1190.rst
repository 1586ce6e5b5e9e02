Outline at 52% starting utilization
===================================

The partition's starting utilization is now counted as the specification counts it, with the
macros, and 52% of the synthesized 871,468 um2 needs a core of about 1,674,000 um2. At the stack's
height the partition became 1,190 um wide, and every added micron went to the logic column, which
grew from 205.5 to 395.5 um (doc/plan.rst, Floorplan). The top's die followed at 4,890 x 1,620 um
(3.02:1), with the six supply taps of each rail moved to one sixth, one half and five sixths of
the width.

Partition placement (focus-place-13)
------------------------------------

Build cache, 8 threads, same synthesis as focus-final-12. The input diodes' spots are now kept
free from the floorplan on (``flow/scripts/diode_spots.tcl``): the 119 spots were found with the
farthest 2.78 um from its pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1,000 um (focus-final-12)
     - 1,190 um (focus-place-13)
   * - starting utilization, macros included
     - 62.0%
     - 52.1%
   * - standard-cell density of the placeable area
     - 20.7%
     - 14.1%
   * - func WNS at placement
     - +0.30 ns (repaired to the margin)
     - +0.300 ns (repaired to the margin)
   * - global route of the placed partition, overflow
     - 0
     - 0, Metal2 31.3%, Metal3 21.8% of capacity
   * - global route after the tree (focus-final-13), overflow
     - 0 after 10 to 16 edges over at the column's foot in earlier runs
     - 0, 13.98% of capacity

Top placement (top-place-14 to -16)
-----------------------------------

These ran on the partition's placed views (``FOCUS_VIEWS_FROM=placed``), to judge the new die
before the partition was routed. In top-place-14 the position unit was placed by its
connections, as before: its registers spread from x = 1,170 to 2,880 um between the framer at the
west end and the sequencer, and the 31-bit subtraction ``high_water`` to ``advance`` missed setup
with a buffer behind almost every carry stage:

.. code-block:: text

   u_position.high_water*       n=  31 x min 2132 median 2331 max 2757
   u_position.advance*          n=  62 x min 2228 median 2378 max 2808
   u_position.partial*          n= 176 x min 1170 median 1710 max 2082
   TIMING func wns -0.596 tns -0.644 failing 2

This is the same path that signoff-top-4 missed by 0.288 ns behind 27 ``rebuffer`` cells. In
top-place-15 a region held the unit's registers west of the test port, but synthesis flattens
the unit, so its gates were not members and the region kept them out: the carry chain ran round
the region and WNS fell to -0.774 ns. In top-place-16 the region also holds the fan-in cone of the
unit's registers (4,795 cells, 62,896 um2, x = 1,515 to 2,395 um). Its legalization then failed on
190 repair buffers inside the region (DPL-0036), so the regions are released before detailed
placement (``flow/saft_top/place_release.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - top-place-14
     - top-place-15
     - top-place-16
   * - func WNS, placement (ns)
     - -0.596
     - -0.774
     - +0.665
   * - ``high_water`` to ``advance[30]`` (ns)
     - -0.596
     - -0.774
     - +2.57
   * - worst path
     - the subtraction
     - the subtraction
     - framer's write data to the position multiplier
   * - shift WNS (ns)
     - +3.704
     - +4.182
     - +4.364

Global routing of top-place-16 at the routing stage's adjustments ended with no overflow
(Metal3 31.9%, Metal5 23.2%, TopMetal1 unused). The egress hop from partition 0's stage at
x = 1,001 um to the merge at x = 4,740 um had 2.48 ns of slack.

Partition to the filled GDS (focus-final-13)
--------------------------------------------

Build cache, 8 threads, commit 273afc5 tree. The tree stage ended at +0.172 ns of setup against
the 0.3 ns margin, with 129 hold buffers. Global routing after the tree had no overflow (13.98%
of capacity), where the 1,000 um partition had been 10 to 16 edges over at the column's foot
before the routing stage's adjustments were lowered. Detailed routing took 15 min 32 s and
ended with no violation after 8 iterations (4,330, 900, 761, 63, 2, 2, 1, 1, 0). The antenna
ECO cleared 6 nets. The ECO stage now repairs each mode on its own extraction: shift first,
which no earlier run repaired, then bist and func.

.. code-block:: text

   [INFO FLW-0980] shift, extracted: setup 19.437 ns, hold -0.074 ns, slew misses 2, capacitance misses 1
   [INFO FLW-0984] 4 gates feeding macro inputs over their slew limit took the next size
   [INFO FLW-0981] 220 nets routed again
   [INFO FLW-0980] bist, extracted: setup 0.248 ns, hold 0.033 ns, slew misses 0, capacitance misses 1
   [INFO FLW-0981] 3 nets routed again
   [INFO FLW-0980] func, extracted: setup 0.248 ns, hold 0.033 ns, slew misses 0, capacitance misses 1

The capacitance miss left is ``u_table.a_dout[8]`` at the fast corner (0.31 pF against 0.30),
which ``repair_design`` did not take. The ECO stage now upsizes such drivers (commit 8734c04);
that change had not run on this database.

Top to the filled GDS (top-final-6)
-----------------------------------

Build cache, 8 threads, on focus-final-13's views, commit 8734c04 tree less the tree trim. The
tree stage (without the branch trim) put the partitions' registers 0.078 to 0.102 ns ahead of
the top's register mean of 3.556 ns, with 470 hold buffers and setup +0.240 ns against the
0.3 ns margin. Global routing had no overflow (20.73%), detailed routing ended with no violation
after 7 iterations in 14 min 8 s, and the antenna ECO cleared 9 nets. The ECO stage:

.. code-block:: text

   [INFO FLW-0980] shift, extracted: setup 2.863 ns, hold -0.053 ns, slew misses 0, capacitance misses 1
   [INFO FLW-0981] 62 nets routed again
   [INFO FLW-0980] bist, extracted: setup 0.260 ns, hold 0.039 ns, slew misses 0, capacitance misses 0
   [INFO FLW-0980] func, extracted: setup 0.260 ns, hold 0.039 ns, slew misses 0, capacitance misses 0
   [INFO FLW-0980] shift, extracted: setup 2.860 ns, hold 0.039 ns, slew misses 0, capacitance misses 0

The shift hold miss of signoff-top-4 (-0.056 ns at ``u_tap.u_ack_sync.stage1``) is among those
that the shift pass repaired. ``scripts/check_layout.py`` on its final DEF: spares 1.09% (132 in
12 groups, every row point within 229 um), 476 of 476 partition inputs with a diode (farthest
23.7 um), 300 of 300 gates fed by partitions with a diode.

Sign-off of the judging runs (signoff-focus-6, signoff-top-5)
-------------------------------------------------------------

Both ran in the build cache, 4 and 8 threads, on focus-final-13 and top-final-6. They passed
setup (partition +0.248 ns, top without the position miss), DRC, LVS, antenna, routing, IR and
gate-level simulation, and failed on these, each fixed in the flow before the release run:

.. code-block:: text

   signoff-focus-6
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table.a_dout[8]$_DFF_P_/Q 307.5 fF (at most 300)
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 159.73 ps (at most 150), u_voxel1.b_dout[1]$_DFF_P_/CLK; 3 of 1383 pins over
   signoff-top-5
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place5189/X 300.6 fF (at most 300)
   OPEN  slack        fail hold/func/fast_1p32V_m40C: -0.006389 ns (at least 0), u_sequencer.mbist_fail[11]$_DFF_PN0_/Q to u_sequencer.readout_start[2]$_DFF_PN0_/SCD
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 238.87 ps (at most 150), u_sequencer.pend_half$_DFF_P_/CLK; 8 of 1681 pins over

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - miss
     - cause
     - fix (commit dd12860)
   * - clock slew at 3 partition registers
     - two voxel-band registers hung directly on a branch buffer that the tree builder placed at
       the column's edge, 785 um away; the rehang rule covered only buffers moved by the flow
     - every branch buffer's far registers join a same-tree leaf, or a new leaf beside them
       (tree trial: 24 registers moved, 5 leaves added)
   * - clock slew at 8 top registers
     - a gated register placed 1.06 mm from the rest of its group, on the group's leaf
     - a buffer beside registers over 200 um from their clock buffer (tree trial: 58 added)
   * - capacitance 307.5 and 300.6 fF against 300
     - ``repair_design`` in the ECO left a table capture flop over its limit, and the ECO read
       capacitance 1.12 times the extraction where sign-off's slow corner reads the same, so a
       net within 0.2% passed it
     - drivers still over their limit take the next size, and the ECO reads 1.15 times
   * - hold -0.006 ns at the fast corner
     - the ECO read the fast corner's capacitance 1.12 times the extraction, sign-off 0.88
     - the ECO reads 0.85 at the fast corner

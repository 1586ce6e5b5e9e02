rel-13, release 1.1: a record run and a release run on one build
==================================================================

The record run
--------------

rel-13 cloned commit 3613668 into an empty folder and ran

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record

Every stage ran from synthesis at both levels. It took 74 min 11 s and exited with status 2,
because one item of ``make final-checks`` failed (below). Both sign-off runs passed and wrote
their figures to runs/signoff.csv, which commit ee2c8b8 holds.

.. code-block:: text

   SIGNOFF PASS saft_focus: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS saft_top: 30 passed; not applicable: lock, frozen, rebuilt, record
   scan_shift: PASS, 8 chains intact
   xcheck: PASS, 23 control signals known in every cycle after reset
   FLAT func slow setup_wns 0.340 setup_tns 0.000 setup_failing 0 hold_wns 0.072 hold_tns 0.000 hold_failing 0
   FLAT shift fast setup_wns 7.687 setup_tns 0.000 setup_failing 0 hold_wns 0.031 hold_tns 0.000 hold_failing 0
   check_floorplan: PASS
   check_layout: PASS                                               (saft_focus)
   FAIL gates fed by partitions with a diode         298 of 299  (target all)
   FAIL gates fed by partitions, farthest diode (um) 50.74 at hold7306/A  (target at most 50, pin to diode outline)
   check_layout: FAIL, 2 failed                                     (saft_top)
   ir_total: PASS

The failed item is the project's own rule for gates fed by a partition: a diode within 50 um of
each. The flow places those diodes before routing; the timing ECO's hold repair in shift mode then
put ``hold7306`` on a net from a partition, and the nearest diode to its input is the one of the
gate that it now drives, 50.74 um away. The strict antenna deck has no marker at that net or
anywhere else in the chip (antenna-strict-3). The fix, a diode for each gate fed by a partition
that the ECO adds, is not in the flow.

The release run
---------------

Commit ee2c8b8 adds runs/signoff.csv to 3613668 and changes nothing else. The same folder was
pulled to it, with the specification's locked limits where sign-off looks for them, so that
``lock`` is compared. Then

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release

printed no ``inputs changed``: every stage hash was unchanged, so no stage ran, and only sign-off
and the own checks ran.

.. code-block:: text

   SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt

``lock`` and ``record`` passed at both levels (19 and 21 figures within 2% of the record). The run
took 45 min 24 s and exited with status 2: ``make final-checks`` gave the record run's results line
for line, all passing but the top layout check's one item above (scan_shift, xcheck, flat timing
6 of 6, check_floorplan, the partition's check_layout and ir_total PASS).

This is not a build from a clean checkout of the release commit: the layouts are those that the
clean checkout of 3613668 built, with the same flow inputs (the stage hashes, which cover the
files, recipes and settings of every stage, are equal). A build of ee2c8b8 from an empty folder was
not run.

Figures
-------

Both sign-off runs read the same layouts, and their figures are equal. Against release 1.0
(rel-9):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (rel-9)
     - release 1.1 (rel-13)
     - why it moved
   * - partition setup, hold (ns)
     - +0.252, +0.045
     - +0.336, +0.032
     - the transition budget and the SRAM diodes changed the partition's placement and repair; the hold ECO works to 0.03 ns at 0.85 scale
   * - top setup, hold (ns)
     - +0.570, +0.046
     - +0.784, +0.035
     - the top's buffers were moved onto their pins' box; hold as above
   * - partition clock slew (ps), register skew at the slow corner (ns)
     - 61.8, 0.509
     - 142.8, 0.836
     - worse, still under the limit of 150 ps; it appeared with the rebuilt partition of rel-10 and its cause was not found in this release
   * - top port skew, ``clk`` at the slow corner (ns)
     - 0.253
     - 0.352
     - worse, under the limit of 0.5 ns; the top's placement and tree changed with the moved buffers, and the registers at the west ports now arrive earliest; not analysed further
   * - top clock slew (ps)
     - 71.2
     - 74.8
     - the same tree on a new placement
   * - placed cells, partition and top
     - 11,614 and 12,408
     - 12,600 and 12,531
     - 857 SRAM input diodes and 29 diodes for the strict ratio in the partition; the repairs for the 0.5 ns input ramp
   * - partition cell area (um2)
     - 195,962
     - 202,113
     - the same
   * - power, partition and top (mW)
     - 26.96, 125.15
     - 27.29, 126.15
     - the same
   * - whole-chip IR drop, VDD and VSS
     - 0.469%, 0.536%
     - 0.472%, 0.564%
     - the top's VSS drop rose from 0.176% to 0.194% with its new placement

Reset distribution
------------------

``flow/saft_top/reset_report.tcl`` on rel-13's databases, slow corner: at placement 71 cells (63
sg13g2_buf_1, 3 sg13g2_buf_4, 2 sg13g2_buf_2, one sg13g2_buf_8, one sg13g2_buf_16 and the
test-mode multiplexer) drive 472 load pins, with the worst slew 0.991 ns at ``place6303/A`` on the
distribution and 0.281 ns at ``u_focus1/rst_n``, against the views' limit of 0.5 ns, and the same after
the tree (``make top-tree-report`` on the tree's database); on the final
database with the flow's extraction, 0.955 ns and 0.291 ns. No slew is over a limit at either
stage, and no ECO after routing sizes the tree.

Planned trees for the test controls
===================================

On release 1.2 the top's worst shift path at sign-off ran from ``scan_en`` to the ``SCE`` pin of
``u_framer.config_left[4]`` through 70 sg13g2_buf_1 in series (``place6622`` to ``place6831``,
36.9 ns), and shift setup fell from +2.814 ns (release 1.1) to +2.060 ns. The chain is
repair_design's answer to a port with 1,575 loads along a 4.9 mm spine and a fanout limit of 8.
It is already there after timing-driven global placement, so the top's placed database of
e8ca906 shows it whole. The partition's ``scan_en`` had a tree of 248 buffers, 10 deep, mostly
sg13g2_buf_1, and the top's clock gate enable a chain of 6. The top's ``test_mode`` had no buffer
at all, because the flow's constraints hold it by case analysis and port buffering skips it, so
the port drove 8 loads across the die with a 2.21 ns ramp at ``u_focus3/test_mode``.

``flow/scripts/test_tree.tcl`` now runs at both levels before repair_design (``PRE_RESIZE_TCL``).
It removes the buffers on ``scan_en``, ``test_mode`` and each clock gate enable, splits the loads
by location from the driver down into groups of at most 8, places a buffer at each group's centre
(a relay 700 um along the way for a far group), and sizes every buffer for a ramp under 0.35 ns.
The first top run left the clock gate enable with a 1.275 ns ramp after the clock tree, because
the tree builder cloned two clock gates (``clone_1_u_sequencer.u_pend_gate.u_cell`` and
``clone_1_u_sequencer.u_snapshot_gate.u_cell``) onto a leaf net, and repair_design then split it
with ``fanout6921``. ``flow/saft_top/cts_balance.tcl`` now builds that tree again before its
repairs. The report ``flow/scripts/test_tree_report.tcl`` prints depth, insertion delay and the
worst ramp of every tree, and fails above the bounds that ``make focus-timing`` and ``make
top-timing`` give it (depth 4, 2.5 ns, 0.5 ns).

Runs (NUM_CORES=4, build copied from the baseline build of e8ca906):

- scan-tree-0: the baseline databases of e8ca906, placed and after the clock tree, reports only.
- scan-tree-1: ``make top-place`` with the trees, on scan-tree-0's partition views.
- scan-tree-2: ``make top-cts`` on scan-tree-1, trees built only before placement.
- scan-tree-3: ``make top-cts`` on scan-tree-1 with the enable tree built again after the clock tree.
- scan-tree-4: ``make focus-place`` with the trees.
- scan-tree-5: ``make scan-shift`` on scan-tree-1's top and scan-tree-4's partition.
- scan-tree-6: ``make focus-cts`` on scan-tree-4.

The report on scan-tree-0's top, with the bounds of the flow, fails as it must (exit status 1):

.. code-block:: text

   TREE scan_en loads 1575 buffers 247 depth 71 insertion 32.502 ns slew 1.160 ns
   TREE FAIL scan_en TREE_MAX_DEPTH 71 over 4
   TREE FAIL scan_en TREE_MAX_INSERTION 32.502 ns over 2.5 ns
   TREE FAIL scan_en TREE_MAX_SLEW 1.160 ns over 0.5 ns
   TREE FAIL test_mode TREE_MAX_SLEW 2.208 ns over 0.5 ns
   TREE FAIL _11008_/X (clock gate enable) TREE_MAX_DEPTH 6 over 4
   TREE FAIL _11008_/X (clock gate enable) TREE_MAX_INSERTION 30.520 ns over 2.5 ns
   TREE FAIL _11008_/X (clock gate enable) TREE_MAX_SLEW 0.743 ns over 0.5 ns
   [ERROR FLW-0904] 7 test control bounds exceeded

and on scan-tree-1 and scan-tree-4 it passes:

.. code-block:: text

   TREE scan_en loads 1575 buffers 235 depth 4 insertion 1.609 ns slew 0.384 ns
   TREE scan_en at partition pins depth 4 insertion 1.540 ns
   TREE test_mode loads 8 buffers 5 depth 4 insertion 1.272 ns slew 0.328 ns
   TREE _11008_/X (clock gate enable) loads 31 buffers 9 depth 4 insertion 1.787 ns slew 0.280 ns
   TREE scan_en loads 1384 buffers 220 depth 4 insertion 1.561 ns slew 0.389 ns
   TREE _07772_/X (clock gate enable) loads 12 buffers 5 depth 2 insertion 1.173 ns slew 0.217 ns

Figures are at the slow corner with placement estimates (the platform's wire RC) unless a row
says otherwise. Depth and insertion come from the report, shift slack from ``report_checks
-from scan_en`` in the shift mode's constraints, mode slack from ``flow/scripts/report_modes.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before (scan-tree-0)
     - after
   * - top ``scan_en`` depth, insertion, ramp
     - 71, 32.50 ns, 1.160 ns
     - 4, 1.61 ns, 0.384 ns (scan-tree-1)
   * - top ``scan_en`` at the partitions' pins
     - 57, 26.67 ns
     - 4, 1.54 ns (scan-tree-1)
   * - top ``test_mode`` depth, insertion, ramp
     - 0, 1.47 ns, 2.208 ns
     - 4, 1.27 ns, 0.328 ns (scan-tree-1)
   * - top clock gate enable depth, insertion, ramp
     - 6, 30.52 ns, 0.743 ns
     - 4, 1.79 ns, 0.280 ns (scan-tree-1)
   * - same after the clock tree
     - 8, 32.12 ns, 1.093 ns
     - 4, 2.48 ns, 0.333 ns (scan-tree-3); 1.275 ns ramp in scan-tree-2
   * - partition ``scan_en`` depth, insertion, ramp
     - 10, 3.28 ns, 0.870 ns
     - 4, 1.56 ns, 0.389 ns (scan-tree-4)
   * - partition clock gate enable
     - 1, 3.50 ns, 0.409 ns
     - 2, 1.17 ns, 0.217 ns (scan-tree-4)
   * - partition ``scan_en`` after the clock tree
     - 10, 2.81 ns, 0.898 ns
     - 5, 2.22 ns, 0.389 ns (scan-tree-6)
   * - partition shift WNS and hold after the clock tree, slow
     - +19.359, +0.064 ns
     - +19.358, +0.064 ns (scan-tree-6)
   * - same at the fast corner
     - +20.127, +0.027 ns
     - +20.126, +0.027 ns (scan-tree-6)
   * - partition hold buffers at the clock tree
     - 142
     - 142 (scan-tree-6)
   * - top ``scan_en`` shift setup, placed
     - +5.200 ns
     - +35.155 ns (scan-tree-1)
   * - top ``scan_en`` shift setup and hold after the clock tree, slow
     - +4.150, +0.709 ns
     - +33.634, +0.854 ns (scan-tree-3)
   * - same at the fast corner
     - +24.724, +0.231 ns
     - +36.769, +0.149 ns (scan-tree-3)
   * - top shift WNS placed (``rst_n`` path)
     - +4.552 ns
     - +4.540 ns (scan-tree-1)
   * - top func WNS placed
     - +0.664 ns
     - +0.648 ns (scan-tree-1)
   * - top shift hold after the clock tree, slow and fast
     - -0.249 and -0.031 ns
     - +0.053 and -0.129 ns (scan-tree-3)
   * - top hold buffers at the clock tree
     - 364
     - 349 (scan-tree-3)
   * - top instances after repair_design
     - 10,386
     - 10,382 (scan-tree-1)
   * - partition func and shift WNS placed
     - +0.349, +19.898 ns
     - +0.343, +19.900 ns (scan-tree-4)
   * - partition instances after repair_design
     - 10,402
     - 10,376 (scan-tree-4)
   * - scan shift, 8 chains
     - passed on release 1.2
     - PASS, 8 chains intact (scan-tree-5)

At the top 249 buffers were removed (244 on ``scan_en``, 5 on the enable) and 248 placed (234 on
``scan_en``, 5 on ``test_mode`` with its new port buffer, 9 on the enable). In the partition 224
were placed where repair_design had placed 249. In the partition every tree buffer ends
legal in the band of its loads, or in the column when it is a relay or serves several bands.

The top's fast-corner shift hold misses after the clock tree are at synchronizers' first stages
(``u_sequencer.u_request_sync.stage1`` -0.13 ns, ``u_sequencer.u_snapshot_sync.stage1`` -0.09 ns),
not on ``scan_en``. scan-tree-0 had one such miss (``u_tap.u_done_sync.stage1``, -0.03 ns). They
follow from the changed placement and are left to the routing stage's repair, which was not run.
Hold repair puts one delay cell ahead of each level's ``scan_en`` port buffer (``hold7029`` at
the top, as in scan-tree-0, and ``hold3154`` in the partition), so after the clock tree 5 cells are
in series to a top register and 10 to a register in a partition, 8 of them buffers.

Not checked: routing, extraction and sign-off, so the sign-off shift setup that the target names
(+2.814 ns) is not measured. The partition was not rebuilt through final, so the top ran on
scan-tree-0's partition views, and no flat timing was run. The BIST control nets were looked at
and left to repair, because they are timed at speed and none is a chain like ``scan_en``: in
scan-tree-0's partition ``bist_active`` has 52 loads at depth 4, ``bist_en`` 18 at depth 3, and
``u_table_collar.compare_invert``, the deepest, 50 at depth 6. The core reset (``core_rst_n``, 400
loads at depth 9) and the partition's ``rst_n`` (231 at depth 7) are not test controls and were
not changed.

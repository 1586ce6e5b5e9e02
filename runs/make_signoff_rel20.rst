make signoff, rel-20 and rel-21
===============================

rel-20 is a record run of commit 3934f43, which carries the data-net transition limit
(runs/transition_limit.rst), the planned test control trees (runs/scan_tree.rst) and the top's
clock leaf change (runs/clock_leaf.rst). It ran from a clean checkout in an empty build folder
outside the project's tree, at 12 threads:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record
   SIGNOFF PASS saft_focus: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS saft_top: 30 passed; not applicable: lock, frozen, rebuilt, record
   scan_shift: PASS, 8 chains intact          (2,755 tck cycles)
   xcheck: PASS, 23 control signals known in every cycle after reset
   flat_timing: PASS in every mode at both corners (worst setup +0.558 ns, hold +0.096 ns)
   check_floorplan: PASS, check_layout: PASS at both levels, ir_total: PASS
   real 72m7.898s

The make ran through without a stop. Its checkout had no specification lock beside it, so
sign-off marked ``lock`` not applicable at both levels. Commit 950579a adds the run's
runs/signoff.csv and nothing that a stage hash reads.

The route stage passed at both levels with its two passes, 0 routing markers and 0 nets over
OpenROAD's antenna rule at the end:

.. list-table:: Route stage (route_passes.txt)
   :header-rows: 1

   * - level
     - main detailed route
     - pass 1
     - pass 2
   * - partition
     - 6 min 46 s
     - 557 nets again, 18 new diodes, 131 s
     - 2 nets again, 24 new diodes, 117 s
   * - top
     - 6 min 39 s
     - 227 nets again, 19 new diodes, 121 s
     - 0 nets again, 37 new diodes, 130 s

The first pass put an sg13g2_buf_8 beside 5 gates of the partition and 16 of the top that
stood over OpenROAD's rule after the main route (FLW-0949).

Sign-off figures against release 1.2 (rel-19):

.. list-table::
   :header-rows: 1

   * - figure
     - rel-19
     - rel-20
   * - partition setup, hold (ns)
     - +0.397, +0.090
     - +0.354, +0.080
   * - top setup, hold, shift setup (ns)
     - +0.796, +0.034, +2.060
     - +1.048, +0.097, +4.207
   * - placed cells, partition and top
     - 12,827, 12,709
     - 13,184, 13,565
   * - clock slew, partition and top (ps)
     - 56.1, 97.6
     - 55.6, 84.8
   * - ``clk`` port skew, partition and top (ns)
     - 0.233, 0.437
     - 0.246, 0.477
   * - ``tck`` port skew in shift, top (ns)
     - 0.562
     - 0.531
   * - IR drop, partition VDD and VSS (%)
     - 0.178, 0.269
     - 0.340, 0.201
   * - IR drop, top VDD and VSS (%)
     - 0.198, 0.175
     - 0.200, 0.180
   * - whole-chip IR drop at 1.25 times the power, VDD and VSS (%)
     - 0.470, 0.556
     - 0.675, 0.476
   * - power, partition and top (mW)
     - 27.37, 126.5
     - 27.67, 127.8
   * - LVS instances, partition and top
     - 66,896, 56,220
     - 66,651, 56,334

The top's ``clk`` port skew got worse and is over the 0.352 ns that release 1.3 must reach.
Its worst port registers are now at the west end, ``u_framer.west_data_q[1]`` 0.477 ns ahead of
the register mean, where release 1.2's was ``u_egress.east_valid`` behind it. The clock leaf
change brought ``east_valid`` to +0.048 ns on the final database (flow extraction), but the west
leaf's port registers were 0.343 ns ahead at the tree's estimates and 0.500 ns ahead on the final
database, and the tree step had no rule that set port registers to the mean. The fix delays such a leaf's port registers after the tree (doc/plan.rst, Clock
structure; runs/clock_leaf.rst, clock-leaf-4). rel-20 is therefore not a release.

The partition's VDD drop rose from 0.178% to 0.340%, now worst at ``clkbuf_leaf_2_clk``
(800.88, 173.37 um) at the foot of the logic column. Its cause was not examined; the figure is
under the 0.8% limit, and the whole chip's 0.675% is under 2%.

rel-21, the release run of 950579a from a clean checkout (beside the lock), was started and then
stopped during the top's tree once rel-20's port skew was read, since a flow change would follow.
Its partition's filled GDS has the same digest as rel-20's
(5ffeb5b6be32aa5f953c8fd9288736d758486e3cef5955f930a3ff710a6ee625), and two layout checks ran on
it: the strict antenna deck (``make antenna-focus``, PASS, 4 min 46 s; antenna-strict-7) and
sign-off's drc with the PDK's extra rules (``signoff run signoff/saft_focus.toml --only drc -j 3
--out build/signoff/saft_focus.extra``, PASS, 862 rules with density, 766 s; drc-extra-4). The
route stage changed after rel-21 (antenna buffers in both passes), so the next release's
partition is a new layout and these checks must run on it again.

Not run on these layouts: the top's layout checks, the whole-chip DRC, and a release run.

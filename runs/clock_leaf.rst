The top's east clock leaf
=========================

In release 1.2 the top's clock slew at sign-off rose from 74.8 to 97.6 ps and its ``clk`` port
skew from 0.352 to 0.437 ns, both on one leaf buffer, ``clkbuf_leaf_33_core_clk_regs`` at
x = 4,230 um (runs/make_signoff_rel18.rst). This record finds why the tree builder put the east
port registers on that leaf, fixes it in ``flow/saft_top/cts_balance.tcl`` and records the cause
of the ``tck`` port skew in ``shift`` (0.422 to 0.562 ns at ``u_tap.tdo``).

Runs
----

All three start from one placed top, so only the tree stage differs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what was built
   * - clock-leaf-1
     - e8ca906, whose flow inputs equal release 1.2's (9f57518), built from synthesis to the tree
       stage at 12 threads; the tree database was read as it came
   * - clock-leaf-2
     - clock-leaf-1's placement, ``make top-cts NUM_CORES=4`` with a register cluster diameter set
       in ``cts_detach.tcl`` from the sinks' box (11.9 um); rejected and not committed
   * - clock-leaf-3
     - clock-leaf-1's placement, ``make top-cts NUM_CORES=4`` with the flow inputs of b454c76

Each tree database was read with ``make top-cts-timing`` (``flow/saft_top/clock_report.tcl`` and
``report_modes.tcl``, placement estimates). The flow's reports give the register mean, earliest
and latest arrival but not the port registers, so these were read by a separate openroad script,
outside the flow. It loads the constraints as sign-off does (``SIGNOFF_MODE`` set), takes each
register's latency as the midpoint of its early and late arrival and lists the registers on port
paths against the mean. It ran once with placement estimates and once after a global route of the
tree database with ``flow/saft_top/fastroute.tcl``. On clock-leaf-1 it gives 0.419 ns at
``u_egress.east_valid`` (sign-off on rel-18's final database: 0.437 ns) and a clock slew of
105.6 ps at ``u_sequencer.readout_start[3]`` (sign-off: 97.6 ps at the same pin), so the tree
stage tracks sign-off within about 0.02 ns and 8 ps.

Why the east port registers shared a western leaf
-------------------------------------------------

In clock-leaf-1 the leaf at x = 4,230 um drives two registers 140 um west of it and two
far-register buffers, one 506 um east for the east port registers and one 800 um west:

.. code-block:: text

   clkbuf_leaf_33_core_clk_regs sg13g2_buf_16 (4230.2, 124.7) from clkbuf_3_5_3_core_clk_regs (3859.2, 75.6)
      clkbuf_far_38    sg13g2_buf_8  (4736.6, 117.2)  -> u_egress.east_valid (4741.4, 109.6), u_egress.merge_valid (4731.4, 121.0)
      clkbuf_far_37    sg13g2_buf_8  (3430.1, 117.2)  -> u_egress.side_valid[2] (3426.2, 113.4)
      u_sequencer.readout_start[3]   (4090.6, 136.1)
      u_broadcast.side_sweep_done[3] (4104.5, 139.9)

The tree builder's cluster was these five registers, from x = 3,426 to 4,741 um. Their centroid,
x = 4,219 um, is 11 um from the leaf. The far-register step then hung the three far ones on
buffers below the leaf, one stage deeper than every other register. Running
``clock_tree_synthesis`` alone on the same placed database with the tool's clustering debug output
(a replay that builds the same 41 clusters) shows why the cluster was allowed:

.. code-block:: text

   [INFO CTS-0028]  Total number of sinks: 312.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 50.0 um.
   [DEBUG CTS-clustering] normalizePoints: maxInternalDiameter_:0.35620144 xSpan:250.0063557624817 ySpan:7.426984429359436
   [INFO CTS-0019]  Total number of sinks after clustering: 41.

The spans are in 18.9 um wire units, so the register sinks lie in a box of 4,725 by 140 um. The
clustering scales each side of that box to one unit and compares a cluster's diameter with 50 um
over the shorter side (0.356). Along the spine that is 1,683 um. The sinks are taken in the order
of a space-filling curve over the scaled box, and each joins the current cluster until it holds
eight or the next sink lies beyond that diameter. At the die's east end only ``east_valid`` and
``merge_valid`` are ungated, so five sinks in that order spanned 1,315 um. In the replay 23
registers of the ungated tree sit more than 200 um from their leaf.

The leaf's net spanned the same 1,315 um, so its own registers had the worst clock slew. Their
late arrival at the slow corner was 3.813 ns against a mean of 3.548 ns, and the buffer below the
leaf put ``east_valid`` at 3.988 ns.

Fix
---

The far-register step in ``cts_balance.tcl`` now hangs a far register's buffer on the leaf's input
net, as a leaf of its own beside the registers, rather than below the leaf. Its clock then passes
as many buffers as every other register's. A clock gate keeps its buffer below the leaf beyond
600 um as before, and where the input net already drives eight loads the buffer also goes below
the leaf. In clock-leaf-3 (late arrivals at the slow corner, placement estimates):

.. code-block:: text

   [INFO FLW-0972] 42 buffers added beside registers far from their clock buffer, 12 of them beside a leaf

   u_egress.east_valid$_DFF_PN0_ 3.744998:
        <- clkbuf_3_5_3_core_clk_regs buf_16 (3859,76) 3.239
        <- clkbuf_far_38 buf_8 (4737,117) 3.745
   u_sequencer.readout_start[3]$_DFF_PN0_ 3.663548:
        <- clkbuf_3_5_3_core_clk_regs buf_16 (3859,76) 3.239
        <- clkbuf_leaf_33_core_clk_regs buf_16 (4230,125) 3.658

No clock net drives more than eight loads. ``signoff run --early`` on clock-leaf-3's tree database
gave SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed.

Scaling the cluster diameter back (clock-leaf-2) fixes the clustering itself, and was tried first.
At 11.9 um the tool makes 63 clusters, and the two east registers get a leaf of their own at
x = 4,748 um. But the H-tree reaches that lone leaf from a branch buffer at x = 2,984 um, through
1.8 mm of wire and a repeater (``wire6919``), and hangs a single register on another repeater's
net. ``east_valid`` then came 0.573 ns after the mean, and the clock slew rose to 171.2 ps at
``u_position.stage_valid[4]``. Replays of the tree builder at 6, 12 and 25 um gave 104, 63 and 47
clusters, and 20, 3 and 4 registers of the ungated tree more than 200 um from the buffer that
drives them.

Figures
-------

Tree stage, slow corner and ``func`` unless named.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - clock-leaf-1
     - clock-leaf-2
     - clock-leaf-3
   * - ``clk`` port skew, placement estimates: slow, typical, fast (ns)
     - 0.419, 0.291, 0.231
     - 0.573, 0.469, 0.415
     - 0.313, 0.243, 0.215
   * - ``clk`` port skew after a global route: slow, typical (ns)
     - 0.398, 0.282
     - not run
     - 0.203, 0.152
   * - clock slew at typical, placement estimates (ps)
     - 105.6, ``u_sequencer.readout_start[3]``
     - 171.2, ``u_position.stage_valid[4]``
     - 68.5, ``u_broadcast.g_spine[1].write_data_q[10]``
   * - clock slew at typical after a global route (ps)
     - 141.6
     - not run
     - 60.5
   * - register mean, earliest, latest, skew (ns)
     - 3.548, 3.248, 4.384, 1.137
     - 3.513, 3.244, 4.252, 1.008
     - 3.416, 3.115, 4.152, 1.037
   * - the same at the fast corner (ns)
     - 1.682, 1.514, 2.250, 0.737
     - 1.666, 1.514, 2.191, 0.677
     - 1.632, 1.462, 2.173, 0.711
   * - partitions against the register mean, slow (ns)
     - -0.014 to +0.007
     - +0.009 to +0.029
     - -0.014 to +0.006
   * - tree buffers (far-register buffers), root delay cells, hold buffers
     - 581 (42), 1, 364
     - 597 (33), 1, 358
     - 581 (42), 2, 361
   * - setup: func slow; shift slow (ns)
     - +1.176; +4.150
     - +1.189; +4.074
     - +1.081; +4.176
   * - hold: func slow, fast (ns)
     - +0.122, +0.034
     - +0.122, +0.038
     - +0.122, +0.029
   * - hold: shift slow, fast (ns)
     - -0.249 (2 endpoints), -0.031 (1)
     - -0.044 (1), -0.089 (2)
     - +0.008, -0.077 (2)
   * - ``u_tap.tdo`` after the mean in ``shift``, slow (ns)
     - +0.523
     - +0.343
     - +0.280
   * - ``tck`` port skew in ``shift`` after a global route, slow (ns)
     - 0.549, ``u_tap.tdo``
     - not run
     - 0.583, ``u_egress.side_valid[0]``

In clock-leaf-3 the shift hold misses are on the crossings from the test port into the core's
synchronizers (``u_tap.mbist_request`` to ``u_sequencer.u_request_sync.stage1``, -0.077 ns), which
are false paths for hold in ``func``, the only mode that the tree step repairs. The route stage's
timing ECO repairs hold in every mode. It was not run here, and clock-leaf-1's misses were not
traced to their endpoints.

The ``tck`` port skew in shift
------------------------------

In ``shift`` the core registers get ``tck`` through the clock multiplexer and the core tree, and
the test port's registers are held back by a chain of delay cells (``test_clock_delay_*``) to meet
them. The balance tries four chains and keeps the one nearest its target. In clock-leaf-1 it kept
a chain 0.215 ns late:

.. code-block:: text

   [INFO FLW-0966] test_clock_delay: 7 cells, mean arrival 3.658 ns, -0.405 ns off the target
   [INFO FLW-0966] test_clock_delay: 9 cells, mean arrival 3.838 ns, -0.224 ns off the target
   [INFO FLW-0966] test_clock_delay: 7 cells, mean arrival 4.277 ns, +0.215 ns off the target
   [INFO FLW-0966] test_clock_delay: 9 cells, mean arrival 3.838 ns, -0.224 ns off the target

``u_tap.tdo`` is the one test port register on the falling edge, an sg13g2_dfrbpq_1 behind an
sg13g2_inv_1. The falling edge runs through the same 3.5 ns chain, whose cells are slower to fall
than to rise, about 3.60 against 3.42 ns at the slow corner (from the derated delays on ``tdo``'s
hold path). With the inverter that puts ``tdo`` about 0.22 ns after the other 102 test port
registers. In ``shift`` at the slow corner those sit 0.299 ns after the mean in clock-leaf-1 and
``tdo`` 0.523 ns. In clock-leaf-3 the balance landed 0.018 ns early, and the figures are 0.079 and
0.280 ns.

The figure therefore follows where the coarse balance lands, plus a fixed 0.2 ns for the falling
edge. Against the specification's 1.5 ns for ``tck`` neither calls for a change, and the flow was
left as it was. After a global route clock-leaf-1 reads 0.549 ns at ``tdo``, near sign-off's
0.562 ns. In clock-leaf-3 ``tdo`` reads 0.326 ns, and the figure (0.583 ns) is set instead by the
core tree's latest scan registers, ``u_egress.side_valid[0]`` and
``u_broadcast.side_bist_fail[3]``. The first of them was 0.502 ns from the mean in clock-leaf-1.
Release 1.1's tree was not rebuilt, so why it landed at 0.422 ns was not established.

Port registers ahead of the mean (clock-leaf-4)
-----------------------------------------------

The record run rel-20 (runs/make_signoff_rel20.rst), with the change above, brought
``u_egress.east_valid`` to 0.048 ns behind the register mean on its final database, but its
sign-off read a ``clk`` port skew of 0.477 ns at the other end: ``u_framer.west_data_q[1]`` was
0.477 ns ahead of the mean of 3.346 ns. The west stream's registers hang on
``clkbuf_leaf_5_core_clk_regs`` and its neighbours, 13 buffers from the root, and
the register mean lies later than they do. At rel-20's tree database with placement estimates the
west registers were 0.340 to 0.343 ns ahead and ``east_valid`` 0.353 ns behind; on the final
database with the flow's extraction, 0.495 to 0.500 ns ahead and under 0.05 ns behind.

The tree step now finds the port registers of the two streams by their timing paths (98
registers) and gives each leaf's registers more than 0.15 ns ahead of the mean a delay of their
own below the leaf (doc/plan.rst, Clock structure). clock-leaf-4 ran the step on a copy of
rel-20's placed top (``make top-cts``, 12 threads):

.. code-block:: text

   [INFO FLW-0959] 98 port registers, 11 leaves delayed: from -0.340/+0.352 to -0.091/+0.347 ns of the register mean

Its top was then routed and failed in the route stage's last pass on ``_09324_/C``, a gate that
went over OpenROAD's antenna rule in the first pass's route and whose diode in the last pass was
joined through Metal4 (220.60 at Metal3). The buffer for such gates now runs in both passes
(doc/plan.rst, Route stage). In the record run rel-22 (runs/make_signoff_rel22.rst) the
partition's views had changed with its route stage, and the top's port registers stood at
-0.132/+0.116 ns of the mean at the tree's estimates, so the step delayed no leaf. Sign-off read
a ``clk`` port skew of 0.313 ns (``u_framer.west_data_q[2]``, ahead), a clock slew of 72.9 ps and a
``tck`` port skew in shift of 0.430 ns. The step's own effect at sign-off is therefore not yet
measured.

Not checked
-----------

No run was routed in detail or signed off, so the figures above are the tree stage's, with
placement estimates or a global route. The sign-off figures for clock-leaf-3 are expected near its
tree-stage ones, as clock-leaf-1's were near rel-18's. The script that lists the port registers is
not part of the repository. With placement estimates it puts scan registers in ``shift`` up to
0.656 ns (clock-leaf-1) and 0.695 ns (clock-leaf-3) from the mean, above the global route's
figures and sign-off's, so the ``shift`` figures are taken from the global route. Whether rel-18's
database had the same cluster was not checked: its record names two other registers on
``clkbuf_far_38``, where clock-leaf-1 has one, and does not mention ``clkbuf_far_37``. Rebuilt at
efef77b, which changes only a comment, the tree database is the same as clock-leaf-3's.

The top's tree has a larger weakness than this leaf. Its H-tree splits the 140 um height at one of
its three levels and stops with sub-regions of about 1,100 by 64 um, so each bottom branch buffer
drives leaves across up to 2 mm of wire. In clock-leaf-3 ``clknet_3_5_3_core_clk_regs`` runs from
x = 2,765 to 4,737 um, with 0.37 to 0.59 ns of slew at its leaves' inputs at the slow corner, and
the registers spread over 1.0 ns at the tree stage. The clock gates' tree clusters four gates
within a diameter of 2,820 um. A trunk along the spine would address both and was not tried.

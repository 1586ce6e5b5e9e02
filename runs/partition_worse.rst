Partition figures worse than release 1.2
========================================

Release 1.3's partition has four figures worse than release 1.2's: its hold, its ``clk`` port
skew, its tree's register skew and its VDD drop. This record gives the cause of each from
reports on the release run rel-23's databases (runs/make_signoff_rel23.rst). Its setup figure,
also worse, has its cause in runs/transition_limit.rst: the worst path passes an antenna
buffer.

Release 1.2's final database is not at hand, so its own figures are not read in the same way
here. The causes below are those of release 1.3's figures, not a comparison of the two trees.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - what
     - on
   * - cause-1
     - ``flow/scripts/trunk_sinks.tcl``, the registers that the clock tree hangs on a trunk
       buffer (func, slow corner, sign-off's extraction)
     - rel-23's ``build/signoff/saft_focus/layout/final.odb`` and ``parasitics/slow_1p08V_125C.spef``
   * - cause-2
     - ``python3 scripts/ir_hotspot.py build/signoff/saft_focus/ir VDD --window 130`` and the
       same for VSS
     - rel-23's sign-off ir folder
   * - cause-3
     - ``flow/scripts/rail_vias.tcl`` with NET=VDD and BOX="780 172 1000 176", the rail's Metal1
       and its via stacks
     - rel-23's ``final.odb``

Hold and ``clk`` port skew
--------------------------

Sign-off's worst hold in the partition is the output hold of ``readout_data[29]``, +0.080 ns at
the fast corner, and its clock check finds the same register 0.247 ns ahead of the port
registers' mean at the slow corner (release 1.2: +0.090 ns and 0.233 ns). An earlier launch
clock moves the output's data earlier, so the two figures share the register's clock arrival.

The tree builder's trunk buffers drive leaf buffers, and in a few places registers as well.
Such a register skips the leaf stage of about 0.12 ns. cause-1 lists 16 registers of the
``clk_regs`` tree on level-5 trunk buffers, 0.17 to 0.26 ns before the mean arrival of all
1,383 register clock pins (1.555 ns, latest rising, slow corner). The earliest three are port
registers on one buffer:

.. code-block:: text

   register clock pins 1383, mean arrival 1.555 ns, on trunk buffers 31
   latest u_sample1.a_dout[2]$_DFF_P_/CLK 1.927 ns (+0.373)
   u_readout.readout_data[29]$_DFF_PN0_/CLK   1.296 ns (-0.259)  driver clkbuf_5_10_0_clk_regs, 3 buffers
   u_readout.readout_data[30]$_DFF_PN0_/CLK   1.296 ns (-0.258)  driver clkbuf_5_10_0_clk_regs, 3 buffers
   u_readout.readout_data[55]$_DFF_PN0_/CLK   1.297 ns (-0.258)  driver clkbuf_5_10_0_clk_regs, 3 buffers
   u_readout.data_zero$_DFF_P_/CLK            1.302 ns (-0.253)  driver clkbuf_5_11_0_clk_regs, 3 buffers
   sweep_retire_q[4]$_DFF_P_/CLK              1.302 ns (-0.253)  driver clkbuf_5_11_0_clk_regs, 3 buffers

``clkbuf_5_10_0_clk_regs`` at (1017.12, 105.84) drives the leaves ``clkbuf_leaf_130``, ``126``
and ``123`` and these three registers. The other 15 of the 31 pins listed are behind the gated
trees' own buffers (``g_slot[0].u_slot.pipeline_clk`` and ``u_table_collar.collar_clk``), within
0.071 ns of the mean or after it.

The same registers set the low end of the partition tree's register skew, which rose from
0.575 to 0.632 ns (``make focus-final-timing``: 1.296 to 1.927 ns, the latest
``u_sample1.a_dout[2]``). Release 1.2's two ends were not recorded.

Cause: OpenROAD's tree builder hangs registers on level-5 trunk buffers, and the project's tree
step (flow/scripts/cts_repair.tcl) moves far registers to a leaf but leaves these, which are
near their buffer. A step that moves a trunk's registers onto the nearest leaf would change the
partition and the release runs, and is left for a later release. Both figures are within their
limits (hold not negative, port skew at most 0.5 ns).

VDD drop
--------

Sign-off's VDD drop rose from 0.178% to 0.340% (4.08 mV at ``clkbuf_leaf_2_clk``, 800.88,
173.37). cause-2 reads the rail there:

.. code-block:: text

   VDD: worst drop 4.078 mV at FILLER_44_1681 (807.12, 173.88), 66660 pins
   rail at y 173.88 um, x 677 to 937 um, largest drop in each 10 um (mV):
       800:  4.08    810:  4.07    820:  3.75    830:  3.74    840:  3.27    850:  3.27    860:  3.27    870:  3.26
       880:  3.26    890:  3.26    900:  3.20    910:  3.19    920:  3.19    930:  0.89
   69 cells on the rail in the window, 0.2481 mW together (39 with no power given)
         60.93 uW   4.078 mV  (  800.88,  173.37)  clkbuf_leaf_2_clk
         59.25 uW   3.263 mV  (  882.00,  173.37)  clkbuf_5_0_0_clk_regs
         27.65 uW   3.262 mV  (  868.56,  174.39)  clkbuf_4_3_0_clk_regs
         27.54 uW   3.263 mV  (  881.52,  174.39)  clkbuf_5_1_0_clk_regs
         25.85 uW   3.262 mV  (  870.00,  173.37)  clkbuf_4_2_0_clk_regs
         20.89 uW   3.198 mV  (  897.84,  174.39)  clkbuf_leaf_147_clk_regs
         13.73 uW   3.749 mV  (  823.92,  174.39)  clkbuf_0_u_sweep.hold_clk

cause-3 finds the Metal1 rail at y = 173.66 to 174.10 um running from x = 794.88 to 1,189.92 um,
and its via stacks to the TopMetal1 straps at x = 875 and 975 um in the box, each 4 cuts wide at
every level (``-max_columns 4`` in flow/scripts/pdn.tcl, which keeps Metal2 and Metal4 tracks
free). The 80 um of rail west of 875 um end at 794.88 um and are fed only from that stack.

Cause: the clock tree put seven of its buffers on this rail between x = 800 and 898 um (two
leaves, four of the ``clk_regs`` trunk's level-4 and level-5 buffers, and the root of
``u_sweep.hold_clk``), 0.236 mW of the 0.248 mW on it. Their current goes through the stack at
875 um, whose node reads 3.26 mV, and the rail's west end reads 4.08 mV. The grid is release
1.2's, so the change is in where the tree's buffers stand. VSS's worst, 2.41 mV, is at the same leaf buffer.

The figure is under its limit of 0.8%, and the whole-chip drop (the partition's plus the top's,
times 1.25) rose with it from 0.470% to 0.663% against 2%. A wider stack under the trunk, or
keeping the tree's buffers apart on a rail, would lower it; neither is done in this release.

The partition's clock tree: the cause of rel-13's slew and skew
==============================================================

From release 1.0 to release 1.1 the partition's clock slew at sign-off rose from 61.8 to 142.8 ps
(limit 150 ps) and its register skew at the slow corner from 0.509 to 0.836 ns. This record finds
the cause, fixes it in ``flow/scripts/cts_repair.tcl`` and gives the figures before and after.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what was built
   * - tree-1
     - release 1.0's partition: a clean checkout of 137ddcd, ``make focus-final NUM_CORES=6`` from
       an empty folder (CTS at 6 threads as well)
   * - tree-2
     - the partition of 4038c67 (release 1.1's placement and tree; later commits changed only the
       refill after an ECO), ``make focus-final NUM_CORES=8`` from an empty folder
   * - tree-3
     - tree-2's placement with the fix in ``cts_repair.tcl`` and the partition's buffer pull,
       rebuilt from the floorplan at 4 threads and routed at 6 (the flow inputs of c26a674)
   * - rel-14
     - the record run of c26a674 from an empty folder, partition sign-off (make_signoff_rel14.rst)

Each was read on its final database with the flow's extraction: ``make focus-final-timing``'s
report (``flow/scripts/clock_report.tcl``, slow corner), ``flow/scripts/clock_nets.tcl`` (each
clock net's driver, fanout, pin box and worst slew at its loads, and the earliest and latest
register clock pins with their chains of tree cells), and ``signoff run signoff/saft_focus.toml
--only clocks`` in a folder of its own.

.. list-table:: Figures (slow corner unless named)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - tree-1 (release 1.0)
     - tree-2 (release 1.1)
     - tree-3 (fixed)
     - rel-14
   * - sign-off clock slew (typ), at pin
     - 61.84 ps, ``u_table_load.held_data[23]``
     - 142.84 ps, ``u_table.a_dout[21]``
     - 55.02 ps, ``u_sample1.a_dout[27]``
     - 55.02 ps, the same pin
   * - register mean, earliest, latest (ns)
     - 1.523, 1.269, 1.777
     - 1.613, 1.350, 2.186
     - 1.582, 1.327, 1.897
     - 1.582, 1.327, 1.897
   * - register skew (ns)
     - 0.509
     - 0.836
     - 0.570
     - 0.570
   * - SRAMs ahead of the register mean (ns)
     - 0.452 to 0.492
     - 0.387 to 0.436
     - 0.384 to 0.425
     - 0.384 to 0.425
   * - ``clk`` port skew at sign-off (ns)
     - 0.243
     - 0.251
     - 0.243
     - 0.243
   * - worst clock net by slew at its loads
     - ``clknet_5_17_0_clk_regs``, 0.263 ns
     - ``net3271`` (driver ``wire3272``), 0.446 ns
     - ``clknet_2_2_0_clk_regs``, 0.263 ns
     - not read
   * - clock nets, pin boxes in all (half perimeter)
     - 448, 48,631 um
     - 452, 49,388 um
     - 452, 49,722 um
     - not read

tree-1 gives release 1.0's figures exactly (61.8 ps, 1.523 and 0.509 ns in rel-9), so a rebuild
repeats the tree. rel-14, a clean build at 12 threads, gives tree-3's figures to the picosecond,
although tree-3 was built at 4 and 6 threads.

Where the slew and the skew came from
-------------------------------------

In tree-2 both figures sit on one net. The worst clock slew at sign-off is at
``u_table.a_dout[21]``, a register on ``net3271``, and the latest registers are the 16
``u_voxel1`` read-data registers behind the two leaves on that net (``clock_nets.tcl``, tree-2):

.. code-block:: text

   net3271   wire3272 (sg13g2_buf_16)   fanout 6  box 1090.2 um  slew 0.446
   2.186 slew 0.054 u_voxel1.b_dout[5]$_DFF_P_/CLK <- clkbuf_leaf_2_clk_regs (105, 541)
         <- wire3272 (657, 60) <- clkbuf_leaf_159_clk_regs (650, 45) <- clkbuf_5_3_0_clk_regs (695, 60) ...

A leaf buffer driving a repeater that drives five more leaves is not a tree that the tree builder
makes. The sequence, from the CTS log and from ``clock_tree_synthesis`` run alone on tree-2's
placed database with the flow's wire parasitics:

1. On release 1.1's placement the tree builder's net ``clknet_5_1_0_clk_regs``
   is long enough for ``-repair_clock_nets`` to put a repeater on it ("RSZ-0047 Found 1 long
   wires", ``wire3272``, about 300 um from its driver). On release 1.0's placement it found no
   long wire and made no repeater.
2. ``cts_repair.tcl`` hangs a register that sits more than 200 um from its branch buffer on the
   nearest leaf net of its zone. It skipped cells named ``clk*`` but took everything else for a
   register, so it moved ``wire3272`` and everything below it onto ``clknet_leaf_159_clk_regs``:
   one more buffer and a 1,090 um net ahead of five leaves (40 registers) and of one register
   hung on the repeater's net directly.
3. That net joins the south band and the voxel band and has no end in the column. The step that
   moves such a net's driver into the column, where the vertical tracks are, also looked only at
   ``clkbuf_*`` drivers, so the repeater stayed in the south band and its net was routed round the
   table SRAM (0.446 ns of slew at its loads, slow corner).

The diode spots and the new repair buffers do not cause it. With tree-2's placement unchanged,
the fix below gives tree-3's figures, within 0.06 ns of release 1.0's skew and under its slew; the
SRAMs' lead stays at about 0.4 ns. The remaining 0.06 ns of skew is the rebuilt placement's own
tree: tree-3's latest registers are the sample buffers' read registers behind
``clkbuf_5_17_0_clk_regs``, the same branch that is latest in tree-1. Which sites the tree cells
took was not compared cell by cell between the runs.

Fix
---

``cts_repair.tcl`` treats the tree builder's repeaters on clock nets (``wire*`` buffers whose
output is a clock net) as branch buffers: a repeater whose net joins two bands moves into the
column like a ``clkbuf_*`` driver, and a register far from it moves to a leaf of its own tree; a
buffer or inverter is never hung on a leaf. In tree-3 ``wire3272`` stands in the column at
(796, 223) on ``clknet_5_1_0_clk_regs``, drives the five leaves only, and its register went to a
leaf (FLW-0954: 7 drivers moved into the column, 20 registers to leaf nets, against 6 and 19).

At the tree stage, with placement parasitics, the skews read 0.902 ns (tree-1), 0.804 ns
(tree-2), 0.758 ns (the repeater kept off the leaf only) and 0.859 ns (tree-3); estimates there
do not see the detour round the SRAMs, so the fix was judged on the final databases.

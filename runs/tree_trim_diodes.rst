Top tree trim and boundary diodes after the ECO
===============================================

Both trials ran on copies of rel-4's databases (commit 3bf84fc), with the scripts of the commit
that adds this record, at 4 threads.

Tree trim (tree-trim-1)
-----------------------

In rel-4 the top's register tree needed no delay cell and came out 0.072 ns late against the
setting (partition latency 1.523 ns plus 0.05 ns of lag). The smallest trim cell at the branch's
root moved the clk pins by 0.13 ns, so none was kept, and the partitions' registers stayed 0.110
to 0.133 ns ahead of the top's register mean.

The tree stage now also sizes the branch's first buffer. Rerun with ORFS ``do-cts`` on rel-4's
placed top:

::

   [INFO FLW-0969] branch root sg13g2_buf_16, trim {}: +0.072 ns off the target
   [INFO FLW-0969] branch root sg13g2_buf_16, trim {sg13g2_buf_2}: -0.077 ns off the target
   [INFO FLW-0969] branch root sg13g2_buf_8, trim {}: +0.019 ns off the target
   [INFO FLW-0969] branch root sg13g2_buf_4, trim {}: -0.155 ns off the target
   [INFO FLW-0967] clk pins 2.300 to 2.324 ns plus 1.523 ns inside against a register mean of 3.904 ns

.. list-table:: Partitions' registers against the top's register mean, slow corner (ns)
   :header-rows: 1

   * - run
     - after the balance
     - tree stage report
   * - rel-4
     - 0.110 to 0.133 ahead
     - not run
   * - tree-trim-1
     - 0.057 to 0.081 ahead
     - 0.008 to 0.029 ahead

The tree stage report (``make top-tree-report`` on the tree's database) also reads the fast
corner, where the partitions' registers are 0.048 to 0.066 ns ahead. Its shift hold at the tree
stage is -0.176 ns at the slow corner (10 endpoints), which the ECO's shift pass repairs on the
routed database. rel-4 has no such report to compare with.

Boundary diodes (eco-diode-1)
-----------------------------

rel-4's own layout check found two partition inputs without a diode (``u_focus0/scan_en`` and
``u_focus3/scan_en``). The ECO's shift pass had buffered both nets after the routing stage placed
the diodes, which left each diode on the net ahead of the new buffer. The ECO now moves every
spot's diode back to its pin's net and routes both nets again.

The shift pass of ``eco_timing.tcl`` was run on rel-4's routed top:

::

   [INFO FLW-0980] shift, extracted: setup 0.246 ns, hold 0.021 ns, slew misses 0, capacitance misses 0
   [INFO FLW-0989] 2 boundary diodes are off their pin's net
   [INFO FLW-0988] diode of pin u_focus0/scan_en moved to net net5522
   [INFO FLW-0988] diode of pin u_focus3/scan_en moved to net net6242
   [INFO FLW-0981] 11 nets routed again

Detailed routing ended with no marker and no antenna net. ``scripts/check_layout.py`` on the
result:

::

   ok   partition inputs with a diode                476 of 476  (target all)
   ok   partition inputs, farthest diode (um)        23.68 at u_focus0/table_data[22]
   ok   gates fed by partitions with a diode         300 of 300  (target all)
   check_layout: PASS

Neither trial was signed off. The clean run of the commit decides both.

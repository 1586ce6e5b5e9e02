saft_focus, global route to no overflow
=======================================

The placed partition of commit 1635fe5 (1,000 x 1,330 um, south band 50 um, bands 80 um)
overflowed global routing by 2,997 (``make focus-congestion``, FastRoute, adjustments 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above). Three causes were found and fixed in turn, each judged at
global route before any detailed routing.

Metal5 over the SRAMs
---------------------

FastRoute gave Metal5 only 201,007 tracks before adjustment, about half of what the die holds.
Removing the 107 Metal5 straps of the SRAM grid raised the derated figure only from 162,673 to
164,900, so the straps were not the cause. Every overflowing edge over a macro had capacity 0:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:bank_write_addr\[17\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (561.6000, 345.6000) - (568.8000, 352.8000) on Layer -

FastRoute blocks the top routing layer over a macro whose obstruction covers the layer below it,
and the SRAMs obstruct Metal1 to Metal4. With Metal5 as the top layer it therefore took every
Metal5 track over the five macros, although Metal5 there is free but for the supply straps.
``flow/scripts/fastroute.tcl`` now gives FastRoute Metal2 to TopMetal1, and
``route_prepare.tcl`` lays a routing obstruction on TopMetal1 over the whole die, so TopMetal1
has no capacity and carries no signal. Detailed routing takes the same layers from the database
and keeps off TopMetal1 for the same obstruction, which ``route_finish.tcl`` removes after it. A region
adjustment of 1.0 on TopMetal1 left 1,952 tracks along the die edge, and a layer adjustment
on TopMetal1 was not applied at all, so the obstruction was kept.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal5     Horizontal     201007        164900          17.96%     Metal5 on top
   Metal5     Horizontal     298303        241901          18.91%     TopMetal1 on top, closed

On the placement of 1635fe5 this took the overflow from 2,997 to 822.

Bands
-----

What remained lay where a band meets the column. Counted from the placed pins, these nets have
an end in a band (west of the column) and another outside it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - band
     - nets leaving
     - tracks a layer, before
     - tracks a layer, after
   * - south band
     - 185
     - 119 (50 um)
     - 214 (90 um)
   * - voxel band
     - 233
     - 190 (80 um)
     - 261 (110 um)
   * - sample band
     - 190
     - 190 (80 um)
     - 214 (90 um)

Metal3 and Metal5 are the horizontal layers. Where a band's horizontal tracks ran out, FastRoute
took the rest over the macro beside it, with no vertical track there, which is the 1,272 vertical
overflow over the table in the first run. The bands grew to 90, 110 and 90 um and the partition
to 1,000 x 1,410 um.

.. list-table:: Global route (overflow by layer, FastRoute)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - run
     - Metal3
     - Metal4
     - Metal5
     - total
     - stage
   * - 1635fe5, 50 / 80 / 80 um bands
     - 511
     - 1,386
     - 645
     - 2,997
     - placed
   * - Metal5 freed over the SRAMs
     - 27
     - 644
     - 151
     - 822
     - placed
   * - bands 90 / 90 / 90 um
     - 0
     - 28
     - 2
     - 30
     - placed
   * - the same, after the clock tree and hold buffers
     - 1
     - 105
     - 9
     - 115
     - tree
   * - voxel band 110 um
     - 1
     - 5
     - 2
     - 8
     - tree
   * - Metal3 adjustment 0.4
     - 0
     - 0
     - 0
     - 0
     - tree

The last eight edges lay at the mouth of the voxel band, where its cells end and its nets turn
into the column. With Metal3 at 0.4 in place of 0.5 global routing ends with no overflow and
1,122,796 um of wire; 100 congestion iterations at 0.5 had not cleared them after 66.

Antenna repair at global route
------------------------------

Global routing leaves about 88 nets over the antenna ratio, long Metal3 runs between a band and
the column:

.. code-block:: text

   Net: _00029_
     Pin:   u_table_load.table_din\[36\]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       Layer: Metal3
         Cumulative area ratio:  314.01
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The stage's repair put layer jumpers on about 30 of them and diodes on the rest, and the
incremental route after the diodes stopped twice:

.. code-block:: text

   [INFO GRT-0015] Inserted 84 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Once with the stage's timing repair at global route, and once without it. The same repair on
the same tree in a separate session (50 overflow iterations) ended clean: 87 violations, 27
jumpers, 94, 23 and 1 diodes, none left and no overflow. The stage's route had 30 overflow
iterations, which the incremental route also takes. With 100 (``GLOBAL_ROUTE_ARGS``) the stage
ended with no violation and no overflow. Timing is not repaired at global route
(``SKIP_INCREMENTAL_REPAIR``): the clock tree stage repairs it, and the routed database is
repaired by ECO where sign-off's extraction shows a miss.

Detailed routing then ended with no violation after 7 iterations (3,782, 73, 5, 3, 3, 1, 1, 0),
but 17 nets broke the antenna rule again on their detailed routes, and the stage's diodes found
no row space, since decap and filler fill every free site before detailed routing:

.. code-block:: text

   [INFO GRT-0012] Found 17 antenna violations.
   [ERROR DPL-0036] Detailed placement failed.

The repair at global route now keeps a margin of 20% on the ratio
(``flow/scripts/route_antennas.tcl``), and after detailed routing only layer jumpers are used,
which need no row space (``flow/scripts/route_finish.tcl``).

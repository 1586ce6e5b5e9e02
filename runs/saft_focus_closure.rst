saft_focus, timing closure against sign-off's extraction
========================================================

Diagnosis
---------

signoff-focus-2 failed setup by 0.621 ns at ``u_voxel0.u_macro/A_MEN`` where the flow's own final
report read -0.137 ns on the same database. The same path, read at the slow corner in one
session a source:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - parasitics
     - slack (ns)
     - load of ``_07640_`` (``sg13g2_and2_1``)
   * - placement estimates, 4_cts.odb
     - +0.074
     - not read
   * - global route estimates, 5_route.odb
     - -0.407
     - 0.123 pF
   * - flow's extraction, 6_final.spef
     - -0.137
     - 0.146 pF
   * - sign-off's extraction
     - -0.621
     - 0.163 pF

Sign-off's SPEF holds the same numbers as the flow's, with ``*C_UNIT 1.12 PF`` against ``1 PF``:
its extraction counts every capacitance 1.12 times (the kit's rules are nominal only, and its
corners note says so). Over the whole routed partition, nets of over 50 fF carried 1.117 times
their placement estimate's capacitance and 1.248 times their global route estimate's in the
flow's extraction. The repairs after the tree therefore saw about 0.8 of the load that sign-off
judges, and 95 SRAM input pins ended over their 0.595 ns slew limit. 41 of them were over it
already at the tree stage, where no ``repair_design`` ran after the tree.

Fixes (commit 6c2887d)
----------------------

* ``flow/scripts/set_rc.tcl``: the platform's layer and wire values with every capacitance times
  1.25 (1.117 x 1.12), read by every stage from placement on (``LAYER_PARASITICS_FILE``).
* ``flow/scripts/final_extraction.tcl``: the final report's extraction scaled by 1.12
  (``adjust_rc``), so that the final SPEF, the reports and the partition's views carry sign-off's
  capacitance. Checked on the old database: the scaled SPEF equals sign-off's.
* ``repair_design`` after the tree at both levels, slew and capacitance margins of 20%, setup
  repaired with 0.3 ns of margin and hold with 0.06 ns.
* The partition's tree buffers moved into the column are ``sg13g2_buf_16``.

focus-final-2 (commit 6c2887d tree, build cache, 8 threads)
-----------------------------------------------------------

Placement's ``repair_design`` found 406 slew and 34 capacitance misses and put 1,196 buffers on
538 nets; after the tree, 41 slew and 36 capacitance misses took 78 more, setup repair reached
+0.302 ns against its 0.3 ns margin, and hold took 231 buffers. Global route 0 overflow
(1,147,564 um), detailed route 0 violations after 15 min 26 s, 2 rounds of antenna ECO.

.. code-block:: text

   TIMING slow func wns 0.078 tns 0.000 failing 0
   TIMING fast func hold wns 0.043 tns 0.000 failing 0
   CLOCK slow srams  ahead 0.403 to 0.474 ns  skew 0.071 ns

``signoff run signoff/saft_focus.toml --only timing`` on that database (focus-probe-3):

.. code-block:: text

   PASS  parasitics, corners, exceptions, constrained, sdc
   OPEN  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_table.u_macro/A_BIST_DIN[33] 0.6962 ns (at most 0.5952)
   FAIL  slack        63 of 64 items passed
           fail pending/*: nothing fails under the pending row saft_focus:slack: remove the row
   OPEN  clocks       12 of 15 items passed
           fail slew/func/typ_1p20V_25C: 207.28 ps (at most 150), u_voxel1.b_dout[4]$_DFF_P_/CLK; 5 of 1383 pins over
   figures: setup_slack_ns=0.077508 hold_slack_ns=0.01731

Setup, recovery and hold pass at every corner and mode; the only slack item left is the stale
pending row. Four SRAM inputs remain 17% over their slew limit, and the clock slew at five
voxel-band registers fell from 243 to 207 ps: their leaf net ran from a buffer in the column
along the band for over 700 um.

focus-final-3 to -6 (build cache, 8 threads)
--------------------------------------------

These runs carry the BIST collar's reset term (commit 346337b), which changed the synthesized
netlist and so the placement.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - change
     - result
   * - focus-final-3
     - slew margin 40%
     - 1,308 buffers at placement (1,196 at 20%); stopped at the tree stage for the change below
   * - focus-final-4
     - slew margin 40%, tree nets with loads in two zones split by zone (a copy of the driver
       beside each zone's loads)
     - 20 nets split; global route overflow 3 (Metal4), at the SRAMs' pin rows and the column's
       foot
   * - focus-final-5
     - slew margin 20%, the same split
     - global route overflow 10 (Metal2, Metal4), at the column's foot
   * - focus-final-6
     - no split; registers left on a moved buffer's net, over 200 um from it, join the nearest
       leaf net of their zone (7 registers)
     - global route overflow 16 (Metal3 to Metal5), at the column's foot (x 920 to 980 um,
       y 0 to 28 um), capacities of 14 to 17 tracks

With the new netlist the overflow sits at the foot of the column, where every port's net and
port buffer lies, whatever the tree does; the split's own effect could not be told apart from it,
and the split is not used. A region adjustment over the foot (focus-final-7) only takes capacity
away in FastRoute, and overflow rose to 700. The routing stage now keeps back 0.3 of Metal3 and
0.05 of Metal4 and Metal5 everywhere (``flow/scripts/column_foot.tcl``), while placement keeps
the figures of ``fastroute.tcl``.

focus-final-9 and -10 (build cache, 8 threads)
----------------------------------------------

Global route 0 overflow (1,128,794 um; Metal3 30.4%, Metal4 19.6% used). Detailed route 0
violations after 7 iterations (4,396, 1,031, 966, 43, 3, 3, 0) in 12 min, 917,564 um; 10 nets
over the antenna rule, mended in one round.

The routed database's own extraction, scaled by 1.12, then read (``eco_timing.tcl``,
``make``'s route stage):

.. code-block:: text

   [INFO FLW-0980] extracted: setup 0.096 ns, hold 0.032 ns, slew misses 1, capacitance misses 0

The miss is ``u_table.u_macro/A_BIST_DIN[33]`` at 0.648 ns against 0.595 ns, behind an
``sg13g2_xnor2_1`` whose input ramp from an ``sg13g2_nor2_1`` with eight loads is 1.08 ns.
``repair_design`` buffered the net and left the miss; the ECO now also gives the gate that drives
such a pin, and the gates that drive it, the next drive strength. In the build cache the ECO ran
twice as the script grew (one buffer, 2 nets routed again; then 2 gates resized, 7 nets routed
again, 0 violations); a clean run does both in one pass. After it:

.. code-block:: text

   [INFO FLW-0980] extracted: setup 0.095 ns, hold 0.032 ns, slew misses 0, capacitance misses 0

The first try of the ECO read the extraction in the session that then routed, and the router
stopped on wires that extraction had read (``DRT-1010 Unsupported non-orthogonal wire``, on nets
the ECO had not touched); extraction now runs in a session of its own.

Clock tree on the final database (slow corner): register mean 1.626 ns, skew 0.685 ns, SRAMs
0.415 to 0.459 ns ahead of the mean; 9 tree buffers moved into the column, and 7 registers that
the tree had hung on those buffers' nets moved to the nearest leaf net of their zone.

TopMetal2 filler in lanes between the top's straps: 1,610 shapes of 25 x 10 um, 28.5% of the
partition's area; the abstract carries the 46 lanes as TopMetal2 obstructions.

Sign-off of the partition
-------------------------

signoff-focus-3 (the database of focus-final-10, 25 x 10 um TopMetal2 filler): slack, electrical
and clocks passed and only their pending rows were left, and TM2.c passed, but the filler broke
its 10 um limit:

.. code-block:: text

   fail rule/TM2Fil.a1: 1702 of '5.26. TM2Fil.a1 : Max. TopMetal2:filler width is 10.0 um' at (493.50, 37.68) in saft_focus ...

signoff-focus-4 (focus-final-12: the ECO in one pass, 10 um filler squares, 3,619 of them):

.. code-block:: text

   SIGNOFF FAIL saft_focus (not signed off): 27 passed; failed: drc
           fail pending/rule/TM2.c: nothing fails under the pending row saft_focus:drc:rule/TM2.c: remove the row
   figures: setup_slack_ns=0.094937 hold_slack_ns=0.001235 power_mw=27.368 synth_cells=7526 wire_length_um=9.1844e+05

Every check passed; the run failed only on a pending row that the run had read before the row
was removed. IR drop 0.241% (VDD) and 0.205% (VSS), clock slew at most 135.44 ps (typical),
port skew at most 0.324 ns (slow), mutants 27 of 30 and 18 of 20, coverage 100% and 100%.
signoff-focus-5 reran the whole check list on the same database with the row removed.

signoff-focus-5:

.. code-block:: text

   PASS  lock, size, structure, equiv, design, antenna, placement, crossings, grid, parasitics,
         corners, electrical, slack, power, lvs, exceptions, clocks, constrained, sdc, routing,
         macros, bench, ir, coverage, rtl, gatesim, mutants, drc
   SIGNOFF PASS saft_focus: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Found on reading the diff after the runs
----------------------------------------

``cts_repair.tcl`` moved a register from a moved buffer's net to the nearest leaf net of its zone
without asking whether that leaf belonged to the same tree; a leaf behind a clock gate would have
changed the register's function. It now takes only a leaf of the same tree (commit 1d18ae3). The
netlist of focus-final-12 (7 registers moved) passes equivalence and the gate-level runs of
signoff-focus-5, but which tree each register joined was not read, and the restricted script has
not been run through the flow.

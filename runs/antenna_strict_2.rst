antenna-strict-2 and -3, the strict antenna deck after the fix
================================================================

The check is the one of antenna-strict-1, unchanged: the kit's antenna deck with a diffusion
counted only at the layers that reach it (``make antenna-focus antenna-top``,
``flow/antenna_strict.mk``), read by ``scripts/check_antenna.py``, limit 200, every marker fails.
The deck edits, the script and its cases are as antenna-strict-1 ran them. Each run below read a
level's filled GDS, as the flow hands it off; the top's holds the four filled partitions.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - run, layouts
     - flow
     - ``saft_focus_fill.gds``
     - ``saft_top_fill.gds``
   * - antenna-strict-1, rel-8 (release 1.0's layouts)
     - no diodes for the strict ratio
     - FAIL: 68 markers, 7 gates at 200.6 to 265.3, 3 over 220 (2P SRAM inputs)
     - FAIL: the same 68 markers in the partitions; none in the top's own cells
   * - antenna-strict-2, rel-10 (99e4cc7)
     - a diode spot beside every SRAM input fed by logic or a port
     - PASS: 0 markers (4 min 42 s)
     - FAIL: 8 markers, 1 gate at 200.9 in the top's own cells (``u_sequencer.pend_retire[5]``, D), none in the partitions (12 min 58 s)
   * - antenna-strict-3, rel-13 (3613668; release 1.1's layouts)
     - the SRAM diodes and the route stage's diodes for the strict ratio
     - PASS: 31 rules, 0 markers (4 min 24 s)
     - PASS: 31 rules, 0 markers, in the top's cells and the four partitions (10 min 47 s)
   * - antenna-strict-5, rel-18 (69f9567)
     - the route stage's two ECO passes with the last pass's guard
     - PASS: 31 rules, 0 markers (9 min 57 s, 4 threads beside other runs)
     - PASS: 31 rules, 0 markers, in the top's cells and the four partitions (27 min 50 s)
   * - antenna-strict-6, rel-19 (9f57518; release 1.2's layouts, identical to rel-18's)
     - as rel-18
     - PASS: 31 rules, 0 markers (14 min 9 s, 3 threads beside other runs)
     - PASS: 31 rules, 0 markers, in the top's cells and the four partitions (28 min 53 s)

The gate that rel-10's top left was an input of a standard cell, not of a macro: its net ran
190 um on Metal3 and joined the driver over Metal4 and Metal5. That showed the SRAM diodes alone
cover the known case but not the pattern, and led to the route stage's computation of the strict
ratio on every gate (doc/plan.rst, Antenna diodes).

The route stage's own figures
-----------------------------

``flow/scripts/strict_antennas.py`` reports each round (``build/LEVEL/reports/strict_antennas*``).
On rel-12 (commit 8b8161e) it gave:

.. code-block:: text

   saft_focus  round 1: 11546 nets, 24046 gates, 29 at or over 150, worst 200.8 at u_voxel1_collar.pin_a_men$_DFF_PN0_/D
               29 diodes added, farthest 20.16 um from its gate's cell
               round 2: 0 at or over 150; final check: 0 at or over 180
   saft_top    round 1: 11840 nets, 24069 gates, 33 at or over 150, worst 199.0 at _10987_/B
               33 diodes added, farthest 3.78 um from its gate's cell
               round 2: 1 at or over 150, worst 190.3 at wire6859/A (a net that round 1 had routed again)
               1 diode added; final check: 0 at or over 180

On rel-13 (commit 3613668, release 1.1's layouts) the partition's figures were those of rel-12,
and the top's:

.. code-block:: text

   saft_top    round 1: 11799 nets, 24032 gates, 26 at or over 150, worst 203.1 at place5910/A
               26 diodes added, farthest 3.78 um from its gate's cell
               round 2: 0 at or over 150; final check: 0 at or over 180

A bad input
-----------

The stage's last check (``VERIFY=1``, margin 180) was run on rel-11's routed top, which has no
diodes for the strict ratio. It failed, as it must:

.. code-block:: text

   [INFO FLW-0971] strict antenna ratio: 11777 nets, 23993 gates, 17 at or over 180, worst 202.8 at u_sequencer.pend_retire\[5\]$_DFF_P_/D
   [ERROR FLW-0970] 17 gates at or over a strict antenna ratio of 180
   exit 1

Against the deck
----------------

The script was run on three layouts that the deck had judged:

.. list-table::
   :header-rows: 1

   * - layout
     - strict deck
     - strict_antennas.py
   * - rel-8's partition (release 1.0)
     - 7 gates marked, 200.6 to 265.3
     - all 7 among its 136 gates at 100 or more; the standard-cell one (``fanout2644``) at 201.9 against 200.6; the SRAM inputs higher than the deck, since it takes a macro input as a 0.1 um2 gate
   * - rel-11's top (the layout of rel-10)
     - 1 gate, 200.9
     - the same gate first, at 202.8
   * - rel-11's partition (built from the same inputs as rel-10's)
     - rel-10's passed, 0 markers
     - worst gate 200.8 on rel-11's

For standard cells its figures lie up to about 1% above the deck's. The stage places diodes at 150
and fails at 180, so neither the margin nor that difference is close.

antenna-strict-4 on rel-14's partition
--------------------------------------

``make antenna-focus`` in rel-14's folder (commit c26a674), on its filled partition GDS, with the
deck, script and cases unchanged. It took 9 min 6 s beside two builds:

.. code-block:: text

   check_antenna: 31 rules, 0 markers, 0 gate polygons over a metal rule, 0 of them over 220
   check_antenna: PASS

The partition's strict stage had put 31 diodes in that run (29 in release 1.1). ``make
antenna-top`` was not run on main's layouts, since main's top was not finished.

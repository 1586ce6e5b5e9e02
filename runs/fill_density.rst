Front-end fill and density
==========================

The kit's density deck (``rule_decks/density.drc``, run by ``run_drc.py --density_only``) holds
these limits. The chip area is the prBoundary (189/0), else the EdgeSeal boundary (39/4), else the
layout extent. A streamed ORFS layout has neither boundary, so the extent counts. Windows are
800 x 800 um, stepped by 400 um.

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum (%)
     - global maximum (%)
     - window minimum (%)
     - window maximum (%)
   * - Activ (AFil.g, g1, g2, g3)
     - 35
     - 55
     - 25
     - 65
   * - GatPoly (GFil.g)
     - 15
     -
     -
     -
   * - Metal1 to Metal5 (Mn.j, Mn.k, MnFil.h, MnFil.k)
     - 35
     - 60
     - 25
     - 75
   * - TopMetal1, TopMetal2 (TMn.c, TMn.d)
     - 25
     - 70
     -
     -

Filler shapes are drawn on datatype 22 of their layer (Activ 1/22, GatPoly 5/22, Metal1 8/22 and
so on up to TopMetal2 134/22). Datatype 23 marks areas that must stay unfilled. The main deck
checks Activ filler at 0.42 um from Activ, 1.1 um from Cont and GatPoly and 1.0 um from NWell
(AFil.c1, AFil.c, AFil.d), and GatPoly filler at 1.1 um from Activ, GatPoly, Cont, pSD, nSD:block,
SalBlock and NWell (GFil.d, GFil.e). The extra rules add widths from 1.0 to 5.0 um and 0.42 um
spacing for Activ filler (AFil.a, a1, b), and widths from 0.7 to 5.0 um and 0.8 um spacing for
GatPoly filler (GFil.a, b, c).

``flow/scripts/fill_density.py`` adds Activ and GatPoly filler in the design's own top cell. A fill
cell holds a 3.4 um Activ square and a 4.2 x 1.0 um GatPoly bar 1.1 um above it, on a 5.0 x 6.6 um
pitch. Fill keeps 1.5 um from every front-end shape of the top cell, from the die edge and from the
outline of every child cell that draws a front-end layer, so no filler lies over or beside a
standard cell, an SRAM macro or a partition. Via cells carry no front-end layer and are ignored.
The script fills 250 um tiles in up to four passes, each pass choosing its own origin for every
polygon, so that the 10 um macro halos are filled too.

.. code-block:: text

   klayout -b -r flow/scripts/fill_density.py -rd in_gds=IN.gds -rd out_gds=OUT.gds \
     -rd top_cell=saft_focus -rd die="0 0 1000 1390"

Test layout
-----------

The test used the placed partition (3_place.odb, 1,000 x 1,330 um as placed) with
``filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}``. A call with only
the two decaps stops with DPL-0002 at the first gap that takes no decap, so one call with all four
masters gives decap wherever one fits. The placer added 23,227 decap_8, 1,695 decap_4, 2,448 fill_2
and 2,633 fill_1. The DEF was streamed with ORFS's ``def2stream.py``, the platform's .lyt and
layer map, and the standard-cell and SRAM GDS. A second copy had ORFS's ``density_fill`` with the
platform's fill.json run on the placed database first, which stands in for the metal fill of the
finishing stage. The top (3_place.odb, 4,130 x 1,540 um) was streamed in the same way with the
filled partition GDS in all four places.

.. code-block:: text

   fill: 1613 cells, 18646 um2 of Activ, 6775 um2 of GatPoly in 67356 um2 free
   fill done in 1.4 s
   fill: 10708 cells, 123784 um2 of Activ, 44974 um2 of GatPoly in 386498 um2 free
   fill done in 1.3 s

The script takes 5.5 s in all on the partition and 4.6 s on the top, mostly reading and writing
the GDS.

Densities
---------

.. list-table::
   :header-rows: 1

   * - layer
     - saft_focus placed (%)
     - with ORFS metal fill (%)
     - with both fills (%)
     - saft_top, filled partitions (%)
     - saft_top filled (%)
   * - Activ
     - 37.23
     - 37.23
     - 38.63
     - 36.21
     - 38.15
   * - GatPoly
     - 22.28
     - 22.28
     - 22.79
     - 22.04
     - 22.75
   * - Metal1
     - 36.88
     - 39.21
     - 39.21
     - 34.91
     -
   * - Metal2
     - 22.70
     - 40.90
     - 40.90
     - 19.04
     -
   * - Metal3
     - 25.44
     - 44.43
     - 44.43
     - 21.32
     -
   * - Metal4
     - 26.84
     - 45.04
     - 45.04
     - 22.50
     -
   * - Metal5
     - 11.35
     - 41.87
     - 41.87
     - 9.60
     -
   * - TopMetal1
     - 23.99
     - 47.38
     - 47.38
     - 23.05
     -
   * - TopMetal2
     - 0.00
     - 47.75
     - 47.75
     - 33.11
     -

The partition with both fills passes the whole density deck (6 min 24 s with one thread). Placed
alone it broke M2.j to M5.j, TM1.c, TM2.c and M2Fil.h to M5Fil.h, and ORFS's metal fill clears all
of them, so the metals are left to ORFS. The top was checked with a copy of the deck without the
windowed metal rules and the slit rule, because its metals have neither routing nor fill yet.
Neither level needs front-end fill to meet AFil.g in this test, but Activ stands only 1.2 points
above its minimum at the top. The fill adds 1.4 points in the partition and 1.9 at the top.
No window broke AFil.g2 or AFil.g3.

Fill rules
----------

The kit's main and extra rules ran on clips of the filled layouts, with one thread, in 2 to 4
minutes each. Markers within 2 um of a clip's edge come from shapes cut by the clip and were set
aside. The first clip without fill gave the same edge markers, less one AFil.a1 and one GFil.b on
a fill cell that the clip cuts.

.. list-table::
   :header-rows: 1

   * - clip (um)
     - fill cells inside
     - decap cells inside
     - markers inside
   * - saft_focus 640,460 to 780,590
     - 25
     - 624
     - 0
   * - saft_focus 0,1020 to 160,1110
     - 60
     - 446
     - 0
   * - saft_top 980,140 to 1090,260
     - 101
     - 89
     - 0

Finishing stage
---------------

ORFS fills metal only with ``USE_FILL = 1``, which neither level sets yet. The partition must not
take TopMetal2 fill, because the top's TopMetal2 straps cross it and its LEF has no TopMetal2
obstruction, so the top would route and fill over the partition's filler. The partition checked
alone then fails TM2.c at 0%, which is still open. The front-end fill runs
on the merged GDS after ``do-gds-merged`` and before DRC, with the die from the DEF, and the top
merges the partition's filled GDS. The merge step itself exits with 16 errors, one for each
empty BITKIT cell in the kit's SRAM GDS, unless ``GDS_ALLOW_EMPTY`` matches
``RM_IHPSG13_.P_BITKIT_16x2_.*``.

Not checked
-----------

The layouts were placed, not routed, so the metal figures rest on ORFS's fill of an unrouted
database and are estimates. The main deck ran on clips only, not on the whole layout. The
partition as placed is 1,330 um high, not the 1,390 um of the current floorplan.

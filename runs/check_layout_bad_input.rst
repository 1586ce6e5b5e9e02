check_layout on good and bad inputs
===================================

``scripts/check_layout.py`` measures the checklist items that signoff does not measure on a
level's final DEF. It was run on a partition DEF made the way the routing stage makes it, on small
edits of that DEF, and on the placed top.

Test input
----------

The placed partition database (``3_place.odb``) was copied to ``build/layoutcheck`` and completed
in one OpenROAD session. ``flow/scripts/spares.tcl`` ran with ``SPARE_REACH_UM=250`` and
``SPARE_SHARE=0.01`` and ``flow/scripts/route_prepare.tcl`` with ``BOUNDARY_DIODES=1``.
``flow/scripts/route_fill.tcl`` stopped on its first command, so the fill was placed by one
``filler_placement`` call with the same four masters, largest first, and the DEF was written.

.. code-block:: text

   [INFO FLW-0940] spares: 11 groups of 11 cells, 555 row points within 250 um planned
   [INFO FLW-0941] boundary diodes: 119
   [ERROR DPL-0002] Could not fill gap of 2 sites (0.96x3.78 um) at (202.08, 3.78) um between spare_9_tie and u_table_load.table_din\[20\]$_DFF_P__1463

Partition
---------

.. code-block:: text

   python3 scripts/check_layout.py --level saft_focus --def build/layoutcheck/focus_good.def --pending signoff/pending

   ok   utilization, cells and macros over core (%)  69.3  (target none, the plan's 52% is starting utilization)
   ok   empty row sites                              0  (target 0)
   ok   filler runs as wide as a decap               0  (target 0, narrower than sg13g2_decap_4 (1.92))
   ok   widest filler run (um)                       1.44 at (998.40, 1122.66)
   ok   decap cells                                  24720, 304863 um2
   ok   filler cells                                 5059, 13597 um2
   ok   spare cells over other instances (%)         1.19, 121 in 11 groups, 10167 others (fill and decap not counted)  (target at least 1)
   ok   farthest row point to a spare group (um)     206.06 at (670.00, 5.67) to spare_10  (target at most 250, point to the group's bounding box)
   ok   sg13g2_antennanp instances                   119
   FAIL input ports with a diode                     26 of 119  (target all)
   FAIL input ports, farthest diode (um)             33.05 at table_data[31]  (target at most 20, pin to diode outline)
   check_layout: FAIL, 2 failed

The boundary diodes fail on the good input. ``route_prepare.tcl`` puts each diode in the first row
at its pin, where the port buffers already stand, and detailed placement then moves 93 of the
119 diodes more than 20 um from their pins. The miss belongs to the flow, not to the edits below.

Each bad input is one edit of ``focus_good.def``, checked with the same command.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - edit
     - failing line
     - exit status
   * - decap ``FILLER_0_1000`` (sg13g2_decap_8) removed
     - ``FAIL empty row sites 7 first at (480.00, 3.78)``
     - 1
   * - the same decap replaced by three sg13g2_fill_2 and one sg13g2_fill_1
     - ``FAIL filler runs as wide as a decap 1``
     - 1
   * - spare group 2 and its tie net removed
     - ``FAIL farthest row point to a spare group (um) 454.54 at (990.00, 5.67) to spare_0``
     - 1
   * - ``boundary_diode_117`` (``table_we``, 2.91 um from its pin) moved 102.06 um north
     - ``FAIL input ports, farthest diode (um) 104.84 at table_we``, 25 of 119
     - 1
   * - ``boundary_diode_117`` deleted with its connection
     - ``FAIL input ports, farthest diode (um) no diode at table_we``, 25 of 119
     - 1
   * - the DEF cut at half its length
     - ``check_layout: FAIL, cannot read: ... no UNITS, DIEAREA or END DESIGN``
     - 2

Removing the spare group also leaves its 93 sites empty, and moving or deleting the diode leaves
3, which the empty-site line reports as well. The spare share stays above 1% (1.08%) without
group 2, so only the reach fails.

Top
---

The placed top was written to DEF from its ``3_place.odb`` and checked with the partition's
abstract. It has no spares, fill or diodes yet, so those items fail and the channels pass.

.. code-block:: text

   python3 scripts/check_layout.py --level saft_top --def build/layoutcheck/top_place.def \
     --lef '$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef' \
     build/saft_focus/results/ihp-sg13g2/saft_focus/base/saft_focus.lef --pending signoff/pending

   ok   channel u_focus0 to u_focus1 (um)            30.00  (target 30)
   ok   channel u_focus1 to u_focus2 (um)            30.00  (target 30)
   ok   channel u_focus2 to u_focus3 (um)            30.00  (target 30)
   ok   margin west of the partitions (um)           20.00  (target 20)
   ok   margin east of the partitions (um)           20.00  (target 20)
   ok   margin north of the partitions (um)          20.00  (target 20)
   ok   spine rows, y (um)                           22.68 to 166.32  (target 20 to 170, each end within a row of it)
   ok   margin south of the spine rows (um)          22.68  (target 20 to 23.78, row grid)
   ok   partitions to spine rows (um)                23.68  (target 20 to 23.78, row grid)
   ok   spine rows, x (um)                           0.00 to 4129.92
   FAIL empty row sites                              228820 first at (0.00, 22.68)  (target 0)
   FAIL spare cells over other instances (%)         0.00, 0 in 0 groups, 10062 others (fill and decap not counted)  (target at least 1)
   FAIL farthest row point to a spare group (um)     no spare group  (target at most 250, point to the group's bounding box)
   FAIL partition inputs with a diode                0 of 476  (target all)
   FAIL partition inputs, farthest diode (um)        no diode at u_focus3/test_mode  (target at most 20, pin to diode outline)
   FAIL gates fed by partitions with a diode         0 of 299  (target all)
   FAIL gates fed by partitions, farthest diode (um) no diode at u_egress.side_valid\[3\]$_DFF_PN0_/D  (target at most 20, pin to diode outline)
   check_layout: FAIL, 7 failed

The nearest spine row ends 23.68 um below the partitions' south edge, so no diode in a spine row
can come within 20 um of a partition input pin.

Found in the flow scripts
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - script
     - finding
   * - ``route_fill.tcl``
     - The decap-only ``filler_placement`` stops with DPL-0002 at the first gap that no decap
       fits, so the routing stage cannot pass this step.
   * - ``route_prepare.tcl``
     - Diodes land up to 33.05 um from their pins (26 of 119 within 20 um).
   * - ``spares.tcl``
     - The spare cells are dont_touch before ``global_connect``, which skips them (ODB-0383), so
       the tie cell and nine gates of every group have no supply connection. Only the 11 flops
       reach VDD and VSS.

Not run
-------

The partition item for boundary diodes was not seen to pass, since the flow does not meet it.
The top's diode distance was checked by hand with one diode added beside ``u_focus0/clk``, which
the script counted once it stood within 20 um.

rel-1, make signoff from a clean checkout
==========================================

Commit 31b5f24, cloned into an empty folder, with nothing taken from the build cache:

.. code-block:: text

   make signoff NUM_CORES=7 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record

Both levels went from synthesis to the filled GDS, signoff ran at each level in all three modes,
and the project's own checks ran on the final netlists and layouts. The whole run took 2 h 43 min
on 7 threads. It ended with exit status 1, from ``flat-timing`` (an open item). This run decides
the state of commit 31b5f24 only; the commits after it changed the flow (runs/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - result
   * - saft_focus sign-off
     - ``SIGNOFF OPEN saft_focus (not signed off): 22 passed; open: mutants, drc, slack, clocks,
       electrical``; setup -0.621 ns, hold -0.006 ns, 27.28 mW, the same figures as
       signoff-focus-2
   * - saft_top sign-off
     - ``SIGNOFF OPEN saft_top (not signed off): 22 passed; open: mutants, gatesim, drc, lvs,
       slack, clocks, electrical, levels``; setup -0.530 ns, hold -0.144 ns (shift), 123.42 mW
   * - saft_top DRC
     - ran to the end for the first time, main rules only (``[decks] extra_rules = false``):
       every rule passes but ``metal1_pin_Offgrid``, 4096 markers
   * - scan-shift, xcheck
     - ``scan_shift: PASS, 8 chains intact`` (2,755 tck cycles); ``xcheck: PASS, 23 control
       signals known in every cycle after reset``
   * - flat timing
     - FAIL: setup -0.676 ns at 141 endpoints, hold -0.233 ns in shift (fast), -0.025 ns in func
       (fast), 114 drivers without parasitics in the flow's SPEF, as own-4
   * - check_floorplan, check_layout
     - ``check_floorplan: PASS, 1 open``; ``check_layout: PASS, 2 open`` (partition),
       ``check_layout: PASS, 3 open`` (top)

The top's DRC markers
---------------------

All 4096 markers of ``metal1_pin_Offgrid`` lie at partition heights of 123.6 to 124.2 um, 1 nm off
the 5 nm grid. They are Metal1 pin boxes of the kit's own SRAM layout:

.. code-block:: text

   RM_IHPSG13_1P_BLDRV box (1,3900;601,4500) m90 *1 704330,119700 (703.729,123.6;704.329,124.2)

The partition's run takes the SRAMs as black boxes (``note: black boxes, not checked inside``),
and the top's run reads them inside the partitions' GDS. ``scripts/check_drc_markers.py`` places
every marker:

.. code-block:: text

   check_drc_markers: metal1_pin_Offgrid: 4096 markers, 4096 inside 20 instances of RM_IHPSG13_.*, 0 outside
   check_drc_markers: PASS

and fails on a bad input (the fill cells named as the cells that markers may lie in, and a
missing report):

.. code-block:: text

   check_drc_markers: FAIL, 4096 markers of metal1_pin_Offgrid outside every instance of saft_focus_FILL_ACTIV
   check_drc_markers: FAIL, cannot read /nonexistent: Unable to open file: /nonexistent (errno=2) in ReportDatabase.load

The item was listed in ``signoff/pending`` with a reason that started with ``tool:``. Once the
partition passed its own sign-off (signoff-focus-5), the top's run took the partition's GDS as a
black box, and signoff-top-4's DRC found no such marker; the row went, and
``make top-drc-markers`` left ``final-checks``, since it fails when there is no marker to place.

check_floorplan on a bad input
==============================

``scripts/check_floorplan.py`` was run on a copy of the placed partition's DEF in which
``u_voxel0`` was turned from R0 to MX, so that its pins face the plain channel instead of the
voxel band. It failed on the orientation and on the gap that the turn moved.

.. code-block:: text

   FAIL u_voxel0 orientation                         MX  (target R0)
   FAIL band u_voxel0 to u_sample1 (um)              20.00  (target 80)
   open starting utilization (%)                     23.8  (target 52 +- 2)
   check_floorplan: FAIL, 2 failed, 1 open

The same script passes on the placed DEF of run ci-1, with the starting utilization reported as
open because signoff/pending lists it. The CI script ``flow/scripts/ci_checks.tcl`` was seen to
fail on the first placed database (unconnected supply pins), as saft_focus_place_supplies.rst
records.

Utilization on the old outline
------------------------------

The utilization check now counts the synthesized instance area with the macros over the core
area (52% +/- 2 points) and reports the standard-cell density of the placeable area beside it.
It was run on the final DEF of focus-final-12, the last partition of 1,000 x 1,410 um, with the
flow settings at that width and with ``saft_focus_utilization`` taken out of the open-items list
given to it, and failed on the first figure:

.. code-block:: text

   ok   core (um)                                    1000.00 x 1406.22
   ok   core area (um2)                              1406220
   ok   macro area (um2)                             752703
   ok   synthesized cell area (um2)                  118765
   ok   placeable area (um2)                         574366
   FAIL starting utilization, macros included (%)    62.0  (target 52 +- 2)
   ok   standard-cell density of the placeable area (%) 20.7
   check_floorplan: FAIL, 1 failed

On the placed partition of 1,190 x 1,410 um (focus-place-13) it passes:

.. code-block:: text

   ok   core area (um2)                              1673402
   ok   logic column beside the table (um)           395.52  (target at least the routing floor 205)
   ok   starting utilization, macros included (%)    52.1  (target 52 +- 2)
   ok   standard-cell density of the placeable area (%) 14.1
   check_floorplan: PASS

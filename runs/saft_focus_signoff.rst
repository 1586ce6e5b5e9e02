saft_focus, detailed routing, finishing and the first sign-off
==============================================================

Commit ad83442, with the finishing settings of the commit after it (``FILL_CONFIG`` held by
``override``, ``flow/scripts/fill_config.py``). ``make focus-route`` and ``make focus-final`` at 8
threads, ``signoff run signoff/saft_focus.toml -j 4``.

Detailed routing
----------------

Global routing ended with no overflow and no antenna violation (``runs/saft_focus_route.rst``).
Detailed routing took 26 min 48 s and ended with no violation:

.. code-block:: text

   violations by iteration: 3782 828 685 73 5 3 3 1 1 0 0 0 0
   Total wire length = 916700 um.
   Total number of vias = 76385.

On the detailed routes 17 nets broke the antenna rule again. ``route_antenna_eco.tcl`` removed the
decap and filler, put 23 diodes on them, routed the touched nets again (360, 91, 88, 1, 1, 0
violations) and put decap and filler back:

.. code-block:: text

   [INFO FLW-0960] 17 nets over the antenna rule after detailed routing
   [INFO GRT-0015] Inserted 23 diodes.
   [INFO FLW-0961] 0 nets over the antenna rule after 1 rounds of repair

Timing on the final database
----------------------------

``make focus-final-timing``: the final database with the flow's own extraction, each mode and
corner in a session of its own, the constraints read with the tree built.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - corner
     - register arrival, mean and skew (ns)
     - SRAMs ahead of the mean (ns)
     - func setup / hold WNS (ns)
   * - slow_1p08V_125C
     - 1.563, 0.755
     - 0.473 to 0.516
     - -0.137 / +0.013
   * - fast_1p32V_m40C
     - 0.783, 0.500
     - 0.200 to 0.230
     - +2.459 / +0.005

The setup misses are the recovery checks of ``u_readout.pending`` from ``rst_n``: the port's
input buffer drives a chain of five ``sg13g2_buf_1`` fanout buffers, whose slews reach 0.8 ns.

Sign-off
--------

signoff-focus-1 read the database with the platform's fill, whose settings came after the
project's (``FILL_CONFIG``), so TopMetal2 was filled and Metal2 reached only 33.3%:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1386 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (499.92, 705.28) in saft_focus

The finishing settings are now written by ``flow/scripts/fill_config.py`` and held with
``override``: no TopMetal2, and Metal2 shapes down to 1.5 x 1.0 um at 0.6 um spacing. The views
written from the new database were byte for byte those of the old one.

signoff-focus-2, on that database, with ``--record``:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, antenna, grid, lvs, routing, parasitics,
         corners, macros, coverage, placement, rtl, exceptions, constrained, sdc, power, bench,
         gatesim, ir
   FAIL  electrical   16 of 28 items passed
           fail slew/func/slow_1p08V_125C: 95 pins over; worst u_voxel1.u_macro/A_ADDR[7] 1.255 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_voxel1.u_macro/A_DOUT[3] 65.58 fF (at most 64)
   FAIL  slack        56 of 63 items passed
           fail recovery/func/slow_1p08V_125C: -0.31185 ns (at least 0), rst_n to u_readout.pending[0]$_DFF_PN0_/RESET_B; 32 of 226 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.62108 ns (at least 0), g_slot[0].u_slot.s2_step[0]$_DFF_P_/Q to u_voxel0.u_macro/A_MEN; 3 of 3626 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.006011 ns (at least 0), u_table_load.table_din[17]$_DFF_P_/Q to u_table.u_macro/A_DIN[17]; 1 of 3626 endpoints miss
   FAIL  clocks       12 of 15 items passed
           fail slew/func/typ_1p20V_25C: 242.66 ps (at most 150), u_voxel1.b_dout[4]$_DFF_P_/CLK; 6 of 1383 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (499.92, 705.28) in saft_focus
   OPEN  mutants      1 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL saft_focus (not signed off): 23 passed; failed: drc, slack, clocks, electrical; open: mutants

.. list-table:: Figures of signoff-focus-2
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die, core (um2)
     - 1,410,000, 1,405,940
   * - cell area without fill and decap (um2)
     - 190,323
   * - synthesized cells
     - 7,386
   * - signal wire (um)
     - 916,760
   * - power in the workload's window (mW)
     - 27.28, of which SRAMs 12.05 and clock 8.68
   * - static IR drop, VDD and VSS fed at their TopMetal1 pins
     - 0.434% (limit 0.8%)
   * - setup, hold WNS (ns)
     - -0.621, -0.006

Every failure is in ``signoff/pending`` with its cause. The slews at the SRAM pins, the setup miss
at ``A_MEN`` and the recovery misses are what repair at global route would have caught; it was
left out because the antenna diodes needed the room (``runs/saft_focus_route.rst``). The clock
slew comes from the tree buffers that ``cts_repair.tcl`` moved into the column. TopMetal2 density
can only hold in the top's GDS, since the partition has no TopMetal2 of its own.

The layout checks of the project on the final DEF (own-3): ``scripts/check_floorplan.py`` passes
but for utilization (20.5% against 52%, open), and ``scripts/check_layout.py`` finds no empty row
site, no filler run as wide as a decap (widest 1.44 um), 29,058 decaps (360,917 um2) and 4,579
fillers (12,267 um2), 165 spare cells in 15 groups (1.49% of 11,074 instances), every row point
within 221.3 um of a spare group, and a diode on every input, 3 of them 50 to 55.7 um from their
pin (open). The scan trace of ``check_floorplan.py`` followed buffers only and stopped at the hold
delay cells in the chains; it follows ``sg13g2_dlygate`` cells too now.

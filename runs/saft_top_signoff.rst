saft_top, clock tree, routing, finishing and the first sign-off
===============================================================

Commit a957312 with the Makefile of 6f90288 (the top's placement follows its placed database),
views of the finished partition (``make focus-abstract``, one corner a session, no driving cell
on clk), ``make top-final`` at 10 threads.

First attempt
-------------

The first top run read ``top_placed`` in a rule before the Makefile defined it, so the clock tree,
routing and finishing ran on the placement of 1635fe5: a 4,130 x 1,540 um die around partitions
that are now 1,410 um tall. ``2_1_floorplan.log`` showed it:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 4130.000 1540.000 ) um

The variable now comes first, and the top was rebuilt from synthesis on a 4,130 x 1,620 um die.

Clock tree
----------

``flow/saft_top/cts_detach.tcl`` takes the four partitions' clk pins off the clock, the tree
builder clocks the top's 1,570 registers, and ``flow/saft_top/cts_balance.tcl`` hangs the clk
pins on a branch of 18 ``sg13g2_buf_16`` along the spine and delays the register tree's root until
the register mean equals a clk pin's arrival plus the partition's own mean register arrival
(1.563 ns at the slow corner, ``build/saft_focus/reports/clock_final_slow.txt``). The test clock's
registers get the same treatment against the core registers through the clock mux.

.. code-block:: text

   [INFO FLW-0965] partition branch: 18 buffers, clk pins at 1.731 to 1.746 ns
   [INFO FLW-0967] clk pins 1.605 to 1.621 ns plus 1.563 ns inside against a register mean of 3.228 ns
   [INFO FLW-0968] 106 hold buffers

On the final database with the flow's extraction (``make top-final-timing``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - clk registers, mean and skew (ns)
     - partitions against the register mean, with their own tree (ns)
     - func setup / hold WNS (ns)
   * - slow_1p08V_125C
     - 3.164, 0.770
     - -0.078 to -0.057
     - -0.184 / +0.031
   * - fast_1p32V_m40C
     - 1.396, 0.414
     - +0.064 to +0.075
     - +3.219 / -0.025

Routing
-------

Global routing (1 min 22 s, with the partition's track grid): no overflow, 64 antenna
violations mended by 92 jumpers and 5 diodes. Detailed routing: 16 min 34 s, violations 5,799,
1,221, 1,098, 37, 0; 1,302,236 um of wire and 77,252 vias. The antenna ECO mended the 11 nets that
detailed routing left over the rule. 775 diodes stand at the partitions' boundary
(``flow/saft_top/route_prepare.tcl``).

The delay cells of the tree and their nets had the same names (``clock_delay_0``), which yosys
and Icarus refuse in a netlist:

.. code-block:: text

   ERROR: Cannot add cell `\clock_delay_0' because a signal with the same name was already created

``cts_balance.tcl`` now names the nets ``*_net_N``. The built tree and routed databases were
renamed the same way by a short script, which changes no cell or wire, and finishing ran again.

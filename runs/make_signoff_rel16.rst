rel-16: the record run of 210b68a
==================================

rel-16 cloned commit 210b68a into an empty folder (no build folder, ``/var/cache/saft-rel16``)
and ran

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record

from 07:50 UTC. Every stage ran from synthesis at both levels. An earlier start of the same
command on b5e1cb3 was stopped by hand after 20 minutes, in the partition's route stage, when
trial eco-14 showed that b5e1cb3's last ECO pass left five SRAM inputs over their slew limit
(runs/route_passes.rst); 210b68a mends them.

The partition
-------------

.. code-block:: text

   SIGNOFF PASS saft_focus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition was finished at 08:20 and signed off by 08:52, beside the top's flow. Figures from
its sign-off report (``build/signoff/saft_focus/report.json``), with rel-14's (c26a674) for
comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-16
     - rel-14
   * - setup, hold (every mode)
     - +0.402 ns, +0.093 ns
     - +0.370 ns, +0.040 ns
   * - clock slew; ``clk`` port skew (func, slow)
     - 56.2 ps at ``u_sample1.a_dout[27]``; 0.233 ns
     - 55.0 ps; 0.243 ns
   * - placed cells
     - 12,718
     - 12,581
   * - DRC, the PDK's extra rules (862 rules with density)
     - clean
     - clean
   * - LVS
     - 66,837 instances
     - 66,889 instances
   * - IR drop
     - VDD 0.178%, VSS 0.269%
     - VDD 0.190%, VSS 0.255%
   * - power
     - 27.37 mW
     - 27.29 mW
   * - antenna (sign-off)
     - 0 nets
     - 0 nets

The route stage (``build/saft_focus/reports/route_passes.txt``):

.. code-block:: text

   main detailed route: Elapsed time: 11:13.15[h:]min:sec. CPU time: user 6623.21 sys 10.93 (985%).
   pass 1: 366 nets routed again, 28 joined to a new diode, 0 routing markers, 1 antenna nets, detailed route session 138 s
   pass 1: 201 s from extraction to the routed database
   pass 2: 46 nets routed again, 3 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 98 s
   pass 2: 163 s from extraction to the routed database

The final ECO report read func setup +0.356 ns and hold +0.100 ns at the flow's 1.15 and 0.85
scales, with no slew or capacitance miss, and the strict antenna script found no gate at 180 or
more. ``flow/scripts/slew_report.tcl`` on the final database (slew-2): the largest data-net slew
is 1.952 ns at ``u_table_load.table_addr[5]`` D, with 677 pins over 1.0 ns.

The top
-------

The top's placement pulled 197 buffers before repair_design (the farthest 402.9 um out of its
pins' box) and 7 before legalization (205.5 um); its tree step cloned 9 tree buffers and added 55
far-register buffers. Its main detailed route started at 08:31 and reached the fourth
("guides tiles") iteration with 22 markers at 08:43; it then stood at 30% of that iteration's
workers for 28 min 30 s, with one worker running in the design-rule checker's setup, and ended
with 0 markers after 40 min 48 s.

The ECO passes then failed the top's route stage:

.. code-block:: text

   pass 1: 341 nets routed again, 37 joined to a new diode, 0 routing markers, 9 antenna nets, detailed route session 135 s
   pass 1: 221 s from extraction to the routed database
   pass 2: 0 nets routed again, 13 joined to a new diode, 0 routing markers, 1 antenna nets, detailed route session 128 s
   [ERROR FLW-0983] pass 2 left 0 routing markers and 1 antenna nets

The net left was net6557, at ``place6557/A`` (cumulative ratio 290.6 on Metal3 against 200).
The diodes session had read OpenROAD's antenna report in the session that wrote it, before the
command had written it, so no gate got a diode for OpenROAD's rule alone; commit a88ff53 mends
that (runs/route_passes.rst). The make then began the top's route stage again for the top's
sign-off, and the run was stopped there by hand at 09:21. The top has no final database, no
sign-off and no record; runs/signoff.csv was not written, and no release run was made.

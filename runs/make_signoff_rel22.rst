make signoff, rel-22
====================

rel-22 is the record run of release 1.3's flow, commit e2412c7. Against rel-20
(runs/make_signoff_rel20.rst) it adds the top's port register step in the tree
(runs/clock_leaf.rst, clock-leaf-4) and the route stage's buffer beside each gate over OpenROAD's
antenna rule in both passes. It ran from a clean checkout in an empty build folder beside the
specification's lock, at 12 threads, and the make ran through without a stop:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record
   SIGNOFF PASS saft_focus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS saft_top: 31 passed; not applicable: frozen, rebuilt, record
   scan_shift: PASS, 8 chains intact          (2,755 tck cycles)
   xcheck: PASS, 23 control signals known in every cycle after reset
   flat_timing: PASS in every mode at both corners (worst setup +0.572 ns, hold +0.070 ns)
   check_floorplan: PASS, check_layout: PASS at both levels, ir_total: PASS
   real 67m8.723s

Commit eea881a adds the run's runs/signoff.csv. Between e2412c7 and eea881a only run records,
documents and that file changed, none of which a stage hash reads.

.. list-table:: Route stage (route_passes.txt)
   :header-rows: 1

   * - level
     - main detailed route
     - pass 1
     - pass 2
   * - partition
     - 6 min 55 s
     - 557 nets again, 18 new diodes, 5 antenna buffers, 122 s
     - 4 nets again, 23 new diodes, 1 antenna buffer, 104 s
   * - top
     - 5 min 32 s
     - 410 nets again, 29 new diodes, 32 antenna buffers, 135 s
     - 15 nets again, 35 new diodes, 7 antenna buffers, 115 s

The top's first pass left 7 nets over OpenROAD's rule after its route, and the second pass
buffered their 7 gates and ended with none. Both levels ended with 0 routing markers.

The tree step found the top's port registers within its 0.15 ns at the tree's estimates
(``FLW-0959 98 port registers, 0 leaves delayed: from -0.132/+0.116``), so it added no delay in
this run. The partition's views changed with its route stage, and with them the top's placement.

.. list-table:: Sign-off figures (slow corner unless named)
   :header-rows: 1

   * - figure
     - release 1.2 (rel-19)
     - rel-20
     - rel-22
   * - partition setup, hold (ns)
     - +0.397, +0.090
     - +0.354, +0.080
     - +0.354, +0.080
   * - top setup, hold, shift setup (ns)
     - +0.796, +0.034, +2.060
     - +1.048, +0.097, +4.207
     - +0.854, +0.084, +3.953
   * - placed cells, partition and top
     - 12,827, 12,709
     - 13,184, 13,565
     - 13,189, 13,814
   * - clock slew at typical, partition and top (ps)
     - 56.1, 97.6
     - 55.6, 84.8
     - 55.7, 72.9
   * - ``clk`` port skew, partition and top (ns)
     - 0.233, 0.437
     - 0.246, 0.477
     - 0.247, 0.313
   * - ``tck`` port skew in shift, top (ns)
     - 0.562
     - 0.531
     - 0.430
   * - largest data-net slew, partition and top (ns, flow extraction)
     - 1.952, 2.148
     - 0.939, 0.884
     - 0.939, 0.906
   * - pins over 1.0 ns, partition and top
     - 700, 790
     - 0, 0
     - 0, 0
   * - IR drop, partition VDD and VSS (%)
     - 0.178, 0.269
     - 0.340, 0.201
     - 0.340, 0.201
   * - IR drop, top VDD and VSS (%)
     - 0.198, 0.175
     - 0.200, 0.180
     - 0.191, 0.185
   * - whole-chip IR drop at 1.25 times the power, VDD and VSS (%)
     - 0.470, 0.556
     - 0.675, 0.476
     - 0.663, 0.483
   * - power, partition and top (mW)
     - 27.37, 126.5
     - 27.67, 127.8
     - 27.67, 128.0
   * - LVS instances, partition and top
     - 66,896, 56,220
     - 66,651, 56,334
     - 66,655, 56,476

The top's ``clk`` port skew of 0.313 ns is set by ``u_framer.west_data_q[2]`` (2.914 ns against
the mean of 3.227 ns), and its clock slew of 72.9 ps by ``u_broadcast.g_spine[1].write_data_q[27]``.
Its worst setup path is ``u_framer.ascan_drop_event`` to ``u_framer.ascan_drops[12]`` (+0.854 ns).
The data-net slews come from ``flow/scripts/slew_report.tcl`` on the final databases; sign-off's
own slew check found 0 pins over the limit, the worst ``u_framer.write_addr[5]`` D at 0.906 ns
at the top and an SRAM input at 0.593 ns against its own 0.595 ns in the partition. The final
databases hold 2,839 and 4,206 buffers and delay cells (``flow/scripts/buffer_count.tcl``), 6
and 39 of them antenna buffers.

The partition's figures equal rel-20's, and their causes are in runs/transition_limit.rst and
doc/release_notes.rst. The partition's VDD drop of 0.340% (release 1.2: 0.178%), worst at
``clkbuf_leaf_2_clk`` at the foot of the logic column, had no cause established at this run; it
was found later on the release run's identical databases (runs/partition_worse.rst).

Not run on these layouts: the strict antenna deck, the extra-rules DRC and the whole-chip DRC.
They ran on the release run rel-23's layouts, which are the same (runs/make_signoff_rel23.rst).

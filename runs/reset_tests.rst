Core reset and memory BIST abort tests against release 1.3
==========================================================

Three defects of release 1.3 (da43d85) each got a test in the testbench before or with its mend.
The tests ran on release 1.3's RTL with the new testbench, model and vectors copied into a work
tree at da43d85 (bench-13), and on the mended RTL (bench-14).

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - run
     - RTL
     - result
   * - bench-13
     - da43d85
     - 10 of 12 runs pass; ``reset_core`` and ``reset_pulse`` fail
   * - bench-14
     - 7476689
     - 12 of 12 runs pass in 22 to 26 s together; coverage top 98.9% of lines and 94.4% of
       branches, partition 100% and 100%; mutants top 26 of 30 and 17 of 20, partition 27 of 30
       and 18 of 20 (the last two read on 9bb9488 with the test-mode gate)

Table enables
-------------

The table's model fails when ``A_MEN``, ``A_WEN`` or ``A_REN`` changes at any time but a rising
``A_CLK`` edge, from the eighth edge on. On release 1.3 ``reset_core`` stops at its first core
reset in a sweep, which the bench asserts on a falling ``clk`` edge::

    BENCH FAIL at 57914.350 ns: saft_tb.dut.u_focus0.u_table.u_macro A_MEN, A_WEN or A_REN
    changed at 57906.017 ns, between rising A_CLK edges, to 0 0 0

A pulse in ``reset_pulse`` beside a queued write of an ended configuration packet failed the same
way at 51639.601 ns when that section ran alone.

Memory BIST abort
-----------------

``reset_pulse`` requests a run with the engine idle and asserts ``rst_n`` after edge r + 2,
before the next rising ``tck`` edge (busy rises at r + 2), and in a second request it stops
``tck`` low after the Update-DR and asserts ``rst_n`` a few thousand edges into the run. Release
1.3 reads, with each section run alone::

    MBIST_STATUS 0 0 0 (busy done aborted), expected 0 0 1
    MBIST_STATUS 0 0 0 (busy done aborted) after tck was stopped, expected 0 0 1

A reset after edge r + 1, before busy rises, leaves aborted at 0 and starts no run on both
releases, as specified.

Short core reset
----------------

``reset_pulse`` pulses ``rst_n`` low from a falling ``clk`` edge to an eighth of a period before
the next rising one, at t + k for k = 1, 4, 7, 8, 9, 20, 33, 41, 52 and 70, t being the edge at
which partition 0 registers ``readout_start``. Six pulses cut a column. Release 1.3 stops at the
first::

    %Error: saft_readout.sv:156: Assertion failed in saft_tb.dut.u_focus0.u_readout

Run one at a time, with the table check off, the offsets stop release 1.3 at
``saft_readout.sv:156`` (k = 1, 33), ``saft_readout.sv:159`` (k = 4, 20, 52) and
``saft_egress.sv`` ``g_latency`` (k = 7, 8, 9, 41, 70). Offsets 2, 3, 5, 6 and 71 and above
trip nothing on release 1.3 and were left out. Every offset from 0 to 75 passes on the mended
RTL, with the east stream compared in full.

Not checked
-----------

The bench cannot set the partition's ``SLOTS`` parameter, so the one-slot partition's readout
assertions were not simulated after a short reset. Their mend is the same line of RTL.

Data-net transition limit
=========================

No mode's SDC set a transition limit before, so the flow repaired every net to the Liberty's
2.507 ns less its 20% margin (about 2.0 ns), and sign-off held only the Liberty's limit. On the
layouts of release 1.2 the largest data-net slew was 2.148 ns at the top, on the net from the
partition output ``u_focus1/readout_valid`` to ``u_egress.g_side[1].u_side_gate``, whose one
repeater stood 737 um from the pin, and 1.952 ns in the partition.

Every mode's SDC at both levels now sets ``set_max_transition 1.0`` on the design, and both
sign-off configurations set ``max_slew_ns = 1.0``, so sign-off checks that the SDC carries the
limit and holds every pin to it (doc/plan.rst, Transition budget). The flow meets it with its
usual repairs, at placement, after the tree and in the route stage's passes. Two flow changes
came with it:

- at the top, each partition output whose net reaches more than 50 um from its pin gets an
  sg13g2_buf_4 below the pin after global placement (``flow/saft_top/partition_repeaters.tcl``),
  since the partition's outputs are built for a 15 fF load. rel-20 placed 274 such repeaters.
  ``u_focus1/readout_valid`` now drives 26 um of wire to a hold delay cell and then its repeater;
- the last route pass mends a slew miss on any net by the next size of its driver (before, only
  at a macro input). In limit-1 the partition's last pass had left 9 pins over the limit on the
  net of ``fanout3887``, whose driver it did not resize.

Runs
----

- slew-5: ``flow/scripts/slew_report.tcl`` (func, slow corner, the flow's final extraction) and
  ``flow/scripts/buffer_count.tcl`` on the final databases of a rebuild of e8ca906 at 12 threads
  in an empty folder, whose filled GDS have the same digests as release 1.2's (rel-19). Its
  slews equal slew-4's on rel-18.
- limit-0: the SDC limit alone on e8ca906, the partition placed and the top placed on its views,
  to count the placement repair's work.
- limit-1: the limit with the scan trees and the clock leaf change, built from the partition's
  placement onwards (build folder of the first trials). The partition signed off but for the
  record check (cell area 4.4% over release 1.2's record). The top's route stage failed: its
  last pass left ``_11205_/B1`` over OpenROAD's antenna rule (293.97 at Metal3), at the end of
  873 um from its driver ``wire9508``, although a diode stood beside it after each pass. The
  router had joined the diode to the gate only through Metal4. The first route pass now puts an
  sg13g2_buf_8 beside each gate over OpenROAD's rule (doc/plan.rst, Route stage).
- rel-20: the record run of 3934f43 from an empty folder (runs/make_signoff_rel20.rst), the
  figures below. Its reports were read with the same two scripts.

Before and after
----------------

.. list-table:: Slow corner; slews from the flow's final extraction, timing from sign-off
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - partition, slew-5 and rel-19
     - partition, rel-20
     - top, slew-5 and rel-19
     - top, rel-20
   * - largest data-net slew (ns)
     - 1.952
     - 0.939
     - 2.148
     - 0.884
   * - pins over 1.0 ns
     - 700
     - 0
     - 790
     - 0
   * - pins over 0.5 ns
     - 2,607
     - 1,201
     - 3,069
     - 632
   * - buffers and delay cells in the final database
     - 2,363
     - 2,838
     - 3,130
     - 3,996
   * - placed cells (sign-off)
     - 12,827
     - 13,184
     - 12,709
     - 13,565
   * - setup, hold (ns)
     - +0.397, +0.090
     - +0.354, +0.080
     - +0.796, +0.034
     - +1.048, +0.097
   * - power in the workload window (mW)
     - 27.37
     - 27.67
     - 126.5
     - 127.8

The buffers by the step that named them (``buffer_count.tcl``), where they changed:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - step
     - partition, slew-5
     - partition, rel-20
     - top, slew-5
     - top, rel-20
   * - ``wire`` (long-wire repair)
     - 596
     - 1,011
     - 88
     - 296
   * - ``place`` (repair_design at placement)
     - 0
     - 0
     - 1,720
     - 1,991
   * - ``fanout``
     - 704
     - 468
     - 5
     - 0
   * - ``repeater`` (partition outputs)
     -
     -
     - 0
     - 274
   * - ``scan_en_tree``, ``test_mode_tree`` (runs/scan_tree.rst)
     - 0
     - 219
     - 0
     - 239
   * - ``hold``
     - 313
     - 379
     - 531
     - 405
   * - ``antenna_buffer`` (route stage, first pass)
     -
     - 5
     -
     - 16

At placement the partition's repair_design found 666 slew misses against the 0.8 ns target and
inserted 1,658 buffers, against 408 and 1,265 at release 1.2's limit (limit-0, the limit alone
on e8ca906, placed). The top's pins over 0.5 ns fell by four fifths. The top has 126 fewer hold
buffers; the cause was not examined.

The partition's setup fell by 0.043 ns. Its worst path in rel-20 runs from ``rst_n`` to the
enable of ``u_voxel1_collar.u_gate`` (clock gating check, +0.354 ns), through
``antenna_buffer_43640``, the first route pass's buffer beside a gate over OpenROAD's rule on
the reset net, which adds 0.222 ns. Its hold fell by 0.010 ns, on ``readout_data[29]``, whose
register ``u_readout.readout_data[29]`` is the earliest port register of the partition's tree
(0.246 ns ahead of the register mean at the slow corner). Both are within their limits.

The record run rel-22 (runs/make_signoff_rel22.rst), with the later flow changes, gave the same
partition figures and at the top a largest data-net slew of 0.906 ns, 0 pins over 1.0 ns, 640
over 0.5 ns and 4,206 buffers and delay cells.

Not checked: the slew report at the fast and typical corners (sign-off's slew check passed at
all three), and crosstalk, which no tool here analyzes.

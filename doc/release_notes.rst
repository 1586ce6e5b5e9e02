Adelaide-SAFT release notes
===========================

A release of Adelaide-SAFT is a commit on which ``make signoff`` from a clean checkout gives
SIGNOFF PASS at both levels, ``saft_focus`` and ``saft_top``, with the release bars, and on which
the project's own checks pass. Sign-off takes ``--record`` and ``--release`` only in separate
runs. A release is therefore made by a record run, a commit of runs/signoff.csv, and a release
run of that commit. The newest release is described first.

The full sign-off runs are recorded in runs/make_signoff_rel1.rst, runs/make_signoff_rel4.rst
(rel-2 to rel-4), runs/make_signoff_rel5.rst, runs/make_signoff_rel6.rst,
runs/make_signoff_rel8.rst, runs/make_signoff_rel9.rst, runs/make_signoff_rel13.rst,
runs/make_signoff_rel14.rst, runs/make_signoff_rel16.rst, runs/make_signoff_rel18.rst,
runs/make_signoff_rel19.rst, runs/make_signoff_rel20.rst, runs/make_signoff_rel22.rst,
runs/make_signoff_rel23.rst and runs/make_signoff_rel25.rst. Every run is listed in
runs/README.rst.


Release 1.4
-----------

Release 1.4 is commit f4e81eb. It mends three defects of release 1.3's RTL and closes
outcomes that the specification left open. The record run, rel-25, cloned commit 01bc086 into
an empty folder beside the specification's lock and ran ``make signoff NUM_CORES=10
SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` in 75 min 23 s. Both levels gave SIGNOFF PASS and the
project's own checks passed. Commit f4e81eb adds its runs/signoff.csv. The release run, rel-26, cloned f4e81eb into another
empty folder beside the lock and ran the same make with ``SIGNOFF_ARGS=--release`` in 78 min
50 s. Both levels gave SIGNOFF PASS with ``lock`` and ``record`` compared, and the project's own
checks passed. Both records are in runs/make_signoff_rel25.rst.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - ``signoff run --release``, run rel-26 on commit f4e81eb
   * - ``saft_focus``
     - ``SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``saft_top``
     - ``SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt``

No ECO of a frozen layout was made for release 1.4, and none exists from earlier releases: each
release is a full layout run of its commit. The route stage's two ECO passes are part of that
run.


Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit eea881a. The flow, the outline, the pins and the floorplan are unchanged.

- A core reset early in a memory BIST run, before any rising ``tck`` edge had sampled busy, or
  with ``tck`` stopped, left aborted at 0 for ever. Busy now reaches the test access port through
  ``saft_sync_catch``, whose first stage busy sets directly, so any run is seen to rise and fall
  and aborted still sets at the fourth or fifth rising ``tck`` edge after the reset. The first
  version gated the set with ``test_mode`` and stopped the top's placement
  (runs/top_place_catch.rst).
- The table's ``A_MEN``, ``A_WEN`` and ``A_REN`` were cleared by the asynchronous core reset and
  could fall inside the macro's setup or hold window. The table port now takes no asynchronous
  reset and clears from ``rst_n`` sampled by two flip-flops, and the write enable selects the
  address after the registers, so a reset next to an edge can only finish a queued write at its
  own word.
- Three-edge assertions in ``saft_readout`` and ``saft_egress``, and the one-edge ``BIST_EN``
  assertion in ``saft_focus``, wait as many edges out of reset as they look back, so that a legal
  core reset shorter than a ``clk`` period no longer fires them.
- The testbench checks the table's enables at every edge and has a twelfth run,
  ``reset_pulse``, with short core resets at ten offsets from a readout and the early aborts
  (runs/reset_tests.rst). Both new checks fail on release 1.3's RTL.
- doc/interface.rst describes the busy synchronizer and the table port's reset, and gives nine
  outcomes that were open or untrue: drop counts of a truncated dropped packet, the packet before
  a missing idle, A-scans around the edge at which busy rises, table writes in flight at a core
  reset, the aborted flag just after a run, and ENGINE_STATUS after a core reset. The 64 cycles
  of an extra retired column go into the interval after the retiring A-scan (doc/integration.rst,
  Neighbours; doc/plan.rst, Throughput), and the March test is no longer attributed to a BIST
  design built on March C+.


Layout checks
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - run
   * - strict antenna deck, in which a diode counts only at the layers that reach it
       (``make antenna-focus antenna-top``, limit 200)
     - PASS with 0 markers in the partition (31 rules) and 0 in the whole chip
     - antenna-strict-9
   * - sign-off's drc with the PDK's extra rules (``signoff run ... --only drc``, the top with
       ``-D decks=extra_rules``)
     - clean at both levels with 862 rules and density, in 1,242 s for the partition and
       2,000 s for the top at two threads
     - drc-extra-6
   * - the kit's DRC of the whole chip, with the four filled partitions flattened in (main rules
       and density)
     - 1,024 ``metal1_pin_Offgrid`` markers, all in the cell ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
       as on every release, and no other marker, in 29 min 43 s
     - drc-flat-6
   * - layout digest of rel-25 against rel-26
     - ``scripts/gds_digest.py`` gives the same digest for each level's filled GDS in both runs,
       and the final netlists, DEF and databases have the same SHA-256
     - digest-3

The checks ran on rel-25's filled GDS, which rel-26's equals (digest-3).


Figures changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are from rel-23 on eea881a, and release 1.4's from rel-25 on 01bc086, whose
layout rel-26 repeats (runs/make_signoff_rel25.rst). Timing is at the slow corner unless the row
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.3
     - release 1.4
   * - placed cells, partition and top
     - 13,189, 13,814
     - 13,004, 13,789
   * - placed cells, all levels
     - 66,570
     - 65,805 (4 x 13,004 + 13,789)
   * - synthesized cells, partition and top; without buffers and ties
     - 7,526, 7,619; 7,127, 7,266
     - 7,380, 7,668; 6,967, 7,295
   * - partition setup, hold (fast)
     - +0.354 ns, +0.080 ns
     - +0.490 ns, +0.092 ns
   * - top setup, hold (fast), shift setup
     - +0.854 ns, +0.084 ns, +3.953 ns
     - +0.486 ns, +0.104 ns, +4.525 ns
   * - testbench runs, gate level
     - 11, 22 at each level
     - 12, 24 at each level
   * - top line and branch coverage
     - 98.8%, 94.3%
     - 98.9%, 94.4%
   * - largest data-net slew, partition and top
     - 0.939 ns, 0.906 ns (slew-6)
     - 0.931 ns, 0.873 ns, 0 pins over 1.0 ns (slew-7)
   * - partition clock slew, ``clk`` port skew
     - 55.7 ps, 0.247 ns
     - 77.0 ps, 0.201 ns
   * - top clock slew, ``clk`` port skew, ``tck`` port skew in shift
     - 72.9 ps, 0.313 ns, 0.430 ns
     - 123.0 ps, 0.265 ns, 0.465 ns
   * - partition tree: SRAMs ahead of the register mean, register skew
     - 0.382 to 0.460 ns of 1.555 ns, 0.632 ns
     - 0.391 to 0.480 ns of 1.506 ns, 0.473 ns
   * - partitions' registers against the top's register mean
     - 0.047 to 0.108 ns ahead of 3.387 ns
     - 0.027 ns ahead to 0.016 ns behind 3.321 ns
   * - core reset distribution
     - 79 cells, worst slew 0.650 ns, 0.183 ns at ``u_focus3/rst_n``
     - 74 cells, worst slew 0.612 ns, 0.155 ns at ``u_focus2/rst_n``, no delay cell
   * - LVS instances, partition and top
     - 66,655, 56,476
     - 66,560, 56,311
   * - IR drop, partition VDD and VSS
     - 0.340%, 0.201%
     - 0.156%, 0.196%
   * - IR drop, top VDD and VSS
     - 0.191%, 0.185%
     - 0.186%, 0.157%
   * - whole-chip IR drop at 1.25 times the power, VDD and VSS
     - 0.663%, 0.483%
     - 0.428%, 0.441%
   * - power in the workload window, partition and top
     - 27.67 mW, 128.0 mW
     - 27.37 mW, 126.2 mW
   * - spare cells, partition and top
     - 1.52% within 230.07 um, 1.05% within 229.33 um
     - 1.55% within 231.64 um, 1.13% within 229.33 um
   * - top gates fed by partitions with a diode within 50 um
     - 296 of 296, worst 47.33 um
     - 296 of 296, worst 37.81 um
   * - flat timing, worst setup and hold
     - +0.572 ns, +0.070 ns
     - +0.486 ns, +0.089 ns
   * - scan shift through the eight chains
     - 2,755 ``tck`` cycles
     - 2,764 ``tck`` cycles
   * - CI time
     - 5 min 48 s (ci-37)
     - 6 min 10 s (ci-40, 99cd95a)


Worse than release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The causes were read on rel-25's databases and sign-off reports (runs/make_signoff_rel25.rst).
Each figure is within its limit.

- Top setup, +0.854 to +0.486 ns, and with it the flat timing's setup: the worst path,
  ``u_position.high_water[0]`` to ``u_position.advance[30]``, carries two delay cells of the
  route stage's hold repair, ``hold10016`` (0.775 ns) after the launching register and
  ``hold10134`` (0.628 ns) before the capturing one. The two registers are clocked through
  different clock gates of the position unit (``g_stage_gate[6]`` and ``g_stage_gate[4]``). Why
  hold repair chose these two nets was not read.
- Top clock slew, 72.9 to 123.0 ps: ``scan_lockup_3/GATE_N`` is on a clock net that repair
  buffered with ``wire9582`` (sg13g2_buf_16) and that spans 1,589 um with seven loads, instead of
  a leaf of the tree.
- Partition clock slew, 55.7 to 77.0 ps: ``table_data_q[21]`` hangs on the level-5 trunk buffer
  ``clkbuf_5_4_0_clk_regs``, whose net spans 633 by 250 um with six loads, the same kind of
  trunk register as release 1.3's open item.
- ``tck`` port skew in shift, 0.430 to 0.465 ns: at ``u_tap.tdo``, whose cause release 1.3
  recorded (runs/clock_leaf.rst).

The new layout also changed figures for the better without a change of flow: the partitions are
within 0.027 ns of the top's register mean, so release 1.3's unmet 0.1 ns balance is met, the
partition's VDD drop is less than half of release 1.3's, and no hold delay cell stands on the
core reset's synchronizer output.


Open items
~~~~~~~~~~

- The partition's tree still hangs registers on trunk buffers (above), within the slew limit.
- The top's timing-driven global placement stopped in its rebuffering when a NAND with
  ``test_mode`` was added in front of a pin (runs/top_place_catch.rst). The net property behind
  the stop was not found.
- A core reset that lands on a queued table write can leave that write's word with the previous
  write's data. The specification allows it, since such a packet counts as cut, and the
  reference model treats its words as undefined.
- Test-Logic-Reset holds aborted at 0. A run cut by a test reset that ends while the test access
  port is still in Test-Logic-Reset therefore leaves aborted at 0, although doc/interface.rst
  (reset table) says that aborted sets when that run ends.
- The one-slot partition's readout assertions were not simulated after a short reset, because
  the bench cannot set ``SLOTS``.
- The router can stall in its "guides tiles" iterations, and a last route pass can still leave
  an antenna violation, which fails the stage (release 1.3, Open items). Neither happened in
  rel-25 or rel-26.
- The top's port register step's 0.15 ns threshold does not allow for the 0.14 to 0.16 ns by
  which the west port registers read earlier at sign-off than at the tree's estimates.
- The whole chip's LVS was not run, because the top's LVS takes the partition as a black box.
- Scan capture patterns and a fault coverage figure have not been produced.
- Dynamic IR drop has not been analysed.


Release 1.3
-----------

Release 1.3 is commit eea881a. It was made as two runs at 12 threads, each from a clean checkout
in an empty build folder beside the specification's lock, and each make ran through without a
stop.

The record run, rel-22 (runs/make_signoff_rel22.rst), cloned commit e2412c7 and ran
``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` in 67 min 9 s. Both levels
gave SIGNOFF PASS and the project's own checks passed. Commit eea881a adds its runs/signoff.csv
and documents, none of which a stage hash reads.

The release run, rel-23 (runs/make_signoff_rel23.rst), cloned commit eea881a into another empty
folder and ran ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release``, which ends
with ``make final-checks``, in 67 min 32 s. Both levels gave SIGNOFF PASS with ``lock`` and
``record`` compared, and all of the project's own checks passed. ``make final-checks`` also
exited with 0 when it was run again on its own afterwards.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - ``signoff run --release``, run rel-23 on commit eea881a
   * - ``saft_focus``
     - ``SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``saft_top``
     - ``SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt``


Layout checks
~~~~~~~~~~~~~

The checks below ran on rel-23's filled GDS (runs/make_signoff_rel23.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - run
   * - strict antenna deck, in which a diode counts only at the layers that reach it
       (``make antenna-focus antenna-top``, limit 200)
     - PASS with 0 markers in the partition (31 rules) and 0 in the whole chip, which holds the
       top's cells and the four partitions
     - antenna-strict-8
   * - sign-off's drc with the PDK's extra rules (``signoff run ... --only drc``, the top with
       ``-D decks=extra_rules``)
     - clean at both levels with 862 rules and density, in 732 s for the partition and 1,489 s
       for the top
     - drc-extra-5
   * - the kit's DRC of the whole chip, with the four filled partitions flattened in (main rules
       and density)
     - 1,024 ``metal1_pin_Offgrid`` markers inside the kit's single-port SRAM cell, as on every
       release, and no other marker, in 22 min 50 s
     - drc-flat-5
   * - layout digest of rel-22 against rel-23
     - ``scripts/gds_digest.py`` gives the same digest for each level's filled GDS in both runs,
       and the final netlists, DEF and databases have the same SHA-256
     - digest-2


Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 9f57518. The RTL, the testbench, the outline, the pins, the partition's
place in the top and the floorplan are unchanged; the changes are in the constraints and the
flow.

- Every mode's SDC at both levels sets a data-net transition limit of 1.0 ns, derived in
  doc/plan.rst (Transition budget), and sign-off holds it. Each partition output whose top net
  reaches more than 50 um gets a repeater at its pin, and the last route pass upsizes the driver
  of any slew miss. The largest data-net slew fell from 2.148 to 0.906 ns at the top and from
  1.952 to 0.939 ns in the partition, with no pin over 1.0 ns (runs/transition_limit.rst;
  slew-6 in runs/make_signoff_rel23.rst).
- ``scan_en``, ``test_mode`` and the clock gates' test enables reach their loads through planned
  buffer trees at both levels, 4 buffers deep from each port (doc/plan.rst, Test;
  runs/scan_tree.rst). The top's shift setup went from +2.060 to +3.953 ns.
- A register far from its leaf buffer gets its buffer beside the leaf, and a leaf's port
  registers more than 0.15 ns ahead of the register mean get a delay of their own (doc/plan.rst,
  Clock structure; runs/clock_leaf.rst). The top's ``clk`` port skew went from 0.437 to
  0.313 ns and its clock slew from 97.6 to 72.9 ps. In rel-22 and rel-23 the port registers
  were within 0.15 ns at the tree, so the second rule added no delay.
- Each pass of the route stage puts a buffer beside each gate over OpenROAD's antenna rule
  (doc/plan.rst, Route stage), after two trial runs failed on gates whose diode the router had
  joined only through Metal4. rel-23 has 6 such buffers in the partition and 39 at the top.
- The README is short, and the release history is here.

The ``tck`` port skew in shift went from 0.562 to 0.430 ns. Release 1.2's, at ``u_tap.tdo``,
had its cause found and recorded, and was not changed: the test-port balance landed 0.215 ns
late, and ``u_tap.tdo``, the only falling-edge test-port register, is about 0.2 ns later again
through its delay chain (runs/clock_leaf.rst). In release 1.3 the figure is set by
``u_framer.ascan_drops[12]``, 0.430 ns after the mean of the 1,592 registers that ``tck`` clocks
in shift (sign-off's clocks check).


Figures changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives every figure of the README's targets table that differs between the two
releases. Release 1.2's figures are from rel-19 on 9f57518, and release 1.3's from rel-23 on
eea881a unless the row names another run. Timing is at the slow corner unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.2
     - release 1.3
   * - placed cells, partition and top
     - 12,827, 12,709
     - 13,189, 13,814
   * - placed cells, all levels
     - 64,017
     - 66,570 (4 x 13,189 + 13,814)
   * - partition setup, hold (fast)
     - +0.397 ns, +0.090 ns
     - +0.354 ns, +0.080 ns
   * - top setup, hold, shift setup
     - +0.796 ns, +0.034 ns, +2.060 ns
     - +0.854 ns, +0.084 ns (fast), +3.953 ns
   * - largest data-net slew, partition and top
     - 1.952 ns, 2.148 ns (slew-4), 700 and 790 pins over 1.0 ns
     - 0.939 ns, 0.906 ns (slew-6), 0 pins over 1.0 ns
   * - partition clock slew, ``clk`` port skew
     - 56.1 ps, 0.233 ns
     - 55.7 ps, 0.247 ns
   * - top clock slew, ``clk`` port skew, ``tck`` port skew in shift
     - 97.6 ps, 0.437 ns, 0.562 ns
     - 72.9 ps, 0.313 ns, 0.430 ns
   * - partition tree: SRAMs ahead of the register mean, register skew
     - 0.368 to 0.431 ns of 1.591 ns, 0.575 ns
     - 0.382 to 0.460 ns of 1.555 ns, 0.632 ns
   * - partitions' registers against the top's register mean
     - 0.026 to 0.058 ns ahead of 3.561 ns
     - 0.047 to 0.108 ns ahead of 3.387 ns
   * - core reset distribution, final
     - 70 cells, worst slew 0.974 ns, 0.236 ns at ``u_focus3/rst_n``
     - 79 cells, worst slew 0.650 ns, 0.183 ns at ``u_focus3/rst_n`` (report of 17a4651)
   * - LVS instances, partition and top
     - 66,896, 56,220
     - 66,655, 56,476
   * - IR drop, partition VDD and VSS
     - 0.178%, 0.269%
     - 0.340%, 0.201%
   * - IR drop, top VDD and VSS
     - 0.198%, 0.175%
     - 0.191%, 0.185%
   * - whole-chip IR drop at 1.25 times the power, VDD and VSS
     - 0.470%, 0.556%
     - 0.663%, 0.483%
   * - power in the workload window, partition and top
     - 27.37 mW, 126.5 mW
     - 27.67 mW, 128.0 mW
   * - partition spare cells
     - 1.57% within 228.2 um
     - 1.52% within 230.07 um
   * - top gates fed by partitions with a diode within 50 um
     - 300 of 300, worst 26.27 um
     - 296 of 296, worst 47.33 um
   * - flat timing, worst setup and hold
     - +0.403 ns, +0.037 ns
     - +0.572 ns, +0.070 ns
   * - CI time
     - 10 min 50 s (ci-32, 16ec667)
     - 5 min 48 s (ci-37, 1751384)


Worse than release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The causes are from reports on rel-23's databases (runs/partition_worse.rst and
runs/make_signoff_rel23.rst) unless a line names another record.

- Partition setup, +0.397 to +0.354 ns: the worst path, ``rst_n`` to the enable of
  ``u_voxel1_collar.u_gate``, passes the route stage's ``antenna_buffer_43640``, 0.222 ns
  (runs/transition_limit.rst).
- Partition hold, +0.090 to +0.080 ns, and its ``clk`` port skew, 0.233 to 0.247 ns: both at
  ``u_readout.readout_data[29]``, whose register hangs with two other port registers on the
  level-5 trunk buffer ``clkbuf_5_10_0_clk_regs`` and skips the leaf stage. 16 registers of the
  ``clk_regs`` tree hang on level-5 buffers, 0.17 to 0.26 ns before the register mean (cause-1).
- Partition register skew, 0.575 to 0.632 ns: from those registers (1.296 ns) to
  ``u_sample1.a_dout[2]`` (1.927 ns).
- Partition VDD drop, 0.178% to 0.340%, and with it the whole chip's, 0.470% to 0.663%: seven
  clock tree buffers (two leaves, four of the trunk's level-4 and level-5 buffers and the root of
  ``u_sweep.hold_clk``, 0.236 mW) stand on one rail between x = 800 and 898 um, whose 80 um west
  end is fed only by the 4-cut via stack at x = 875 um. That stack's node reads 3.26 mV and the
  rail's end 4.08 mV (cause-2, cause-3).
- Partitions' registers against the top's register mean, 0.026 to 0.058 ns ahead, to 0.047 to
  0.108 ns ahead: ``u_focus0`` misses the 0.1 ns of doc/plan.rst (Clock structure) by 0.008 ns.
  The branch's trim left the partitions 0.068 to 0.092 ns ahead at the tree, against a setting of
  0.05 ns, since a trim cell moves them 0.1 to 0.16 ns; the routed branch then spread their pins
  from 24 to 61 ps. Flat timing met every mode at both corners.
- Top VSS drop, 0.175% to 0.185%: the worst pin is in the spine, on a rail that is 2.13 to
  2.22 mV down over 210 um and carries the clock root's delay cells ``delaybuf_25_clk`` to
  ``delaybuf_27_clk`` (cause-4). Release 1.2's worst pin was not recorded.
- Partition spare cells, 1.57% to 1.52%, and the farthest row point, 228.2 to 230.07 um: the same
  198 spare cells against more other cells.
- Top gates fed by partitions, worst diode distance 26.27 to 47.33 um: ``hold10212/A``, a hold
  buffer of the route stage, has a diode on its net at 47.33 um, inside the 49 um up to which the
  timing ECO adds none.
- Placed cells and power: the transition limit's buffers, the test trees and the antenna buffers
  (runs/transition_limit.rst).


Notes on the figures
~~~~~~~~~~~~~~~~~~~~

Coverage, mutants, the benches, memory BIST (36,034 cycles), the egress latency (5 cycles), the
core and die areas and the synthesized cells are those of release 1.2, since the RTL and
testbench did not change; rel-23 read each of them again with the same result. The top clock
tree's figures are from ``make top-final-timing`` and the partition tree's from ``make
focus-final-timing`` in rel-23's folder. The core reset distribution's figures are from the
report as corrected in commit 17a4651, on a copy of rel-23's folder (runs/make_signoff_rel23.rst):
the report of eea881a stopped at a hold delay cell that the route stage had put on the
synchronizer's output, and printed a distribution of one pin without failing.


Open items
~~~~~~~~~~

- The partitions' registers are 0.108 ns ahead of the top's register mean at ``u_focus0``,
  over the plan's 0.1 ns (above).
- The partition's tree hangs 16 registers on level-5 trunk buffers, and its VDD drop is set by
  seven tree buffers on one rail fed by a single narrow via stack (runs/partition_worse.rst).
  Both figures are within their limits.
- The top's core reset passes ``hold9861``, a delay cell that the route stage's hold repair put
  on the synchronizer's output for the scan path to ``u_sequencer.sweep_base[3]``. Sign-off's
  recovery and removal checks pass; the distribution's arrival was not read.
- The router can stall in its "guides tiles" iterations, for a cause not yet found (release 1.2,
  Open items). It did not in rel-22 or rel-23.
- A last route pass can still leave a net over OpenROAD's rule or a gate at a strict ratio of
  180, and the stage then fails. The antenna buffers of release 1.3 cover a gate whose diode the
  router joined only through a higher metal, but only the passes' own nets.
- The top's port register step added no delay in rel-22 or rel-23, and the west port registers
  read 0.14 to 0.16 ns earlier at sign-off than at the tree's estimates; the step's 0.15 ns
  threshold does not allow for that.
- The whole chip's LVS was not run, because the top's LVS takes the signed-off partition as a
  black box.
- Scan capture patterns and a fault coverage figure have not been produced.
- Dynamic IR drop has not been analysed.


Release 1.2
-----------

Release 1.2 is commit 9f57518. It was made as two runs at 12 threads, each from a clean checkout
in an empty build folder.

The record run, rel-18 (runs/make_signoff_rel18.rst), cloned commit 69f9567 and ran
``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``. The partition gave SIGNOFF
PASS. The top's sign-off failed on one item only, the pending row for rel-14's clock slew miss,
because nothing failed under that row any more. Commit 7759d8f empties signoff/pending, which no
stage hash reads. In the same folder, pulled to 7759d8f, ``make signoff-top final-checks`` with
``--record`` rebuilt no stage, gave SIGNOFF PASS for the top, passed all of the project's own
checks and wrote runs/signoff.csv. Commit 9f57518 adds only that record.

The release run, rel-19 (runs/make_signoff_rel19.rst), cloned commit 9f57518 into another empty
folder and ran ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release``, which ends
with ``make final-checks``. Both levels gave SIGNOFF PASS with ``lock`` and ``record`` compared,
all of the project's own checks passed, and make exited with 0 after 2 h 15 min 51 s.
``make final-checks`` also passed when it was run again on its own afterwards.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - ``signoff run --release``, run rel-19 on commit 9f57518
   * - ``saft_focus``
     - ``SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``saft_top``
     - ``SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt``

.. image:: ../runs/saft_focus_final.png
   :alt: saft_focus, filled GDS
   :width: 480


Layout checks
~~~~~~~~~~~~~

The checks below ran on rel-19's filled GDS (runs/make_signoff_rel19.rst). The same checks gave
the same results on rel-18's GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - run
   * - strict antenna deck, in which a diode counts only at the layers that reach it
       (``make antenna-focus antenna-top``, limit 200)
     - PASS with 0 markers in the partition (31 rules) and 0 in the whole chip, which holds the
       top's cells and the four partitions
     - antenna-strict-6
   * - sign-off's drc with the PDK's extra rules (``signoff run ... --only drc``, the top with
       ``-D decks=extra_rules``)
     - clean at both levels with 862 rules and density, in 1,659 s for the partition and
       3,018 s for the top
     - drc-extra-3
   * - the kit's DRC of the whole chip, with the four filled partitions flattened in (main rules
       and density, 38 tables)
     - 1,024 ``metal1_pin_Offgrid`` markers inside the kit's single-port SRAM cell, as on every
       release, and no other marker, in 48 min 26 s
     - drc-flat-4
   * - layout digest of rel-18 against rel-19
     - ``scripts/gds_digest.py`` gives the same digest for each level's filled GDS in both runs,
       and the final netlists, DEF and databases have the same SHA-256
     - digest-1


Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit ee2c8b8. The reasons for the flow's changes are given in doc/plan.rst.

The route stage at both levels now runs the main detailed route and then exactly two ECO passes,
each with one detailed route (doc/plan.rst, Route stage, and runs/route_passes.rst). A pass
extracts once, repairs every mode on that extraction, gives diodes to the gates over the strict
margin and over OpenROAD's rule on the wires, and routes once. A net that gains a diode is routed
again on its own global route, with guides to the diode. The second pass gives a diode to every
gate whose guides could put it at a strict ratio of 100, on the nets that it routes again whole.
The stage fails if the second pass leaves a routing marker, a net over OpenROAD's antenna rule or
a gate at a strict ratio of 180. Before this change, rel-14b's top ran at least five detailed
routes after its main one, one route of a strict round stood 29 min 41 s in one worker, and the
run was stopped more than 64 minutes into the stage. The stage's times in the two runs of
release 1.2 are given below, from ``route_passes.txt``. In rel-19 the top's route ran beside
other runs.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - run
     - level
     - main detailed route
     - first pass
     - second pass
     - tree's database to routed database
   * - rel-18
     - ``saft_top``
     - 10 min 17 s
     - 242 s
     - 415 s
     - 22 min 33 s
   * - rel-18
     - ``saft_focus``
     - 11 min 20 s
     - 213 s
     - 189 s
     - 20 min 4 s
   * - rel-19
     - ``saft_top``
     - 14 min 6 s
     - 228 s
     - 364 s
     - 26 min 1 s
   * - rel-19
     - ``saft_focus``
     - 11 min 20 s
     - 204 s
     - 179 s
     - 19 min 56 s

The top's setup margin is back to +0.796 ns (func and bist, slow), against +0.784 ns in release
1.1 and +0.396 ns in rel-14. rel-14's worst path ran through a buffer that timing-driven
placement had left 680 um from its driver and load. The top now pulls misplaced buffers onto
their pins' box before repair_design as well as before legalization. The repair after the tree
works on paths under 0.6 ns, and clock gates get a far-register buffer only beyond 600 um
(doc/plan.rst, Floorplan and Clocking).

The partition's clock tree keeps the tree builder's repeaters on their branch, and the partition
pulls its misplaced buffers too. Its clock slew fell from 142.8 ps to 56.1 ps and its register
skew from 0.836 ns to 0.575 ns.

The top's timing ECO gives a diode to each gate that it adds on a net fed by a partition. This
mends release 1.1's failed own check, in which ``hold7306/A`` stood 50.74 um from its nearest
diode. Now 300 of 300 such gates are within 26.27 um.


Figures changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives every figure of the README's targets table that differs between the two
releases. Release 1.1's figures are from rel-13 on ee2c8b8, and release 1.2's from rel-19 on
9f57518 unless the row names another run. Timing is at the slow corner unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1
     - release 1.2
   * - project's own checks (``make final-checks``)
     - the top's check_layout failed on ``hold7306/A``
     - all pass
   * - placed cells, partition
     - 12,600
     - 12,827
   * - placed cells, top
     - 12,531
     - 12,709
   * - placed cells, all levels
     - 62,931
     - 64,017 (4 x 12,827 + 12,709)
   * - partition setup
     - +0.336 ns
     - +0.397 ns
   * - partition hold (fast)
     - +0.032 ns
     - +0.090 ns
   * - top setup (func and bist)
     - +0.784 ns
     - +0.796 ns
   * - top hold
     - +0.035 ns (fast, shift)
     - +0.034 ns (slow, every mode)
   * - top shift setup
     - +2.814 ns
     - +2.060 ns
   * - partition clock slew, ``clk`` port skew
     - 142.8 ps, 0.251 ns
     - 56.1 ps, 0.233 ns
   * - top clock slew, ``clk`` port skew
     - 74.8 ps, 0.352 ns
     - 97.6 ps, 0.437 ns
   * - top ``tck`` port skew in shift
     - 0.422 ns
     - 0.562 ns
   * - partition tree, register mean and skew
     - 1.613 ns, 0.836 ns
     - 1.591 ns, 0.575 ns
   * - partitions' registers against the top's register mean
     - 0.013 to 0.068 ns behind 3.368 ns
     - 0.026 to 0.058 ns ahead of 3.561 ns
   * - core reset distribution, final
     - 71 cells, worst slew 0.955 ns, 0.291 ns at ``u_focus3/rst_n``
     - 70 cells, worst slew 0.974 ns, 0.236 ns at ``u_focus3/rst_n``
   * - DRC with the PDK's extra rules, DRC of the whole chip
     - run on release 1.0's layouts only
     - clean (drc-extra-3), SRAM cell markers only (drc-flat-4)
   * - power in the workload window
     - partition 27.29 mW, top 126.2 mW
     - partition 27.37 mW, top 126.5 mW
   * - gates fed by partitions with a diode within 50 um
     - 298 of 299, worst 50.74 um
     - 300 of 300, worst 26.27 um
   * - flat timing, worst setup (func and bist) and hold (fast)
     - +0.340 ns, +0.031 ns
     - +0.403 ns, +0.037 ns
   * - CI time
     - 6 min 10 s on ee2c8b8
     - 10 min 50 s (ci-32, 16ec667)


Worse than release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The causes below were found in runs/make_signoff_rel18.rst, where one was found.

- The top's clock slew rose from 74.8 ps to 97.6 ps (limit 150 ps) and its ``clk`` port skew
  from 0.352 ns to 0.437 ns (limit 0.5 ns). One leaf buffer at x = 4,230 um drives registers
  140 um west of it, and also a far-register buffer 506 um east of it for
  ``u_egress.east_valid`` and two other registers at the die's east end.
- The top's shift setup fell from +2.814 ns to +2.060 ns. ``scan_en`` reaches its registers
  through a chain of 70 sg13g2_buf_1 in series (36.9 ns), which repair_design builds for the
  net's fanout limit of 8. The 50 ns ``tck`` period holds it, and func and bist hold
  ``scan_en`` at 0.
- The top's ``tck`` port skew in shift rose from 0.422 ns to 0.562 ns (limit 1.5 ns). It is at
  ``u_tap.tdo``, 0.562 ns after the mean of the 1,592 scan registers that ``tck`` clocks in that
  mode. Its cause was not examined.
- The partition's placed cells rose from 12,600 to 12,827 (+1.8%, under the ceiling of 30,000),
  with hold from +0.032 ns to +0.090 ns. That fits the route stage's hold repair to a margin of
  0.1 ns (doc/plan.rst, Route stage), but the buffers were not counted by step, so the cause is
  not established.
- The top's placed cells rose from 12,531 to 12,709 (+1.4%, under the ceiling of 22,000). The
  final database holds 531 hold buffers. Release 1.1's count was not read, so the step that
  added the cells is not established.


Notes on the figures
~~~~~~~~~~~~~~~~~~~~

The README's targets table gives release 1.2's figures in short form. The counts behind them are
given here, from rel-19 on 9f57518 unless a paragraph names another run.

The project's own checks are scan-shift through 8 chains (2,755 tck cycles), xcheck with 23 of 23
control signals known after reset, flat timing with 6 of 6 modes and corners met, check_floorplan,
check_layout at both levels and the whole-chip IR drop. Flat timing ran on sign-off's netlists
and extraction with every driver annotated. Memory BIST took 36,034 cycles at RTL and on the
final top netlist, and the egress latency was 5 cycles at RTL and on the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ``saft_focus``
     - ``saft_top``
   * - line coverage
     - 100% (376 of 376)
     - 98.8% (859 of 869)
   * - branch coverage
     - 100% (142 of 142)
     - 94.3% (333 of 353)
   * - mutants, set of 30 (limit 85%)
     - 90% (27 of 30)
     - 86.7% (26 of 30)
   * - mutants, set of 20 (limit 70%)
     - 90% (18 of 20)
     - 85% (17 of 20)

The top's DRC of the filled GDS takes the partitions as signed-off black boxes. The IR drop of
each level is for six TopMetal2 taps a rail, and the whole-chip IR drop is given in percent of
1.20 V. Every pass of the route stage is timed in ``route_passes.txt``.

All levels stay under the estimate of about 71,000 cells, because the design has fewer registers
than planned and no logic is added to reach a size (doc/plan.rst, Size).

The largest data-net slews come from the flow's extraction of rel-18's final databases on
69f9567, in func at the slow corner (slew-4). In the partition the largest is 1.952 ns at the D
pin of ``u_table_load.table_addr[5]``, with 700 pins over 1.0 ns. In the top it is 2.148 ns on
``u_egress.g_side[1].u_side_gate.enable``, driven from ``u_focus1/readout_valid``, with 790 pins
over 1.0 ns. rel-14's top had 2.098 ns.

The top clock tree's and the core reset distribution's figures are from
``make top-final-timing`` in rel-19's folder, on the final database with the flow's extraction at
the slow corner. Of the reset distribution's 70 cells, 61 are sg13g2_buf_1. Its placed figures
were not read in this release.

The partition clock tree's figures are from ``clock_final_slow.txt`` of rel-19.

CI passed in 10 min 50 s with an empty HOME (ci-32) on commit 16ec667, which records release 1.2
and holds the flow of 9f57518.


Open items
~~~~~~~~~~

- The router stalls in its "guides tiles" iterations, in rel-14b's ECO route, trial eco-8 and
  rel-16's top main route, and the cause is not found. The passes bound the number of detailed
  routes but not the time of each. The top's second pass routed 35 nets in 353 s in rel-18,
  against 118 s for 43 nets in trial eco-21.
- A last pass can still leave a net over OpenROAD's rule or a gate at a strict ratio of 180,
  since a detailed route moves nets that the pass did not change and joins a diode where it
  likes. The stage then fails, as in trials eco-10, eco-12 and eco-18f to eco-20. The guard
  bounds only the nets that the pass routes again whole, and one guard diode in the partition
  stands 37.7 um from its gate.
- ``scan_en`` reaches its registers through a chain of 70 buffers. A tree would take a few ns,
  and nothing in the flow builds one.
- The largest data-net slew is 2.148 ns at the top and 1.952 ns in the partition (slew-4). Both
  are under the Liberty's 2.507 ns, which sign-off holds, but the top's is over the flow's 2.0 ns
  repair target. That net runs from the partition output ``u_focus1/readout_valid`` to a clock
  gate's enable, and its one repeater stands 737 um from the pin.
- The whole chip's LVS was not run, because the top's LVS takes the signed-off partition as a
  black box.
- Scan capture patterns and a fault coverage figure have not been produced.
- Dynamic IR drop has not been analysed.


Release 1.1
-----------

Release 1.1 is commit ee2c8b8 (rel-13, runs/make_signoff_rel13.rst). A record run of 3613668
from an empty folder, and a release run of ee2c8b8 in the same folder with no stage rebuilt,
gave SIGNOFF PASS at both levels with 30 and 32 checks. Its ``make final-checks`` failed one
item. The top's layout check found ``hold7306/A``, a gate that the timing ECO had added on a net
fed by a partition, 50.74 um from its nearest diode against the project's reach of 50 um. Its
partition clock slew was 142.8 ps. Its whole-chip DRC and its DRC with the extra rules were last
run on release 1.0's layouts.


Release 1.0
-----------

Release 1.0 is commit 137ddcd (rel-9, runs/make_signoff_rel9.rst). It gave SIGNOFF PASS at both
levels from a clean checkout, with the project's own checks passing. Seven partition inputs were
over the strict antenna limit, and the top's reset tree was sized by an ECO after routing.

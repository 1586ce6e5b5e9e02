rel-5, the release run
======================

rel-5 cloned commit f7f523d beside the project's workspace, with an empty build folder, and ran

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release

An earlier start on 518da17 was stopped by hand after 11 minutes, when CI (ci-12) showed that the
comment pass had taken the reason off a case analysis in ``constraints/saft_focus.func.sdc``.

The run took 3 h 2 min and exited with status 2.

Partition
---------

The partition's flow and figures are those of rel-4, to the digit, since its inputs changed in
comments only. Its ECO found no boundary diode off its pin's net.

.. code-block:: text

   SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` were compared here, since the clone stood beside the workspace. At a
release the tool leaves the PDK's extra DRC rules out above 10,000 cells, so the deck ran 590 rules
(rel-4 ran 862 with them, clean).

Top level
---------

The tree stage trimmed the partition branch with sg13g2_buf_8 at its root and no trim cell
(``+0.019 ns off the target``), as in tree-trim-1. The partitions' registers were 0.057 to 0.081
ns ahead of the top's register mean of 3.904 ns. The ECO's shift pass moved the two diodes that
the routing stage had left ahead of a buffer:

.. code-block:: text

   [INFO FLW-0980] shift, extracted: setup -1.307 ns, hold -0.230 ns, slew misses 0, capacitance misses 4
   [INFO FLW-0989] 2 boundary diodes are off their pin's net
   [INFO FLW-0988] diode of pin u_focus0/scan_en moved to net net5522
   [INFO FLW-0988] diode of pin u_focus3/scan_en moved to net net6233
   [INFO FLW-0981] 203 nets routed again
   [INFO FLW-0980] func, extracted: setup 0.020 ns, hold 0.035 ns, slew misses 0, capacitance misses 0

.. code-block:: text

   FAIL  record       20 of 21 items passed
         setup_slack_ns 0.12742, recorded as 0.43654 (within 0.167)
   SIGNOFF FAIL saft_top (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

Every other check passed. The worst setup path was recovery from the core reset synchronizer
(``u_core_reset.stage2``) to ``u_framer.ascans[14]``, behind two sg13g2_buf_1 stages that drove
198 and 249 fF at 1.25 and 1.57 ns of slew. In rel-4 the framer's write data to the position
multiplier set the worst slack (+0.437 ns).

Own checks
----------

.. code-block:: text

   scan_shift: PASS, 8 chains intact
   xcheck: PASS, 23 control signals known in every cycle after reset
   FLAT PATH func slow setup -0.275 u_core_reset.stage2$_DFF_PN0_/Q -> u_focus0/u_voxel1_collar.u_gate.u_cell/GATE
   FLAT func slow setup_wns -0.275 setup_tns -0.951 setup_failing 13 hold_wns 0.150 hold_tns 0.000 hold_failing 0
   flat_timing: FAIL, 1 problems in mode func, corner slow          (bist the same; the four others pass)
   check_floorplan: PASS
   check_layout: PASS                                              (saft_focus)
   ok   partition inputs with a diode                476 of 476  (target all)
   check_layout: PASS                                              (saft_top)
   ir_total: PASS                                                  (VDD 0.469%, VSS 0.536% at 1.25x)

The boundary diode fix and the tree trim worked as in their trials. Flat timing failed on the
same reset tree. The 13 endpoints are partition 0's readout registers and the clock gates of its
four BIST collars, whose enable ``rst_n`` reaches since 346337b. The partition's views time
``rst_n`` without the slew at the pin, so the top's sign-off passed on them (+0.171 ns at
``u_focus0/rst_n``) where the linked netlists miss.

Fix
---

``flow/saft_top/eco_reset.tcl``, a stage between the top's routing and finishing, sizes every
buffer of the reset tree up to sg13g2_buf_4 and the test-mode multiplexer to sg13g2_mux2_2, and
routes the touched nets again (cf972ee). On a copy of rel-5's routed top (eco-reset-1):

.. code-block:: text

   [INFO FLW-0993] 70 buffers in the reset tree of u_core_reset.stage2$_DFF_PN0_, 66 sized up
   [INFO FLW-0994] 124 nets routed again
   FLAT func slow setup_wns 0.403 setup_tns 0.000 setup_failing 0 hold_wns 0.086
   flat_timing: PASS, mode func, corner slow

That flat timing read the flow's own extraction at both corners, not sign-off's. Its shift hold at
the fast corner was -0.039 ns on a synchronizer input (``u_tap.snapshot_request`` to
``u_sequencer.u_snapshot_sync.stage1``), which rel-5 passed at +0.023 ns on sign-off's fast
extraction.

rel-5b
------

The rel-5 folder was brought up to cf972ee with ``git pull`` and the same command run again. The
content hashes reran the top's new reset stage and its finishing, and both sign-off runs and the
own checks ran again. This is not a clean-checkout run of cf972ee. It took 1 h 42 min and exited
with status 0.

.. code-block:: text

   [INFO FLW-0993] 70 buffers in the reset tree of u_core_reset.stage2$_DFF_PN0_, 66 sized up
   [INFO FLW-0994] 124 nets routed again
   SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt
         record: setup_slack_ns 0.57047, recorded as 0.43654 (within 0.167)
   scan_shift: PASS, 8 chains intact
   xcheck: PASS, 23 control signals known in every cycle after reset
   FLAT func slow setup_wns 0.260 setup_tns 0.000 setup_failing 0 hold_wns 0.150
   FLAT shift fast setup_wns 7.852 setup_tns 0.000 setup_failing 0 hold_wns 0.024
   flat_timing: PASS                                               (all six mode and corner pairs)
   check_floorplan: PASS
   check_layout: PASS                                              (both levels)
   ir_total: PASS                                                  (VDD 0.469%, VSS 0.536% at 1.25x)

.. list-table:: saft_top, rel-5 and rel-5b
   :header-rows: 1

   * - figure
     - rel-5
     - rel-5b
   * - setup, slow corner (ns)
     - +0.127, recovery through the reset tree
     - +0.570, into ``u_position.partial[93]``
   * - hold, fast corner (ns)
     - +0.044
     - +0.046
   * - flat timing, worst setup (ns)
     - -0.275 (13 endpoints)
     - +0.260
   * - clock slew, typical (ps); port skew, slow (ns)
     - 70.9; 0.252
     - 71.2; 0.253
   * - IR drop, VDD and VSS
     - 0.185%, 0.176%
     - 0.185%, 0.176%
   * - power, workload window (mW)
     - 125.1
     - 125.1
   * - placed cells; LVS instances compared
     - 12,408; 55,994
     - 12,408; 55,961
   * - partition inputs with a diode
     - 476 of 476
     - 476 of 476

On the final database with its extraction (``make top-final-timing``) the partitions' registers are
0.036 to 0.071 ns later than the top's register mean of 3.583 ns at the slow corner, and 0.018 to
0.035 ns later at the fast corner.

Not run: a clean-checkout ``make signoff`` of cf972ee, the PDK's extra DRC rules (left out at a
release above 10,000 cells), and DRC of the top's GDS with the partitions flattened in.

After rel-5b, ``make top-abstract handoff`` in the same folder wrote the top's LEF and Liberty and
copied 24 views into ``build/handoff`` with their manifest, each naming its level's verdict line
(``SIGNOFF PASS saft_top: 32 passed``). The manifest marks the commit ``cf972ee+dirty``, because
``make focus-final-image top-final-image`` had redrawn the pictures in runs/ in that checkout.

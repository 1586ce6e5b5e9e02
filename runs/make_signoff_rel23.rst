make signoff, rel-23: the release run of release 1.3
====================================================

rel-23 is the release run of release 1.3. It cloned commit eea881a, which is the record run
rel-22's flow (e2412c7, runs/make_signoff_rel22.rst) with rel-22's runs/signoff.csv, into an
empty build folder beside the specification's lock, and ran at 12 threads. The make ran through
without a stop:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release
   SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt
   scan_shift: PASS, 8 chains intact          (2,755 tck cycles)
   xcheck: PASS, 23 control signals known in every cycle after reset
   flat_timing: PASS in every mode at both corners (worst setup +0.572 ns, hold +0.070 ns)
   check_floorplan: PASS, check_layout: PASS at both levels, ir_total: PASS
   03:09:36 to 04:17:08, 67 min 32 s

The log holds no make error line and ends with ``make final-checks``' last line, ``ir_total:
PASS``; the make's exit status itself was not captured. ``make final-checks`` was then run on
its own in the folder (``NUM_CORES=4``): it printed the same lines and exited with 0 in 3 min 21 s.

``lock`` and ``record`` were compared at both levels. ``record`` passed every recorded figure
(19 at the top, 17 in the partition), each equal to rel-22's. signoff/pending is empty.

The two runs compared (digest-2)
--------------------------------

``scripts/gds_digest.py`` on each level's filled GDS, and ``sha256sum`` on the final netlist, DEF
and database, in rel-22's and rel-23's folders:

.. code-block:: text

   saft_focus_fill.gds  rel-22 and rel-23  e94bbf644bf8efc7ad451cc16047d6b7b78d1ea66e992662a133d89a74ed5dc8  (2,615,832 records)
   saft_top_fill.gds    rel-22 and rel-23  2c7f0cf4b8db324aabc1eaaf7da5250cd0750f510d4824eb565f2cc37c892df2  (5,115,066 records)
   saft_focus  6_final.v f4140cbb183debad..., 6_final.def efa5607ba57d32e5..., 6_final.odb 11e5e6e4c2ad3555...  in both runs
   saft_top    6_final.v 7754e923a7206c22..., 6_final.def 9c5296de97c6e5b7..., 6_final.odb 7dabbd396703bedd...  in both runs

The layouts, netlists, DEF and databases of the two runs are the same at both levels. The raw
GDS files differ only in their dates (gds_digest gives the same digest for 6_final.gds too).
Every figure of the two runs' sign-off reports is equal but the RTL simulation's time (partition
7.371 and 8.883 s, top 7.987 and 10.352 s).

The route stage
---------------

``route_passes.txt``; the counts equal rel-22's, the times are this run's:

.. code-block:: text

   saft_focus
   main detailed route: Elapsed time: 6:05.37[h:]min:sec. CPU time: user 3356.32 sys 9.01 (921%).
   pass 1: 557 nets routed again, 18 joined to a new diode, 0 routing markers, 1 antenna nets, detailed route session 70 s
   pass 2: 4 nets routed again, 23 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 76 s

   saft_top
   main detailed route: Elapsed time: 5:57.76[h:]min:sec. CPU time: user 3220.51 sys 11.42 (903%).
   pass 1: 410 nets routed again, 29 joined to a new diode, 0 routing markers, 7 antenna nets, detailed route session 85 s
   pass 2: 15 nets routed again, 35 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 66 s

Layout checks on rel-23's filled GDS
------------------------------------

Each ran in rel-23's folder with its own output folder, beside the run's sign-off once its GDS
was written:

- antenna-strict-8: ``make antenna-focus`` (``ANTENNA_THREADS=3``, 4 min 11 s) and ``make
  antenna-top`` (``ANTENNA_THREADS=4``, 12 min 11 s). PASS at both levels: 31 rules and 0
  markers in the partition, and in the whole chip, which holds the top's cells and the four
  partitions.
- drc-extra-5: sign-off's drc with the PDK's extra rules, which a release of over 10,000 cells
  leaves out:

  .. code-block:: text

     signoff run signoff/saft_focus.toml --only drc -j 3 --out build/signoff/saft_focus.extra
     PASS  drc          3 of 3 items passed, 732 s      (deck: ran 862 KLayout rules, density)
     signoff run signoff/saft_top.toml -D decks=extra_rules --only drc -j 3 --out build/signoff/saft_top.extra
     PASS  drc          3 of 3 items passed, 1489 s     (deck: ran 862 KLayout rules, density)

- drc-flat-5: the kit's runner on the top's filled GDS, which holds the four filled partitions
  (md5 46a7e2108bbd70fde32141ec5ac6615c):

  .. code-block:: text

     python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=saft_top_fill.gds \
       --topcell=saft_top --run_mode=deep --mp=4 --density_thr=4 --disable_extra_rules \
       --run_dir=build/checks/drc_flat
     Violated rules are : {'metal1_pin_Offgrid'}
     metal1_pin_Offgrid   RM_IHPSG13_1P_512x64_c2_bm_bist   1024 markers

  It wrote 38 table logs, density among them, in 22 min 50 s, with no exception in any log.
  The markers are the kit's single-port SRAM's Metal1 pin boxes, 1 nm off the 5 nm grid
  (runs/drc_flat_1.rst), as on every release; no other rule has a marker.

Not run: the kit's extra rules on the whole chip with the partitions flattened in, and the
whole chip's LVS.

Reports on the final databases
------------------------------

In rel-23's folder after the run, none of which rebuilt a stage:

- ``make focus-final-timing``: partition register mean 1.555 ns, skew 0.632 ns (1.296 to
  1.927 ns), SRAMs 0.382 to 0.460 ns ahead, at the slow corner.
- ``make top-final-timing``: the top's ``clk`` registers' mean 3.387 ns and skew 0.799 ns; the
  partitions' registers 0.047 to 0.108 ns ahead of that mean (u_focus3 to u_focus0) at the slow
  corner, and 0.002 ns ahead to 0.027 ns behind at the fast corner.
- The core reset's distribution. ``make top-final-timing`` in rel-23's folder (commit eea881a)
  reported ``buffers 0, load pins 1`` and a slew of 0.000 ns at an unnamed partition pin, and
  passed. The route stage's hold repair had put ``hold9861``, an sg13g2_dlygate4sd3_1, on the
  synchronizer's output, where it also feeds the scan data input of
  ``u_sequencer.sweep_base[3]``, and the report's trace stopped at it. The report now follows
  delay cells and fails unless the reset reaches all four partitions' ``rst_n`` (commit
  17a4651; with a wrong source register it stops with FLW-0997). On a copy of rel-23's folder
  with 17a4651 checked out, where no stage hash changed, ``make top-final-timing`` gave at the
  slow corner:

  .. code-block:: text

     RESET slow buffers 79 (sg13g2_buf_1 56, sg13g2_buf_16 1, sg13g2_buf_2 11, sg13g2_buf_4 6, sg13g2_buf_8 3, sg13g2_dlygate4sd3_1 1, sg13g2_mux2_1 1), load pins 484
     RESET slow worst slew 0.650 ns at u_position.high_water\[24\]$_DFF_PN0_/RESET_B
     RESET slow worst slew at a partition's rst_n 0.183 ns at u_focus3/rst_n
     RESET slow slew misses on the distribution 0

- slew-6: ``flow/scripts/slew_report.tcl`` (func, slow corner, the flow's final extraction) and
  ``flow/scripts/buffer_count.tcl`` on the final databases. Partition: largest data-net slew
  0.939 ns on ``g_slot[0].u_slot.table_word[48]``, 0 pins over 1.0 ns, 1,210 over 0.5 ns, 2,839
  buffers and delay cells of 12,088 core cells. Top: 0.906 ns at ``u_framer.write_addr[5]`` D,
  0 over 1.0 ns, 640 over 0.5 ns, 4,206 of 12,899.
- cause-1 to cause-3: the causes of the partition's worse figures (runs/partition_worse.rst);
  cause-4: the top's VSS drop (below).

Figures worse than release 1.2 and not in the partition record
--------------------------------------------------------------

The top's tree places the partitions' registers 0.047 to 0.108 ns ahead of the top's register
mean, against 0.026 to 0.058 ns in release 1.2 and the 0.1 ns of doc/plan.rst (Clock structure):
``u_focus0`` misses it by 0.008 ns. At the tree's estimates the balance had set them 0.068 to
0.092 ns ahead (``FLW-0967 clk pins 1.970 to 1.994 ns plus 1.555 ns inside against a register
mean of 3.617 ns`` in the tree's log), against its setting of 0.05 ns ahead: the branch's trim
cells move the pins in steps of 0.1 to 0.16 ns, and the nearest pair was kept. On the final
database the four branch pins spread from 24 to 61 ps (1.724 to 1.785 ns), and ``u_focus0``,
the earliest, is 0.108 ns ahead. Flat timing across the hierarchy, which reads these arrivals,
met every mode at both corners (worst setup +0.572 ns, hold +0.070 ns).

The top's gates fed by a partition have a diode within 47.33 um (296 of 296), against 26.27 um in
release 1.2, under the limit of 50 um. The farthest is ``hold10212/A``, a hold buffer of the route
stage, whose net has a diode 47.33 um away; the timing ECO adds one only beyond 49 um
(doc/plan.rst, Antenna diodes).

The top's VSS drop rose from 0.175% to 0.185% (2.22 mV, at ``delaybuf_26_clk``). cause-4,
``python3 scripts/ir_hotspot.py build/signoff/saft_top/ir VSS --window 130``, finds the rail at
y = 120.50 um in the spine 2.13 to 2.22 mV down from x = 1,270 to 1,480 um, with the clock root's
delay cells ``delaybuf_25_clk`` to ``delaybuf_27_clk`` on it (0.075 mW of the 0.110 mW that the
rail's cells within 130 um draw). The drop is nearly even along those 210 um, so it comes from
the feed of that stretch of the spine rather than from one via. Release 1.2's worst VSS pin was
not recorded, so the two are not compared place for place.

The partition's spare cells are 1.52% of its other instances, within 230.07 um of every row
point (release 1.2: 1.57%, 228.2 um): the same 198 spare cells against more other cells, the
transition limit's and test trees' buffers.

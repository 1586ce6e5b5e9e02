make signoff, rel-25 and rel-26: the record and release runs of release 1.4
===========================================================================

rel-25 is the record run of release 1.4. It cloned commit 01bc086 into an empty build folder
beside the specification's lock and ran at 10 threads. The make ran through without a stop and
exited with 0:

.. code-block:: text

   make signoff NUM_CORES=10 SIGNOFF_CORES=5 SIGNOFF_ARGS=--record
   SIGNOFF PASS saft_focus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS saft_top: 31 passed; not applicable: frozen, rebuilt, record
   scan_shift: PASS, 8 chains intact          (2,764 tck cycles)
   xcheck: PASS, 23 control signals known in every cycle after reset
   flat_timing: PASS in every mode at both corners (worst setup +0.486 ns, hold +0.089 ns)
   check_floorplan: PASS, check_layout: PASS at both levels, ir_total: PASS
   EXIT 0 after 4523 s (75 min 23 s)

``record`` wrote 17 figures for the partition and 19 for the top to runs/signoff.csv, which
commit f4e81eb adds. An earlier record run, rel-24 on 600c993, stopped in the top's global
placement (runs/top_place_catch.rst).

rel-26 is the release run. It cloned commit f4e81eb, which is 01bc086 with rel-25's
runs/signoff.csv, into another empty build folder beside the lock and ran at the same thread
count. The make ran through without a stop and exited with 0:

.. code-block:: text

   make signoff NUM_CORES=10 SIGNOFF_CORES=5 SIGNOFF_ARGS=--release
   SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt
   scan_shift: PASS, xcheck: PASS, flat_timing: PASS, check_floorplan: PASS,
   check_layout: PASS at both levels, ir_total: PASS
   EXIT 0 after 4730 s (78 min 50 s)

``lock`` and ``record`` were compared at both levels. ``record`` passed every recorded figure (19
items in the partition, 21 at the top). signoff/pending is empty.

The two runs compared (digest-3)
--------------------------------

``scripts/gds_digest.py`` on each level's filled GDS, and ``sha256sum`` on the final netlist, DEF
and database, in rel-25's and rel-26's folders:

.. code-block:: text

   saft_focus_fill.gds  rel-25 and rel-26  6711513467aa812ed714ab57f6bd4d8488c544edd443d864a3352f3edc4d1a34  (2,586,689 records)
   saft_top_fill.gds    rel-25 and rel-26  1f4ca3bf5ebe2bf825edd0ad7bc9cd4a98a5a37b12c7e433972447a1790970bc  (5,098,644 records)
   saft_focus  6_final.v ef7ae58339a298be..., 6_final.def 4e02e49857634e85..., 6_final.odb d362cf7cdad551cb...  in both runs
   saft_top    6_final.v e40a34eb004656fb..., 6_final.def f524c4ef5caa8865..., 6_final.odb e0d65a5041081c5c...  in both runs

The layouts, netlists, DEF and databases of the two runs are the same at both levels, and every
figure of the two runs' sign-off reports is equal but the RTL simulation's time.

The route stage
---------------

``route_passes.txt`` of rel-25:

.. code-block:: text

   saft_focus
   main detailed route: Elapsed time: 8:34.12[h:]min:sec. CPU time: user 4185.57 sys 7.99 (815%).
   pass 1: 307 nets routed again, 20 joined to a new diode, 0 routing markers, 3 antenna nets, detailed route session 96 s
   pass 2: 8 nets routed again, 36 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 85 s

   saft_top
   main detailed route: Elapsed time: 8:01.56[h:]min:sec. CPU time: user 3859.90 sys 12.37 (804%).
   pass 1: 316 nets routed again, 25 joined to a new diode, 0 routing markers, 1 antenna nets, detailed route session 97 s
   pass 2: 2 nets routed again, 40 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 86 s

Reports on rel-25's folder
--------------------------

``make focus-final-timing top-final-timing NUM_CORES=2`` rebuilt no stage and printed, at the
slow corner:

.. code-block:: text

   CLOCK slow registers 1390  mean 1.506  min 1.295  max 1.768  skew 0.473 ns
   CLOCK slow srams  ahead 0.391 to 0.480 ns  skew 0.090 ns
   CLOCK slow clk registers 1570  mean 3.321  min 3.007  max 3.672  skew 0.665 ns
   CLOCK slow partitions  -0.027 to +0.016 ns against the register mean
   RESET slow buffers 74 (sg13g2_buf_1 56, sg13g2_buf_2 8, sg13g2_buf_4 8, sg13g2_buf_8 1, sg13g2_mux2_1 1), load pins 481
   RESET slow worst slew 0.612 ns at wire9419/A
   RESET slow worst slew at a partition's rst_n 0.155 ns at u_focus2/rst_n
   RESET slow slew misses on the distribution 0

- slew-7: ``flow/scripts/slew_report.tcl`` (func, slow corner, the flow's final extraction) and
  ``flow/scripts/buffer_count.tcl`` on the final databases. Partition: largest data-net slew
  0.931 ns at ``u_sweep.table_hold[54]`` D, 0 pins over 1.0 ns, 1,157 over 0.5 ns, 2,733 buffers
  and delay cells of 11,841 core cells. Top: 0.873 ns at ``place7165/A`` on
  ``u_egress.merge_next[13]``, 0 over 1.0 ns, 585 over 0.5 ns, 4,179 of 12,908.
- Causes of the worse figures, read on the final databases and sign-off's reports
  (doc/release_notes.rst, Release 1.4, Worse than release 1.3): sign-off's setup report for the
  top's worst path, and an odb query of the clock nets at ``scan_lockup_3/GATE_N`` (net of
  ``wire9582``, 1,589 by 76 um, 7 loads) and at the partition's ``table_data_q[21]`` (net of
  ``clkbuf_5_4_0_clk_regs``, 633 by 250 um, 6 loads).

Layout checks on rel-25's GDS
-----------------------------

The checks ran on rel-25's filled GDS beside the release run, at two or three threads each.

- antenna-strict-9: ``make antenna-focus ANTENNA_THREADS=2`` and ``make antenna-top
  ANTENNA_THREADS=2``: ``check_antenna: 31 rules, 0 markers, 0 gate polygons over a metal rule``
  at both levels, PASS, in 322 s and 782 s.
- drc-extra-6: ``signoff run signoff/saft_focus.toml --only drc -j 2`` and ``signoff run
  signoff/saft_top.toml -D decks=extra_rules --only drc -j 2``: ``ran 862 KLayout rules,
  density`` with no marker at both levels, in 1,242 s and 2,000 s.
- drc-flat-6: the kit's ``run_drc.py`` in deep mode on ``saft_top_fill.gds`` with the partitions
  flattened in (``--mp=3 --density_thr=3 --disable_extra_rules``), 39 table logs in 1,783 s. It
  exits with 1 on ``Violated rules are : {'metal1_pin_Offgrid'}``. The report's 1,024 items all
  lie in the cell ``RM_IHPSG13_1P_512x64_c2_bm_bist``, the kit's single-port SRAM, as in every
  release. ``scripts/check_drc_markers.py`` on this deep-mode report counted them outside every
  SRAM instance, because the report gives them in the SRAM cell's own coordinates; the cell
  names in the report were read instead.

Pictures
--------

``make focus-image top-image focus-final-image top-final-image`` in rel-25's folder drew the four
pictures in runs/.

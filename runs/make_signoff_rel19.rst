rel-19: the release run of release 1.2
======================================

rel-19 cloned commit 9f57518 (release 1.2) into an empty folder (``/var/cache/saft-rel19``, no
build folder, another folder than rel-18's) and ran

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release

from 17:53:44 UTC. Every stage ran from synthesis at both levels. Commit 9f57518 is 7759d8f with
rel-18's record (runs/signoff.csv) and nothing else, so ``lock`` and ``record`` were compared at
both levels. The make exited with 0 after 2 h 15 min 51 s (to 20:09): both levels signed off with the release bars, and ``make final-checks`` at its end passed every item.

.. code-block:: text

   SIGNOFF PASS saft_focus: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS saft_top: 32 passed; not applicable: frozen, rebuilt
   scan_shift: PASS, 8 chains intact
   xcheck: PASS, 23 control signals known in every cycle after reset
   FLAT func slow setup_wns 0.403 setup_tns 0.000 setup_failing 0 hold_wns 0.044 hold_tns 0.000 hold_failing 0
   FLAT shift slow setup_wns 2.203 setup_tns 0.000 setup_failing 0 hold_wns 0.044 hold_tns 0.000 hold_failing 0
   FLAT bist slow setup_wns 0.403 setup_tns 0.000 setup_failing 0 hold_wns 0.044 hold_tns 0.000 hold_failing 0
   FLAT func fast setup_wns 2.805 setup_tns 0.000 setup_failing 0 hold_wns 0.037 hold_tns 0.000 hold_failing 0
   FLAT shift fast setup_wns 7.917 setup_tns 0.000 setup_failing 0 hold_wns 0.037 hold_tns 0.000 hold_failing 0
   FLAT bist fast setup_wns 2.805 setup_tns 0.000 setup_failing 0 hold_wns 0.037 hold_tns 0.000 hold_failing 0
   check_floorplan: PASS
   check_layout: PASS                                               (saft_focus)
   check_layout: PASS                                               (saft_top)
   VDD: partition 0.17808% + top 0.19758% = 0.37566%, x 1.25 = 0.46957% (5.63 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, ok
   VSS: partition 0.26950% + top 0.17525% = 0.44475%, x 1.25 = 0.55594% (6.67 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, ok
   ir_total: PASS

``record`` passed 21 of 21 items at the top and every recorded figure at the partition (each
within its tolerance of rel-18's record; all equal here). ``make final-checks`` was also run on
its own in the folder after the run: it exited with 0 in 403 s and printed the same lines.

Beside the run, in the same folder and with their own output folders, the layout checks below
read its filled GDS, and ``make top-final-timing`` and the four pictures in runs/ read its
databases; none of them rebuilt a stage.

The route stage
---------------

``route_passes.txt`` of each level. The partition's route ran beside rel-18's strict antenna
check and extra-rules DRC of the top (7 threads), and the top's beside the partition's sign-off
(6) and its layout checks (6), so these times are longer than rel-18's for the same work:

.. code-block:: text

   saft_focus
   main detailed route: Elapsed time: 11:19.71[h:]min:sec. CPU time: user 6572.08 sys 9.27 (968%).
   pass 1: 366 nets routed again, 28 joined to a new diode, 0 routing markers, 3 antenna nets, detailed route session 140 s
   pass 1: 204 s from extraction to the routed database
   pass 2: 40 nets routed again, 28 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 121 s
   pass 2: 179 s from extraction to the routed database

   saft_top
   main detailed route: Elapsed time: 14:06.15[h:]min:sec. CPU time: user 6221.51 sys 12.69 (736%).
   pass 1: 279 nets routed again, 36 joined to a new diode, 0 routing markers, 1 antenna nets, detailed route session 151 s
   pass 1: 228 s from extraction to the routed database
   pass 2: 0 nets routed again, 35 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 301 s
   pass 2: 364 s from extraction to the routed database

The counts are rel-18's at both levels.

The two runs compared
---------------------

``scripts/gds_digest.py`` (SHA-256 with the GDS dates set to zero) on each level's filled GDS,
and ``sha256sum`` on the final netlist, DEF and database:

.. code-block:: text

   saft_focus_fill.gds  rel-18 and rel-19  e80963036f372b8915774ddcfd1e788db4b51bfb6523e8a5bfcd729d73985cc6  (2,587,143 records)
   saft_top_fill.gds    rel-18 and rel-19  0a884b506aea2be972fa651024377c3bc607da1df8d85f663e22dfd06271b328  (5,006,875 records)
   saft_focus  6_final.v 62bc2f1eebdc1682..., 6_final.def 00c073609b5c2899..., 6_final.odb aa50f204dcadd267...  in both runs
   saft_top    6_final.v 0471263e91eeda05..., 6_final.def b7e75b5f57c3404c..., 6_final.odb 503c021c83f93e25...  in both runs

The two runs' layouts, netlists, DEF and databases are the same at both levels. The raw GDS
files differ only in their dates (md5 of the top's: 276a9d2f... in rel-18, ef9e8c76... in rel-19),
and each level's 6_final.spef differs only in its ``*DATE`` line. Every figure of the
partition's two sign-off reports is equal but the RTL simulation's time (14.951 s and 21.051 s).
The same holds for the top, whose RTL simulation took 17.192 s and 19.012 s. ``make
top-final-timing`` printed the same lines on both runs' final databases.

Layout checks on rel-19's filled GDS
------------------------------------

Each ran in rel-19's folder beside the run's sign-off, with its own output folder:

- antenna-strict-6: ``make antenna-focus`` (``ANTENNA_THREADS=3``) and ``make antenna-top``
  (``ANTENNA_THREADS=4``): PASS at both levels, 31 rules and 0 markers in the partition (14 min
  9 s) and in the whole chip, the top's cells and the four partitions (28 min 53 s);
- drc-extra-3: sign-off's drc with the PDK's extra rules, which a release of over 10,000 cells
  leaves out:

  .. code-block:: text

     signoff run signoff/saft_focus.toml --only drc -j 3 --out build/signoff/saft_focus.extra
     PASS  drc          3 of 3 items passed, 1659 s      (deck: ran 862 KLayout rules, density)
     signoff run signoff/saft_top.toml -D decks=extra_rules --only drc -j 3 --out build/signoff/saft_top.extra
     PASS  drc          3 of 3 items passed, 3018 s      (deck: ran 862 KLayout rules, density)

- drc-flat-4: the kit's runner on the top's filled GDS, which holds the four filled partitions
  (md5 ef9e8c76ef91d4556e186f515dc7e67c):

  .. code-block:: text

     python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=saft_top_fill.gds \
       --topcell=saft_top --run_mode=deep --mp=4 --density_thr=4 --disable_extra_rules
     Violated rules are : {'metal1_pin_Offgrid'}
     metal1_pin_Offgrid   RM_IHPSG13_1P_512x64_c2_bm_bist   1024 markers

  It ran 38 tables and density in 48 min 26 s, with no exception in its log. The markers are
  the kit's single-port SRAM's Metal1 pin boxes, 1 nm off the 5 nm grid (runs/drc_flat_1.rst);
  no other rule has a marker.

Not run: the kit's extra rules on the whole chip with the partitions flattened in, and the
whole chip's LVS.

The pictures in runs/ (``make focus-image top-image focus-final-image top-final-image``) were
drawn from this run's placed databases and filled GDS.

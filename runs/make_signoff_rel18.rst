rel-18: the record run of release 1.2
=====================================

rel-18 cloned commit 69f9567 into an empty folder (no build folder, ``/var/cache/saft-rel18``)
and ran

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record

from 15:40:11 UTC. Every stage ran from synthesis at both levels.

The partition
-------------

The partition's stages ran from 15:40 to 16:09 (filled GDS); its route stage, from the tree's
database to the routed one, from 15:44:54 to 16:04:58 (20 min 4 s). Its sign-off ran beside the
top's flow:

.. code-block:: text

   SIGNOFF PASS saft_focus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from its report (``build/signoff/saft_focus/report.json``), with rel-16's (210b68a) and
release 1.1's (rel-13) for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-18
     - rel-16
     - release 1.1
   * - setup, hold (every mode)
     - +0.397 ns, +0.090 ns
     - +0.402 ns, +0.093 ns
     - +0.336 ns, +0.032 ns
   * - clock slew; ``clk`` port skew (func, slow)
     - 56.1 ps at ``u_sample1.a_dout[27]``; 0.233 ns
     - 56.2 ps; 0.233 ns
     - 142.8 ps; 0.251 ns
   * - register skew, mean latency (slow)
     - 0.547 ns, 1.516 ns
     - not read
     - 0.836 ns, 1.613 ns
   * - placed cells
     - 12,827
     - 12,718
     - 12,600
   * - DRC, the PDK's extra rules (862 rules with density)
     - clean
     - clean
     - not run (590 rules, clean)
   * - LVS
     - 66,896 instances, 12,078 nets, 195 ports
     - 66,837 instances
     - 66,873 instances
   * - IR drop
     - VDD 0.178%, VSS 0.269%
     - VDD 0.178%, VSS 0.269%
     - VDD 0.180%, VSS 0.258%
   * - power
     - 27.37 mW
     - 27.37 mW
     - 27.29 mW

The route stage (``build/saft_focus/reports/route_passes.txt``):

.. code-block:: text

   main detailed route: Elapsed time: 11:19.69[h:]min:sec. CPU time: user 6701.33 sys 11.23 (987%).
   pass 1: 366 nets routed again, 28 joined to a new diode, 0 routing markers, 3 antenna nets, detailed route session 145 s
   pass 1: 213 s from extraction to the routed database
   pass 2: 40 nets routed again, 28 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 119 s
   pass 2: 189 s from extraction to the routed database

Pass 2 guarded 68 nets and gave 5 strict and 113 guard diodes (the farthest 37.7 um from its
gate's pin); the final ECO report read func setup +0.350 ns and hold +0.069 ns at the flow's
scales, and the strict script found no gate at 180 or more. These are the counts of trial
eco-21f on rel-16's main route, which is the same route.

The top
-------

The top's placement pulled 188 buffers onto their pins' box before repair_design (the farthest
546.5 um out) and 8 before legalization (15.0 um). Its tree step cloned 7 tree buffers, added 42
far-register buffers and 23 buffers on the partitions' branch (``clk`` pins at 2.097 to
2.120 ns), and the repair after the tree left 364 hold buffers. Its route stage, from the tree's
database (16:14:51) to the routed one (16:37:24), took 22 min 33 s:

.. code-block:: text

   main detailed route: Elapsed time: 10:16.78[h:]min:sec. CPU time: user 5073.22 sys 13.66 (824%).
   pass 1: 279 nets routed again, 36 joined to a new diode, 0 routing markers, 1 antenna nets, detailed route session 174 s
   pass 1: 242 s from extraction to the routed database
   pass 2: 0 nets routed again, 35 joined to a new diode, 0 routing markers, 0 antenna nets, detailed route session 353 s
   pass 2: 415 s from extraction to the routed database

The main detailed route did not stall this time (rel-16's stood 28 min 30 s in one worker).
Pass 1 gave 38 strict diodes (2 gates left out, their pin moved by the repair) and repaired
shift hold from -0.258 ns to +0.102 ns on its extraction, with one diode for a gate that it added
on a net fed by a partition; bist and func had nothing to mend. Pass 2's repairs changed no net;
it gave 3 strict and 110 guard diodes to 35 nets (the farthest 14.86 um from its gate's pin) and
routed those nets again with them: 0 markers, 0 nets over OpenROAD's rule, no strict gate at
180. Its final ECO report read setup +0.676 ns (func and bist), +1.429 ns (shift), hold
+0.031 ns, with no slew or capacitance miss.

The top's sign-off then failed one item, and only one:

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 503 s
           fail pending/slew/*: nothing fails under the pending row saft_top:clocks:slew/*: remove the row

The row was rel-14's clock slew miss at ``scan_lockup_1``, kept until the top passed ``clocks``.
The run was stopped by hand at 16:54, with its remaining checks still running, since it could
not pass. Commit 7759d8f empties signoff/pending, which no stage hash reads. The same folder was
pulled to 7759d8f, and

.. code-block:: text

   make signoff-top final-checks NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record

printed no ``inputs changed`` (no stage ran), and took 58 min 24 s from 16:54:40:

.. code-block:: text

   SIGNOFF PASS saft_top: 31 passed; not applicable: frozen, rebuilt, record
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
   ir_total: PASS

The partition's sign-off report of the first run stayed in place and was not run again; the top's
drc and lvs read it for the black box. The record (runs/signoff.csv) was written by the two
sign-off runs, and commit 9f57518 holds it and changes nothing else.

The top's figures, with release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-18
     - release 1.1
   * - setup (slow): func and bist; shift
     - +0.796 ns; +2.060 ns
     - +0.784 ns; +2.814 ns
   * - hold
     - +0.034 ns (slow, every mode; fast +0.076 ns)
     - +0.035 ns (fast, shift)
   * - clock slew
     - 97.6 ps at ``u_sequencer.readout_start[3]``
     - 74.8 ps
   * - port skew: ``clk`` (func, slow); ``tck`` in shift
     - 0.437 ns at ``u_egress.east_valid``; 0.562 ns
     - 0.352 ns; 0.422 ns
   * - placed cells
     - 12,709
     - 12,531
   * - LVS
     - 56,220 instances, 12,140 nets, 125 ports
     - 56,099 instances
   * - IR drop
     - VDD 0.198%, VSS 0.175%
     - VDD 0.197%, VSS 0.194%
   * - power
     - 126.5 mW
     - 126.2 mW

Where a figure is worse, the final database and sign-off's paths give the cause:

- clock slew and ``clk`` port skew: the leaf buffer ``clkbuf_leaf_33_core_clk_regs`` at x =
  4,230 um drives registers up to 140 um west of it and a far-register buffer,
  ``clkbuf_far_38``, 506 um east of it, which clocks ``u_egress.east_valid`` and two other
  registers at the die's east end. The leaf net's 650 um of wire gives the 97.6 ps at
  ``u_sequencer.readout_start[3]``, and the extra stage and wire put ``u_egress.east_valid``
  0.437 ns after the mean of the port registers (limit 0.5 ns);
- shift setup: the worst path is ``scan_en`` to ``u_framer.config_left[4]`` SCE, through a chain
  of 70 sg13g2_buf_1 in series (``place6622`` to ``place6831``, 36.9 ns), which repair_design
  built in placement for the net's fanout limit of 8 (in rel-14's top the worst ``scan_en``
  path had 58 in series and 5.64 ns of slack). The ``tck`` period of 50 ns holds it with 2.06 ns; in func and bist ``scan_en`` is held at 0.

Layout checks on rel-18's filled GDS
------------------------------------

Run in rel-18's folder beside its sign-off, before the release run had a GDS; the release run's
GDS turned out identical (runs/make_signoff_rel19.rst), where the same checks ran again:

- antenna-strict-5: ``make antenna-focus antenna-top`` (``ANTENNA_THREADS=4``): PASS at both
  levels, 31 rules and 0 markers in the partition (597 s) and in the whole chip, the top's cells
  and the four partitions (1,670 s);
- drc-flat-3: the kit's runner on ``saft_top_fill.gds`` (md5 276a9d2fd636d85624f960932e62e965),
  which holds the four filled partitions: ``run_drc.py --topcell=saft_top --run_mode=deep --mp=4
  --density_thr=4 --disable_extra_rules``, 42 min 54 s. Its verdict: ``Violated rules are :
  {'metal1_pin_Offgrid'}``, 1,024 markers, all in ``RM_IHPSG13_1P_512x64_c2_bm_bist``, the kit's
  single-port SRAM, as in drc-flat-1 and -2 (runs/drc_flat_1.rst); no other rule has a marker;
- drc-extra-2, top: ``signoff run signoff/saft_top.toml -D decks=extra_rules --only drc -j 3
  --out build/signoff/saft_top.extra``: PASS, 862 KLayout rules and density, 0 markers, 2,969 s.
  The partition's own sign-off in rel-18 had run the same 862 rules (clean).

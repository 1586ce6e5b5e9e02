The route stage's ECO passes, the top's buffer pull and its setup margin
========================================================================

Trials in a copy of rel-14's build folder: rel-14's partition (c26a674), and the top's floorplan,
placement and clock tree of 439dbbe (rel-14b) or, from place-1 on, the top rebuilt in that folder
with the flow of commit 8eaf904. The ECO trials ran with ``make focus-eco`` or ``make top-eco``,
which copy the level's main detailed route (``5_3_fillcell.odb``) and run the two passes on the
copy, with the scripts of the structure named in each row; the last structure is commit 210b68a's.
FLW-0980 figures are the timing ECO's own view at 1.15 (setup) and 0.85 (hold) of the kit's
capacitance, with both corners in one session, not sign-off's.

The route stage before (rel-14b)
--------------------------------

rel-14b is rel-14's folder pulled to 439dbbe (runs/make_signoff_rel14.rst), 12 threads. Its top
route stage, from its stage log and reports:

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - wall time
   * - global route
     - with the diodes before it and ``repair_antennas`` at a 20% margin on the guides
     - 1 min 37 s
   * - main detailed route
     - 6 iterations, 0 markers; then ``check_antennas``: 11 nets (12 pins) over OpenROAD's rule
     - 15 min 48 s
   * - antenna ECO
     - ``repair_antennas`` in a new session found 1 violation on the guides and inserted 2
       diodes; one detailed route; 0 nets over the rule
     - 4 min 29 s
   * - timing ECO, shift
     - hold -0.138 ns repaired, 124 nets routed again
     - 4 min 57 s
   * - timing ECO, bist and func
     - nothing to mend (+0.510 ns setup)
     - 0 min 36 s
   * - strict round 1
     - 42 diodes, 34 nets; its detailed route took 31 min 53 s, 29 min 41 s of it in one worker
       of the third iteration, with 2 Metal2 shorts, mended in the fifth; then 3 nets over
       OpenROAD's rule, ``repair_antennas`` inserted 7 diodes, and the round's second detailed
       route was still in its third iteration when the run was stopped
     - more than 36 min 42 s

Probes of the router
--------------------

- drt-reload-1: rel-14's partition main route read back, fillers removed, one iteration of
  ``detailed_route``: 94 markers (Metal1 50, Metal2 43, Metal3 1), every one of them on a net
  of the clock tree that carries the tree's non-default rule or beside one (``clk``,
  ``clk_regs``, ``clknet_*``). drt-reload-2, the same with the rule taken off every net: 0
  markers.
- inc-1: on the same route, one diode beside ``_11168_/A`` with its net's wires kept, inside
  incremental global routing, then ``detailed_route``: 115 markers in the first iteration, 0
  after six, and the wires of 41 nets changed, among them ``clk`` and four other clock nets.

The top's placement and tree
----------------------------

- place-1 (8eaf904's placement scripts, rel-14's floorplan): the pull after global placement
  moved 182 buffers, the farthest 706.9 um outside its pins' box; repair_design found 81 slew
  misses and inserted 99 buffers in 86 nets (rel-14: 92 misses, 124 buffers in 110 nets); the
  pull before legalization moved 11 (102.8 um; rel-14: 99, 634.3 um). ``place5129`` stands at
  x = 1,901 um beside its driver ``_09251_`` (1,893 um) and its load (1,908 um); in rel-14 it
  stood at 1,605 um behind the repeater ``wire6856``.
- cts-1 (place-1, setup margin 0.3, clock gates reached at 600 um): 52 far-register buffers
  (57 with the 200 um reach for gates); the repair after the tree took the worst setup from
  -0.131 to +0.306 ns at its estimates by resizing 5 cells. route-1: its main detailed route,
  38 min 39 s at 4 threads, 11 iterations.
- cts-2 (place-1, setup margin 0.6): the repair resized 7 cells, to +0.634 ns; 273 hold buffers
  as in cts-1. route-2: its main detailed route, 22 min 20 s at 6 threads.

On route-1 the timing ECO's first extraction read +0.521 ns (func), on a path from
``u_framer.write_data[24]`` through ``place5831`` and ``place5829`` (sg13g2_buf_2 at 310 and
130 fF, 0.94 and 0.90 ns); on route-2 it read +0.890 ns.

Trials of the passes
--------------------

The structures tried:

- A: diodes first, then the modes; OpenROAD's rule mended by ``repair_antennas`` in the diodes
  session; every changed net routed again.
- B: the modes first, then the diodes; the pins over OpenROAD's rule taken from
  ``check_antennas`` on the wires; in the second pass a diode also beside every gate of every
  changed net with no diode within 20 um.
- C: B without the second pass's extra diodes, the second pass mending only what fails.
- D: C, with a net whose only change is a new diode keeping its wires, the tree's non-default
  rule taken off before each ECO route, hold repaired to 0.06 ns and, in the second pass, where
  it is under 0.03 ns; the second pass lists strict gates from 120 and gives a diode to those
  under 150 that share a net with one at 150 or more.
- E: D with only the new and resized cells moving in the timing repair's legalisation, and hold
  repaired to 0.1 ns (b5e1cb3); and the last pass mending a slew miss by giving its driver the
  next size, with no new buffer (210b68a).

.. list-table::
   :header-rows: 1

   * - trial
     - level, main route
     - structure
     - pass 1
     - pass 2
     - outcome
   * - eco-1
     - top, rel-14b
     - A
     - 55 strict gates; ``repair_antennas`` found 1 of the 11 nets that ``check_antennas``
       found; shift hold -0.134 -> +0.033; 160 nets routed again, 344 s (pass 428 s); 2 nets
       over OpenROAD's rule after it
     - 3 strict gates, ``repair_antennas`` found neither of the 2 nets; 2 nets routed again,
       228 s (pass 287 s); 0 over the rule
     - passed: 0 gates at 180 or more, func setup +0.547 ns, hold +0.030 ns
   * - eco-3
     - partition, rel-14
     - B
     - 39 strict gates; 492 nets routed again, 638 s; 4 nets over the rule
     - 5 strict gates and 390 extra diodes (the farthest 49.77 um from its pin); 173 nets routed
       again, 298 s; net2746 over the rule at ``_07472_/B_N`` (Metal4, 649.8), a net that the
       pass had not changed
     - failed
   * - eco-4
     - partition, rel-14
     - C
     - as eco-3
     - 5 strict gates; 5 nets routed again, 307 s; ``_07464_/B_N`` still over the rule (Metal2,
       291.4): the first pass had given ``_11168_/A`` on the same net a diode, the net's new
       route ran to ``_07464_`` on Metal2, and the diode that the second pass put beside it was
       joined only at Metal3 once the net was routed again
     - failed
   * - eco-5
     - top, route-1
     - C
     - 50 strict gates; 310 nets routed again, 378 s; 2 nets over the rule
     - 3 strict gates; 20 nets routed again, 340 s; ``fanout7256/A`` (net6829) still over the
       rule
     - failed
   * - eco-7
     - top, route-2
     - D, second pass listing from 150 only
     - 47 strict gates; 391 nets routed again and 40 joined to a diode, 223 s; 7 nets over the
       rule; hold +0.062 -> +0.001
     - 10 strict gates; 0 nets routed again, 10 joined, 0 over the rule
     - failed: ``place5800/A`` at 181.7, from under 150, on ``u_broadcast.write_data[31]``,
       which the pass had joined to a diode
   * - eco-8
     - top, route-2
     - D
     - as eco-7
     - 59 gates from 120; 50 nets joined; 1,113 markers in the first iteration (550 Metal3
       shorts), and a worker of the third ("guides tiles") iteration ran for more than 10 min
     - stopped
   * - eco-8b
     - top, eco-8's first pass
     - D, the diodes without incremental global routing
     - (eco-8's)
     - 59 diodes; the router saw 0 markers and finished in 42 s, leaving the diodes unjoined:
       the same 7 nets over the rule
     - rejected: the guides must take in the diodes
   * - eco-9
     - partition, rel-14
     - D, hold repaired to 0.1 ns, any cell moving in legalisation
     - shift hold -0.073 -> +0.101; 1,901 nets routed again, 24 over the rule
     - (with the diodes of eco-8b) 4 nets over the rule
     - failed
   * - eco-10
     - partition, rel-14
     - D
     - 963 nets routed again, 26 joined, 626 s; 9 over the rule; hold -> +0.006
     - hold +0.006 repaired to +0.060: 271 nets routed again, 16 joined; 6 over the rule
     - failed
   * - eco-11
     - top, route-2
     - D
     - 391 nets routed again, 40 joined, 234 s (pass 329 s); 7 over the rule; func setup
       +0.890 ns
     - hold +0.001 repaired to +0.062: 13 nets routed again, 10 joined, 213 s (pass 279 s);
       0 over the rule
     - passed: 0 strict gates at 180 or more; func setup +0.849 ns, hold +0.048 ns
   * - eco-12
     - partition, rel-14
     - D, only new and resized cells moving
     - 139 nets routed again, 28 joined, 175 s (pass 226 s); 1 over the rule; hold +0.010
     - hold +0.010 repaired to +0.060: 210 nets routed again, 4 joined; 5 over the rule
     - failed
   * - eco-13
     - top, route-2
     - D, only new and resized cells moving
     - stopped in its first pass, when structure E was set
     -
     - stopped
   * - eco-14
     - partition, rel-14
     - E, b5e1cb3's last pass (slew misses left to sign-off)
     - shift hold -0.073 -> +0.101; 366 nets routed again, 28 joined, 416 s (pass 490 s); 1 net
       over the rule; hold at the next extraction +0.012
     - hold repaired to +0.100: 40 nets routed again, 3 joined, 331 s (pass 440 s); 0 over the
       rule
     - passes clean, 0 strict gates at 180 or more; final func setup +0.360 ns, hold +0.100 ns;
       but 5 SRAM inputs over their 0.60 ns slew limit (0.66 to 0.75 ns) at the final extraction
   * - eco-15
     - partition, eco-14's first pass
     - E, 210b68a's last pass
     - (eco-14's)
     - hold +0.012 -> +0.100 and 5 slew misses -> 0 by sizing; 46 nets routed again, 3 joined,
       126 s; 0 over the rule
     - passed: at the final extraction no slew or capacitance miss, 0 strict gates at 180 or more
   * - eco-16
     - top, route-2
     - E, 210b68a (3 threads)
     - 47 strict gates; shift hold -0.087 -> +0.100; 397 nets routed again, 39 joined, 547 s
       (pass 643 s); 5 nets over the rule; hold at the next extraction +0.072
     - 5 diodes joined, no net routed again (hold over 0.03 ns), 327 s (pass 417 s); 0 over
       the rule
     - passed: 0 strict gates at 180 or more; func setup +0.815 ns, hold +0.073 ns, no slew or
       capacitance miss

The record run rel-16
---------------------

rel-16 (runs/make_signoff_rel16.rst) built commit 210b68a from an empty folder at 12 threads.
Its partition's route stage, from ``route_passes.txt``: main detailed route 11 min 13 s; pass 1
routed 366 nets again and joined 28 diodes (route 138 s, pass 201 s), leaving 1 net over
OpenROAD's rule; pass 2 routed 46 again and joined 3 (route 98 s, pass 163 s): 0 markers, 0 nets
over the rule, no gate at a strict ratio of 180 or more; final ECO report func setup +0.356 ns,
hold +0.100 ns, no slew or capacitance miss. The passes gave the same counts as trials eco-14 and
eco-15 on the same main route.

The top's main detailed route (before any pass) reached its fourth ("guides tiles") iteration
with 22 markers 12 minutes after it started, and stood there, at 30% of its workers with one
worker running, for 28 min 30 s (its elapsed time equal to its processor time), before it ended
with 0 markers; the main route took 40 min 48 s. Three backtraces of the running thread
(gdb, taken during the stall) all stood in that worker's setup, in the design-rule checker's
``FlexGCWorker::Impl::initNet_pins_polygonCorners_helper``, which builds the corners of every
net's shapes in the worker's box. That the box is large, taking in much of the supply grid,
because a guides-tiles worker follows the guides of a long net with a marker, is a guess, not a
finding: in the top's global route the longest net is ``test_mode`` (3,866 um of
half-perimeter, 12 pins), and a dozen two-pin nets reach about 2,000 um.

The top's passes then failed the stage. Pass 1 routed 341 nets again and joined 37 diodes (route
135 s, pass 221 s), leaving 9 nets over OpenROAD's rule; pass 2 joined 13 diodes and routed no
net again (route 128 s), and left one net over the rule: ``place6557/A`` on net6557, at a
cumulative ratio of 290.6 on Metal3 against 200, a gate that the strict list (from 120) did not
hold. ``eco_diodes.tcl`` had read the report of ``check_antennas`` in the session that wrote it,
and the command writes its report only when the session ends: the report was empty, and no
trial had given a diode for OpenROAD's rule alone (FLW-0960 said 0 in every one of them).
Commit a88ff53 has the pass's extraction session write the report and the diodes session read
it. Trial eco-17 ran the two passes of a88ff53 on rel-16's top main route (``make top-eco``
in rel-16's folder, 12 threads). The first pass now gave 2 diodes for OpenROAD's rule beside
its 49 strict ones (7 strict gates left out: the timing repair had moved their pins), routed 341
nets again and joined 37 diodes (route 136 s, pass 203 s), and left 10 nets over the rule, all
of them on the second pass's strict list. The second pass joined 15 diodes and routed no net
again (route 132 s), and net6557 came out over the rule at ``place6557/A`` once more, with the
same ratio (290.6 on Metal3): a net that was over neither rule at the pass's start, so the
route that joined the diodes had moved its wires. The stage failed again (FLW-0983). Timing at
the passes' extractions: func setup +0.785 and then +0.713 ns, hold +0.101 and then +0.094 ns.

eco-17b repeated eco-17's second pass alone on a copy of its first pass's database, with the
same result (15 diodes joined, net6557 over the rule, route 117 s), and kept the database.
net6557 is a two-pin net from ``place6558/X`` at x = 1,289 um to ``place6557/A`` at x = 2,643 um,
1,354 um between two repair buffers. The route that joined the diodes took 27 of its 35 wire
shapes away and laid 21 new ones, 274 um of them on Metal3 into ``place6557/A``; the nearest new
diode (``strict_diode_62``, on net7500) stands at x = 2,405 um under the net's span. Such long
two-pin nets between repair buffers, a dozen of them near 2,000 um in the top's global route,
are both where a neighbour's diode makes the router move a whole net and, perhaps, where its
workers stall; bounding the top's wire length in repair_design would cut them, and is not yet
tried.

eco-17c repeated eco-17b with commit 0898292, which only moves the three scripts' legalisation
with the other cells held into one procedure (``::legalise_holding``): the same 15 diodes, the
farthest 10.11 um from its gate's pin as in eco-17b, and the same result (net6557 over the rule,
route 118 s).

The cause of net6557, and the last pass's guard (eco-18 to eco-20)
------------------------------------------------------------------

Probes on eco-17b's first-pass database (rel-16's folder, 12 threads), comparing every net's
guides and wire shapes before and after the second pass's sessions:

- The diodes session's incremental global routing gave new guides to the 13 nets that got a
  diode and to no other net (net6557's guides, Metal5 from end to end with a stack at each end,
  did not change), and it destroyed those 13 nets' wires. So a joined net did not keep its
  wires, as the flow's comments said: the router routed it again whole, on its new global route.
- After the second pass's detailed route 20 nets had new wires: the 13 joined nets (most of their
  shapes new) and 7 that the pass had not changed, net6557 among them (strict ratio 6.4 at the
  pass's start, 290.6 after).
- With the diodes' guides added and the wires kept, the router changed no wire and joined none of
  the 15 diodes (10 nets left over OpenROAD's rule): it joins a diode only to a net without wires.
- With each joined net's wires destroyed but its own global route kept, plus Metal1 and Metal2
  guides over the gcells from the gate's pin to its diode: 17 nets changed (the 13 and 4 others,
  net6557 not among them), 0 markers, 0 nets over OpenROAD's rule, route 106 s.

Trial eco-18 ran both passes with that change (``make top-eco`` on rel-16's top main route, 12
threads): pass 1 gave 51 diodes (49 strict, 2 for OpenROAD's rule), routed 341 nets again and
41 on their kept global route with a diode (route 135 s, pass 197 s), and left 6 nets over the
rule; pass 2 gave 13 diodes and routed no other net again (route 99 s, pass 153 s): 0 markers,
0 nets over the rule, no gate at a strict ratio of 180 or more; final ECO report func setup
+0.709 ns, hold +0.091 ns. The top's route stage passes.

eco-18f ran the same on rel-16's partition main route (``make focus-eco``), which rel-16 had
passed: its second pass routed 35 nets again for the shift mode's hold and slew repair and left
one net over OpenROAD's rule, ``port_bist_addr[7]`` at the scan input of
``g_slot[0].u_slot.s5_old[11]`` (cumulative ratio 356.7 against 200), a net that the pass had
changed and so routed again whole, with no pass after it to mend it. The stage failed.

The last pass therefore guards the nets it changes before they are routed again (commit
b0997b5): ``flow/scripts/eco_changed.tcl`` lists them, and ``flow/scripts/strict_antennas.py``
with ``GUARD=1`` bounds each gate's strict ratio on them by the metal of all the net's guides
(each guide's length less its width, at the layer's wire width) over its gate area; each gate
at 100 or more by that bound gets a diode. Probe guard-1 checked the bound on eco-18f's partition
after its first pass: of 24,187 gates, 70 stood at a strict ratio of 100 or more on their wires,
and none of them under 100 by the bound (none at 150 or 200 either); 3,911 gates without a diode
on their net stand at 100 or more by the bound, which is why it is used only on the few nets
that the last pass changes.

Trial eco-19f (the guard added) on the partition: the second pass changed 35 nets, and the guard
gave 31 diodes on them beside 6 strict ones; 0 nets over OpenROAD's rule, but the final strict
check found ``wire2252/A`` at 181.7 (186.7 at the pass's start), against 180: the stage failed.
Both its diodes, one from each pass, 10 and 17 um from the pin on the far side from the driver,
were joined through Metal4 and Metal5, so neither was in the gate's part of the net up to Metal3,
which holds a 181 um Metal3 run from the driver side. eco-19 on the top passed as eco-18.

Commit b0997b5 therefore also starts each diode two diode widths from its gate's pin towards the
net's driver, so that legalisation tends to put it under the wires that reach the gate. Trial
eco-20f (b0997b5) on the partition: pass 1 gave 39 diodes, routed 366 nets again and 28 with a
diode (route 151 s, pass 235 s; 3 nets over the rule); pass 2 changed 40 nets, gave 5 strict and
38 guard diodes (the farthest 37.7 um from its pin), routed 40 nets again and 5 with a diode
(route 118 s, pass 183 s): 0 markers, 0 nets over the rule, no gate at 180 or more; final ECO
report func setup +0.359 ns, hold +0.069 ns.

Trial eco-20 (b0997b5) on the top then failed: its second pass changed no net by timing repair,
gave 14 strict diodes (the farthest 10.11 um from its pin) and routed their 14 nets again whole
(route 151 s), and ``u_broadcast.g_spine[1].write_data_q[15]``, which had got a diode for
``hold7518/A`` (251.9 at the pass's start), came out with two other gates over OpenROAD's rule
(cumulative 277.0 and 255.5 against 200). A net that gets a diode is routed again whole as much
as a changed one, so the guard must cover it too: from the next commit the last pass guards the
nets changed by its repairs, the nets of the gates on its strict list and the nets over
OpenROAD's rule at its start (``flow/scripts/eco_changed.tcl``). A record run (rel-17) of b0997b5
had been started from an empty folder at 13:16 and was stopped by hand at 13:37, in its
partition's second pass, when eco-20 failed.

Trials eco-21f and eco-21 ran that structure on the same two main routes, side by side at 12
threads each. Partition: pass 1 as in eco-20f (route 149 s, pass 204 s); pass 2 guarded 68 nets
(40 changed by its repairs, 28 with a gate on its strict list), gave 5 strict and 113 guard
diodes (the farthest 37.7 um from its pin), routed 40 nets again and 28 with a diode (route
117 s, pass 174 s): 0 markers, 0 nets over OpenROAD's rule, no gate at a strict ratio of 180 or
more; final ECO report func setup +0.350 ns, hold +0.069 ns. Top: pass 1 as in eco-20 (route
157 s, pass 226 s); pass 2 guarded 43 nets (all with a gate on its strict list; its repairs
changed none), gave 14 strict and 98 guard diodes (the farthest 10.11 um from its pin) and routed
43 nets again with them (route 118 s, pass 183 s): 0 markers, 0 nets over the rule, no gate at
180 or more; final ECO report func setup +0.708 ns, hold +0.086 ns. Both levels' route stages
pass with two passes after the main detailed route.

These trials ran beside other runs, so their times are longer than a run alone would take.

The record run rel-18
---------------------

rel-18 (runs/make_signoff_rel18.rst) built commit 69f9567, which has these passes, from an empty
folder at 12 threads. Each level's route stage, from ``route_passes.txt``:

.. list-table::
   :header-rows: 1

   * - level
     - main detailed route
     - pass 1
     - pass 2
     - tree's database to routed database
   * - partition
     - 11 min 20 s
     - 366 nets routed again, 28 joined to a diode, 1 net left over OpenROAD's rule; route
       145 s, pass 213 s
     - 40 nets routed again, 28 joined to a diode (5 strict and 113 guard diodes); route 119 s,
       pass 189 s
     - 20 min 4 s
   * - top
     - 10 min 17 s
     - 279 nets routed again, 36 joined to a diode, 1 net left over OpenROAD's rule; route
       174 s, pass 242 s
     - no net changed by its repairs; 35 joined to a diode (3 strict and 110 guard diodes);
       route 353 s, pass 415 s
     - 22 min 33 s

Both levels ended their stage with 0 markers, 0 nets over OpenROAD's rule and no gate at a
strict ratio of 180, after two passes. The top's stage took 22 min 33 s from its tree's database,
where rel-14b's had run at least five detailed routes after the main one and was stopped more than
64 minutes in, and where rel-16's main route alone took 40 min 48 s. The top's pass 2
route took 353 s for 35 nets, three times the 118 s of trial eco-21 for 43: the number of
routes is bounded, the time of each is not. Pass 2's diodes ran at most 14.86 um from their
gates at the top and 37.7 um in the partition.

Data-net slews
--------------

``flow/scripts/slew_report.tcl`` on each level's final database with the flow's final extraction,
func, slow corner (slew-1 and slew-2). The repair limit for data nets is the Liberty's 2.507 ns
less the flow's 20% margin, about 2.0 ns.

.. list-table::
   :header-rows: 1

   * - level, run
     - largest data-net slew
     - pins over 1.0 ns
     - pins over 0.5 ns
   * - partition, rel-14
     - 1.960 ns at ``u_table_load.table_addr[5]`` D (net ``_00155_``)
     - 642
     - 2,672
   * - partition, rel-16
     - 1.952 ns at the same pin
     - 677
     - 2,571
   * - top, rel-14
     - 2.098 ns at ``place6451/A`` on ``focus_readout_data[87]``, a partition output
     - 764
     - 3,273
   * - top, rel-16
     - not measured: the run's top did not reach its final database
     -
     -
   * - partition, eco-21f (slew-3)
     - 1.750 ns at ``u_table_load.table_addr[5]`` D
     - 488
     - 2,299
   * - top, eco-21 (slew-3)
     - 1.856 ns at ``place6485/A`` on ``focus_readout_data[79]``, a partition output
     - 590
     - 2,571
   * - partition, rel-18 (slew-4)
     - 1.952 ns at ``u_table_load.table_addr[5]`` D
     - 700
     - 2,607
   * - top, rel-18 (slew-4)
     - 2.148 ns at ``boundary_diode_622/A`` on ``u_egress.g_side[1].u_side_gate.enable``, fed by
       the partition output ``u_focus1/readout_valid``
     - 790
     - 3,069

slew-3 read the routed databases of trials eco-21f and eco-21 (4b59271's passes on rel-16's main
routes), extracted at 1.0 of the kit's capacitance with its extraction rules
(``eco_timing.tcl`` STEP=extract), before fill: not the final extraction that slew-1 and slew-2
read, so its figures are not to be compared with theirs closely.

slew-4 read rel-18's final databases with the flow's final extraction, like slew-1 and slew-2.
The partition's worst pin is the same as in rel-14 and rel-16. The top's worst net runs from the
partition pin ``u_focus1/readout_valid`` (x = 2,216 um, on the partition's south edge) to a clock
gate's enable at x = 3,326 um; the placement's one repeater on it, ``place6377``, stands at x =
2,952 um, 737 um from the pin, inside its pins' box, so the buffer pull left it there, and the
partition's output cell drives that wire alone. It is under the Liberty limit of 2.507 ns, which
sign-off holds (no slew miss at either level), and over the flow's 2.0 ns repair target, which
the repair at the top cannot meet by sizing a driver inside the partition.

The partition's placement is the same in both runs, so its slews are too; the worst of them
come from the table loader's registers, far from their drivers on the table SRAM's pin edge. The
top's worst are partition outputs into long nets. The data-net limit stays the Liberty's: a
margin of 40% at the partition had overflowed its band edges with 112 buffers at the SRAMs' pin
rows (config.mk), and the worst setup path of rel-14 came from the misplaced buffers, whose xor2_1
drove 1.26 ns within that limit, not from the limit itself.

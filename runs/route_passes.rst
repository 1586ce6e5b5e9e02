The route stage's ECO passes, the top's buffer pull and its setup margin
=======================================================================

Trials in a copy of rel-14's build folder (rel-14's partition, and the top's floorplan and
placement of 439dbbe), with the flow scripts of the commits named below. The ECO trials ran with
``make focus-eco`` or ``make top-eco``, which copy the level's main detailed route
(``5_3_fillcell.odb``) and run the two passes on the copy. Figures from the flow's own reports:
FLW-0980 is the timing ECO's view at 1.15 (setup) and 0.85 (hold) of the kit's capacitance, not
sign-off's.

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
       of the third iteration, 2 Metal2 shorts left and mended by the fifth; then 3 nets over
       OpenROAD's rule, ``repair_antennas`` inserted 7 diodes, and the round's second detailed
       route was still in its third iteration when the run was stopped
     - more than 36 min 42 s

Trials of the passes
--------------------

Each row is one trial of the two passes. The structures:

- A (commit 4dccb00's parent, ``wip`` history): diodes first, then the modes; OpenROAD's rule
  mended by ``repair_antennas`` in the diodes session; every changed net routed again.
- B: the modes first, then the diodes; the pins over OpenROAD's rule taken from
  ``check_antennas`` on the wires; in the second pass a diode also beside every gate of every
  changed net with no diode within 20 um.
- C: B without the second pass's extra diodes, and the second pass repairing only what fails.
- D: C, with a net whose only change is a new diode keeping its wires, and the tree's
  non-default rule taken off before each ECO route.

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
     - 55 strict gates, ``repair_antennas`` found 1 of the 11 nets that ``check_antennas``
       found; shift hold -0.134 -> +0.033; 160 nets routed again, 344 s (pass 428 s); 2 nets
       over OpenROAD's rule after it
     - 3 strict gates, ``repair_antennas`` found 0 of the 2 nets; 2 nets routed again, 228 s
       (pass 287 s); 0 over the rule
     - passed: 0 gates at 180 or more, func setup +0.547 ns, shift hold +0.030 ns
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
       291.4): the first pass had given a diode to ``_11168_/A`` on the same net, whose new
       route then ran 291 um-ratio of Metal2 to ``_07464_``, and the second pass's diode beside
       it was joined only at Metal3 after the net was routed again
     - failed
   * - eco-5
     - top, route-1
     - C
     - 50 strict gates; 310 nets routed again, 378 s; 2 nets over the rule
     - 3 strict gates; 20 nets routed again, 340 s; ``fanout7256/A`` (net6829) still over the
       rule
     - failed

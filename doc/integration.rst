Adelaide-SAFT integration notes
===============================

Adelaide-SAFT is the synthetic aperture focusing engine of the imaging ASIC, a hard block in IHP
SG13G2 at 120 MHz. It takes A-scans from the front end on a 32-bit stream at its west edge, adds
them into a 32-column aperture of 256 depth rows as the probe carriage moves, and sends each
column that leaves the aperture to the image DMA on a 64-bit stream at its east edge. The top
level, ``saft_top``, contains the framer, position tracker, sequencer, broadcast, egress merge
and test access port along a spine on its south edge. Above the spine are four instances of the
hardened partition ``saft_focus`` (``u_focus0`` to ``u_focus3`` from west to east), each with
five SRAMs. The ports, registers and stream formats are specified in the interface document,
and the floorplan, clocking and budgets in the plan. The README gives the sign-off status, the
measured figures and the open items.


Outline and pins
----------------

The die is 4,890 x 1,620 um (7.92 mm2, 3.02 to 1). The spine runs from x = 20 to 4,870 um and
y = 20 to 170 um. Partition p is 1,190 x 1,410 um with its lower left corner at
(20 + 1,220p, 190) um. Rows exist only in the spine. The partitions, the 30 um channels between
them and the 20 um margins therefore hold no standard cells.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - pins
     - edge
     - layer
     - place
   * - ``west_valid``, ``west_data[31:0]``
     - west
     - Metal3
     - y = 20 to 170 um beside the spine, in bit order from the south, ``west_valid`` first
   * - ``east_valid``, ``east_data[63:0]``
     - east
     - Metal3
     - y = 20 to 170 um beside the spine, in bit order from the south, ``east_valid`` first
   * - ``tdo``, ``tdi``, ``tms``, ``trst_n``, ``tck``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``
     - south
     - Metal2
     - x = 2,375 to 2,445 um, in this order from the west, beside the clock root and the test
       access port
   * - ``scan_in[2p]``, ``scan_in[2p+1]``, ``scan_out[2p]``, ``scan_out[2p+1]``
     - south
     - Metal2
     - under the scan pins of partition p, x = 942.1 + 1,220p to 987.6 + 1,220p um
   * - VDD, VSS
     - whole die
     - TopMetal2
     - straps east to west, see Power

These places are the constraints of the floorplan script (``flow/saft_top/floorplan.tcl``),
used with the partition abstract from its final database. The placer spaces the pins at least
three tracks apart inside each range.

The block occupies all layers inside its outline. Its signals use Metal1 to Metal5 inside the
partitions and Metal2 to TopMetal1 in the spine, and TopMetal2 carries its power grid over the
whole die. No chip signal may therefore cross the outline.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - clock
     - period
     - source
   * - ``clk``
     - 8.333 ns (120 MHz)
     - the chip's core clock, shared with the front end and the image DMA. Uncertainty 0.25 ns
       setup and 0.05 ns hold, 5% derates early and late.
   * - ``tck``
     - 50 ns (20 MHz)
     - the test clock, asynchronous to ``clk``. Same uncertainty and derates.

A multiplexer at the root of the core tree (``u_mux``, sg13g2_mux2_2) passes ``tck`` to all
scanned registers when ``test_mode`` is 1. The test access port always runs on ``tck`` and is
not scanned. Each crossing between the two clocks goes through a synchronizer, as listed in the
plan.

The clock tree of the block starts at its ``clk`` pin. The ``clk`` pin of each partition gets a
separate balanced branch from the root. Delay cells at the root of the top-level register tree
hold the top-level registers back by the insertion delay of the partition, so that the partition
registers are clocked within 0.1 ns of the top-level register mean. Inside the partition the
SRAMs are clocked about 0.4 ns ahead of the partition register mean.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, slow corner
     - measured
     - run
   * - partition, register mean from its ``clk`` pin
     - 1.506 ns (skew 0.473 ns)
     - rel-25
   * - partition, SRAMs ahead of its register mean
     - 0.391 to 0.480 ns
     - rel-25
   * - top, register mean from the block's ``clk`` pin
     - 3.321 ns (skew 0.665 ns)
     - rel-25
   * - partition registers against the top's register mean
     - 0.027 ns ahead to 0.016 ns behind
     - rel-25

The figures are release 1.4's, from ``make focus-final-timing`` and ``make top-final-timing`` on
the record run's final databases with the flow's extraction, which the release run repeats
(runs/make_signoff_rel25.rst).

The port budgets below count from the mean clock arrival at the registers inside the block, not
from its ``clk`` pin. The chip clock tree must therefore deliver ``clk`` to the output registers
of the front end and the input registers of the image DMA at the time of the register mean of the
block, within the skew that those budgets leave. The insertion delay of the block for this is
taken from the table.


Port budgets
------------

All west and east ports are registered at the die edge. Minimum delays are 0 ns on all ports,
and hold is met inside the block against the same mean. In the constraints each input is driven
by sg13g2_buf_4, and the loads are 10 fF on the west ports, 20 fF on the east ports and 10 fF on
``tdo`` and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - port
     - ``func``
     - ``shift``
     - ``bist``
   * - ``west_valid``, ``west_data``
     - input 3.3 ns, ``clk``
     - input 10 ns, ``tck``
     - input 3.3 ns, ``clk``
   * - ``east_valid``, ``east_data``
     - output 4.2 ns, ``clk``
     - output 10 ns, ``tck``
     - output 4.2 ns, ``clk``
   * - ``tms``, ``tdi``
     - input 10 ns, ``tck``
     - input 10 ns, ``tck``
     - input 10 ns, ``tck``
   * - ``tdo`` (launched on the falling edge)
     - output 10 ns, ``tck``
     - output 10 ns, ``tck``
     - output 10 ns, ``tck``
   * - ``scan_en``
     - 0
     - input 10 ns, ``tck``
     - 0
   * - ``scan_in``
     - 8.333 ns bound, not captured
     - input 10 ns, ``tck``
     - 8.333 ns bound, not captured
   * - ``scan_out``
     - 8.333 ns bound
     - output 10 ns, ``tck``
     - 8.333 ns bound
   * - ``rst_n``, ``trst_n``
     - 8.333 ns to their synchronizers
     - 10 ns to every register they reset
     - 8.333 ns to their synchronizers
   * - ``test_mode``
     - 0
     - 1
     - 0

A bound is a ``set_max_delay -ignore_clock_latency`` with no hold check. In ``shift`` the tester
drives and samples all ports on ``tck`` with 20% of the period outside the block. The port
budgets of the partitions (4.0 ns on each side of each south port) are internal to the block and
are given in the plan.


Resets
------

``rst_n`` and ``trst_n`` are active low and may be asserted at any time. The block synchronizes
their release, and the chip needs no reset synchronizer in front of them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - asserts asynchronously and is released through a two-flop synchronizer on ``clk``. While
       it is low ``east_valid`` is 0 and west words are ignored. After it rises the framer waits
       for an idle sampled at the third ``clk`` edge or later, and the earliest accepted header
       is sampled at the fourth. The partitions take the synchronized reset and leave reset at
       the same edge as the top level. A core reset clears the engine, the aperture, ``SCALE``
       and the four counters, and cuts any packet or column in flight. It ends a memory BIST
       run, which then reads as aborted. The test access port is unchanged. The SRAM contents
       are kept, with two exceptions: the table words of a configuration packet cut by the
       reset, and the contents of all macros after a reset during memory BIST.
   * - ``trst_n``
     - asserts asynchronously and is released through a two-flop synchronizer on ``tck``. The
       test access port is in Test-Logic-Reset until the second rising ``tck`` edge after
       ``trst_n`` rises, and ``tms`` is acted on from the third. A test reset selects IDCODE and
       clears ``REQUEST`` and the aborted flag. The engine and its counters are unchanged. A
       memory BIST run that has already started runs to its end, and its result is lost.

In ``shift`` and capture, ``test_mode`` bypasses both reset synchronizers, and the tester drives
the resets straight to the registers. The table port in each partition is the exception: it
clears from two scanned flip-flops that sample ``rst_n``, at a ``tck`` edge. The tester must hold
``rst_n`` and ``trst_n`` high while it shifts.

The east stream has no column marker. The image DMA must therefore be reset with the engine, from
the same ``rst_n``. A column cut by a core reset is short, and a DMA that kept counting beats
across the reset would tag all later columns wrongly. The front end need not be reset with the
engine. ``trst_n`` can be tied to the chip's test reset.


Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - neighbour
     - what the block expects
   * - front end (west)
     - a valid-only 32-bit stream, registered at its output, adjacent to the west edge, with at
       least one idle cycle before each header. ``SCALE`` and the tables are written after each
       core reset and after each memory BIST run, before any A-scan. The block sustains one A-scan
       per 1,100 cycles, plus 64 cycles for each extra column that one A-scan retires. The 64
       cycles go into the interval after the A-scan that retires the columns. An A-scan that
       arrives while the sample-buffer half it needs is busy is dropped whole and counted.
   * - image DMA (east)
     - takes each beat of a valid-only 64-bit stream with no back-pressure, registered at its
       input, across the die from the east edge. The DMA is reset with the engine. It tags each
       column from the encoder counts it saw on the west stream. This works because the first
       beat of a retired column leaves five cycles after its readout, within the six allowed.
   * - test controller
     - an IEEE 1149.1 master on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``.
       ``test_mode`` is 0 except in scan shift and capture, and ``scan_en`` is 0 outside them.


Power
-----

The block has one supply pair, VDD and VSS, at 1.20 V nominal. The VDD!, VDDARRAY! and VSS! pins
of the SRAMs are connected to it. TopMetal2 straps 10 um wide run east to west over the whole die
on a 60 um pitch, with VSS at y = 32.68 + 60k um and VDD at y = 62.68 + 60k um. They land on the
TopMetal1 supply pins of the partitions and on the TopMetal1 straps of the spine. Each rail is
fed at six taps, three on its northmost strap and three on its southmost strap, at one sixth, one
half and five sixths of the width.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - rail
     - layer
     - south taps (x, y) um
     - north taps (x, y) um
   * - VSS
     - TopMetal2
     - (815, 32.68), (2,445, 32.68), (4,075, 32.68)
     - (815, 1,592.68), (2,445, 1,592.68), (4,075, 1,592.68)
   * - VDD
     - TopMetal2
     - (815, 62.68), (2,445, 62.68), (4,075, 62.68)
     - (815, 1,562.68), (2,445, 1,562.68), (4,075, 1,562.68)

The drop analysis of the block takes these twelve points as ideal supplies. The chip grid must
therefore connect to all six taps of each rail and hold them at the supply. The drop in the chip
grid up to the taps is not part of the figures of the block. The chip must not add TopMetal2
inside the outline.

The specification allows 2% static drop at 1.25 times the streaming power. This is 1.6% at the
streaming power, shared as 0.8% in the top level and 0.8% in each partition. Streaming power is
the power in the window of the workload in which a sweep runs while the next A-scan streams in,
from 348,265 to 350,415 ns of the workload run (rel-9). The drop
analysis of sign-off is static and runs at the typical corner, and the percentages are therefore
of 1.20 V.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - limit
     - measured, VDD and VSS
     - power in the window
   * - ``saft_focus``, each
     - 0.8%
     - 0.190%, 0.253%
     - 26.96 mW
   * - ``saft_top``, with the partitions' current at their pins
     - 0.8%
     - 0.185%, 0.176%
     - 125.1 mW
   * - whole block, both levels added, x 1.25 (``scripts/ir_total.py``)
     - 2%
     - 0.469%, 0.536%
     -

The figures are from rel-9.


Test
----

Test access port
~~~~~~~~~~~~~~~~

The test access port follows IEEE 1149.1 without a boundary-scan register. The instruction
register is 4 bits, and registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - instruction
     - data register
   * - 0x2
     - IDCODE
     - 32 bits, 0x1ADE5AF1, selected after reset
   * - 0x8
     - MBIST_CTRL
     - 1 bit, ``REQUEST``
   * - 0x9
     - MBIST_STATUS
     - 23 bits, busy (bit 0), done (1), aborted (2), fail[19:0] (22:3). Fail bit 5p+m is macro m
       of partition p (``u_voxel0``, ``u_voxel1``, ``u_sample0``, ``u_sample1``, ``u_table``).
   * - 0xA
     - ENGINE_STATUS
     - 65 bits, valid (bit 0) and the counters ``FRAME_ERRORS``, ``ASCAN_DROPS``,
       ``CONFIG_DROPS``, ``ASCANS`` (16 bits each, from bit 1). Allow one ``tck`` cycle in
       Run-Test/Idle after Update-IR, or valid reads 0.
   * - other
     - BYPASS
     - 1 bit

Memory BIST
~~~~~~~~~~~

All 20 SRAMs are tested in parallel through their BIST ports, with ``clk`` at speed and
``test_mode`` at 0. The engine in each partition runs March C- over 512 words for seven data
backgrounds, which takes 7 x 5,120 = 35,840 cycles. A run has these steps:

1. Select MBIST_CTRL and write ``REQUEST`` = 1. Busy rises two ``clk`` edges after the request
   is first sampled. A sweep in progress finishes, and with the engine idle the partitions start
   their engines 14 edges after that sample.
2. Select MBIST_STATUS and poll until done reads 1. The engines finish 35,854 ``clk`` edges after
   they start. The testbench measures ``bench_mbist_cycles`` at 36,034 against the 50,000
   allowed (rel-9, also on the final top netlist), which is about 300 us at 120 MHz.
3. Read the 20 fail bits, which are valid only with done at 1.
4. Write ``REQUEST`` = 0, and done falls.
5. Write ``SCALE`` and the tables again, because the contents of all macros are undefined after
   a run. The first A-scan after the run is a load A-scan.

The streams need not stop, because packets that arrive during a run are dropped and counted. A
core reset during a run aborts it. A ``REQUEST`` that is already 1 when a core reset ends starts
no run until it is written 0 and then 1.

Scan
~~~~

Full scan uses muxed scan flops in 8 chains from ``scan_in[k]`` to ``scan_out[k]``. Shift and
capture run on ``tck`` with ``test_mode`` at 1 and ``clk`` held low. ``scan_en`` is 1 to shift
and 0 to capture. Chain k is a segment of top-level registers, a lockup latch ``scan_lockup_k``
(sg13g2_dllrq_1, open while the clock is low) and chain k mod 2 of partition k/2. The registers
of the test access port are not scanned, and no chain ends on the first stage of a synchronizer.
Clock gates are open while ``scan_en`` or ``test_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - chains
     - top registers
     - partition chain
     - length (bits)
     - run
   * - 0, 2, 4, 6
     - 196
     - 691
     - 887
     - rel-9
   * - 1, 5
     - 196
     - 692
     - 888
     - rel-9
   * - 3, 7
     - 197
     - 692
     - 889
     - rel-9

The lockup latch adds no cycle. The lengths were measured by shifting a pattern through the final
netlists (``make final-checks``, 2,755 ``tck`` cycles for all eight chains at once).


Spare cells
-----------

Both levels contain groups of spare cells for metal-only fixes, which ``flow/scripts/spares.tcl``
places after global placement. A group ``spare_N`` contains one each of sg13g2_inv_2, buf_2,
nand2_2, nor2_2, and2_2, or2_2, xor2_1, mux2_2, a21oi_2 and dfrbp_1. All inputs of the group are
tied low through the tie cell of the group on the net ``spare_N_low``. The gates are dont_touch
but the flop is not, because a dont_touch flop stops the clock tree builder. The groups hold at
least 1% of the instances (1.25% at placement in the top level, for the repairs that follow).
In rel-9 the spares are 1.73% of the partition's instances, with every row point within
228.2 um of a group, and 1.07% of the top level's, within 229.3 um, against 250 um.

A metal-only fix is made on the final database of the level. Global routing is started in
incremental mode. The inputs of the chosen spare are taken off ``spare_N_low`` and, with its
output, joined to the nets of the change. The wires of all touched nets are removed, and global
and detailed routing finish the change. Only wiring and vias change, and the base layers of the
GDS stay as they are. The database is then finished as a new flow variant (``6_1_fill.odb`` with
its ``.sdc``, then ``make do-6_report do-gds``) and signed off again with the same limits.


Hand-off views
--------------

``make top-abstract handoff`` writes the LEF and Liberty of the top level and then copies the views
of both levels into ``build/handoff/`` (``flow/handoff.mk``), one folder per level. The views come
from the final databases and from the sign-off run of each level in ``build/signoff/LEVEL``.
``handoff`` itself rebuilds nothing. It fails when any input is missing, and when a sign-off run
read other versions of its files than those in the build folder. The verdict in the manifest is
therefore always that of the files handed off. ``MANIFEST.txt`` has a line for each file with its
level, corner or mode, the sign-off folder with its verdict line, and the commit (``+dirty`` when
the working tree had changes).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - view
     - ``saft_top``
     - ``saft_focus``
   * - GDS
     - ``saft_top.gds``, the filled GDS with the four filled partitions and the PDK SRAMs in it
     - ``saft_focus.gds``, the filled GDS
   * - LEF
     - ``saft_top.lef``
     - ``saft_focus.lef``, with the TopMetal2 fill lanes as obstructions
   * - Liberty
     - ``saft_top_CORNER.lib``, one per corner, each written by a separate tool run
     - ``saft_focus_CORNER.lib``, one per corner, each written by a separate tool run
   * - netlist
     - ``saft_top.v``, with ``saft_focus`` as a cell
     - ``saft_focus.v``
   * - SPEF
     - ``saft_top_CORNER.spef``
     - ``saft_focus_CORNER.spef``
   * - SDC
     - ``saft_top.MODE.sdc``
     - ``saft_focus.MODE.sdc``

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the modes ``func``,
``shift`` and ``bist``. The netlists and SPEF are the export and extraction of each final
database by sign-off, and their names therefore agree. The netlists contain the antenna diodes
that ``6_final.v`` of the flow leaves out. Each level's GDS is the filled one that its sign-off
run checked.

The LEF and Liberty of both levels are written by ``flow/scripts/abstract.tcl`` (``make
focus-abstract``, ``make top-abstract``) from the final database and its extraction. The driving
cell of the clocks is left out of the constraints for these views, because ``write_timing_model``
would count it into each arc.

Each input of ``saft_focus`` but ``clk`` and ``test_mode`` has ``max_transition : 0.5`` in every
corner of its Liberty. The partition is built and its setup values are taken for a ramp of up to
0.5 ns at those pins, and its hold values for sg13g2_buf_4's ramp, so a placement of the partition
must keep the ramp at each of those pins between the two. The top level meets the limit by its
repair at placement and by the timing ECO after routing. ``saft_top``'s own inputs have no such
limit in its views: their setup and hold values are taken at sg13g2_buf_4's ramp, the driving
cell of its SDC.

The SDC files source ``/opt/signoff/sdc.tcl`` from the sign-off installation. Its
``at_mean_arrival`` makes each port budget count from the register nearest the mean clock
arrival. The SDC files can be read only in OpenROAD or OpenSTA, with that file installed. Setting
``SIGNOFF_MODE`` in the environment gives the reading of sign-off, with ``scan_en`` held at 0 in
``func``. In another timer the budgets must be taken from the register mean of the block, that
is ``-clock clk`` with the insertion delay of the block added to each input and output delay.

Timing at the chip level takes these steps, which ``make flat-timing`` follows to link the levels
(``scripts/flat_timing.tcl``):

1. Read the PDK cell and SRAM Liberty for the corner, ``saft_top.v`` and ``saft_focus.v``.
2. Link ``saft_top``.
3. Read ``saft_top_CORNER.spef``, then ``saft_focus_CORNER.spef`` with ``-path u_focusN`` for
   each instance.
4. Source the SDC of the mode.


Not checked
-----------

- No chip-level placement or hierarchical timing against the top's LEF and Liberty has been tried.
- Sign-off checks each level's filled GDS with the partitions in the top as black boxes. The
  PDK's main rules and density on the top GDS with the four filled partitions flattened in ran on
  release 1.0's layouts (runs/drc_flat_1.rst), release 1.2's (drc-flat-4), release 1.3's
  (drc-flat-5) and release 1.4's (drc-flat-6, runs/make_signoff_rel25.rst): only the kit SRAM's off-grid pin markers. The
  PDK's extra rules ran on each level on its own (drc-extra-6 for release 1.4), not on the whole
  chip.
- The whole chip's LVS was not run. The top's LVS takes the signed-off partition as a black box.
- The IR figures are static, at the typical corner, with ideal supplies at the taps. Dynamic drop
  and the drop in the chip grid are not analysed.
- Scan capture is not simulated, and no test patterns or fault coverage exist for scan.
- Timing against the front end and the image DMA rests on the port budgets alone. The skew of
  the chip clock tree against the insertion delay of the block must be checked at the chip level.
- The PDK's antenna deck and sign-off count a driver's diffusion on every layer. The strict copy
  of the deck (``make antenna-focus antenna-top``) is recorded in runs/antenna_strict_2.rst for
  release 1.1 (antenna-strict-3); release 1.2 (antenna-strict-6), release 1.3 (antenna-strict-8)
  and release 1.4 (antenna-strict-9, runs/make_signoff_rel25.rst) had 0 markers in the partition
  and in the whole chip. A chip that places the partition must still protect its
  own nets into the partition's inputs and from its outputs: each partition input has a diode
  inside the partition within 2.8 um of the pin, and the flow's strict antenna check (in the
  route stage's ECO passes) judges only the level that it routes.

Adelaide-SAFT integration notes
===============================

Adelaide-SAFT is the synthetic aperture focusing engine of the imaging ASIC, a hard block in IHP
SG13G2 at 120 MHz. It takes A-scans from the front end on a 32-bit stream at its west edge, adds
them into a 32-column aperture of 256 depth rows as the probe carriage moves, and sends every
column that leaves the aperture to the image DMA on a 64-bit stream at its east edge. The top
level, ``saft_top``, holds the framer, position tracker, sequencer, broadcast, egress merge and
test access port along a spine on its south edge, and four copies of the hardened partition
``saft_focus`` (``u_focus0`` to ``u_focus3`` from west to east) above it, each with five SRAMs.
The ports, registers and stream formats are specified in the interface document, and the
floorplan, clocking and budgets in the plan. The block is not signed off, and the README lists
what is open with its measured figures.


Outline and pins
----------------

The die is 4,890 x 1,620 um (7.92 mm2, 3.02 to 1). The spine runs from x = 20 to 4,870 um and
y = 20 to 170 um. Partition p is 1,190 x 1,410 um with its lower left corner at
(20 + 1,220p, 190) um. Rows exist only in the spine, so the partitions, the 30 um channels between
them and the 20 um margins hold no standard cells.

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
     - under partition p's own scan pins, x = 942.1 + 1,220p to 987.6 + 1,220p um
   * - VDD, VSS
     - whole die
     - TopMetal2
     - straps east to west, see Power

These places are the constraints of the floorplan script (``flow/saft_top/floorplan.tcl``) with
the partition's abstract of its final database. The placer spaces the pins at least three tracks
apart inside each range.

The block owns its outline on every layer. Its signals use Metal1 to Metal5 inside the
partitions and Metal2 to TopMetal1 in the spine, and TopMetal2 carries its power grid over the
whole die, so no chip signal may cross the outline.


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

A multiplexer at the root of the core tree (``u_mux``, sg13g2_mux2_2) passes ``tck`` to every
scanned register when ``test_mode`` is 1. The test access port always runs on ``tck`` and is not
scanned. Every crossing between the two clocks goes through a two-flop synchronizer.

The block's tree starts at its ``clk`` pin. Each partition's ``clk`` pin gets a balanced branch of
its own from the root, and delay cells at the root of the top's register tree hold the top's
registers back by the partition's own insertion delay, so that a partition's registers are
clocked within 0.1 ns of the top's register mean. Inside the partition the SRAMs are clocked
about 0.4 ns ahead of its register mean.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, slow corner
     - measured
     - run
   * - partition, register mean from its ``clk`` pin
     - 1.549 ns (skew 0.538 ns)
     - focus-final-13
   * - partition, SRAMs ahead of its register mean
     - 0.385 to 0.574 ns
     - focus-final-13
   * - top, register mean from the block's ``clk`` pin
     - see README
     - not yet measured on this outline

The port budgets below count from the mean clock arrival at the block's own registers, not from
its ``clk`` pin. The chip's tree must therefore deliver ``clk`` to the front end's output
registers and the image DMA's input registers at the time of the block's register mean, within
the skew that those budgets leave, and this takes the block's insertion delay from the table.


Port budgets
------------

Every west and east port is registered at the die edge. Minimum delays are 0 ns on every port,
so hold is met inside the block against the same mean. Every input is driven by sg13g2_buf_4 in
the constraints, and the loads are 10 fF on the west ports, 20 fF on the east ports and 10 fF on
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
drives and samples every port on ``tck`` with 20% of the period outside the block. The
partitions' own port budgets (4.0 ns each side of every south port) are internal to the block and
are given in the plan.


Resets
------

``rst_n`` and ``trst_n`` are active low and may be asserted at any time. The block synchronizes
their release itself, so the chip needs no reset synchronizer in front of them.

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
       the same edge as the top. It clears the engine, the aperture, ``SCALE`` and the four
       counters, cuts any packet or column in flight, and ends a memory BIST run, which then
       reads as aborted. The test access port is unchanged. The SRAM contents are kept, except
       the table words of a configuration packet cut by the reset and every macro's contents
       after a reset during memory BIST.
   * - ``trst_n``
     - asserts asynchronously and is released through a two-flop synchronizer on ``tck``. The
       test access port is in Test-Logic-Reset until the second rising ``tck`` edge after
       ``trst_n`` rises, and ``tms`` is acted on from the third. It selects IDCODE and clears
       ``REQUEST`` and the aborted flag. The engine and its counters are unchanged, and a memory
       BIST run already started runs to its end with its result lost.

In ``shift`` and capture ``test_mode`` bypasses both reset synchronizers, so the tester drives the
resets straight to the registers and must hold ``rst_n`` and ``trst_n`` high while it shifts.

The east stream has no column marker, so the image DMA must be reset with the engine, from the
same ``rst_n``. A column cut by a core reset is short, and a DMA that kept counting beats across
the reset would tag every later column wrongly. The front end need not be reset with the engine.
``trst_n`` can be tied to the chip's test reset.


Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - neighbour
     - what the block expects
   * - front end (west)
     - a valid-only 32-bit stream, registered at its output, adjacent to the west edge, with at
       least one idle cycle before every header. ``SCALE`` and the tables are written after every
       core reset and after every memory BIST run, before A-scans. The block sustains one A-scan
       per 1,100 cycles, plus 64 cycles for each extra column that one A-scan retires. An A-scan
       that arrives while the sample-buffer half it needs is busy is dropped whole and counted.
   * - image DMA (east)
     - takes every beat of a valid-only 64-bit stream with no back-pressure, registered at its
       input, across the die from the east edge. It is reset with the engine, and tags each
       column from the encoder counts it saw on the west stream, since the first beat of a
       retired column leaves five cycles after its readout, within the six allowed.
   * - test controller
     - an IEEE 1149.1 master on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``.
       ``test_mode`` is 0 except in scan shift and capture, and ``scan_en`` is 0 outside them.


Power
-----

The block has one supply pair, VDD and VSS, at 1.20 V nominal, with the SRAMs' VDD!, VDDARRAY!
and VSS! on it. TopMetal2 straps 10 um wide run east to west over the whole die on a 60 um pitch,
VSS at y = 32.68 + 60k um and VDD at y = 62.68 + 60k um. They land on the partitions'
TopMetal1 supply pins and on the spine's TopMetal1 straps. Each rail is fed at six taps, three on
its northmost strap and three on its southmost strap, at one sixth, one half and five sixths of
the width.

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

The block's drop analysis takes these twelve points as ideal supplies, so the chip grid must
connect to all six taps of each rail and hold them at the supply. Its own drop up to the taps is
outside the block's figures. The chip must not add TopMetal2 inside the outline.

The specification allows 2% static drop at 1.25 times the streaming power, which is 1.6% at the
streaming power, shared as 0.8% in the top and 0.8% in each partition. Streaming power is that of
the workload's window in which a sweep runs while the next A-scan streams in, from 348,270 to
350,420 ns of the workload run (signoff-focus-5 and signoff-top-4). Sign-off's drop analysis is
static, at the typical corner, so the percentages are of 1.20 V.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - limit
     - measured, VDD and VSS
     - power in the window
   * - ``saft_focus``, each
     - 0.8%
     - see README
     - see README
   * - ``saft_top``, with the partitions' current at their pins
     - 0.8%
     - see README
     - see README
   * - whole block, both levels added, x 1.25 (``scripts/ir_total.py``)
     - 2%
     - see README
     -

The README's table holds the last measured figures, which are of the earlier 4,130 um die and
1,000 um partition.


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
``test_mode`` at 0. Each partition's engine runs March C- over 512 words for seven data
backgrounds, 7 x 5,120 = 35,840 cycles. A run goes as follows.

1. Select MBIST_CTRL and write ``REQUEST`` = 1. Busy rises two ``clk`` edges after the request
   is first sampled, a sweep in progress finishes, and with the engine idle the partitions start
   their engines 14 edges after that sample.
2. Select MBIST_STATUS and poll until done reads 1. The engines finish 35,854 ``clk`` edges after
   they start. The bench measures ``bench_mbist_cycles`` at 36,034 against the 50,000 allowed
   (signoff-focus-5), about 300 us at 120 MHz.
3. Read the 20 fail bits, which are valid only with done at 1.
4. Write ``REQUEST`` = 0, and done falls.
5. Write ``SCALE`` and the tables again, since every macro's contents are undefined after a run.
   The first A-scan after it is a load A-scan.

The streams need not stop, because packets that arrive during a run are dropped and counted. A
core reset during a run aborts it, and a ``REQUEST`` that is already 1 when a core reset ends
starts no run until it is written 0 and then 1.

Scan
~~~~

Scan is full, with muxed scan flops, in 8 chains from ``scan_in[k]`` to ``scan_out[k]``. Shift
and capture run on ``tck`` with ``test_mode`` at 1 and ``clk`` held low, with ``scan_en`` at 1
to shift and 0 to capture. Chain k is a segment of top registers, a lockup latch
``scan_lockup_k`` (sg13g2_dllrq_1, open while the clock is low) and chain k mod 2 of partition
k/2. The test access port's registers are not scanned, and no chain ends on a synchronizer's
first stage. Clock gates are open while ``scan_en`` or ``test_mode`` is 1.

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
     - own-5
   * - 1, 5
     - 196
     - 692
     - 888
     - own-5
   * - 3, 7
     - 197
     - 692
     - 889
     - own-5

The lockup latch adds no cycle. The lengths were measured by shifting a pattern through the final
netlists of the earlier outline, and the top's segments are stitched by location, so they can
change by a few registers on the current one.


Spare cells
-----------

Both levels hold groups of spare cells for metal-only fixes, placed after global placement by
``flow/scripts/spares.tcl``. A group ``spare_N`` is one each of sg13g2_inv_2, buf_2, nand2_2,
nor2_2, and2_2, or2_2, xor2_1, mux2_2, a21oi_2 and dfrbp_1, with every input tied low through its
own tie cell on the net ``spare_N_low``. The gates are dont_touch, and the flop is not, since a
dont_touch flop stops the clock tree builder. The groups hold at least 1% of the instances
(1.25% at placement at the top, for the repairs that follow) and every row point is planned within
220 um of a group, for the 250 um required.

A metal-only fix is made on the level's final database. Global routing is started incremental,
the chosen spare's inputs are taken off ``spare_N_low`` and joined with its output to the nets of
the change, the wires of every touched net are destroyed, and global and detailed routing finish
the change. Only wiring and vias change, so the base layers of the GDS stay as they are. The
database is then finished as a new flow variant (``6_1_fill.odb`` with its ``.sdc``, then
``make do-6_report do-gds``) and signed off again with the same limits. The README gives the last
measured share and reach of each level.


Hand-off views
--------------

``make top-abstract handoff`` writes the top's LEF and Liberty and then copies the views of both
levels into ``build/handoff/`` (``flow/handoff.mk``), one folder a level, from the final
databases and from each level's sign-off run in ``build/signoff/LEVEL``. ``handoff`` itself
rebuilds nothing. It fails when any input is missing, and when a
sign-off run read other versions of its files than the ones in the build folder, so the verdict
in the manifest is always that of the files handed off. ``MANIFEST.txt`` has a line for each file
with its level, corner or mode, the sign-off folder with its verdict line, and the commit
(``+dirty`` when the working tree had changes).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - view
     - ``saft_top``
     - ``saft_focus``
   * - GDS
     - ``saft_top.gds``, the filled GDS with the four filled partitions and the kit's SRAMs in it
     - ``saft_focus.gds``, the filled GDS
   * - LEF
     - ``saft_top.lef``
     - ``saft_focus.lef``, with the TopMetal2 fill lanes as obstructions
   * - Liberty
     - ``saft_top_CORNER.lib``, one a corner, each written in a session of its own
     - ``saft_focus_CORNER.lib``, one a corner, each written in a session of its own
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
``shift`` and ``bist``. The netlists and SPEF are sign-off's own export and extraction of each
final database, so their names agree, and the netlists carry the antenna diodes that the flow's
``6_final.v`` leaves out. The top's GDS is the one that its sign-off run checked with density
fill added.

Both levels' LEF and Liberty are written by ``flow/scripts/abstract.tcl`` (``make
focus-abstract``, ``make top-abstract``) from the final database and its extraction. The clocks'
driving cell is left out of the constraints for them, because ``write_timing_model`` would count
it into every arc.

The SDC files source ``/opt/signoff/sdc.tcl`` from the sign-off installation, whose
``at_mean_arrival`` makes each port budget count from the register nearest the mean clock
arrival. They read in OpenROAD or OpenSTA only, with that file installed. Setting ``SIGNOFF_MODE``
in the environment gives sign-off's reading, with ``scan_en`` held at 0 in ``func``. In another
timer the budgets must be taken from the block's register mean, that is ``-clock clk`` with the
block's insertion delay added to each input and output delay.

For timing at the chip level, read the kit's cell and SRAM Liberty for the corner,
``saft_top.v`` and ``saft_focus.v``, link ``saft_top``, read ``saft_top_CORNER.spef`` and then
``saft_focus_CORNER.spef`` with ``-path u_focusN`` for each copy, and source the mode's SDC. This
is how ``make flat-timing`` links the levels (``scripts/flat_timing.tcl``).


Not checked
-----------

- The block is not signed off. The README lists every open item and its figure.
- The top has no LEF or Liberty view, so no chip-level placement or hierarchical timing against
  it has been tried.
- Sign-off checked the top's GDS before its density fill and without the kit's extra DRC rules.
  The fill that the top adds outside the partitions was checked only on a clip of an early
  placement (``runs/fill_density.rst``).
- The IR figures are static, at the typical corner, with ideal supplies at the taps. Dynamic drop
  and the chip grid's own drop are not analysed.
- Scan capture is not simulated, and no test patterns or fault coverage exist for scan.
- Timing against the front end and the image DMA rests on the port budgets alone. Skew of the
  chip's tree against the block's insertion delay is the chip's to check.
- Antennas on nets that cross a partition's edge are judged only by the kit's deck, which passes
  most of them, and no run of a stricter deck is recorded. The top's diodes at the partitions'
  inputs are not all in place, as the README lists.

Adelaide-SAFT plan
==================

Adelaide-SAFT is the synthetic aperture focusing engine of an ultrasonic weld scanner. It is
built in IHP SG13G2 with OpenROAD-flow-scripts, runs at 120 MHz at the slow corner (1.08 V,
125 C), and is about 71,000 placed cells and 20 SRAMs. It is one top level, ``saft_top``, and
one hardened partition, ``saft_focus``, placed four times as ``u_focus0`` to ``u_focus3`` from
west to east. Partition p owns depth rows 64p to 64p+63. What is seen at the ports and registers
is specified in the interface document. This plan gives the structure, the floorplan, the
clocking and the budgets, each derived from the data flow.


Structure
---------

The top's units sit along a spine on the south edge, in the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``saft_framer``
     - parses packets, counts framing errors, routes configuration writes, drops A-scans that
       would overrun the sample buffers
   * - ``saft_position``
     - scales the encoder count to half-columns over three pipelined cycles, keeps the
       high-water column and decides which columns retire
   * - ``saft_sequencer``
     - owns the sample-buffer halves, starts each sweep, issues the retire readouts staggered by
       partition
   * - ``saft_broadcast``
     - pipelined distribution of sample words, table writes and sweep commands, with a register
       stage beside each partition
   * - ``saft_egress``
     - pipelined merge of the four partitions' readouts onto the east port
   * - ``saft_tap``
     - IEEE 1149.1 test access port in the ``tck`` domain

Each partition holds ``saft_sweep`` (column and row counters, table reads, pauses),
``saft_slot`` twice (``u_slot0``, ``u_slot1``), ``saft_readout`` (retire readout and fresh
flags), ``saft_table_load`` and ``saft_mbist`` (one engine for all five macros). SRAMs, clock
gates, the clock multiplexer and synchronizers sit behind the wrappers ``saft_sram_2p``,
``saft_sram_1p``, ``saft_clock_gate``, ``saft_clock_mux``, ``saft_sync`` and
``saft_reset_sync``. The macro inside each SRAM wrapper is ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - instance
     - macro
     - size (um)
     - orientation
   * - ``u_sample0``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - R0
   * - ``u_sample1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - MX
   * - ``u_voxel0``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - R0
   * - ``u_voxel1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - MX
   * - ``u_table``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - R0

A macro's pins are all on one long edge, the bottom in R0, so an R0 macro and an MX macro face
each other across a band. ``A_DLY`` and ``B_DLY`` are tied to 1.

``SLOTS`` is 2. With one slot the throughput halves and the 20 macros would no longer match, so
one slot is kept only as a fallback of the RTL.


Throughput
----------

With two slots the target is one A-scan per 1,100 cycles with one retired column per A-scan,
which is the sustained case. The figures below are from a simulation of the RTL in which
A-scans wait for their sweeps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - cycles
   * - updates, 32 columns of 32 cycles
     - 1,024
   * - readout pause for one retired column
     - 16
   * - pipeline fill and drain in the partition
     - 8
   * - status return and the next start
     - 6
   * - sweep period
     - 1,054
   * - target
     - 1,100
   * - margin
     - 46 (4.2%)

Each extra column retired by one A-scan costs 64 cycles, because the east stream carries a
column in 64 beats. An A-scan is 258 words plus one idle cycle, so it streams into the free
half well within the previous A-scan's sweep. The workload run of the testbench streams A-scans
at the target rate with the carriage advancing one column per A-scan and prints
``FIGURE ascan_cycles N``, the mean interval between completed A-scans in steady state. The
goal ``bench_ascan_cycles`` is at most 1,100.


Egress latency
--------------

A retired column must start leaving the east edge within six cycles of its readout, because the
east neighbour tags columns with the encoder count it saw on the west stream. The readout is
the edge at which the voxel banks sample the first read address.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - register
     - place
   * - 0
     - read address sampled by the voxel banks
     - voxel band
   * - 1
     - read data captured at the macro pins
     - voxel band
   * - 2
     - partition south port
     - south edge of the partition
   * - 3
     - egress stage beside the partition
     - spine, below the partition
   * - 4
     - egress merge
     - east end of the spine
   * - 5
     - east output register
     - east edge

The first beat leaves five cycles after the readout, one cycle inside the limit, and no further
stage may be added. The latency is the same for every partition. The longest hops run along
the spine: from partition 0's egress stage to the merge, about 3.7 mm, and from the framer's
write registers to partition 3's broadcast stage, about 3 mm. Each has the whole period less
the register overheads (clock-to-output about 0.46 ns, setup up to 0.5 ns, uncertainty 0.25 ns),
about 7.1 ns, for the wire and its repeaters. Repeated wire in Metal3 or Metal4 costs 0.3 to
0.7 ns/mm at the slow corner, so the worst hop needs at most 2.6 ns. On the placed top
(top-place-16) the egress hop has 2.48 ns of slack before the tree. An RTL assertion checks the
five edges for every column.


Floorplan
---------

The outline follows from the partitions. Four partitions of 1,190 x 1,410 um sit in a row with
30 um plain channels between them, 20 um above a 150 um spine on the south edge, with a 20 um
margin round the core. A partition's width is set by its starting utilization of 52% (see
Partition below) and its height by the macro stack and the nets that leave its bands
(``runs/saft_focus_route.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - dimension
     - um
   * - width, 20 + 4 x 1,190 + 3 x 30 + 20
     - 4,890
   * - height, 20 + 150 + 20 + 1,410 + 20
     - 1,620
   * - aspect ratio
     - 3.02 to 1
   * - die area
     - 7.92 mm2
   * - spine, x 20 to 4,870, y 20 to 170
     - 4,850 x 150
   * - partition p, lower left corner
     - (20 + 1,220p, 190)

The framer is at the west end of the spine, the egress merge at the east end, and the test
access port and the clock root near the middle. The west ports are on the west edge beside the
spine, the east ports on the east edge beside the spine, and every other port on the south
edge. The outline is recomputed from the first synthesis, and the partition utilization below
takes precedence over the exact aspect ratio.

The top's synthesis gives 7,267 cells and 133,344 um2 without the buffers that ABC inserts.
After placement, with tie cells, scan, spare cells and repair buffers, its 10,260 cells fill
25.9% of the spine's rows (top-place-16).

Partition
~~~~~~~~~

The macros are flush with the west edge of the partition and stacked from south to north. Pins
face a band, and the backs of two macros face each other across a 20 um plain channel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - y from (um)
     - y to (um)
   * - south band
     - 0
     - 90.00
   * - ``u_table`` (R0)
     - 90.00
     - 281.34
   * - channel
     - 281.34
     - 301.34
   * - ``u_voxel1`` (MX)
     - 301.34
     - 521.11
   * - voxel band
     - 521.11
     - 631.11
   * - ``u_voxel0`` (R0)
     - 631.11
     - 850.88
   * - channel
     - 850.88
     - 870.88
   * - ``u_sample1`` (MX)
     - 870.88
     - 1,090.65
   * - sample band
     - 1,090.65
     - 1,180.65
   * - ``u_sample0`` (R0)
     - 1,180.65
     - 1,400.42

The stack leaves 9.58 um between ``u_sample0`` and the north edge, which holds no rows. Every
other macro edge that faces placeable area has a 10 um halo, so the voxel band has 90 um of rows
and the sample band 70 um. East of the macros a logic column runs the full height from the table's halo, x = 794.48
um, so its west edge is straight and 395.5 um wide. The vertical buses run in that column. The
99 um strip between the two-port macros' halos and the column has rows, but no cell is placed
there at first, and the bands run east to the column.

Metal1 to Metal4 stop at the SRAMs, Metal5 runs east to west and the partition's signals stay
below TopMetal1, so a net can only turn north or south in the column. Placement therefore holds
each band's cells in the band and every other cell in the column (``flow/scripts/band_regions.tcl``).
A net between a band and the column then has an L-shaped route outside the macros. The first
placement without these regions put the BIST engine, capture registers and slot logic in the
bands and over the table's width, and global routing ran those nets straight across the macros
(8,290 overflow). A column cell in the strip west of the table's edge did the same for its nets
to the south band, which is why the column starts at the table's halo.

The memory BIST engine drives each macro through a collar beside it, ``saft_mbist_collar``. The
engine sends each collar a registered command (BIST enable, MEN, WEN, REN, address, background
index, invert), the collar registers it, expands the background into data and mask at the
macro's pins, compares the captured read data and keeps the macro's fail bit. The command
registers and clock gate of each collar take their inputs from the engine, which serves three
bands, so they sit in the column, and only the command crosses between bands. Each collar has
its own clock gate, enabled from the command's BIST enable, which also keeps synthesis from
merging the five collars' equal registers into one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - band
     - contents
   * - sample band
     - capture registers, write drivers, hold delay cells and BIST collar of ``u_sample0`` and
       ``u_sample1``, and the multipliers beside it
   * - voxel band
     - the same for ``u_voxel0`` and ``u_voxel1``, and the adders beside it
   * - south band
     - the same for ``u_table``

Starting utilization is the instance area from synthesis, macros included, over the core area,
as OpenROAD's ``report_design_area`` and the flow's ``CORE_UTILIZATION`` count it. The core
starts one row above the partition's south edge, so that the first row's ground rail stays
inside the die.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - area
     - um2
   * - core, 1,190 x 1,406.22
     - 1,673,402
   * - macros, five SRAMs
     - 752,703
   * - cells at synthesis, with the memory BIST collars
     - 118,765
   * - starting utilization
     - 52.1%

The macros alone fill 45% of the core, so the cells and the width that they need decide the
rest. 52% +/- 2 points allows a core of 1,611,000 to 1,741,000 um2, which at the core's height
of 1,406.22 um is a partition 1,146 to 1,238 um wide, and the die's area limit of 8.22 mm2 caps
it at 1,236 um. The table and its halo take 794.5 um of that,
and the rest is the logic column. The standard-cell density of the placeable area (the core less
the macros, their halos and the plain channels) is reported beside it and has no target.

The column was first sized by routing alone. About 340 nets cross the table's height, and the
column beside the table is their only vertical path, since Metal1 to Metal4 stop at the SRAMs,
Metal5 runs east to west and the partition's signals stay below TopMetal1. At 1,000 um wide
(205.5 um of column) global routing's worst spots were the column and its foot, where every pin
and the port and repair buffers meet, 10 to 16 edges over capacity after the tree's repairs. At
950 um the column itself overflowed. Every added micron of width therefore goes to the column,
which is now 395.5 um wide. That doubles the vertical tracks past the table, spreads the pins at
the column's foot over twice the width, and gives the bands' exits into the column twice the
rows to land on. In focus-final-13 global routing after the tree ended with no overflow at 14%
of capacity without any relief at the column's foot, the input diodes stood within 2.8 um of
their pins, and sign-off's setup slack rose from +0.095 to +0.248 ns (signoff-focus-6).

The project's floorplan check script, ``scripts/check_floorplan.py``, measures both utilization
figures, halos, channel widths, pin sides, macro orientation, routing layers and scan chains on
the placed design. ``scripts/check_layout.py`` measures decap and filler use, spare-cell share and reach
and the diodes at the partition's inputs on the final layout.

Partition pins are all on the south edge at the foot of the logic column, between the table's
halo and the east edge, grouped from west to east: table writes, sweep, memory BIST, scan,
reset and clock, readout, sample writes. The south band carries the table's data, mask and read
buses to the column, which fill its horizontal tracks. With the table, sweep and test pins under
the table, 214 nets crossed from the south band to the column, against about 160 horizontal
tracks (Metal3 and Metal5 at the routing adjustments), and global routing spilled across the
table. With every pin at the column's foot, 152 nets cross.


Clocking
--------

``clk`` has a period of 8.333 ns and ``tck`` of 50 ns. Uncertainty is 0.25 ns for setup and
0.05 ns for hold on both, and derates are 5% early and late.

Clock structure
~~~~~~~~~~~~~~~

A multiplexer at the root of the core tree (``saft_clock_mux``, cell sg13g2_mux2_2, instance
``u_mux``) selects ``tck`` when ``test_mode`` is 1. Its output clocks the top's own logic and
every partition's ``clk`` port. The test access port runs on ``tck`` directly and is not
scanned.

The partitions' registers must be clocked within 0.1 ns of the top's register mean at the slow
corner. Each partition's ``clk`` pin gets a balanced branch of its own from the clock root, and
delay cells at the root of the top's register tree hold the top's registers back by the
partition's own mean insertion delay (``flow/saft_top/cts_balance.tcl``). The top's tree shrinks
more than the partition's from the slow to the fast corner (to 0.46 of its slow delay, against
0.52), so the top's registers are set 0.05 ns late at the slow corner, which leaves them about
0.25 ns early at the fast corner instead of 0.3.

A whole delay cell or buffer moves the arrivals by 0.1 to 0.16 ns, against a tolerance of
0.04 ns. The register tree's chain is therefore made long enough that the top's registers are
late, and the partition branch is trimmed after them. Its first buffer is tried as
sg13g2_buf_16, sg13g2_buf_8 and sg13g2_buf_4, each with no trim cell or with one of four at the
branch's root, and the pair that lands nearest the setting is kept.

In rel-4 only whole trim cells were tried. The register tree needed no delay cell and came out
0.072 ns late against the setting, the smallest trim cell moved the pins by 0.13 ns, and the
partitions' registers stayed 0.110 to 0.133 ns ahead of the top's mean of 3.933 ns. On the same
placed database (tree-trim-1), sg13g2_buf_8 at the branch's root with no trim cell lands 0.019 ns
late against the setting. The partitions' registers are then 0.057 to 0.081 ns ahead of the top's
register mean of 3.904 ns right after the balance, and 0.008 to 0.029 ns ahead once the tree
stage's repairs are placed.

Clock gates are ``saft_clock_gate`` instances of sg13g2_slgcp_1, with the test enable (SCE)
driven by ``scan_en | test_mode``. They gate register groups that share an enable: the slot
pipeline and the BIST engine in each partition, and the position multiplier and the egress
stages in the top. In ``shift`` every gate is open.

Macro timing
~~~~~~~~~~~~

A macro's clock-to-output at the slow corner is 6.62 ns (two-port) and 6.48 ns (single-port)
of the 8.333 ns period. Every macro's read data is therefore registered at the macro pins, with
no logic between the pin and the flop. The macros are clocked about 0.4 ns ahead of the mean
register arrival in the same partition.

.. list-table:: Read capture at the slow corner (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - two-port
     - single-port
   * - period
     - 8.333
     - 8.333
   * - setup uncertainty
     - -0.25
     - -0.25
   * - clock-to-output
     - -6.62
     - -6.48
   * - 5% late derate on it
     - -0.33
     - -0.32
   * - macro clocked early
     - +0.40
     - +0.40
   * - capture flop setup and pin wire, about
     - -0.30
     - -0.30
   * - margin
     - 1.23
     - 1.38

Without the early clock the margins would be 0.83 ns and 0.98 ns.

Hold at the macros' address, data and mask pins is about 1.0 ns at the slow corner at the
planned slews, and up to 1.4 ns at slow slews. The early clock (0.4 ns) and the launching flop's
clock-to-output (about 0.4 ns) cover 0.8 ns of the 1.05 ns needed with uncertainty, so each pin
needs one delay cell (sg13g2_dlygate4sd3_1, about 0.54 ns at the slow corner). At the fast corner
the pins' hold is about 0.35 ns, which the early clock alone covers. The setup times at these
pins are negative, so the delay cells cost no setup margin.

A two-port macro has about 180 such pins in use: port A address and enables (11), port B
address, data, mask and enables (75), the BIST ports' address, data and enables (88) and the two
BIST enables. Each band therefore budgets about 180 delay cells (2,940 um2) for each two-port
macro, 14% of an 80 um band's rows. The table's pins in use are about 220, 11% of the south
band's rows.

Port budgets
~~~~~~~~~~~~

The top's port budgets are given with its ports in the interface document. Every partition port
runs between two registers with only wire and buffers between them: the partition's south-port
register and the top's register stage beside the partition. In ``func`` and ``bist`` such a
path has 8.333 - 0.25 = 8.083 ns, which is split evenly, and ``shift`` keeps the same figures.
Budgets count from the mean clock arrival at the registers, and the port registers must lie
within 500 ps of that mean.

.. list-table:: Partition port budgets (ns)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ports
     - edge
     - input max
     - input min
     - output max
     - output min
   * - every input but ``clk``, ``test_mode``, ``scan_in``
     - rising
     - 4.0
     - 0.0
     -
     -
   * - ``scan_in``, in ``shift``
     - falling
     - 4.0
     - 0.0
     -
     -
   * - every output
     - rising
     -
     -
     - 4.0
     - 0.0

In ``func`` and ``bist`` an input budget of 4.0 ns leaves the partition 4.083 ns from its pin
to its register, and an output budget of 4.0 ns leaves it 4.083 ns from its register to its
pin. The top has 4.0 ns for the other half, setup and skew included. In ``shift`` the period is
50 ns, so both sides have more than 45 ns. ``scan_in`` comes from the top's lockup latch, which
is open while the clock is low, so it counts from the falling edge and the partition has
20.75 ns to its first scan flop. With a minimum of 0.0 ns, each side repairs its own hold
against the mean arrival. ``rst_n`` is held to the input budget as recovery and removal, and
``test_mode`` is static and set by case analysis in every mode.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - crossing
     - scheme
   * - ``rst_n`` to ``clk``
     - ``saft_reset_sync``, asynchronous assert, two-flop release
   * - ``trst_n`` to ``tck``
     - ``saft_reset_sync`` on ``tck``
   * - ``REQUEST``, snapshot request, ``tck`` to ``clk``
     - ``saft_sync``, two flops. The ``REQUEST`` synchronizer is preset to 1 by core reset.
   * - busy, done, snapshot acknowledge, ``clk`` to ``tck``
     - ``saft_sync``, two flops
   * - fail bits and snapshot, ``clk`` to ``tck``
     - held stable before done or the acknowledge, captured only after its synchronized copy

Every crossing and the asynchronous reset inputs keep a bound of 8.333 ns, with no hold check.
No scan chain ends on a synchronizer's first stage.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - clock of the engine
     - constraints
   * - ``func``
     - ``clk``, 8.333 ns
     - ``test_mode`` 0 and ``scan_en`` 0 by case analysis, ``tck`` for the test access port
   * - ``shift``
     - ``tck``, 50 ns
     - ``test_mode`` 1 by case analysis, ``scan_en`` free, so shift and capture are both timed
   * - ``bist``
     - ``clk``, 8.333 ns
     - as ``func``, with the BIST engines and macro BIST ports timed at speed


Test
----

Scan is full, with muxed scan flops and 8 chains at the top ports. Each partition has 2
chains on its south edge. Top chain k is a segment of top registers followed by chain k mod 2 of
partition k/2, with a lockup latch where the chain enters the partition. Chain lengths are
balanced after scan insertion. A shift simulation through every chain is part of sign-off.

Memory BIST runs every macro in parallel through its BIST port, started from the test access
port. A March C- pass over 512 words is 5,120 cycles. The two-port macros' six port-A
backgrounds run alongside the table's first six, and their port-B pass alongside the table's
seventh, so a run is 7 x 5,120 = 35,840 cycles. With the entry and exit cycles and the
handshake, busy lasts 35,866 cycles for an idle engine in simulation, against 50,000 allowed, a
margin of 14,134 cycles (28%). The testbench's memory BIST run prints the figure ``bench_mbist_cycles``,
which is at most 50,000.


Power and layers
----------------

There is one supply pair, VDD and VSS, and the macros' VDD!, VDDARRAY! and VSS! are on it.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - level
     - signals
     - grid
   * - partition
     - Metal1 to Metal5
     - Metal5 straps across the macros' Metal4 supply pins, TopMetal1 straps as the supply pins
   * - top
     - Metal1 to TopMetal1
     - TopMetal2 straps, east to west, power only, landing on the partitions' TopMetal1 pins

Each rail is fed by six TopMetal2 taps, three on the north edge and three on the south edge, at
one sixth, one half and five sixths of the width (x = 815, 2,445 and 4,075 um), each on a strap
of its rail. They are the top's power sources. A partition's sources are the points
where the top's TopMetal2 straps land on its pins. Because TopMetal2 runs east to west, current
from the edge taps reaches the middle of the die through the partitions' TopMetal1 straps, which
cover at least 10% of the partition width for each rail. The first top-level drop run shows
whether signoff carries current through a partition's pins, and the split below is revisited if
it does not.

Static drop is linear in current, so the limit of 2% at 1.25 times the streaming power is 1.6%
at the streaming power. The drops of the two levels add, so the 1.6% is shared as 0.8% in the
top and 0.8% in each partition, 9.6 mV at the typical supply of 1.20 V. Streaming power is the
power of a window of the workload in which a sweep runs while the next A-scan streams in. It is
about 1.3 times the mean over an A-scan period, so a grid held at the mean power would reach
about 2.6% at 1.25 times the streaming power. The power window of sign-off is therefore set to
that overlap from figures that the workload run prints.

Sign-off's drop analysis runs at the typical corner, so the percentages are of 1.20 V. The
whole-chip figure, the partition's worst drop plus the top's, scaled by 1.25, is computed from
the two sign-off reports by ``scripts/ir_total.py`` and must stay under 2% on each rail.

The SRAM strips block Metal1 to Metal4 inside a partition. At the top the broadcast and egress
buses run along the spine, where they share Metal2 to TopMetal1 with the spine's own logic and
its TopMetal1 straps.


Size
----

The cell counts below are the plan's estimates. They are corrected from the first synthesis,
and no logic is added or removed to meet them. ``SLOTS`` stays at 2.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - level
     - estimate
     - ceiling
     - first synthesis
   * - ``saft_top``, own cells
     - 11,000
     - 22,000
     - 7,023
   * - ``saft_focus``, each
     - 15,000
     - 30,000
     - 6,443
   * - all levels
     - 71,000
     -
     - 32,795

The counts leave out the buffers that ABC inserts and that the floorplan removes (383 at the top,
385 in a partition). Both levels come out at about half the estimate, because the registers are
fewer than planned and no logic is added to reach a size. After placement, with tie cells for the
reset pins of flops without reset, scan and repair buffers, the top had 10,322 cells and each
partition 9,535, 48,462 in all. The memory BIST collars beside the macros (see Floorplan) then
brought the partition to 6,989 cells and 117,724 um2 at synthesis and 10,043 cells placed. With
the top at 7,267 cells synthesized and 10,058 placed, the whole design is 35,223 cells at
synthesis and 50,230 placed.


Verification
------------

A reference model comes before the RTL, and the self-checking top-level testbench is written from
the specification. Its runs are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - purpose
   * - workload
     - sustained A-scans at the target rate, throughput figure and activity for power
   * - jumps
     - carriage jumps of 1, 2, 21, 32 and 40 columns, and moves back
   * - table
     - full table load during a sustained sweep, delay codes 1022 and 1023, zero weights
   * - framing
     - unknown kinds, truncated packets, missing idles, overrun drops
   * - restart
     - aperture restart and a first A-scan far from column 0
   * - reset_core
     - core reset in an A-scan, a configuration packet, a sweep and memory BIST, the first
       header after release, and a reset through the test-mode bypass with no east beat after it
   * - reset_tap
     - test reset in memory BIST and in a shift
   * - mbist
     - memory BIST through the test access port, cycles and fail bits
   * - mbist_faults
     - memory BIST with faults in the macro models (a bridge within a word in every macro, then a
       coupling between words in every other one), each named by its fail bit, then a clean run
   * - bist_traffic
     - memory BIST requested during a sweep, then functional traffic, then requested just before
       configuration packets whose last words write different partitions' tables, with the
       same start edge at all 20 macros
   * - tap
     - instructions, IDCODE, BYPASS and engine status

RTL assertions check the ``BIST_EN`` rule at every macro and the egress latency of every column.
The SRAM models in the bench check the table's access rule (one read every two cycles, so never
two reads at consecutive edges) and time each partition's first east beat from its own readout,
which the bench prints as ``FIGURE egress_cycles``.

RTL freeze
~~~~~~~~~~

The RTL is frozen. Its files last changed at commit 1635fe5 (the memory BIST collars), and the
routing, clock tree and finishing of both levels since then asked for no RTL change. An RTL
change now needs a reason from a report, a review finding or a failing test, named in its commit.

Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - change
     - reason
   * - 346337b
     - the BIST collar's clock gate is also enabled while ``rst_n`` is low
       (``saft_mbist_collar``)
     - sign-off's gate-level runs of the synthesized top failed from one random start on the
       ``BIST_EN`` assertion: with ``rst_n`` low from time zero, the collar's registers saw no
       reset edge in a two-state simulation and kept a random ``MEN``
The bench covers the frozen RTL above the 90% line and branch bars at both levels, and CI runs
``signoff run --only lock,design,bench,coverage,mutants`` on every commit.

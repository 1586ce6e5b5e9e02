Adelaide-SAFT plan
==================

Adelaide-SAFT is the synthetic aperture focusing engine of an ultrasonic weld scanner. It is
built in IHP SG13G2 with OpenROAD-flow-scripts, runs at 120 MHz at the slow corner (1.08 V,
125 C), and contains about 71,000 placed cells and 20 SRAMs. The design has one top level,
``saft_top``, and one hardened partition, ``saft_focus``, which is placed four times as
``u_focus0`` to ``u_focus3`` from west to east. Partition p handles depth rows 64p to 64p+63.
The ports and registers are specified in the interface document. The structure, floorplan,
clocking and budgets below are derived from the data flow.


Structure
---------

The top-level units are placed along a spine on the south edge, in the order of the data flow.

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

Each partition contains ``saft_sweep`` (column and row counters, table reads, pauses),
``saft_slot`` twice (``u_slot0``, ``u_slot1``), ``saft_readout`` (retire readout and fresh flags),
``saft_table_load`` and ``saft_mbist`` (one engine for all five macros). SRAMs, clock gates, the
clock multiplexer and synchronizers are instantiated through the wrappers ``saft_sram_2p``,
``saft_sram_1p``, ``saft_clock_gate``, ``saft_clock_mux``, ``saft_sync`` and ``saft_reset_sync``.
The macro inside each SRAM wrapper is ``u_macro``.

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

All pins of a macro are on one long edge (the bottom in R0). An R0 macro and an MX macro
therefore face each other across a band. ``A_DLY`` and ``B_DLY`` are tied to 1.

``SLOTS`` is 2. One slot would halve the throughput and no longer match the 20 macros, and it is
kept only as a fallback in the RTL.


Throughput
----------

With two slots the target is one A-scan per 1,100 cycles. In the sustained case each A-scan
retires one column. The figures below are from a simulation of the RTL in which A-scans wait
for their sweeps.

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

Each extra column retired by one A-scan costs 64 cycles in the interval after that A-scan,
because the east stream carries a column in 64 beats. An A-scan of 258 words plus one idle
cycle streams into the free half well within the sweep of the previous A-scan. The workload run
of the testbench streams A-scans at the target rate with the carriage advancing one column per
A-scan and prints ``FIGURE ascan_cycles N``, the mean interval between completed A-scans in
steady state. The goal ``bench_ascan_cycles`` is at most 1,100.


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
stage may be added. The latency is the same for all partitions.

The longest hops run along the spine. The hop from the egress stage of partition 0 to the merge
is about 3.7 mm, and the hop from the write registers of the framer to the broadcast stage of
partition 3 is about 3 mm. Each hop has about 7.1 ns for the wire and its repeaters, which is the
whole period less the register overheads (clock-to-output about 0.46 ns, setup up to 0.5 ns,
uncertainty 0.25 ns). Repeated wire in Metal3 or Metal4 costs 0.3 to 0.7 ns/mm at the slow
corner, and the worst hop therefore needs at most 2.6 ns. On the placed top level (top-place-16)
the egress hop has 2.48 ns of slack before the clock tree. An RTL assertion checks the five edges
for each column.


Floorplan
---------

The outline follows from the partitions. Four partitions of 1,190 x 1,410 um are placed in a row
with 30 um plain channels between them, 20 um above a 150 um spine on the south edge, with a
20 um margin round the core. The partition width is set by the starting utilization of 52% (see
Partition below). The height is set by the macro stack and the nets that leave the bands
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
spine, and the east ports on the east edge beside the spine. All other ports are on the south
edge. The outline is recomputed from the first synthesis, and the partition utilization below
takes precedence over the aspect ratio.

Synthesis of the top level gives 7,267 cells and 133,344 um2 without the buffers that ABC
inserts. After placement, with tie cells, scan, spare cells and repair buffers, the top level
has 10,260 cells, which fill 25.9% of the spine rows (top-place-16).

Timing-driven global placement leaves some repair buffers outside the box of the pins that they
join, where they lengthen the wire to every one of those pins. On rel-12's top 153 buffers were
more than 10 um out, the farthest 453 um; one of them (``place5110``) stood 425 um from its driver
and 540 um from its load, and after routing the worst setup path through it had +0.088 ns at the
timing ECO's 1.15 extraction scale, where rel-11 had had +0.649 ns. Before legalization,
``flow/scripts/buffer_pull.tcl`` moves each such buffer (not the clock buffers) onto the nearest
point of its pins' box, so that no pin is farther from it than before and no slew or load that the
repair met grows. On rel-12's resized placement that took the placed worst slack (ideal clocks,
func, slow) from -0.491 to +0.166 ns with no new slew or capacitance miss.

At the top that step ran only before legalization, after repair_design, and two misplaced
buffers in series could keep each other inside their boxes. rel-14's worst setup path (+0.396 ns
at sign-off, against +0.784 ns in release 1.1) shows it: timing-driven global placement put
``place5129`` (sg13g2_buf_8) at x = 1,209 um, while its driver ``_09251_`` (an xor2_1) and its load
``u_position.partial[66]`` stand at 1,888 and 1,910 um; repair_design then put the repeater
``wire6856`` half way, at 1,604 um; and the pull moved ``place5129`` only to 1,605 um, the edge of
a box that the repeater now defined. The xor2_1 drove 96.6 fF of that detour (1.04 ns, with a
1.26 ns ramp). The top now pulls right after global placement, before repair_design
(``flow/saft_top/place_pull.tcl``), and again before legalization, and in both it looks through
buffers: a pin of another data buffer stands for the first gate or port upstream of it, or for
the gates and ports downstream. On rel-14's placement the first pull moved 182 buffers (the
farthest 706.9 um out); repair_design then found 81 slew misses and inserted 99 buffers in
86 nets, against 92 misses and 124 buffers in 110 nets, and the second pull moved 11 buffers
(102.8 um out) against 99 (634.3 um). ``place5129`` now stands at 1,901 um beside its driver and
load.
The partition's pull keeps its plain boxes.

The partition runs the same step (``flow/scripts/buffer_pull.tcl``, shared by both levels) in
``flow/scripts/band_adopt.tcl``, after the repair buffers that stand in a band they do not serve
have moved into the column. A net that joins two bands can only turn in the column, because no
vertical track crosses an SRAM, so the box of such a buffer's pins is taken to reach east to the
column's edge; a buffer in the column between its bands stays there. On the partition of release
1.1's flow (tree-2 in runs/partition_clock_tree.rst) the placed database had 117 buffers more than
10 um outside their pins' box and 28 more than 20 um, the farthest ``wire2815`` at 199.8 um: the
band step had moved it into the column, although its driver (a table SRAM output) and its load
(a register at (601, 64)) both lie in the south band. With the step (tree-3), one pass moved 7
buffers, the farthest from 204.9 um out, and the placed database has 114 and 21 buffers out, the
farthest 29.0 um; the rest are where legalization put them in full rows. The placed worst slack
(func, slow) went from +0.299 to +0.349 ns. Repairs after placement add buffers that the step
does not see: on tree-2's final database 64 buffers were more than 20 um out, the farthest
217.4 um (``wire2815`` again), and on tree-3's 47, the farthest 46.1 um (the port buffer
``output2003``). The counts come from ``flow/scripts/buffer_report.tcl``, which measures the plain
box of the pins without the column rule.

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

The stack leaves 9.58 um between ``u_sample0`` and the north edge, and this gap holds no rows.
The other macro edges that face placeable area have a 10 um halo. The voxel band then has 90 um
of rows and the sample band 70 um. East of the macros a logic column runs the full height from
the table halo at x = 794.48 um, which keeps its west edge straight. The column is 395.5 um
wide, and the vertical buses run in it. The 99 um strip between the halos of the two-port
macros and the column has rows, but no cell is placed there at first, and the bands extend east
to the column.

Metal1 to Metal4 stop at the SRAMs, Metal5 runs east to west, and partition signals stay below
TopMetal1. A net can therefore turn north or south only in the column. Placement keeps the cells
of each band in that band and all other cells in the column (``flow/scripts/band_regions.tcl``).
A net between a band and the column then has an L-shaped route outside the macros. The first
placement without these regions put the BIST engine, capture registers and slot logic in the
bands and over the width of the table, and global routing ran those nets straight across the
macros (8,290 overflow). A column cell in the strip west of the table edge did the same for its
nets to the south band. For this reason the column starts at the table halo.

The memory BIST engine drives each macro through a collar (``saft_mbist_collar``) placed beside
it. The engine sends each collar a registered command (BIST enable, MEN, WEN, REN, address,
background index, invert). The collar registers the command, expands the background into data
and mask at the macro pins, compares the captured read data and keeps the fail bit of the
macro. The command registers and clock gate of each collar take their inputs from the engine,
which serves three bands. They are therefore placed in the column, and only the command crosses
between bands. Each collar has a separate clock gate, enabled by the BIST enable of the command.
The separate gates also keep synthesis from merging the equal registers of the five collars
into one.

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
as ``report_design_area`` in OpenROAD and ``CORE_UTILIZATION`` in the flow count it. The core
starts one row above the south edge of the partition to keep the ground rail of the first row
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

The macros alone fill 45% of the core, and the cells and the width they need decide the rest.
A utilization of 52% +/- 2 points allows a core of 1,611,000 to 1,741,000 um2. At the core
height of 1,406.22 um this is a partition 1,146 to 1,238 um wide, and the die area limit of
8.22 mm2 caps the width at 1,236 um. The table and its halo take 794.5 um of the width, and the
rest is the logic column. The standard-cell density of the placeable area (the core less the
macros, their halos and the plain channels) is reported beside the utilization and has no
target.

The column was first sized by routing alone. About 340 nets cross the height of the table, and
the column beside the table is their only vertical path. At a partition width of 1,000 um
(205.5 um of column) the worst spots in global routing were the column and its foot, where all
pins and the port and repair buffers meet. After the repairs of the clock tree stage they were
10 to 16 edges over capacity. At 950 um the column itself overflowed. All added width therefore
goes to the column, which is now 395.5 um wide. This doubles the vertical tracks past the
table, spreads the pins at the foot of the column over twice the width, and gives the band
exits into the column twice the rows to land on. In focus-final-13, global routing after the
clock tree ended with no overflow at 14% of capacity, without any relief at the foot of the
column. The input diodes were within 2.8 um of their pins, and the setup slack in sign-off rose
from +0.095 to +0.248 ns (signoff-focus-6).

The floorplan check, ``scripts/check_floorplan.py``, measures both utilization figures, halos,
channel widths, pin sides, macro orientation, routing layers and scan chains on the placed
design. The layout check, ``scripts/check_layout.py``, measures decap and filler use, the share
and reach of spare cells, and the diodes at the partition inputs on the final layout.

Antenna diodes
~~~~~~~~~~~~~~

A partition has diodes of three kinds. Each input port has a diode spot reserved beside it at the
floorplan, because the top cannot see the gates behind the pin. Each SRAM input fed by logic or
by a port has one too (``SRAM_INPUT_DIODES``, ``flow/scripts/diode_spots.tcl``). Both kinds are
placed on their spots before global routing, on the net that reaches the pin then, and moved back
to that pin's net if a later repair buffers it. The flow's antenna repair at global routing
(``flow/scripts/route_antennas.tcl``) adds diodes where OpenROAD finds a net over the rule.

The SRAM input diodes answer a case that OpenROAD cannot see. The router runs address, BIST
address and data nets along a 2P SRAM's pin edge on Metal3, for up to 374 um, and joins their
driver in the logic column only on Metal4. While Metal3 is etched, the SRAM's input gate carries
that whole run with no diffusion on it. The kit's antenna deck, OpenROAD's check_antennas and
sign-off count a driver's diffusion on every layer, and OpenROAD gave the worst of these nets a
required ratio of 28,272 at Metal3, so neither the flow's repair nor sign-off marks them. The
strict copy of the kit's deck (``make antenna-focus``), which counts a diffusion only at the
layers that reach it, found seven such inputs in each partition of release 1.0 at cumulative
ratios of 200.6 to 265.3 against 200 (antenna-strict-1).

Which nets the router treats so is known only after routing, and it changes from run to run. The
fix had three forms to choose from: a diode beside each SRAM input, reserved at the floorplan; a
scripted stage on the routed database that adds a diode beside each gate left unprotected; or
routing that joins the driver before the long run. OpenROAD offers no way to make the router join
a driver first, so the flow uses the first two:

- a reserved spot beside each SRAM input covers the SRAM nets in every run, whatever the router
  does. The rows at the SRAMs' pin edges are full after the repairs, and diodes placed there only
  at routing had ended up to 71 um from the partition's input pins for the same reason, before
  their spots were reserved;
- the same pattern is not special to SRAMs. On rel-10's top, with the SRAM diodes in place, the
  strict deck marked one standard-cell gate, ``u_sequencer.pend_retire[5]``'s D input, whose net
  ran 190 um on Metal3 and joined its driver over Metal4 and Metal5 (cumulative ratio 200.9). So
  the route stage of both levels ends with a scripted stage that computes the strict ratio of
  every gate from the routed wires and protects each gate that comes near the limit.

The strict check runs in each of the route stage's two ECO passes (Route stage, below), on the
wires that the pass starts from. ``flow/scripts/strict_antennas.py`` reads the routed database in
OpenROAD's Python: for each metal from Metal1 to TopMetal2, the part of each net that the metals
so far join to a gate; that layer's metal area in it over the gate area in it, or nothing where a
driver's output or a diode is in it; summed over the layers, as the strict deck sums them. The
gate areas are the cells' ``ANTENNAGATEAREA``; a macro input, whose view has none, is taken as a
0.1 um2 gate, smaller than any cell input, so that one left without a diode stands out.
``flow/scripts/eco_diodes.tcl`` puts an sg13g2_antennanp on each gate at a ratio of 150 or more,
a quarter under the limit, and legalises it with every other cell held; the pass then routes the
net again. The stage fails if any gate is at 180 or more after the second pass.

The script was compared with the strict deck on three layouts before it entered the flow. On
release 1.0's partition it finds all seven gates that the deck marked, among the gates it puts at
150 or more, the one standard-cell gate at 201.9 against the deck's 200.6. On rel-11's top (the
layout of rel-10) it puts the marked gate at 202.8 against the deck's 200.9, and on rel-11's
partition, which the deck passed, its worst gate is at 200.8. Its figures therefore lie within
about 1% above the deck's for standard cells, and above them for SRAM inputs, whose real gates
are larger. Run on rel-11's routed databases, it added 29 diodes in the partition and 48 at the
top (47 in the first round, one in the second on a net that the first had routed again), at most
20.2 um from their gate's cell. The partition had no gate at 150 or more after the first round,
and neither level any at 180 or more after the second. In release 1.1 (rel-13) the stage added 29
diodes in the partition and 26 at the top, and the strict deck found no marker at either level
(antenna-strict-3).

At the top, the partitions' abstract has no antenna figures either. Each partition input has a
diode spot reserved beside its pin at the floorplan, and before global routing each gate that a
partition drives gets a diode beside its cell (``flow/saft_top/route_prepare.tcl``), so that the
layout check finds a diode on the same net within 50 um of every such gate. A later ECO can add
gates on those nets: in release 1.1 the timing ECO's hold repair in shift mode put ``hold7306`` on
a net from a partition, and its nearest diode was 50.74 um away. The timing ECO therefore ends its
repair at the top with the same placement (``::eco_partition_diodes`` in
``flow/scripts/diode_spots.tcl``): each gate fed by a partition with no diode on its net within
49 um gets one beside its cell, legalised with every other cell held, before the changed nets are
routed again and the rows refilled. On the routed top of 4038c67, which repeats release 1.1's ECO,
it added one diode, for ``hold7306/A``, 5.80 um from the pin, and the layout check then found
299 of 299 gates with a diode, the farthest at 45.94 um.

Clock pins are left out, because the clock tree's last buffer stands beside the macro, and so are
inputs tied to a constant, whose tie cell stands beside the pin. On the netlist of release 1.0
that leaves 857 inputs on the five macros of a partition (144 on each sample buffer, 176 on each
voxel SRAM and 217 on the table SRAM), whose spots lie 10.6 to 16.9 um from their pins, just
outside the 10 um halo.

All partition pins are on the south edge at the foot of the logic column, between the table
halo and the east edge. From west to east they are grouped as table writes, sweep, memory BIST,
scan, reset and clock, readout and sample writes. The south band carries the data, mask and
read buses of the table to the column, and these buses fill its horizontal tracks. When the
table, sweep and test pins were under the table, 214 nets crossed from the south band to the
column against about 160 horizontal tracks (Metal3 and Metal5 at the routing adjustments), and
global routing spilled across the table. With all pins at the foot of the column, 152 nets
cross.


Route stage
-----------

Both levels route in one stage (``make focus-route``, ``make top-route``): global routing with
the diodes placed before it (Antenna diodes above) and OpenROAD's antenna repair on the guides at
a 20% ratio margin (``flow/scripts/route_antennas.tcl``), the main detailed route, and then two
ECO passes on the routed database (``eco_passes`` in the Makefile, ``flow/scripts/eco_route.tcl``).
Each pass

1. extracts the routed database at 1.15 and 0.85 of the kit's capacitance and keeps the state of
   every instance (master, place, orientation and the nets on its pins);
2. lists the gates at a strict antenna ratio of 150 or more on its starting wires
   (``flow/scripts/strict_antennas.py``), and in the second pass also the gates from 120 that
   share a net with one of them, since a diode joined to a net adds a little metal to its other
   gates' parts;
3. repairs the timing of each mode in a session of its own on that extraction, shift, bist and
   then func, so that the functional mode's setup repair is kept (``flow/scripts/eco_timing.tcl``).
   Hold is repaired to a margin of 0.1 ns, since the routed and extracted design comes out
   faster than the repair's estimate (at 0.06 ns the worst hold fell to +0.001 to +0.010 ns by
   the next pass). Only the new and resized cells move in legalisation; when any cell could move,
   the partition's first pass routed 963 nets again. The second pass changes as little as it can,
   because every net that it changes is routed on a new path with no pass after it: it mends a
   slew miss only by giving the driver the next size, with no new buffer, and hold only where it
   is under 0.03 ns. The sessions change the
   database inside incremental global routing, so that the guides follow every change, and route
   nothing in detail; a later mode reads the pass's extraction, which the nets that an earlier
   mode changed no longer match (their new wires count only their pins until the next pass
   extracts them);
4. in the second pass only, lists the nets that it will route again whole: those that its
   timing repairs changed, and those with a gate on its strict list or over OpenROAD's rule, which
   may get a diode (``flow/scripts/eco_changed.tcl``). It bounds each gate's strict ratio on them
   by the metal of all the net's guides over its gate area (``flow/scripts/strict_antennas.py``
   with ``GUARD=1``), and lists each gate at 100 or more by the bound too, since no pass follows
   to mend it;
5. puts a diode beside each listed gate and each gate over OpenROAD's own rule on the pass's
   starting wires (``check_antennas`` in the extraction session, since it writes its report only
   when its session ends), started two diode widths from the gate's pin towards the net's driver
   and legalised with every other cell held (``flow/scripts/eco_diodes.tcl``). A net that gets a
   diode keeps its global route, with Metal1 and Metal2 guides from the gate's pin to the diode
   added, and loses its wires, since the router joins a diode only to a net without wires;
6. runs one detailed route (``flow/scripts/eco_reroute.tcl``): the wires of every net whose pins
   changed are destroyed, and these nets and those with a new diode are routed again.

In each pass, a gate over OpenROAD's rule on the starting wires gets an sg13g2_buf_8 beside it
in the first mode's repair session instead of a diode, so that the long wire ends at the buffer's
input (0.7254 um2 of gate, three times a small gate's). In run limit-1 a diode beside
``_11205_/B1`` at the top, at the end of 873 um from its driver, was joined to the gate only
through Metal4 in both passes, the net stayed at 293.97 at Metal3, and the stage failed. With
the buffers in the first pass only, clock-leaf-4's top failed the same way on ``_09324_/C``
(220.60 at Metal3), which first went over the rule in the first pass's route. A buffer changes
no more wiring than a diode, since the net of a new diode is routed again whole too.

A pass that changes nothing routes nothing. The stage fails if the second pass leaves a routing
marker or a net over OpenROAD's rule, or a gate at a strict ratio of 180 or more. Every pass's
time is written to ``route_passes.txt`` in the level's reports and to the stage's log (FLW-0998).

Before, the stage ran an antenna ECO, a timing ECO for each mode and two rounds of strict diodes,
each with its own detailed route, and inside each of those up to four more rounds of
``repair_antennas`` with a detailed route after each. On rel-14b's top (12 threads) the main
detailed route took 15 min 48 s; then the antenna ECO (11 nets over OpenROAD's rule, one round)
4 min 29 s; the shift mode's hold repair (124 nets) 4 min 57 s, and bist and func had nothing to
mend; the first strict round's 42 diodes (34 nets) took one detailed route of 31 min 53 s, of
which 29 min 41 s went to a single worker in its third iteration, with two Metal2 shorts left;
OpenROAD then found 3 nets over its rule, and the round's second detailed route was still in its
third iteration when the run was stopped, 36 minutes into the round. The logs, and trials of the
passes on rel-14b's and rel-14's main routes (runs/route_passes.rst), show four causes:

- every detailed route after an ECO routes only the nets whose wires were destroyed, but its pin
  access and its iterations cover the whole die, so each costs 2.5 to 6 minutes however few nets
  changed (2 nets took 3 min 48 s), and a worker on a long net can take far longer;
- read back from the database, the router marks the spacing of the clock tree's nets that carry
  the tree's non-default rule (94 markers on rel-14's partition with nothing changed, none of them
  an error at sign-off), and each ECO route ripped up and routed again the clock nets and their
  neighbours to clear them: one diode added on the partition changed the wires of 41 nets;
- the strict ratio depends on the layer at which the router joins a gate's driver, which only
  the detailed wires show. The global route's ``repair_antennas`` judges OpenROAD's rule on the
  guides: on the main route it found 1 of the 11 nets that ``check_antennas`` found on the wires,
  so its rounds could not be counted on to end;
- a net that gets a diode was routed again from its guides, on new paths: the wires before the
  first strict round had no net over OpenROAD's rule, and its route of 34 nets left 3. In a trial
  of the passes, a net whose strict gate had its diode in the first pass came out with another
  gate over the rule, and that gate's diode in the second pass did not mend it, because the net
  was routed again once more.

The passes answer them in turn: one detailed route for all the changes of a pass; the tree's
non-default rule taken off before each ECO route, so that the router leaves the clock nets as
they are; the diodes for OpenROAD's rule taken from ``check_antennas`` on the wires, like the
strict ones; a net that gains a diode routed again on its own global route; as few nets as
possible routed again in the last pass, with only the new and resized cells moving in
legalisation; and the last pass's guard on the nets it changes.

The first form of the passes joined diodes inside incremental global routing, in the belief that
a net that only gained a diode kept its wires. It did not: incremental global routing gave each
such net a new global route and destroyed its wires, and the detailed route then laid the net
along its new path and moved other nets' wires on the way. On rel-16's top the last pass so moved
net6557, which no pass had changed, from a strict ratio of 6.4 to 290.6 (runs/route_passes.rst,
trials eco-17 to eco-18). With the global route kept, the same pass moved 4 other nets instead of
7, none of them over a rule. The partition's last pass then failed on a net that its own hold
repair had changed (eco-18f), and on a gate whose two diodes stood beyond it, away from its
driver, and were joined through Metal4 and Metal5 (eco-19f), which the diodes' start towards the
driver answers for that gate; the top's then failed on a net that got a diode for one gate and
came out with two others over OpenROAD's rule (eco-20). The guard now covers both kinds of net
that the last pass routes again whole.

Three weaknesses remain, and are not hidden by a further pass. A detailed route can still move
the wires of nets that its pass did not change (4 such nets in the top's last pass of eco-18), and
nothing bounds what such a net then joins to its gates: the last pass can leave a net over
OpenROAD's rule or a gate at 180, and the stage then fails rather than route again (trials eco-10
and eco-12 failed so, routing 210 to 271 nets again in the last pass to repair hold that the
first pass's route had left at +0.006 to +0.010 ns; with the first pass's margin at 0.1 ns, trial
eco-14's last pass routed 40; rel-16's top failed so on net6557). The router places a diode's
connection where it likes, so a diode beside a gate protects it only if the router joins the two
below the gate's long metal, which nothing enforces; the start towards the driver makes that
likelier, not certain. And the router's "guides tiles" iterations
can spend many minutes in one worker (29 min 41 s in rel-14b, more than 10 min in trial eco-8,
where 50 nets were joined to new diodes at once, and in rel-16 the top's main detailed route
itself, whose one running worker stood in the design-rule checker's setup of the shapes in its
box); the passes keep the number of routes fixed, not the time of each, and the cause of the
stalls is not yet found.

In the record run of release 1.2 (rel-18, runs/make_signoff_rel18.rst) the stage passed at both
levels with its two passes: the top's took 22 min 33 s from the tree's database to the routed
one (main detailed route 10 min 17 s, passes 242 s and 415 s), the partition's 20 min 4 s (11 min
20 s, 213 s and 189 s); neither main route stalled. The top's second pass routed 35 nets in
353 s, three times as long as the same pass on 43 nets in a trial, which shows again that the
time of a route is not bounded.

Clocking
--------

``clk`` has a period of 8.333 ns and ``tck`` of 50 ns. Uncertainty is 0.25 ns for setup and
0.05 ns for hold on both clocks, and derates are 5% early and late.

Clock structure
~~~~~~~~~~~~~~~

A multiplexer at the root of the core tree (``saft_clock_mux``, cell sg13g2_mux2_2, instance
``u_mux``) selects ``tck`` when ``test_mode`` is 1. Its output clocks the top-level logic and
the ``clk`` port of each partition. The test access port runs on ``tck`` directly and is not
scanned.

The partition registers must be clocked within 0.1 ns of the top-level register mean at the slow
corner. The ``clk`` pin of each partition gets a separate balanced branch from the clock root.
Delay cells at the root of the top-level register tree hold the top-level registers back by the
mean insertion delay of the partition (``flow/saft_top/cts_balance.tcl``). From the slow to the
fast corner the top-level tree shrinks more than the partition tree (to 0.46 of its slow delay,
against 0.52). The top-level registers are therefore set 0.05 ns late at the slow corner, which
leaves them about 0.25 ns early at the fast corner instead of 0.3.

One delay cell or buffer moves the arrivals by 0.1 to 0.16 ns, against a tolerance of 0.04 ns.
The chain in the register tree is therefore made long enough for the top-level registers to be
late, and the partition branch is then trimmed to follow them. The first buffer of the branch is
tried as sg13g2_buf_16, sg13g2_buf_8 and sg13g2_buf_4, each with no trim cell or with one of
four at the root of the branch. The pair that lands nearest the setting is kept.

In rel-4 only whole trim cells were tried. The register tree needed no delay cell and came out
0.072 ns late against the setting. The smallest trim cell moved the pins by 0.13 ns, and the
partition registers stayed 0.110 to 0.133 ns ahead of the top-level mean of 3.933 ns. On the
same placed database (tree-trim-1), sg13g2_buf_8 at the root of the branch with no trim cell
lands 0.019 ns late against the setting. The partition registers are then 0.057 to 0.081 ns
ahead of the top-level register mean of 3.904 ns right after the balance, and 0.008 to 0.029 ns
ahead once the repairs of the tree stage are placed. rel-5 built the same tree. On the final
database of rel-5b, with its extraction, the partition registers are 0.036 to 0.071 ns later than
the top-level register mean of 3.583 ns.

Clock gates are ``saft_clock_gate`` instances of sg13g2_slgcp_1, with the test enable (SCE)
driven by ``scan_en | test_mode``. They gate register groups that share an enable: the slot
pipeline and the BIST engine in each partition, and the position multiplier and the egress
stages in the top level. In ``shift`` all gates are open.

A clock gate gets a buffer of its own from the top's far-register step
(``flow/saft_top/cts_balance.tcl``) only when it stands more than 600 um from its clock buffer,
where registers get one beyond 200 um. A buffer before a gate delays the whole group behind it,
which the tree builder balanced without that buffer, so it is spent only where the clock ramp
needs it: the ramp at the end of a wire grows with the square of its length, a register 1.06 mm
from an sg13g2_buf_16 had 239 ps against the 150 ps limit, and up to 600 um a gate's ramp stays
well under the limit. In rel-14b's tree the step gave all seven of the top's gates that stood more than
200 um away a buffer (262 to 1,289 um), and rel-14's worst setup path was launched through
``clkbuf_far_28`` (0.143 ns) before ``u_framer.u_word_gate``, 419 um from its leaf buffer, and
captured in a group without one.

A register more than 200 um from its leaf buffer gets its own buffer on the leaf's input net, so
that its clock passes as many buffers as that of the registers left on the leaf. Only where that
net already drives eight loads does the buffer go below the leaf. Far registers on a leaf come
from the tree builder's clustering. It scales each side of the register sinks' box to one unit
before it checks a cluster's diameter, so in the spine (4,725 by 140 um) its 50 um limit lets a
cluster run 1,683 um along the die. In release 1.2's tree one cluster ran from x = 3,426 to
4,741 um, and the buffer below its leaf made ``u_egress.east_valid`` the latest port register
(0.437 ns from the mean at sign-off). A diameter scaled back to 400 um along the spine was tried
and rejected, because the H-tree then reached the lone east leaf through 1.8 mm of wire and a
repeater (runs/clock_leaf.rst).

Port budgets count from the register mean, so the top's port registers on the west and east
streams must arrive near it. After the far-register step, each leaf's port registers that stand
more than 0.15 ns ahead of the register mean at the tree's estimates are moved below a delay of
their own, delay cells chosen as for the root and ending in an sg13g2_buf_8 for the clock ramp,
which brings their mean to the register mean. In rel-20, which had no such step, the west
stream's registers were 0.343 ns ahead at the tree's estimates and 0.477 ns ahead at sign-off
(``u_framer.west_data_q[1]``), against a port skew limit of 0.5 ns.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's tree is the tree builder's, with clusters of at most 8 sinks and buffers every
100 um, and then ``flow/scripts/cts_repair.tcl`` adapts it to the bands. The SRAM clock pins are
taken off the clock while the tree is built (``cts_detach_srams.tcl``). After it, a tree net that
joins two bands and has no end in the column gets its driver moved into the column as an
sg13g2_buf_16, since only the column has vertical tracks; a register more than 200 um from its
branch buffer moves to the nearest leaf of its own tree in its zone, or to a new leaf beside it;
and each SRAM gets one sg13g2_buf_8 hung on the tree net whose arrival comes nearest to the
register mean less 0.4 ns. The top's tree script (``flow/saft_top/cts_balance.tcl``) gives its
registers more than 200 um from their clock buffer a buffer beside them in the same way.

The tree builder's repeaters (``wire*``, from ``-repair_clock_nets``) count as branch buffers in
both steps, and no buffer or inverter is ever moved to a leaf. Before that rule, release 1.1's
tree had one repeater, on a level-5 net that its placement made long, and the register step took
it for a register: it hung the repeater with five leaves below it on a leaf net in the south band,
and their net was routed round the table SRAM. That net set both the clock slew at sign-off
(142.8 ps at ``u_table.a_dout[21]``, against 61.8 ps in release 1.0) and the latest registers
(register skew 0.836 ns against 0.509). On the same placement the rule gives 55.0 ps and 0.570 ns,
with the SRAMs 0.384 to 0.425 ns ahead of the register mean (runs/partition_clock_tree.rst, with
the reports of each run). The top's script had the same blind spot: in rel-14 it left a lockup
latch on a repeater's net 1,000 um away (183 ps of clock slew at sign-off), and it too takes the
repeaters as tree buffers since commit 439dbbe (runs/make_signoff_rel14.rst).

Macro timing
~~~~~~~~~~~~

The clock-to-output of the macros at the slow corner is 6.62 ns (two-port) and 6.48 ns
(single-port) of the 8.333 ns period. The read data of each macro is therefore registered at the
macro pins, with no logic between the pin and the flop. The macros are clocked about 0.4 ns ahead
of the mean register arrival in the same partition.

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

The hold time at the address, data and mask pins of the macros is about 1.0 ns at the slow corner
at the planned slews, and up to 1.4 ns at slow slews. Including uncertainty, 1.05 ns is needed. The
early clock (0.4 ns) and the clock-to-output of the launching flop (about 0.4 ns) cover 0.8 ns of
this, and each pin therefore needs one delay cell (sg13g2_dlygate4sd3_1, about 0.54 ns at the slow
corner). At the fast corner the hold time at these pins is about 0.35 ns, which the early clock
alone covers. The setup times at these pins are negative, and the delay cells therefore cost no
setup margin.

A two-port macro has about 180 such pins in use: port A address and enables (11), port B
address, data, mask and enables (75), address, data and enables of the BIST ports (88), and the
two BIST enables. Each band therefore budgets about 180 delay cells (2,940 um2) for each two-port
macro, which is 14% of the rows of an 80 um band. The table has about 220 pins in use, and their
delay cells take 11% of the rows of the south band.

Port budgets
~~~~~~~~~~~~

The port budgets of the top level are given with its ports in the interface document. Each
partition port runs between two registers, the south-port register of the partition and the
top-level register stage beside the partition, with only wire and buffers between them. In
``func`` and ``bist`` such a path has 8.333 - 0.25 = 8.083 ns, which is split evenly. ``shift``
keeps the same figures. Budgets count from the mean clock arrival at the registers, and the
port registers must lie within 500 ps of that mean.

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
pin. The top level has 4.0 ns for the other half, setup and skew included. In ``shift`` the
period is 50 ns, and both sides have more than 45 ns. ``scan_in`` comes from the top-level
lockup latch, which is open while the clock is low. Its budget therefore counts from the falling
edge, and the partition has 20.75 ns to its first scan flop. With a minimum of 0.0 ns, each side
repairs hold on its side of the port against the mean arrival. ``rst_n`` is held to the input
budget as recovery and removal. ``test_mode`` is static and set by case analysis in all modes.

Transition budget
~~~~~~~~~~~~~~~~~

Every net at both levels is held to a transition of 1.0 ns in every mode and corner. Each mode's
SDC sets ``set_max_transition 1.0`` on the design, and sign-off's slew check holds it together with
the Liberty limits. The Liberty's own limit at the slow corner is 2.507 ns, the last point of the
cells' delay tables (input ramps of 0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns) and of
their setup and hold tables (0.019, 0.516, 1.263 and 2.507 ns). A ramp at that limit is a quarter
of the 8.333 ns period and is read at the edge of every table it enters.

The limit of 1.0 ns is 12% of the period and lies between the table points at 0.641 and 1.263 ns,
so every arc that a data net feeds is interpolated between characterized points. A slow ramp is
paid for in the next gate. At the slow corner an sg13g2_inv_1 driving 39 fF takes 0.196 ns after a
ramp of 0.019 ns, about 0.60 ns after 1.0 ns and 0.939 ns after 2.507 ns, so a net at the limit
costs the next stage about one gate delay (0.4 ns) where a net at the Liberty's limit costs
0.74 ns. The hold figures are taken at the early ramps, which the limit keeps within the interior
of the tables too. A net with a short ramp is also less open to crosstalk, which no check here
analyzes.

The limit applies to the clock nets as well, which the trees keep under 0.15 ns. The flow repairs
to the limit less ``SLEW_MARGIN`` (20%, so 0.8 ns at its estimates) at placement and after the
tree, and the route stage's passes repair to the limit on their own extraction.

A partition's outputs are built for the 15 fF load that its SDC sets. At the top, every partition
output whose net reaches more than 50 um from its pin gets an sg13g2_buf_4 below the pin after
global placement (``flow/saft_top/partition_repeaters.tcl``), and repair_design drives the rest
of the net from that buffer. Without it, ``u_focus1/readout_valid`` drove 737 um of wire to its
one repeater in rel-18's top and had the top's largest data-net slew, 2.148 ns (slew-4). The last
pass of the route stage mends a slew miss only by the next drive strength at the net's driver, so
that it adds no buffer to route.

Each partition input reaches one input buffer inside the partition, and the delay of that buffer
follows the ramp that arrives at the pin. The partition's Liberty views hold a single setup and
hold value for each input (``write_timing_model`` writes scalar constraints), taken at the ramp
that the partition's constraints give. Before release 1.1 that ramp was sg13g2_buf_4's into the
pin alone, about 0.05 ns, while the top delivered up to 1.9 ns at the partition inputs (rel-9,
final, slow) and the views passed paths that flat timing had to judge. In rel-5 this hid a
0.275 ns miss on ``rst_n`` into the BIST collars' clock gates, and an ECO stage on the routed top
sized the core reset's buffers up by construction.

The partition is now built for a ramp of up to 0.5 ns at every input but ``clk`` and
``test_mode``:

- the partition's SDC sets ``set_input_transition -max 0.5`` on those inputs in the flow and
  keeps sg13g2_buf_4 as the driving cell for hold, where the faster ramp is the worse case;
- ``flow/scripts/abstract.tcl`` writes the views from that SDC and gives each of those input pins
  ``max_transition : 0.5`` in every corner's Liberty;
- the top's repair at placement (and the timing ECO after routing) meets that limit at the
  partition pins, as it meets any Liberty limit. The core reset's distribution is built there,
  and no ECO stage sizes it after routing.

``test_mode`` is held by case analysis in every mode and has no timing arc in the views, so it
has no budget. ``clk`` is timed by the clock tree. Sign-off requires a driving cell at both
``-min`` and ``-max``, and OpenSTA ignores ``set_input_transition`` where a driving cell is set,
so under ``SIGNOFF_MODE`` the SDC keeps sg13g2_buf_4 at both. Sign-off therefore times the
partition's inputs at the faster ramp, and the budget is timed by the flow's own reports, by the
views at the top and by flat timing across the hierarchy.

On rel-9's final partition the budget costs the input paths 0.140 ns (the worst input path from
+0.831 to +0.691 ns at the slow corner) and leaves the worst setup slack at +0.252 ns; ``rst_n``'s
setup value in the slow view rises from 1.921 to 2.055 ns. On rel-9's placed top, with views that
carry the limit, the repair at placement found 247 nets over it and put 453 buffers in them.

The core reset leaves its synchronizer in the top level through a tree of about 70 buffers to
the top-level registers and the four partitions' ``rst_n`` pins. ``make top-timing`` and ``make
top-cts-timing``, ``top-final-timing`` report it with ``flow/saft_top/reset_report.tcl``: the
buffers by size, the worst slew on the distribution and the worst at a partition's ``rst_n``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - crossing
     - scheme
   * - ``rst_n`` to ``clk``
     - ``saft_reset_sync``, asynchronous assert, two-flop release. The table port samples the
       synchronized reset again with ``saft_sync``, so that it also enters reset at a ``clk``
       edge.
   * - ``trst_n`` to ``tck``
     - ``saft_reset_sync`` on ``tck``
   * - ``REQUEST``, snapshot request, ``tck`` to ``clk``
     - ``saft_sync``, two flops. The ``REQUEST`` synchronizer is preset to 1 by core reset.
   * - busy, ``clk`` to ``tck``
     - ``saft_sync_catch``, a first stage that busy sets directly, then two flops. The test
       access port is not scanned, so the set needs no test-mode gate.
   * - done, snapshot acknowledge, ``clk`` to ``tck``
     - ``saft_sync``, two flops
   * - fail bits and snapshot, ``clk`` to ``tck``
     - held stable before done or the acknowledge, captured only after its synchronized copy

All crossings and the asynchronous reset inputs have a bound of 8.333 ns, with no hold check.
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

Full scan uses muxed scan flops and 8 chains at the top-level ports. Each partition has 2
chains on its south edge. Top chain k is a segment of top-level registers followed by chain
k mod 2 of partition k/2, with a lockup latch where the chain enters the partition. Chain lengths
are balanced after scan insertion. A shift simulation through each chain is part of sign-off.

The test controls reach their loads through planned buffer trees. At each level
``flow/scripts/test_tree.tcl`` builds them after global placement and before repair_design, for
``scan_en`` and ``test_mode`` from their ports and for the clock gates' test enable from the gate
that makes it. Any buffer that placement left on such a net is removed first. From the driver
down, the loads are split by location into at most 8 groups, each small enough to need one level
less, and a buffer is placed at the centre of each group. In the partition a group never spans
two bands, and a buffer that serves more than one band stands in the column, where its net can
turn. A group more than 700 um from its driver is reached through a buffer placed 700 um along
the way (1,050 um for a group that a single buffer drives), so no tree net is much longer than
that. The gate that makes the test enable is placed at the centre of its clock gates and is
driven from the first buffer in reach. A partition's ``scan_en`` pin is a leaf load, like a
register. Every buffer is then given the smallest size that keeps the ramp at its loads under
0.35 ns at the slow corner, from the leaves up, so repair_design finds nothing to do on these
nets. The clock tree builder moves and clones clock gates, so the top level builds its enable
tree again after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 22 22

   * - tree, level
     - loads
     - fanout limit
     - depth before, after
     - insertion before, after (ns)
   * - ``scan_en``, ``saft_top``
     - 1,575
     - 8
     - 71, 4
     - 32.50, 1.61
   * - ``scan_en``, ``saft_focus``
     - 1,384
     - 8
     - 10, 4
     - 3.28, 1.56
   * - ``test_mode``, ``saft_top``
     - 8
     - 8
     - 0, 4
     - 1.47, 1.27
   * - clock gate enable, ``saft_top``
     - 31
     - 8
     - 6, 4
     - 30.52, 1.79
   * - clock gate enable, ``saft_focus``
     - 12
     - 8
     - 1, 2
     - 3.50, 1.17

Depth counts the buffers in series from the port, or from the gate that makes the enable.
Insertion delay is the latest arrival at a load at the slow corner with placement estimates,
with the port driven by sg13g2_buf_4 at time 0 and no case analysis. The enable's insertion
includes the path from ``scan_en`` through its gate. The top's ``test_mode`` had no buffer
before, and its 2.21 ns ramp at the partitions' pins is the reason for its tree. From the
``scan_en`` port to a register inside a partition at most 8 buffers are in series, 4 at the top
and 4 in the partition, with an insertion delay of about 3.1 ns. Hold repair after the clock tree
adds one delay cell ahead of each level's ``scan_en`` port buffer. ``make focus-timing`` and ``make top-timing``
report every tree with ``flow/scripts/test_tree_report.tcl`` and fail when a tree is deeper than
4, has an insertion delay over 2.5 ns or a ramp over 0.5 ns.

Memory BIST tests all macros in parallel through their BIST ports and is started from the test
access port. A March C- pass over 512 words takes 5,120 cycles. The six port-A backgrounds of
the two-port macros run alongside the first six backgrounds of the table, and their port-B pass
runs alongside the seventh. A run therefore takes 7 x 5,120 = 35,840 cycles. With the entry and
exit cycles and the handshake, busy lasts 35,866 cycles for an idle engine in simulation. This
leaves a margin of 14,134 cycles (28%) against the 50,000 allowed. The memory BIST run of the
testbench prints the figure ``bench_mbist_cycles``, which is at most 50,000.


Power and layers
----------------

There is one supply pair, VDD and VSS. The VDD!, VDDARRAY! and VSS! pins of the macros are
connected to it.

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

Each rail is fed by six TopMetal2 taps, three on the north edge and three on the south edge.
The taps are at one sixth, one half and five sixths of the width (x = 815, 2,445 and 4,075 um),
each on a strap of its rail, and they are the power sources of the top level. The sources of a
partition are the points where the TopMetal2 straps of the top level land on its pins. Because
TopMetal2 runs east to west, current from the edge taps reaches the middle of the die through
the TopMetal1 straps of the partitions. These straps cover at least 10% of the partition width
for each rail. The first top-level drop run shows whether signoff carries current through the
pins of a partition, and the split below is revisited if it does not.

Static drop is linear in current. The limit of 2% at 1.25 times the streaming power is therefore
1.6% at the streaming power. Because the drops of the two levels add, the 1.6% is shared as 0.8%
in the top level and 0.8% in each partition, which is 9.6 mV at the typical supply of 1.20 V.
Streaming power is the power in a window of the workload in which a sweep runs while the next
A-scan streams in. It is about 1.3 times the mean over an A-scan period, and a grid held to the
limit at the mean power would reach about 2.6% at 1.25 times the streaming power. The power
window of sign-off is therefore set to that overlap, from figures that the workload run prints.

The drop analysis of sign-off runs at the typical corner, and the percentages are of 1.20 V. The
whole-chip figure is the worst drop of the partition plus that of the top level, scaled by 1.25.
``scripts/ir_total.py`` computes it from the two sign-off reports, and it must stay under 2% on
each rail.

The SRAM strips block Metal1 to Metal4 inside a partition. In the top level the broadcast and
egress buses run along the spine, where they share Metal2 to TopMetal1 with the spine logic and
the TopMetal1 straps of the spine.


Size
----

The estimated cell counts below are corrected from the first synthesis, and no logic is added
or removed to meet them. ``SLOTS`` stays at 2.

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

The counts leave out the buffers that ABC inserts and the floorplan removes (383 in the top
level, 385 in a partition). Both levels come out at about half the estimate, because there are
fewer registers than planned and no logic is added to reach a size. After placement, with tie
cells for the reset pins of flops without reset, scan and repair buffers, the top level had
10,322 cells and each partition 9,535, which is 48,462 in all. The memory BIST collars beside the
macros (see Floorplan) then brought the partition to 6,989 cells and 117,724 um2 at synthesis,
and to 10,043 cells placed. With the top level at 7,267 cells synthesized and 10,058 placed, the
whole design has 35,223 cells at synthesis and 50,230 placed.

In release 1.1 (rel-13) sign-off counts 12,600 placed cells in a partition and 12,531 in the top
level, 62,931 in all levels (4 x 12,600 + 12,531), against the estimate of 71,000; at synthesis
7,526, 7,619 and 35,774. The design stays under the estimate for the reasons above: it has fewer
registers than planned, and no logic is added to reach a size. The placed count rose from release
1.0's 11,614 in a partition and 12,408 in the top with the 857 SRAM input diodes, the diodes for
the strict antenna ratio and the repairs for the partition inputs' 0.5 ns ramp (see Antenna diodes
and Transition budget).


Verification
------------

A reference model precedes the RTL, and the self-checking top-level testbench is written from
the specification. The testbench has these runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - purpose
   * - workload
     - sustained A-scans at the target rate, throughput figure and activity for power
   * - jumps
     - carriage jumps of 1, 2, 21, 32 and 40 columns, and moves back, then after each of two
       restarts half-column moves across a step of the encoder count's upper half, from 0 to 1
       and from 0xFFFE to 0xFFFF, at a scale whose two bytes differ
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
   * - reset_pulse
     - core reset pulses shorter than a ``clk`` period at ten offsets from a retiring sweep's
       readout, one beside a queued table write, and core resets early in memory BIST, before busy
       rises, just after it and with ``tck`` stopped

RTL assertions check the ``BIST_EN`` rule at each macro and the egress latency of each column.
The SRAM models in the testbench check the access rule of the table (one read every two cycles,
with no two reads at consecutive edges), and that the table's ``A_MEN``, ``A_WEN`` and ``A_REN``
change only at rising ``clk`` edges. They also time the first east beat of each partition
from the readout in that partition, and the testbench prints this as ``FIGURE egress_cycles``.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 1635fe5 (the memory BIST collars). An RTL change since then needs a
reason from a report, a review finding or a failing test, and the reason is named in its commit.
The RTL files last changed at commit 7476689, the last of the changes in the table below.
The clock tree, routing and finishing of both levels required no RTL change.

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
     - the gate-level runs of sign-off on the synthesized top level failed on the ``BIST_EN``
       assertion from one random start. With ``rst_n`` low from time zero, the collar registers
       saw no reset edge in a two-state simulation and kept a random ``MEN``.
   * - 9bb9488, 600c993, 7476689
     - busy's synchronizer in the test access port has a first stage that busy sets directly
       (``saft_tap``, ``saft_sync_catch``). The table port clears from ``rst_n`` sampled by two flip-flops, with no
       asynchronous reset (``saft_table_load``). Assertions wait as many edges out of reset as
       they look back (``saft_readout``, ``saft_egress``, ``saft_focus``).
     - an abort was lost when a core reset came before any ``tck`` edge sampled busy, or with
       ``tck`` stopped. The table's enables could fall inside the macro's setup or hold window at
       a core reset. The assertions fired after a legal core reset shorter than a ``clk`` period.

At both levels the testbench covers the frozen RTL above the 90% bars for line and branch
coverage. CI runs ``signoff run --only lock,design,bench,coverage,mutants`` on each commit.

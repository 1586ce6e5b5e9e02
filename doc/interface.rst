Adelaide-SAFT interface
=======================

Adelaide-SAFT builds a focused B-scan while the probe carriage moves. A-scans of 512
signed samples arrive on the west stream with the encoder count of the probe. Each A-scan is
weighted and added into every voxel of a 32-column aperture of 256 depth rows. A column that
leaves the aperture goes out on the east stream as 64 beats of finished image. The behaviour at
the ports and registers of ``saft_top`` and of its partition ``saft_focus`` is specified here, to
the cycle where the cycle matters. The floorplan, clocking and budgets are in the plan.

A rising edge of ``clk`` is called an edge. A value is sampled at edge k when the register
that receives it captures it at edge k.


Normal operation
----------------

The front end first writes the configuration registers and the delay tables, then streams
A-scans. For each A-scan the engine scales the encoder count to a probe position, updates the
aperture window, and sweeps the 32 window columns with the A-scan's samples. The columns that
the new position pushes out of the window are read out at the start of that sweep and leave on
the east stream, oldest first, with no gap between them. In the sustained case the carriage
advances one column per A-scan and one column leaves per A-scan.

Neither stream can stall its source. Whatever the engine cannot take is dropped whole and
counted, and the counters are read through the test access port.


Top-level ports
---------------

Data enters on the west edge and leaves on the east edge. All other ports are on the south
edge. All west and east ports are registered at the die edge. Budgets count from the mean
clock arrival at the port registers. Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - port
     - dir
     - width
     - clock
     - timing
   * - ``clk``
     - in
     - 1
     -
     - 8.333 ns (120 MHz)
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous assert, active low
   * - ``west_valid``
     - in
     - 1
     - ``clk``
     - input delay 3.3 ns
   * - ``west_data``
     - in
     - 32
     - ``clk``
     - input delay 3.3 ns
   * - ``east_valid``
     - out
     - 1
     - ``clk``
     - output delay 4.2 ns
   * - ``east_data``
     - out
     - 64
     - ``clk``
     - output delay 4.2 ns
   * - ``tck``
     - in
     - 1
     -
     - 50 ns (20 MHz), asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     -
     - asynchronous assert, active low
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck`` rising
     - input delay 10 ns
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - output delay 10 ns to the next rising edge
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift`` only
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - input delay 10 ns, 0 outside ``shift``
   * - ``scan_in``
     - in
     - 8
     - ``tck``
     - input delay 10 ns
   * - ``scan_out``
     - out
     - 8
     - ``tck``
     - output delay 10 ns

The three modes are set at the ports as follows. ``scan_en`` is free in ``shift``, so it
selects shift (1) or capture (0).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - ``func``
     - 0
     - 0
     - the engine runs on ``clk``
   * - ``shift``
     - 1
     - free
     - all scanned registers run on ``tck``, clock gates open, reset synchronizer bypassed
   * - ``bist``
     - 0
     - 0
     - a memory BIST run on ``clk``, started through the test access port

Memory BIST is not a pin setting. It is a state of ``func`` that the test access port starts,
and ``bist`` names the timing mode in which it is constrained.


Clocks and resets
-----------------

``clk`` runs the engine and ``tck`` runs the test access port. In ``shift`` a multiplexer at
the root of the core tree passes ``tck`` to all scanned registers. The two clocks are
asynchronous, and each signal that crosses between them passes through a synchronizer.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously. While it is low the engine is in reset, ``east_valid`` is
0 and west words are ignored. It is released through a two-flop synchronizer on ``clk``. The
edges after release are numbered from the first edge at which ``rst_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - state
   * - 1
     - first edge with ``rst_n`` high. The west word sampled here is ignored.
   * - 2
     - the west word sampled here is ignored. The synchronized reset releases after this edge.
   * - 3
     - the engine runs. The framer waits for a sampled idle (``west_valid`` low), sampled at
       edge 3 or later.
   * - 4
     - earliest header. With ``west_valid`` low at edge 3, a header sampled at edge 4 is
       accepted.

The partitions receive the synchronized reset on their ``rst_n`` port, and they leave reset at
the same edge as the top level. The table port alone samples the partition's ``rst_n`` again
with two flip-flops and takes no asynchronous reset, so that the table's enables change only at
``clk`` edges, also when the reset is asserted between edges. The port leaves reset two edges
after the rest of the partition, before any table write can reach it. From reset all
partitions report their sweep done, and the first A-scan can be swept as soon as it is loaded.
A core reset alone has these effects:

- the framer, position tracker, sequencer, broadcast, egress and partitions return to their
  reset state, and a packet or column in flight is cut
- ``SCALE`` returns to 0 and a pending aperture restart is cleared
- the four counters return to 0
- a memory BIST run in progress ends and is reported as aborted
- the first complete A-scan accepted after the reset is a load A-scan
- the test access port is unchanged, including its instruction and ``REQUEST``

A column cut by a core reset leaves the east stream short. The east neighbour must therefore be
reset with the engine.

The SRAM contents are not cleared by a core reset. The table keeps its contents, except that
the words addressed by a configuration packet cut by the reset are undefined. A packet whose
last word was sampled at one of the last eight edges before the reset is asserted also counts
as cut. After a core reset in a memory BIST run the contents of all macros are undefined,
because the reset can change ``BIST_EN`` next to a macro access. The voxel contents do not
matter after a reset, because the load A-scan marks all columns fresh.

Test reset
~~~~~~~~~~

``trst_n`` is asserted asynchronously and released through a two-flop synchronizer on ``tck``.
The test access port is in Test-Logic-Reset while ``trst_n`` is low and until the second rising
``tck`` edge after ``trst_n`` rises. ``tms`` sampled at the third rising edge is the first that
is acted on. A test reset alone sets the instruction to IDCODE, ``REQUEST`` to 0 and the
aborted flag to 0. It leaves the engine, its registers and its counters as they are. A memory
BIST run that has already started continues to its end. Its result is lost, and the aborted flag
sets when that run ends, unless the port is still in Test-Logic-Reset at the rising ``tck`` edge
at which the flag would set.


West stream
-----------

The west stream is 32 bits wide and valid-only. A packet begins with a header word whose bits
31:28 give its kind. The front end leaves at least one idle cycle (``west_valid`` low) before
each header, and the framer takes the first valid word after a sampled idle as a header.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - kind
     - packet
     - words
   * - 1
     - A-scan
     - header (bits 27:0 ignored), encoder count (unsigned 32 bits), 256 sample words, 258
       words in all
   * - 2
     - configuration
     - header with start address A in bits 27:14 and word count N (0 to 16,383) in bits 13:0,
       then N data words
   * - other
     - framing error
     -

Sample word k of an A-scan carries sample 2k in bits 15:0 and sample 2k+1 in bits 31:16, both
signed 16-bit. The data words of a configuration packet are written to A, A+1, and so on, with
the address wrapping at 14 bits.

Framing errors
~~~~~~~~~~~~~~

Each of these counts once in ``FRAME_ERRORS``, after which the framer discards words until it
samples an idle:

- a header of an unknown kind
- ``west_valid`` low before the last word of a packet (truncation)
- a valid word in the cycle after the last word of a packet (no idle before the next header)

Words discarded while the framer waits for an idle count nothing more. The idle cycle that
truncates a packet also serves as the idle before the next header. After reset release the
framer also waits for an idle, which keeps it from taking a sample word for a header. A packet
that is dropped at its header is still framed to its end. A truncation or a missing idle in such
a packet also counts as a framing error.

A truncated A-scan is dropped whole. It changes no position, window, retire list, buffer state
or counter other than ``FRAME_ERRORS``. A packet dropped at its header keeps its count in
``ASCAN_DROPS`` or ``CONFIG_DROPS``. A truncated configuration packet keeps the writes of the
words that arrived. The complete packet before a missing idle is kept.


Configuration registers
-----------------------

Configuration packets write registers and the tables of the four partitions. There are no
reads. A write takes effect for all packets that follow the packet that carries it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - address
     - name
     - use
   * - 0x0000
     - ``CONTROL``
     - bit 0 ``RESTART``. Writing 1 requests an aperture restart. Other bits are ignored.
   * - 0x0001
     - ``SCALE``
     - bits 15:0, reset 0x0000. Probe position h = (count x ``SCALE``) >> 16.
   * - 0x1000 to 0x1FFF
     - ``TABLE``
     - bits 11:10 partition p, bits 9:1 table word {d[4:0], q[3:0]}, bit 0 half (0 for bits
       31:0, 1 for bits 63:32)
   * - other
     -
     - ignored

Writing 0 to ``RESTART`` does nothing. ``SCALE`` is 0 after a core reset, so it must be written
before the first A-scan.


Memory layouts
--------------

Each partition p owns depth rows 64p to 64p+63. Within a partition, r is the local row (0 to
63) and e is the ring entry of a column (column mod 32).

Table
~~~~~

The single-port table ``u_table`` holds 512 words of 64 bits. Word {d[4:0], q[3:0]} holds four
entries for offset d. Entry i (0 to 3) is for local row 4q+i, in bits 16i+15 to 16i.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 9:0
     - delay D
     - delay in half-sample units. Nearest sample n = (D + 1) >> 1.
   * - 15:10
     - weight W
     - unsigned apodization weight, 0 to 63

When the high half of a word follows its low half in the next cycle, the partition merges the two
halves into one 64-bit write. Any other half is written alone through the bit mask. A full table,
in address order with the low half first, is therefore written as 512 merged words per partition.

Voxel banks
~~~~~~~~~~~

The two-port banks ``u_voxel0`` and ``u_voxel1`` hold 512 words of 32 bits. A voxel is a signed
16-bit sum.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - bank
     - r[1]
   * - address
     - {e[4:0], r[5:2]}
   * - bits 15:0
     - even row (r[0] = 0)
   * - bits 31:16
     - odd row (r[0] = 1)

Port A serves the slot reads and the readout. Port B serves the slot writes, and each of them
writes only the 16 bits of its voxel through the bit mask.

Sample buffers
~~~~~~~~~~~~~~

The two-port buffers ``u_sample0`` and ``u_sample1`` hold 512 words of 32 bits, one buffer per
slot, with the same contents. Word {half, k[7:0]} holds sample word k of the A-scan in that
half, in the layout of the west stream. Port B takes the broadcast writes and port A the slot
reads.


Position, window and retire
---------------------------

The probe position is h = (count x ``SCALE``) >> 16, 32 bits unsigned, in half-columns. The
probe column is h >> 1, and column c is centred on half-column 2c + 1. The high-water column P
is the largest probe column since the last load A-scan. The window is columns P-16 to P+15,
and it does not move back. Column c leaves when P reaches c + 17. Ring entry c mod 32 holds
column c.

The window changes only when a complete A-scan is accepted for sweeping. An A-scan that is
truncated or dropped changes nothing. The accepted A-scans are of two kinds:

- A load A-scan is the first accepted after a core reset, after an aperture restart request,
  or after a memory BIST run. It sets P to h >> 1, marks all ring entries fresh and retires
  nothing. The columns of the old window that had not left are discarded without output.
- Any other A-scan sets P_new = max(P_old, h >> 1) and retires n = min(P_new - P_old, 32)
  columns, P_old-16 to P_old-16+n-1, in that order.

A jump of more than 32 columns retires the whole old window. The columns between the old window
and the new one were never in the window and produce no output.

Offset and weight
~~~~~~~~~~~~~~~~~

The offset of a voxel in column c is d = \|2c + 1 - h\|, computed at full width. Over the window
d runs from 0 to 32 while the probe moves forward. The table holds offsets 0 to 31, and d = 32
uses the entry for d = 31. That case arises only for the oldest column while the probe is on a
column centre, and it is the one approximation of the geometry. After the probe moves back, d
can exceed 32, and any d above 32 counts as a zero weight. The low five bits of such a d are
not used as a table address.

Voxel update
~~~~~~~~~~~~

Sample s is the signed sample n of the A-scan. The contribution of a voxel is (s x W) >>> 6, an
arithmetic shift that rounds down. The new voxel value is old + contribution, saturated to
-32,768 to 32,767. A voxel gets no contribution when W = 0, when D = 1023 (n = 512 does not
exist) or when d > 32.

A column is fresh from the moment it enters the window until its first sweep has written it.
While a column is fresh all its voxels are written, with the old value taken as 0. A voxel with
no contribution is then written as 0. In a column that is not fresh a voxel with no contribution
is not written. The fresh flag clears when the sweep has written the column. A readout of an
entry whose fresh flag is set sends zeros.


Sample buffers and acceptance
-----------------------------

The sample buffers have two halves. An A-scan loads into the free half while the A-scan in the
other half is swept, and accepted A-scans alternate between the halves. A half is busy from the
header of the A-scan loaded into it until that A-scan's sweep has ended in every partition,
including its readouts.

An A-scan whose header arrives while the half it needs is busy is dropped whole and counts in
``ASCAN_DROPS``. A dropped A-scan writes nothing into the sample buffers and changes no
position, window or retire list. The next A-scan needs the same half. An A-scan that is
received whole counts in ``ASCANS`` when it is accepted for sweeping.

A sweep starts when its A-scan is completely loaded and all partitions report the previous
sweep done. The readouts of the columns that the A-scan retires are issued at the start of its
sweep.


Sweep
-----

A sweep visits the 32 window columns from the oldest, P-16, to P+15. At sweep position j
(0 to 31) it works on column P-16+j in ring entry (P-16+j) mod 32, with offset
d = \|2j + base\| where base = 2P - 31 - h. The retired columns' entries come last in this
order, because they hold the newest columns.

With two slots, slot s uses voxel bank s and sample buffer s, and both slots sweep the same
column in lockstep, one voxel per cycle each. Cycle 2q+i of a column updates local row 4q+i in
slot 0 and row 4q+2+i in slot 1. One table read every two cycles therefore serves both slots. A
column takes 32 cycles and a sweep 1,024 update cycles. The update pipeline has these stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - sweep counters, table address
   * - S1
     - table access
   * - S2
     - entry captured, sample index n = (D + 1) >> 1, sample and voxel read addresses registered
       at the macros
   * - S3
     - sample buffer and voxel bank access
   * - S4
     - both words captured at the macro pins, sample half selected, sample x weight
   * - S5
     - product >>> 6, saturating add, bit-masked write registered at the macro

A voxel is read at S3 and written back three cycles later. The two rows of a word are updated
on consecutive cycles. Each write carries only the half of its row, and the second update
therefore does not depend on the sum of the first.

With one slot (``SLOTS`` = 1) the slot walks all 64 rows and both banks, and the table is read
every four cycles. The delivered design has two slots.


Readout and east stream
-----------------------

A retired column leaves as 64 beats on ``east_valid`` and ``east_data`` in consecutive cycles,
in depth-row order. There is no column marker.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``east_data`` bits
     - beat b (0 to 63)
   * - 15:0
     - row 4b
   * - 31:16
     - row 4b+1
   * - 47:32
     - row 4b+2
   * - 63:48
     - row 4b+3

Beats 16p to 16p+15 come from partition p. The columns that one A-scan retires leave oldest
first, each starting 64 cycles after the previous one, so they are back to back.
``east_valid`` is 0 in all other cycles, and ``east_data`` is then not specified.

The readout of a column in a partition is the edge at which its voxel banks sample the first
read address (edge 0). The first beat is captured at the macro pins at edge 1, registered at the
partition's south port at edge 2, passes spine stages at edges 3 and 4, and is registered in the
east output register at edge 5. The latency is the same for all partitions. The readout in
partition p starts 16p cycles after the readout in partition 0, and a column therefore leaves as
one run of 64 beats.

Timing of an A-scan
~~~~~~~~~~~~~~~~~~~

The timing of a sweep follows from two edges. Edge w is the edge at which the west port
samples the last word of its A-scan, and edge d is the edge at which the last partition's
``sweep_done`` rises for the previous sweep. All partitions capture ``sweep_start`` at edge
s = max(w, d) + 6. With the engine idle the first beat of the first retired column is in the
east output register at edge w + 17, and the east neighbour samples it at edge w + 18.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - event
     - edge
   * - ``sweep_start`` captured in every partition
     - s = max(w, d) + 6
   * - ``sweep_done`` falls
     - s + 1
   * - readout of retired column k captured in partition p
     - s + 2 + 16p + 64k
   * - readout edge 0 of column k in partition 0
     - s + 6 + 64k
   * - beat b of column k in the east output register
     - s + 11 + 64k + b
   * - ``sweep_done`` rises after n retired columns, sweep not held
     - s + 1,032 + 16n
   * - sample-buffer half of the sweep free again, d' being the rise above
     - d' + 3

A sweep is held, and ends later, while it waits at an entry whose readout is pending or while
the table write queue is full. A header sampled at edge d' + 3 or later finds the half free, and
one sampled at d' + 2 or earlier finds it busy. In the sustained case, with one retired column,
sweeps start every 1,032 + 16 + 6 = 1,054 cycles when A-scans wait for them.


Aperture restart
----------------

Writing 1 to ``RESTART`` requests a restart. The request is held until a complete A-scan is
accepted for sweeping, and that A-scan is a load A-scan. An A-scan that is already loaded when
the write arrives is swept normally, with its retire list. The sweep of the load A-scan is due
when the previous sweep and its readouts have finished. At that point all fresh flags are set,
the window loads and nothing retires. A second write of 1 before that A-scan has no further effect.


Test access port
----------------

The test access port follows IEEE 1149.1 and has no boundary-scan register. The instruction
register is 4 bits and captures 0b0001. Registers shift least significant bit first, and ``tdo``
changes on the falling edge of ``tck``. Outside Shift-IR and Shift-DR ``tdo`` is 0.
Test-Logic-Reset, whether reached through ``trst_n`` or through ``tms``, selects IDCODE and
clears ``REQUEST`` and the aborted flag.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - code
     - instruction
     - data register
   * - 0x2
     - IDCODE
     - 32 bits, 0x1ADE5AF1. Selected after reset.
   * - 0x8
     - MBIST_CTRL
     - 1 bit ``REQUEST``. Capture-DR loads its current value and Update-DR writes it.
   * - 0x9
     - MBIST_STATUS
     - 23 bits, below
   * - 0xA
     - ENGINE_STATUS
     - 65 bits, below
   * - any other
     - BYPASS
     - 1 bit, captures 0

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 0
     - busy
   * - 1
     - done
   * - 2
     - aborted
   * - 22:3
     - fail[19:0]. Bit 5p+m is macro m of partition p (0 ``u_voxel0``, 1 ``u_voxel1``, 2
       ``u_sample0``, 3 ``u_sample1``, 4 ``u_table``). Reads 0 unless done is 1.

.. list-table:: ENGINE_STATUS
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 0
     - valid
   * - 16:1
     - ``FRAME_ERRORS``
   * - 32:17
     - ``ASCAN_DROPS``
   * - 48:33
     - ``CONFIG_DROPS``
   * - 64:49
     - ``ASCANS``

Memory BIST handshake
~~~~~~~~~~~~~~~~~~~~~

``REQUEST`` is a level in the ``tck`` domain, and a run follows a four-phase handshake. The ``clk``
side synchronizes ``REQUEST`` and starts a run only on a rising edge of the synchronized level. A
core reset presets the ``clk``-side synchronizer and its edge detector to 1. A ``REQUEST`` that is
already high when a core reset ends therefore starts no run. A rise of ``REQUEST`` that reaches the
``clk`` side before it has seen ``REQUEST`` low after a core reset also starts no run.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - step
     - ``tck`` side
     - ``clk`` side
   * - 1
     - Update-DR writes ``REQUEST`` = 1, which clears aborted
     - sees the synchronized rise, raises busy and stops accepting packets
   * - 2
     -
     - lets the sweep in progress, its readouts and any table writes finish, discards an A-scan
       that is loaded or loading and not yet swept, then starts all four partitions' engines
       in the same cycle
   * - 3
     - reads busy through a synchronizer
     - at the end of the run, with the 20 fail bits stable one cycle earlier, lowers busy and
       raises done at the same edge
   * - 4
     - sees the synchronized done and only then captures the fail bits
     -
   * - 5
     - Update-DR writes ``REQUEST`` = 0
     - lowers done when the synchronized ``REQUEST`` falls

A rise of the synchronized ``REQUEST`` while busy is 1 is ignored. A run always continues to
its end. Done rises at the end only if the synchronized ``REQUEST`` is 1 then. Otherwise the
result is lost, which is the outcome of a test reset in a run, because it clears ``REQUEST``.

The aborted flag is in the ``tck`` domain and marks a run that ended without a result. Busy
reaches the ``tck`` side through three stages. Busy sets the first stage directly, and a rising
``tck`` edge clears it only by sampling busy low. Two plain stages follow. A run that a core reset ends before any rising ``tck`` edge has sampled busy, or that
ends while ``tck`` is stopped, is therefore still seen to rise and fall. The flag sets at the
rising ``tck`` edge after the synchronized busy is seen to fall, if the synchronized done is 0
then. Busy and done change at the same ``clk`` edge at the end of a run, and busy's synchronizer
is one stage longer than done's, which covers the skew between them.

A core reset while busy is 1 sets the flag, and so does a run that ends after ``REQUEST`` was
withdrawn, by a write of 0 or by Test-Logic-Reset. A withdrawal of ``REQUEST`` or a core reset
before the third rising ``tck`` edge after busy falls leaves aborted free. The flag clears when
``REQUEST`` is written from 0 to 1 and in Test-Logic-Reset.

The handshake takes these cycles. ``REQUEST`` changes at the rising ``tck`` edge that leaves
Update-DR. Edge r is the ``clk`` edge at which the first synchronizer stage samples it high, and
edge b is the edge at which the partitions capture ``bist_start``.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - event
     - edge
   * - busy rises, and a header sampled here or later is dropped
     - r + 2
   * - ``bist_start`` captured in every partition, engine idle
     - b = r + 14
   * - ``BIST_EN`` rises at every macro
     - b + 4
   * - ``BIST_EN`` falls at every macro
     - b + 35,848
   * - ``bist_done`` rises in every partition
     - b + 35,850
   * - busy falls and done rises, and a header sampled here or later is accepted
     - b + 35,854

When the engine is busy, ``bist_start`` is registered in the top level nine edges after the
first edge from which three conditions hold: no sweep or readout is in flight, no configuration
packet is being written, and no write waits in the output register of the framer. The
partitions capture ``bist_start`` three edges later. When ``REQUEST`` is written 0, done falls two
edges after the first synchronizer stage samples it low. The ``tck`` side sees busy rise and
done change at the second or third rising ``tck`` edge after the change, and busy fall at the
third or fourth. After a core reset the first synchronizer stage first samples ``REQUEST`` at
edge 3, so a ``REQUEST`` that is 0 there starts a run when it next rises.

An A-scan whose header is sampled before r + 2 and whose last word is sampled at r + 2 or later
writes none of its remaining words and counts in ``ASCAN_DROPS`` at its last word, or only in
``FRAME_ERRORS`` if it is truncated. A loaded A-scan whose ``sweep_start`` the partitions
capture at r + 5 or earlier is swept, and one due later is discarded when ``bist_start`` is
registered. A discarded A-scan counts in ``ASCAN_DROPS`` although it is already counted in
``ASCANS``. It is not swept and retires nothing.

Memory BIST run
~~~~~~~~~~~~~~~

The engine in each partition tests its five macros in parallel through their BIST ports, one read
or write a cycle on each macro. It runs March C- (10N: up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) over the 512 words once for each data background. The backgrounds follow
"Research and Application of Verification Methods for Static Random Access Memory for Space Use",
section 4.2, table 6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - macro and port
     - backgrounds
   * - two-port, port A
     - 0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF
   * - two-port, port B
     - 0x00000000 (solid), run alongside the table's seventh background
   * - table
     - the six above widened to 64 bits, then 0x00000000FFFFFFFF

A background is 5,120 cycles and a run is 7 x 5,120 = 35,840 cycles plus a few cycles of
entry and exit. Each change of ``BIST_EN`` at a macro has one cycle on each side with all MEN
inputs (``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``) low. While a run is active the
functional engine is idle. A fail bit is 1 when any read of that macro in the run returned a
value other than the expected one.

After a run the contents of all macros are undefined. All ring entries are fresh, both sample
buffer halves are free, and the first complete A-scan accepted is a load A-scan. ``SCALE`` and
the counters are kept. The table must be reloaded before images are valid again.

Engine status
~~~~~~~~~~~~~

The four counters are in the ``clk`` domain and are read as one snapshot. An Update-IR that
loads ENGINE_STATUS sends a request across. The ``clk`` side answers by copying the four counters
into a holding register at one edge and acknowledging. Capture-DR loads the holding register with
valid = 1 if the acknowledge has been seen since that Update-IR, and otherwise loads valid = 0
and zeros. Further captures without a new Update-IR return the same snapshot. A core reset
clears the holding register. Until the next Update-IR, Capture-DR then returns valid = 0 or a
snapshot taken at or after the reset. While the core is in reset the request is not answered.
The ``clk`` side copies the counters at the third ``clk`` edge after the ``tck`` edge that ends
Update-IR, with the values registered at the second. At 120 MHz and 20 MHz one ``tck`` cycle in
Run-Test/Idle between Update-IR and Select-DR-Scan is enough for valid = 1, and going from
Update-IR straight to Select-DR-Scan returns valid = 0.


Counters
--------

Each counter is 16 bits, saturates at 0xFFFF and is cleared by a core reset only. A counter
changes two edges after the edge that samples the word or idle that decides its event.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - counter
     - counts
   * - ``FRAME_ERRORS``
     - framing errors, once each
   * - ``ASCAN_DROPS``
     - A-scans dropped at their header, because the half they need is busy or memory BIST is
       active, and A-scans discarded for a memory BIST run
   * - ``CONFIG_DROPS``
     - configuration packets dropped at their header because memory BIST is active
   * - ``ASCANS``
     - complete A-scans accepted for sweeping

Memory BIST is active from the cycle in which the ``clk`` side sees the synchronized rise of
``REQUEST`` until busy falls. All packets whose headers arrive in that time are dropped.


Requests that meet
------------------

This table gives the outcome wherever two requests can meet on one address or resource, or
states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - resource
     - requests
     - outcome
   * - table
     - configuration write and sweep read in the same cycle
     - the sweep read goes first. Writes wait in a two-entry queue for the cycles that the sweep
       leaves free, and while the queue is full the sweep holds its next table read. A table
       write is never lost.
   * - table word
     - write during a sweep that reads the word
     - order free. Each entry read by that sweep is either the old or the new value. Every
       A-scan whose header follows the configuration packet is swept with the new word.
   * - table word
     - low half then high half in the next cycle
     - one 64-bit write
   * - voxel word
     - slot read (port A) and slot write (port B)
     - not the same word in one cycle, because a word is read two and three cycles before its
       writes
   * - voxel word
     - the two rows of a word in consecutive cycles
     - both updates are kept, each through its half of the bit mask
   * - voxel bank port A
     - readout and slot read
     - the readout has port A for its 16 cycles and the partition's slots pause
   * - ring entry
     - readout pending and sweep write
     - the sweep waits at the entry until its readout is done
   * - sample buffer
     - broadcast write and slot read
     - not the same half. An A-scan that needs a busy half is dropped before it writes.
   * - ``SCALE``
     - write and an A-scan
     - the A-scans whose headers follow the packet use the new value
   * - ``RESTART``
     - write while an A-scan is loaded and not yet swept
     - that A-scan is swept normally, and the next complete A-scan accepted is a load A-scan
   * - engine
     - configuration or A-scan packet during memory BIST
     - dropped at the header and counted
   * - engine
     - ``REQUEST`` rise during a sweep
     - the sweep, its readouts and any table writes finish, then the run starts
   * - engine
     - ``REQUEST`` rise while busy
     - ignored
   * - counters
     - an event and the snapshot edge in the same cycle
     - order free. The event is in this snapshot or the next.
   * - east stream
     - readouts of two A-scans
     - do not overlap, because a sweep starts only after the previous readouts are done

Reset of one clock domain
~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - event
     - outcome
   * - core reset in an A-scan, source still sending
     - the A-scan is lost. The words after release are discarded until a sampled idle, and the
       next header is accepted. The next complete A-scan is a load A-scan.
   * - core reset in a configuration packet
     - the rest of the packet is discarded. Registers return to reset, and the table words that
       the packet addresses are undefined.
   * - core reset in a sweep or readout
     - the sweep ends and ``east_valid`` falls at once. The column in flight is cut.
   * - core reset in memory BIST
     - the run ends and busy falls at once. Aborted sets at the fourth or fifth rising ``tck`` edge
       after the reset is asserted. The contents of all macros are undefined.
   * - core reset in an ENGINE_STATUS exchange
     - the holding register is cleared, with the outcome given in Engine status
   * - test reset in memory BIST
     - the run continues to its end and its result is lost. Busy and done read 0 afterwards,
       and aborted sets when the run ends, unless the port is still in Test-Logic-Reset then.
   * - test reset in a shift
     - the shift ends in Test-Logic-Reset and the instruction is IDCODE. The engine is not
       affected.
   * - test reset with the engine streaming
     - no effect on the west or east stream

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - access
     - outcome
   * - header sampled at edge 4 after a core reset, idle at edge 3
     - accepted
   * - header sampled at edge 3 after a core reset
     - not a header. The framer discards words until a sampled idle.
   * - configuration packet right after a core reset
     - written, the table included
   * - first complete A-scan after a core reset
     - load A-scan, swept at once because all partitions report their sweep done
   * - ``tms`` at the third rising ``tck`` edge after ``trst_n`` rises
     - acted on
   * - ``REQUEST`` already 1 when a core reset ends
     - no run. ``REQUEST`` must be written 0 and then 1.


Partition ports
---------------

``saft_focus`` sees only the top level. Each input is registered at the south port before use,
and each output comes straight from a register. All signals are synchronous to ``clk``, which is
``tck`` in ``shift``. The port budgets are given in the plan.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, asynchronous assert
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``sample_we``, ``sample_addr``, ``sample_data``
     - in
     - 1, 9, 32
     - write to both sample buffers, address {half, k[7:0]}
   * - ``table_we``, ``table_addr``, ``table_data``
     - in
     - 1, 10, 32
     - table half-word write, address {word[8:0], half}
   * - ``sweep_start``
     - in
     - 1
     - one-cycle pulse that starts a sweep with the fields below
   * - ``sweep_half``
     - in
     - 1
     - sample-buffer half of the A-scan
   * - ``sweep_entry``
     - in
     - 5
     - ring entry of sweep position 0, (P-16) mod 32
   * - ``sweep_base``
     - in
     - 7
     - signed base, clamped to -32 to 33, d = \|2j + base\|
   * - ``sweep_retire``
     - in
     - 6
     - n (0 to 32). The last n entries of the sweep order are being retired.
   * - ``sweep_load``
     - in
     - 1
     - load sweep. Every entry is fresh at the start, and ``sweep_retire`` is 0.
   * - ``sweep_done``
     - out
     - 1
     - level, reset 1. 0 from the cycle after ``sweep_start`` is registered, 1 when the sweep
       has drained and all its readouts are done.
   * - ``readout_start``
     - in
     - 1
     - one-cycle pulse that reads out ``readout_entry``
   * - ``readout_entry``
     - in
     - 5
     - ring entry
   * - ``readout_valid``, ``readout_data``
     - out
     - 1, 64
     - beats of the readout, 16 per readout
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts memory BIST on all five macros
   * - ``bist_done``
     - out
     - 1
     - level, reset 0, 1 from the end of a run until the next ``bist_start``
   * - ``bist_fail``
     - out
     - 5
     - bit m for macro m, stable before ``bist_done`` rises, 0 while there is no result

With a base above 32 all values of d exceed 32, and the clamp therefore changes no result. The
top level never sends a base below -32. It sends ``bist_start`` only while the partition is idle,
with ``sweep_done`` at 1 and no table or sample write in flight. All four partitions receive
``sweep_start``, sample writes and table writes in the same cycle.

Readout timing
~~~~~~~~~~~~~~

If ``readout_start`` is captured in the partition's input register at edge t, the voxel banks
sample the first readout address at edge t+4 (readout edge 0) and the addresses of beats 0 to
15 at edges t+4 to t+19. ``readout_valid`` and ``readout_data`` hold beat q after edge t+6+q.
No slot read uses port A at edges t+4 to t+19.

For a sweep with n > 0 the sequencer reads out the retired columns oldest first, column
P_old-16+k in entry (P_old-16+k) mod 32 for k = 0 to n-1. For a jump of at most 32 columns
this is entry (``sweep_entry`` - n + k) mod 32. Partition p starts 16p cycles after
partition 0, and each column 64 cycles after the previous one. The first readout reaches the
partitions no earlier than 2 cycles after ``sweep_start``. A sweep never writes an entry whose
readout is still pending.

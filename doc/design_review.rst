Adelaide-SAFT design review
===========================

The plan was reviewed before any design work against the requirements alone, by working concrete
cases through it and recomputing its budgets. Rows R1 to R13 are the faults found in that review.
Rows S1 to S5 are the faults found by a second review of the corrected plan. Rows O1 to O5 are
the findings of a review of the 1,190 um partition outline, made from the requirements and the
plan alone before the flow ran on it. Each fault is fixed in the plan and in the interface
specification. The last column names the testbench run, assertion or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With P = 100 and the probe on a column centre, column 84 lies 32 half-columns away, but
       the table held offsets 0 to 31. The oldest column was therefore never updated. The
       retire rule also disagreed with the window.
     - serious
     - Column c is centred on half-column 2c + 1. d = 32 uses the entry for d = 31 as the one
       stated approximation. A column leaves when P reaches c + 17, and its readout is issued
       at the start of the sweep that reuses its entry.
     - workload, jumps
   * - R2
     - Delay code 1023 rounds to sample 512, whose address wraps to sample 0.
     - minor
     - Code 1023 gives no contribution.
     - table
   * - R3
     - A table load during a sweep brings 1,024 half-words in 1,024 cycles, but a two-slot sweep
       leaves only 512 table cycles free, and the stream cannot stall.
     - serious
     - The two halves of a table word are merged into one write, and a lone half is written
       through the bit mask.
     - table
   * - R4
     - After a core reset in a packet or after a framing error, the framer took a sample word
       as a header and could stay out of step. A reset in a column also shifted all later east
       columns.
     - serious
     - An idle cycle precedes every header, and the framer waits for one after reset release
       and after a framing error. The east neighbour is reset with the engine.
     - reset_core, framing
   * - R5
     - A jump of 21 or more columns let the sweep in partition 3 overwrite an entry before its
       old column was read out. A jump above 32 read out entries that were already reused.
     - serious
     - A readout-pending bit per ring entry holds the sweep. At most 32 columns retire at once,
       columns never in the window produce no output, and each extra column costs 64 cycles.
     - jumps
   * - R6
     - The first A-scan after reset moved the high-water column from its reset value and
       retired every entry, and a column never updated could leave with old contents.
     - serious
     - The first A-scan after reset or restart loads the window and retires nothing. A readout
       of a fresh entry sends zeros. Partitions report their sweep done from reset.
     - restart, reset_core
   * - R7
     - Entering, leaving and aborting memory BIST changed ``BIST_EN`` next to macro accesses,
       which the macro datasheet forbids. A level request also restarted BIST after a core
       reset while the framer took samples.
     - serious
     - BIST starts on a handshake, and the engine is idle during a run. Each ``BIST_EN`` change
       has an idle cycle with all MEN inputs low on each side. A core reset aborts the run and
       reports it, and the table is reloaded after a run.
     - ``BIST_EN`` assertion, mbist, bist_traffic, reset_core, reset_tap
   * - R8
     - Done and the 20 fail bits crossed to ``tck`` bit by bit, and done could rise before the
       last compare, so a failing macro could read as passing. The counters had no defined
       crossing.
     - minor
     - The fail bits are stable before done and are captured only after the synchronized done.
       Engine status is read from a snapshot taken on a synchronized request.
     - mbist, tap, a planted fault in one macro's BIST data that must set its fail bit
   * - R9
     - The drop limit was applied at the mean workload power, which is about 1.3 times below
       the power while a sweep and a stream overlap. A grid that met 1.6% at the mean reached
       about 2.6% at 1.25 times the streaming power.
     - serious
     - The power window is the overlap of a sweep and a streaming A-scan, and 1.6% is shared as
       0.8% in each level.
     - signoff ir at both levels
   * - R10
     - The egress budget did not say where a readout starts, and one reading put the first beat
       at edge 6 with no margin.
     - minor
     - The readout is the edge at which the voxel banks sample the first read address. The
       first beat is registered at the east port five edges later, and no stage may be added.
     - egress latency assertion, workload
   * - R11
     - Hold at the macros' address, data and mask pins is about 1.0 ns at the planned slews, not
       0.85 ns, and the bands had no room for the delay cells.
     - minor
     - The plan uses 1.0 ns and budgets about 180 delay cells per two-port macro in 80 um bands.
     - signoff slack at the fast and slow corners
   * - R12
     - The 52% utilization held only with halos that the plan did not state, and the logic
       column beside the table was narrower than stated.
     - minor
     - A 10 um halo is stated. The partition was 1,060 x 1,330 um with logic columns of 364.5
       and 265.5 um, and routing has since set it to 1,000 x 1,410 um with a 205.5 um column
       (plan, Floorplan).
     - ``scripts/check_floorplan.py`` in CI
   * - R13
     - TopMetal2 runs east to west, so the edge taps reach the middle of the die only through
       the partitions' TopMetal1 straps, which no partition run loads with that current.
     - minor
     - The TopMetal1 straps of the partitions cover at least 10% of their width for each rail,
       and the top level has separate TopMetal1 straps in the channels. The first top-level drop
       run (signoff-top-rest) does carry current through the partition pins. Each partition
       draws the 27.28 mW of its partition run at its TopMetal1 pins. The drop from the six
       TopMetal2 taps of each rail is 0.173% (VDD) and 0.16% (VSS), in addition to the 0.434%
       inside the partition.
     - signoff ir at the top
   * - S1
     - A column reused after a retire kept the value of the retired column in each voxel whose
       write was suppressed by a zero weight, code 1023 or d > 32.
     - serious
     - While a column is fresh all its voxels are written, as zero where they get no
       contribution.
       Writes are suppressed only in columns that are not fresh.
     - table, jumps
   * - S2
     - When the probe moved back, d exceeded 32 and its low five bits wrapped to a table entry
       near the centre, so far columns got a near weight.
     - serious
     - d is computed at full width, d = 32 uses entry 31, and any d above 32 counts as a zero
       weight.
     - jumps
   * - S3
     - A reset of either clock domain alone left the two sides of the toggled BIST request
       unequal, and the ``clk`` side took the difference as a new request and started memory
       BIST in functional traffic.
     - serious
     - The request is a four-phase level. A run starts only on the synchronized rising edge,
       and core reset presets the ``clk``-side synchronizer and edge detector to 1.
     - reset_core, reset_tap, mbist
   * - S4
     - A truncated A-scan advanced the high-water column, so the columns it retired were never
       read out and a finished column was lost.
     - serious
     - A truncated A-scan is dropped whole. The high-water column and the retire list change
       only when a complete A-scan is accepted for sweeping, and an overrun drop changes
       nothing either.
     - framing
   * - S5
     - An aperture restart did not reliably clear the previous scan's sums, so the new window
       started from old values.
     - serious
     - The restart is taken by the next complete A-scan. Its sweep is due when the previous
       sweep and readouts have finished. At that point all fresh flags are set, the window loads
       and nothing retires.
     - restart
   * - O1
     - The plan named the egress hop of partition 0 (3.6 mm) as the longest and gave it 7.5 ns.
       On the wider die the path from the write registers of the framer to the broadcast stage
       of partition 3 is about 3 to 4.6 mm, and the egress hop is about 3.7 mm. Register
       overheads leave about 7.1 ns, not 7.5.
     - minor
     - Both hops and the 7.1 ns are in the plan (Egress latency). Repeated wire costs 0.3 to
       0.7 ns/mm at the slow corner, so the worst hop needs at most 2.6 ns.
     - top placement: egress hop +2.48 ns, func WNS +0.665 ns (top-place-16)
   * - O2
     - At a 42% track yield the cut through the spine between partitions 2 and 3 would carry
       about 323 horizontal nets on about 300 usable tracks. The plan also said that the buses
       run in the logic columns and channels.
     - minor
     - The plan now says that the buses run along the spine. The capacity of the spine is
       measured by global routing of the placed top level, with Metal3 at 31.9% and Metal5 at
       23.2% of their tracks and no overflow.
     - top global route, no overflow (top-place-16)
   * - O3
     - The split of 0.8% of drop in the top level and 0.8% in a partition holds only if the
       top-level current reaches the interior of the partitions through their TopMetal1 pins
       and the south taps feed across the spine. A sheet model of the grid gave 6.5 mV at the
       streaming power under those conditions, and up to 27.8 mV without them.
     - serious
     - The drop of each level is taken from the sign-off run of that level. The top-level run
       draws the power of each partition at the TopMetal1 pins of the partition, and the
       partition run is fed at those pins. ``scripts/ir_total.py`` checks the sum of the two
       worst drops, which bounds the drop at any cell, at 1.25 times the power window.
     - top and partition ir, ir_total
   * - O4
     - 0.8% + 0.8% at the streaming power is 2% at 1.25 times that power, but the requirement
       asks for less than 2%. The plan also did not say which supply the percentages refer to.
     - minor
     - The percentages are of 1.20 V, because the drop analysis of sign-off runs at the typical
       corner. The whole-chip sum must stay under 2% on each rail.
     - ir_total
   * - O5
     - The width range that 52% +/- 2 points allows (1,146 to 1,238 um) breaks the die area
       limit above 1,236 um. The Floorplan section also kept the top-level cell counts of the
       first synthesis.
     - minor
     - The plan gives the cap of 1,236 um, and the top-level figures come from the current
       runs.
     - check_floorplan, lock

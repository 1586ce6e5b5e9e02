saft_top, clock tree, routing, finishing and the first sign-off
===============================================================

Commit a957312 with the Makefile of 6f90288 (the top's placement follows its placed database),
views of the finished partition (``make focus-abstract``, one corner a session, no driving cell
on clk), ``make top-final`` at 10 threads.

First attempt
-------------

The first top run read ``top_placed`` in a rule before the Makefile defined it, so the clock tree,
routing and finishing ran on the placement of 1635fe5: a 4,130 x 1,540 um die around partitions
that are now 1,410 um tall. ``2_1_floorplan.log`` showed it:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 4130.000 1540.000 ) um

The variable now comes first, and the top was rebuilt from synthesis on a 4,130 x 1,620 um die.

Clock tree
----------

``flow/saft_top/cts_detach.tcl`` takes the four partitions' clk pins off the clock, the tree
builder clocks the top's 1,570 registers, and ``flow/saft_top/cts_balance.tcl`` hangs the clk
pins on a branch of 18 ``sg13g2_buf_16`` along the spine and delays the register tree's root until
the register mean equals a clk pin's arrival plus the partition's own mean register arrival
(1.563 ns at the slow corner, ``build/saft_focus/reports/clock_final_slow.txt``). The test clock's
registers get the same treatment against the core registers through the clock mux.

.. code-block:: text

   [INFO FLW-0965] partition branch: 18 buffers, clk pins at 1.731 to 1.746 ns
   [INFO FLW-0967] clk pins 1.605 to 1.621 ns plus 1.563 ns inside against a register mean of 3.228 ns
   [INFO FLW-0968] 106 hold buffers

On the final database with the flow's extraction (``make top-final-timing``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - clk registers, mean and skew (ns)
     - partitions against the register mean, with their own tree (ns)
     - func setup / hold WNS (ns)
   * - slow_1p08V_125C
     - 3.164, 0.770
     - -0.078 to -0.057
     - -0.184 / +0.031
   * - fast_1p32V_m40C
     - 1.396, 0.414
     - +0.064 to +0.075
     - +3.219 / -0.025

Routing
-------

Global routing (1 min 22 s, with the partition's track grid): no overflow, 64 antenna
violations mended by 92 jumpers and 5 diodes. Detailed routing: 16 min 34 s, violations 5,799,
1,221, 1,098, 37, 0; 1,302,236 um of wire and 77,252 vias. The antenna ECO mended the 11 nets that
detailed routing left over the rule. 775 diodes stand at the partitions' boundary
(``flow/saft_top/route_prepare.tcl``).

The delay cells of the tree and their nets had the same names (``clock_delay_0``), which yosys
and Icarus refuse in a netlist:

.. code-block:: text

   ERROR: Cannot add cell `\clock_delay_0' because a signal with the same name was already created

``cts_balance.tcl`` now names the nets ``*_net_N``. The built tree and routed databases were
renamed the same way by a short script, which changes no cell or wire, and finishing ran again.

Sign-off
--------

signoff-top-3 is the whole run on the finished top with ``--record``. Its design rule check did
not finish: 70 minutes in, four of the six parts of the kit's extra rules were still running and
the main rules had not started, and the run ended with the session, so it wrote no report and no
record. While it ran,
gate-level simulation, power, IR drop, the mutants, the levels, the faults and the goals were run
beside it in signoff-top-rest (``--only gatesim,power,ir,mutants,levels,goals,faults --out
build/signoff/saft_top.rest``). A first whole run stopped on the equivalence of the partitions'
``scan_in`` pins, which the synthesized netlist ties low; ``[[inserted]]`` now holds them at 0
with the top's ``scan_en``.

.. code-block:: text

   PASS  lock, size, structure, placement, design, antenna, crossings, grid, parasitics, macros,
         corners, equiv, coverage, constrained, exceptions, sdc, bench, routing
   FAIL  electrical   13 of 28 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_sequencer.u_fail_gate.u_cell/GATE 4.765 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 16 pins over; worst place4869/X 463.1 fF (at most 300)
   FAIL  slack        51 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.53012 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_focus2/rst_n; 1 of 3746 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.018753 ns (at least 0), u_sequencer.readout_column[1]$_DFF_PN0_/Q to u_sequencer.sweep_retire[2]$_DFF_P_/SCD; 4 of 3731 endpoints miss
           fail hold/shift/slow_1p08V_125C: -0.1443 ns (at least 0), scan_in[2] to u_position.high_product[19]$_DFF_P_/SCD; 4 of 5314 endpoints miss
   FAIL  clocks       18 of 21 items passed
           fail slew/func/typ_1p20V_25C: 228.06 ps (at most 150), u_sequencer.pend_half$_DFF_P_/CLK; 1 of 1681 pins over
   ERROR lvs          10 of 11 items passed
           error inside/saft_focus: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

signoff-top-rest:

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each saft_focus counts with the 27.28 mW of its own run
   FAIL  gatesim      17 of 20 items passed
           fail synth/test=mbist: fails from seed2: %Error: saft_focus.sv:662: Assertion failed in saft_tb.dut.u_u_focus0.g_men_check[0]
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VSS at the 6 points of power.sources; VDD at the 6 points of power.sources
   OPEN  mutants      1 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail saft_focus: build/signoff/saft_focus/report.json says FAIL
   PASS  faults       1 of 1 items passed

Power in the workload window is 123.42 mW, of which the four partitions draw 109.11 mW. The static
drop from the three north and three south TopMetal2 taps of each rail is 0.173% on VDD (2.08 mV)
and 0.16% on VSS, with each partition's current drawn at its TopMetal1 pins, which answers R13 of
the design review. The goals of the partial run had no bench figures, since its bench did not run;
the whole run's bench passes and measures them.

The electrical and timing misses have one cause with the partition's: nothing repairs the routed
database yet. The clock gate ``u_sequencer.u_fail_gate`` was moved by the tree builder about 1 mm
from its enable logic, and its enable wire alone breaks the slew limit. Hold in shift mode is
repaired only through the functional constraints.

Closure pass (top-final-2 to -5, signoff-top-4)
-----------------------------------------------

The top took the partition's closure changes (``runs/saft_focus_closure.rst``): estimates with
sign-off's capacitance, ``repair_design`` after the tree with 20% margins, setup repaired with
0.3 ns of margin and hold with 0.06 ns, the final extraction scaled by 1.12, and the ECO on the
routed database. Its flow constraints give ``scan_in`` and ``scan_en`` shift's earliest arrival,
so that hold repair sees them. Placement's ``repair_design`` put 1,053 buffers on 341 nets.

top-final-2 (build cache, 8 threads) routed with 0 overflow and 0 violations; its ECO read
setup -0.305 ns, hold -0.055 ns and 2 capacitance misses on the routed extraction. The setup miss
is ``u_position.high_water[1]`` to ``u_position.advance[10]``, behind 27 ``rebuffer`` cells in a
row (2.7 ns) that ``repair_timing`` strung on it at the tree stage while its slack stood still:

.. code-block:: text

   10* |  0 |  4 |  5 | ... |  -0.441 | u_position.advance\[30\]$_DFF_P_/D
   40* |  0 |  4 | 35 | ... |  -0.441 | u_position.advance\[30\]$_DFF_P_/D

Removing such chains inside the ECO stopped global routing, which lost the removed buffers'
pins (``GRT-0703``). The removal now runs at the tree stage (``flow/scripts/rebuffer_chains.tcl``),
followed by setup repair by sizing and pin swaps only: in top-final-4 it removed 49 cells and the
tree stage ended at +0.327 ns against its 0.3 ns margin. Detailed routing of top-final-4 then
stood for 10 minutes on one worker at 40% of its fifth iteration (45 violations) and was stopped,
since the session's time was short.

signoff-top-4 therefore ran on top-final-3's routing (the tree stage without the chain removal),
with the antenna ECO (0 nets left) and the timing ECO (2 buffers for the capacitance misses, 5
hold buffers, 2 gates resized, 39 nets routed again, 0 violations) run by hand with the flow's
commands, and ``make top-final`` for finishing (top-final-5). The ECO's own reading after it:

.. code-block:: text

   [INFO FLW-0980] extracted: setup -0.288 ns, hold 0.037 ns, slew misses 0, capacitance misses 0

signoff-top-4, with ``--record``:

.. code-block:: text

   OPEN  slack        56 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.28774 ns (at least 0), u_position.high_water[1]$_DFF_PN0_/Q to u_position.advance[10]$_DFF_P_/D; 1 of 3748 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.056413 ns (at least 0), u_sequencer.snapshot_ack$_DFF_PN0_/Q to u_tap.u_ack_sync.stage1$_DFF_PN0_/D; 3 of 5316 endpoints miss
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes, not checked inside: saft_focus (passed in .../signoff/saft_focus/report.json)
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL saft_top (not signed off): 25 passed; failed: lvs, clocks, electrical, levels; open: mutants, slack

lvs, clocks, electrical and levels failed only with ``nothing fails under the pending row``: the
run read ``signoff/pending`` before those rows were removed, and every other item under them
passed. Power in the workload window is 123.9 mW; the static drop from the six TopMetal2 taps a
rail is 0.169% (VDD) and 0.163% (VSS). The top's DRC (main rules, 41 minutes) takes the partition
as a black box now that the partition's own run passes, so the kit's SRAM layouts inside it are
no longer read at this level.

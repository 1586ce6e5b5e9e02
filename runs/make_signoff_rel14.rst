rel-14: the record run of the fixed partition tree, and the top's clock slew
=============================================================================

rel-14
------

rel-14 cloned commit c26a674 into an empty folder and ran

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record

Every stage ran from synthesis at both levels (the first 12 minutes beside ci-23). The partition
signed off:

.. code-block:: text

   SIGNOFF PASS saft_focus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in partition_clock_tree.rst (column rel-14): clock slew 55.02 ps, register skew
0.570 ns, SRAMs 0.384 to 0.425 ns ahead, as in tree-3. Setup +0.370 ns, hold +0.040 ns, 12,581
placed cells, power 27.29 mW, IR drop VDD 0.190% and VSS 0.255%, 0 DRC markers with the extra
rules (862 rules and density, since a record run is not a release) and LVS with 66,889 instances.

The top's sign-off failed one check, which the run would not have passed:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed
         fail slew/func/typ_1p20V_25C: 183 ps (at most 150), scan_lockup_1/GATE_N; 1 of 1681 pins over

The lockup latch ``scan_lockup_1`` hung on ``net6981``, driven by ``wire6982``, a repeater that the
tree builder's ``-repair_clock_nets`` had put on the long net ``clknet_3_6_3_core_clk_regs``, 1,000
um from the latch. The top's tree step gives registers more than 200 um from their clock buffer a
buffer beside them (``flow/saft_top/cts_balance.tcl``), but it looked only at ``clkbuf*``
drivers: the same blind spot as the partition's, in the top's own script. The run was stopped
during the top's sign-off, with every other finished check passing.

rel-14b
-------

Commit 439dbbe makes the top's step take the repeaters as well. rel-14's folder was pulled to it
and the same command run again. The stage hashes reran the top's clock tree, routing and
finishing only (``saft_top cts: inputs changed``, ``saft_top route: inputs changed``), and the
partition's sign-off ran again beside them. At the tree stage the step added 56 buffers beside
far registers, against 54 in rel-14.

At the top's timing ECO (the flow's extraction at 1.15 and 0.85), func and bist had +0.510 ns of
setup and needed no repair, and shift's hold repair rerouted 124 nets; no gate fed by a partition
was left without a diode (FLW-0990 in every mode). The strict antenna stage put 42 diodes at the
top, and its reroute needed further rounds of OpenROAD's antenna repair (3 nets in the second
round); it was still routing 35 minutes later, when the session's time for runs ended. The run
was stopped there: the top of 439dbbe has no final database, no sign-off and no final-checks.

rel-15, a second build
----------------------

rel-15 cloned c26a674 into a second empty folder and ran ``make top-built NUM_CORES=12`` beside
rel-14. Its partition came out identical to rel-14's: the filled GDS and the final GDS have the
same digest (``scripts/gds_digest.py``, which hashes the stream with its dates set to zero), and
the final netlist and DEF the same SHA-256, while the filled GDS files' md5 differ by their dates.

.. code-block:: text

   c79953e920f7704e9d74834e040af9bb7400250ad3ad3eeda1e6817bd6d3b9c8  saft_focus_fill.gds  2569904 records (both)
   210c3776373f01dd2da0dc00b3f6ee71fca5716ff99d12fb4381f053cc358155  6_final.gds          2548326 records (both)
   md5 of saft_focus_fill.gds: 579d1110fe2820eefd74fbcbb80cbe05 (rel-14), 240a8fda18d9576d68a4402fe5d6914e (rel-15)

It was stopped after the partition, pulled to 439dbbe, and its top restarted at the lowest
priority. It was stopped in its top's strict antenna stage to give rel-14b the machine, so the
tops of the two builds were not compared.

``scripts/gds_digest.py`` was seen to fail and to tell layouts apart on bad inputs made from
tree-1's filled partition GDS: a copy with the dates of its first three date records changed has
the same digest and a different md5; a copy with one bit of its first XY record changed has a
different digest; a copy cut in half stops with "record of 16 bytes at byte 13707780 runs past the
end or is too short" and exit status 2.

The top's setup
---------------

rel-14's top sign-off (stopped before its report was written; the timing reports stand in its
folder) had a worst setup slack of +0.396 ns (func, slow), against +0.784 ns in release 1.1. The
path runs from ``u_framer.write_data[24]`` to ``u_position.partial[66]``: an sg13g2_xor2_1
(``_09251_``) drives 96.6 fF into a repair buffer (1.04 ns, slew 1.26 ns), and the launching
register's clock goes through a far-register buffer (``clkbuf_far_28``) and a clock gate. The
top's placement changed with the partition's new views; the repairs left the weak driver. It was
not mended in this session. rel-14b's ECO report reads +0.510 ns at the flow's 1.15 scale.

The release run was not made
----------------------------

The release procedure needs the record's runs/signoff.csv committed, then a clean checkout of
that commit built from an empty folder with ``SIGNOFF_ARGS=--release``. With rel-14's top failed
and rel-14b unfinished, neither was made, no release 1.2 is named, and runs/signoff.csv still
holds release 1.1's record (rel-13). Release 1.1 (ee2c8b8) remains the release.

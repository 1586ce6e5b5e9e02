Whole-chip IR drop on good and bad inputs
=========================================

``scripts/ir_total.py`` adds the partition's worst static drop to the top's on each rail, scales
the sum by 1.25 and holds it under 2% of the supply, the specification's limit for the whole
chip. Each level's figure is read from its sign-off report (``report.json``), from the items
``drop/VDD`` and ``drop/VSS`` of the ir check. The report's ``ir_drop_pct`` figure holds only the
worse rail, so it is not used, and the ir folder's files are not read.

Signoff's ir runs at the power check's corner, which is ``typ_1p20V_25C`` at both levels, so its
percentages are of 1.20 V and not of the slow corner's 1.08 V. The script takes the supply from
that corner's name and fails when a rail's percentage and millivolts disagree with it, when the
two levels use different supplies, or when a file that both reports read differs between them.

Real reports
------------

The two reports are those in ``build/signoff/saft_focus`` (verdict PASS) and
``build/signoff/saft_top`` (verdict FAIL, its ir check passed), whose figures are those of
signoff-focus-5 and signoff-top-4. Both read the same partition GDS.

.. code-block:: text

   python3 scripts/ir_total.py --focus build/signoff/saft_focus --top build/signoff/saft_top --scale 1.25 --limit-pct 2.0

   VDD: partition 0.24108% + top 0.16867% = 0.40975%, x 1.25 = 0.51219% (6.15 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, ok
   VSS: partition 0.20508% + top 0.16275% = 0.36783%, x 1.25 = 0.45979% (5.52 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, ok
   ir_total: PASS

The exit status was 0.

Bad inputs
----------

The partition's ``report.json`` and ir folder were copied twice to ``build/irh``. In
``focus_no_vdd`` the ``drop/VDD`` item was deleted from the ir check. In ``focus_raised`` its text
was changed from ``0.24108 % (at most 0.8), 2.89 mV`` to ``1.50000 % (at most 0.8), 18.00 mV``,
which keeps the two figures consistent at 1.20 V. Each copy was checked against the real top
report with the same arguments.

.. code-block:: text

   ir_total: FAIL cannot read build/irh/focus_no_vdd/report.json: no figure for VDD in the ir check

   VDD: partition 1.50000% + top 0.16867% = 1.66867%, x 1.25 = 2.08584% (25.03 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, FAIL
   VSS: partition 0.20508% + top 0.16275% = 0.36783%, x 1.25 = 0.45979% (5.52 mV), limit 2% of 1.20 V (24.0 mV) at typ_1p20V_25C, ok
   ir_total: FAIL VDD 2.08584% not under 2%

Both runs exited with status 1. A folder without ``report.json``, a report without an ir check
and the top's report given for both levels also failed with status 1.

Not checked
-----------

The sum takes each level's worst point, wherever it lies, so it is an upper bound on the drop at
any one cell. Both levels' drops were solved at the typical corner only, and no run at the slow
corner was made. Against 1.08 V the limit would be 21.6 mV, beside the 6.15 mV that VDD reaches at
1.20 V.

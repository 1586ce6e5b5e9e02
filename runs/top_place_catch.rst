Top placement stopped by the gated busy synchronizer
====================================================

Release 1.4 gives busy a synchronizer whose first stage busy itself sets (``saft_sync_catch``).
Its first version gated the set with ``test_mode``, so that scan shift could not set the stage.
With that gate the top's timing-driven global placement stopped in its rebuffering, in CI-like
runs on the placed partition's views and in the first record run on the final views.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - run
     - commit
     - what
     - result
   * - catch-place-1
     - 2bd48e7
     - ``make top-place FOCUS_VIEWS_FROM=placed NUM_CORES=8``, set gated by ``test_mode``, before
       the SDC bounded the path into the set pin
     - stopped in 3_3_place_gp
   * - rel-24
     - 600c993
     - record run from an empty folder beside the lock, ``NUM_CORES=10``
     - partition built to its filled GDS; top stopped in 3_3_place_gp, and the make ended
       after 38 min 57 s. The partition's sign-off ran beside the top, but its verdict was not
       read before the next run overwrote the log and emptied the folder
   * - catch-place-2
     - 600c993 with an uncommitted hook
     - as catch-place-1, with ``core_rst_n`` set do-not-touch through global placement
     - stopped in 3_3_place_gp on another net
   * - catch-place-3
     - da43d85 (release 1.3)
     - ``make focus-place`` and ``make top-place FOCUS_VIEWS_FROM=placed NUM_CORES=4`` in a
       separate work tree
     - placed, worst slack +0.098 ns at the estimates
   * - catch-place-4
     - 7476689
     - as catch-place-1, set without a gate
     - placed, worst slack +0.269 ns at the estimates

The tool's lines in catch-place-1 and rel-24, after the first timing-driven iteration had
repaired 751 nets::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
         6080 |     -0.1% |    1272 |      957 |      1588
    [CRITICAL RSZ-2008] buffering pin _10992_/X: wire step options empty

``_10992_`` is the core reset's bypass multiplexer, which drives ``core_rst_n`` to 400 loads.
Held out of placement with do-not-touch (catch-place-2), the next net stopped it::

         7600 |     -0.2% |    2126 |     1994 |        67
    [CRITICAL RSZ-2008] buffering pin input1176/X: wire step options empty

Cause
-----

Release 1.3's RTL placed with the same tool, flow and kind of views (catch-place-3), so the tool
and the flow alone do not stop. The one new structure on the top's nets was a NAND of busy and
``test_mode`` in front of the set pin. Bounding the path into that pin in the SDC (rel-24) did
not change the outcome. ``test_mode`` is a constant under the flow's case
analysis, and its net and the reset nets that the rebuffering met share the test controls'
fan-out. No finer cause was established. With the set ungated (catch-place-4) the top placed
without a change to the flow.

Fix
---

The test access port's registers are plain in scan replacement (flow/saft_top/scan_replace.tcl
keeps every ``tck`` register), so no scan chain passes the set stage and the gate served
nothing. Commit 7476689 removes it, and ``saft_tap`` loses its ``test_mode`` port. The
held-out reset net of catch-place-2 was not kept. Busy into the set pin is listed in
signoff/saft_top.toml as a reset-scheme crossing, and sign-off's crossings check passed on the
placed top (12 of 12 items).

Not checked
-----------

Which net property makes the rebuffering fail was not found. A later change that puts logic on a
constant test control ahead of timing-driven placement may meet the same stop.

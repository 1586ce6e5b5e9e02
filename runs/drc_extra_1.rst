drc-extra-1, the PDK's extra DRC rules on both levels
=====================================================

A release of over 10,000 cells leaves the PDK's extra rules out of sign-off's drc, and both
levels are over (the partition has 11,614 placed cells). After rel-8, in its folder, sign-off's
drc ran alone on each level's filled GDS with the extra rules on. The partition runs them by
default outside a release. The top selects them with ``-D decks=extra_rules``, which includes
signoff/saft_top.extra_rules.toml in place of signoff/saft_top.main_rules.toml.

.. code-block:: text

   signoff run signoff/saft_focus.toml --only drc -j 4 --out build/signoff/saft_focus.extra
   PASS  drc          3 of 3 items passed, 592 s
         ran 862 KLayout rules, density
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

   signoff run signoff/saft_top.toml -D decks=extra_rules --only drc -j 3 --out build/signoff/saft_top.extra
   PASS  drc          3 of 3 items passed, 1470 s
         ran 862 KLayout rules, density
         note: black boxes, not checked inside: saft_focus (passed in .../signoff/saft_focus/report.json)

Both read the GDS that rel-8 signed off (``saft_focus_fill.gds``, ``saft_top_fill.gds``), and
the database held to it was the same in every shape and cell. The top's run took 24 min 30 s on
three cores beside the strict antenna deck. On rel-1's machine the extra rules had run over 70
minutes on the top without reaching the main rules.

Not run: the extra rules on the whole chip with the partitions flattened in (drc-flat-1 ran the
main rules and density only).

drc-extra-2 and -3 on release 1.2
---------------------------------

The same two commands ran on release 1.2's layouts: the top's on rel-18's GDS (drc-extra-2), and
both levels' on rel-19's (drc-extra-3), which is the same layout. Their results and times are in
runs/make_signoff_rel18.rst and runs/make_signoff_rel19.rst. The partition's extra rules also run
inside its own sign-off outside a release (rel-18: 862 rules, clean).

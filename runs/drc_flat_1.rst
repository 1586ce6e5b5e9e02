drc-flat-1, the whole chip's DRC
================================

Sign-off checks the top with the signed-off partition as a black box, and each partition on its
own. drc-flat-1 ran the kit's DRC on the hand-off GDS of the top, which holds the four filled
partitions, so that every shape of the chip is checked in one layout. The GDS came from ``make
top-abstract handoff`` after rel-5b (``build/handoff/saft_top/saft_top.gds``, md5
92da3afbfbc27493cd7546a4364f3930). The kit's own runner, with the main rules and density, was:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=saft_top.gds \
     --topcell=saft_top --run_mode=deep --mp=3 --density_thr=3 --disable_extra_rules

It ran 38 tables and the density deck (629 rules, 597 categories in the merged report) in 1 h 30
min, on three cores beside rel-6. No table raised an exception. The runner's verdict:

.. code-block:: text

   Total area of the design is 7922188.8 um^2.
   The design dimensions are 4890.24 µm * 1620.0 µm.
   ERROR   | ❌ --- KLayout DRC Check Failed: Violations were detected in the layout. --- ❌
   ERROR   | Violated rules are : {'metal1_pin_Offgrid'}

Every marker is in the kit's single-port SRAM:

.. code-block:: text

   metal1_pin_Offgrid   RM_IHPSG13_1P_512x64_c2_bm_bist   1024 markers

In deep mode the deck reports a marker once, in the cell that holds the shape. These are the
Metal1 pin boxes of the SRAM's bit-line drivers, 1 nm off the 5 nm grid, which rel-1 read flat as
1,024 markers in each of the four single-port instances (make_signoff_rel1.rst). Sign-off takes the
kit's SRAMs as black boxes, and the project leaves the kit's layout as delivered. No other rule
has a marker, so the top's wiring, fill and diodes meet the partitions' shapes and fill without a
violation, and the density windows that straddle a partition's edge pass.

Not run here: the kit's extra rules (``sg13g2_maximal``) and its antenna deck on the whole chip.

drc-flat-2 on rel-8
-------------------

drc-flat-2 ran the same command, with ``--mp=8 --density_thr=8``, on rel-8's hand-off GDS
(``saft_top_fill.gds`` of commit 4ef4c04, md5 1b039af1de540288f4ea9143afdf3b16) on the machine
that replaced rel-6's. It took 18 min 39 s, ran 629 rules in 38 tables and density (597
categories), and found the same markers and no other:

.. code-block:: text

   Violated rules are : {'metal1_pin_Offgrid'}
   metal1_pin_Offgrid   RM_IHPSG13_1P_512x64_c2_bm_bist   1024 markers

drc-flat-3 and -4 on release 1.2
--------------------------------

The same command, with ``--mp=4 --density_thr=4``, ran on rel-18's hand-off GDS (drc-flat-3) and
on rel-19's (drc-flat-4), which are the same layout (runs/make_signoff_rel19.rst). Both found the
1,024 ``metal1_pin_Offgrid`` markers in ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and no other marker;
the times and commands are in runs/make_signoff_rel18.rst and runs/make_signoff_rel19.rst.

Encoder counts above 65,535 in the jumps run
============================================

``saft_position`` forms h = (count x ``SCALE``) >> 16 from four products of a count half and a
scale byte. Every case before commit d10ca91 drew its encoder counts below 65,536, so the upper
half of the count was 0 and its two products never reached h. A fault that multiplies that half
by the low scale byte in both products therefore passed all twelve runs.

The jumps run now ends with two restarts, each followed by twelve A-scans that move forward by
half a column at scale 0x1999. The moves cross h = 0x1999 x k for k = 1 and k = 0xFFFF, where
the upper half of the count steps from k - 1 to k (counts 0xFFF6 to 0x10004, and 0xFFFEFFF8 to
0xFFFF0005). With the fault, the step adds 0x80 x 256 half-columns to h, so a half-column move
becomes a jump of 16,384 columns that retires the whole window. The earlier part of the jumps
vectors is unchanged, and the run grew from 11 to 35 A-scans and from 92 to 104 east columns.
The fault is kept as ``tests/faults/position_upper_scale_byte.patch``, a ``[[fault]]`` of the
top's sign-off that the jumps run must fail.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 44 26

   * - run
     - commit
     - what
     - result
   * - bench-jumps-1
     - 3a47bf7 with the fault
     - ``signoff run signoff/saft_top.toml --only design,bench``
     - 12 of 12 runs pass, so the fault survives
   * - bench-jumps-2
     - d10ca91 tree, with and without the fault
     - as bench-jumps-1
     - 12 of 12 pass without the fault (23.5 s of simulation, 23.1 s before); with it the jumps
       run fails at east beat 6,080 (column 95, row 0)
   * - faults-1
     - d10ca91 tree
     - ``signoff run signoff/saft_top.toml --only design,bench,faults -j 3``
     - faults 2 of 2 caught, ``mbist_voxel1_compare`` by the mbist run and
       ``position_upper_scale_byte`` by the jumps run. A first attempt failed the check because
       the patch did not call itself a deliberate test bug in its first lines.
   * - probe-1
     - ab3bb79 with one fault each
     - as bench-jumps-1, for six other one-line faults in the same products: a scale byte or count
       half taken for the other in ``partial[1]``, ``partial[2]`` and ``partial[3]``,
       ``partial[0]`` for ``partial[1]`` in ``low_upper``, ``partial[3]`` for ``partial[2]`` in
       ``high_product``, and ``low_upper`` left out of ``half_column``
     - each fails at least one run. The two that change only the upper half's products
       (``partial[2]`` with the high scale byte, ``partial[3]`` for ``partial[2]``) fail only
       the jumps run, and the other four fail 11 of the 12 runs

From faults-1::

    caught by bench:run/test=jumps: BENCH FAIL test=jumps at 240046.648 ns: east beat 6080
    (column 95, row 0) expected 21a9228225e9264a, got 201220eb274e27af at clk edge 28744

ci-45 on ab3bb79, which changes only a comment in the generator, passed in 10 min 9 s.
ci-43, the CI command on a clean checkout of d10ca91 with an empty HOME, passed in 10 min 21 s.
Its function checks of the top gave the same figures as release 1.4: lines 98.9% (871 of 881),
branches 94.4% (337 of 357), mutants 26 of 30 and 17 of 20 in control logic. ci-44, the same
command on 3a47bf7 on the same machine, passed in 9 min 57 s, and its mutants.csv at both levels
holds the same mutants with the same verdicts. The gate-level runs and the layout flow were not
run on this change, whose layout inputs are release 1.4's, and release 1.4's figures stand for
commit f4e81eb.

stage-hash-1, a changed recipe reruns its stage and the later ones
====================================================================

Each stage of the Makefile has a hash in ``build/LEVEL/stamps/STAGE.sha``. It covers the stage's
input files, its sections of the level's ``config.mk``, the text of its recipe (the variable
``LEVEL_STAGE_recipe``, with the thread count and the checkout's path taken out, written beside
the hash as ``STAGE.sha.recipe``), the make variables given on the command line (but the thread
counts and ``SIGNOFF_ARGS``), and the hash of the stage before. A stage's result is remade when
its hash file is newer than the result, and the hash file is rewritten only when its content
changes.

The probe ran in rel-11's build folder (commit 55a3a7a, every stage built), on a copy of the
Makefile in which the top's clock-tree recipe gained a variable, and then on the Makefile as
committed. The hashes alone were made (``make build/LEVEL/stamps/STAGE.sha`` for all twelve
stages); no stage was run.

.. code-block:: text

   ## 1. kept build folder, no change
   $ make <every stage hash>
   (no output: no hash changed)

   ## 2. the top's tree recipe gains a variable
   -saft_top_cts_recipe = $(saft_top_orfs) FOCUS_CLOCK_REPORT=$(CURDIR)/$(focus_clock_report) do-cts
   +saft_top_cts_recipe = $(saft_top_orfs) FOCUS_CLOCK_REPORT=$(CURDIR)/$(focus_clock_report) do-cts CTS_RECIPE_PROBE=1
   $ make <every stage hash>
   saft_top cts: inputs changed
   saft_top route: inputs changed
   saft_top final: inputs changed
   $ for each stage: is its result older than its hash, so that make builds it again?
   saft_focus synth     kept
   saft_focus floorplan kept
   saft_focus place     kept
   saft_focus cts       kept
   saft_focus route     kept
   saft_focus final     kept
   saft_top   synth     kept
   saft_top   floorplan kept
   saft_top   place     kept
   saft_top   cts       reruns
   saft_top   route     reruns
   saft_top   final     reruns

   ## 3. the recipe restored
   $ make <every stage hash>
   saft_top cts: inputs changed
   saft_top route: inputs changed
   saft_top final: inputs changed

The changed recipe reruns the top's tree, routing and finishing, and no stage before them. With
the recipe restored, the three hashes take their first content again, but their files are newer
than the results, so the three stages would run once more: make compares dates once the hash has
changed. A
changed partition stage changes the partition's views and GDS, which are input files of the top's
stages, so the top follows once the partition is rebuilt; that path was not run in this probe.
``make -n`` cannot show the same, because every hash target depends on ``FORCE`` and a dry run
takes each as remade. Before this change, the recipe text was not in the hash, and a changed
recipe in a kept build folder left its stage as it was.

A second defect was found on the way, in rel-10. Make passes ``SIGNOFF_ARGS="--release
--record"`` to its sub-makes split at the space, so the first form of the command-line part put
``--record`` into every hash, and the next ``make signoff`` in that folder rebuilt the design from
synthesis. The command-line variables are now read by name (commit 55a3a7a).

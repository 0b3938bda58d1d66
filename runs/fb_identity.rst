fb_identity: frame_builder rebuilt beside the derivative's RTL
==============================================================

The derivative's code is under the define ``FB_BW10``, so ``frame_builder`` must come out of
the flow exactly as in release 1.2. We rebuilt it from a clean clone of commit 007abef
(``make eco`` at 8 threads, 43 minutes) and compared every stage's result with the clean
build of release 1.2 (run make_release_1v2, commit 633799b).

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.2
   * - ``base/1_2_yosys.v``
     - Differs only in the source line numbers of ``src`` attributes (8,132 diff lines, 0 once
       the attribute lines are removed)
   * - ``base/1_synth.odb``
     - Identical (SHA-1 d50cfec5130e10a3f0e9fb045f005b0789ed0049)
   * - ``base/2_floorplan.odb`` to ``base/6_final.odb``, ``base/6_final.v``
     - Identical
   * - ``eco/6_final.odb``, ``eco/6_final.v``
     - Identical
   * - ``eco/6_final.spef``
     - Identical but for its ``*DATE`` line
   * - ``eco/6_final.gds``
     - Equal under KLayout's ``strmcmp`` (exit 0); the files differ only in the GDS time
       stamps

The preprocessed RTL, the SDC and the database that sign-off reads are those of release 1.2, so its
sign-off figures (runs/signoff.csv) stand for ``frame_builder``. A stage is still redone in a
build that holds release 1.2's files, because the stamps hash ``1_2_yosys.v``, whose line
attributes changed.

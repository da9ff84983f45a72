========
Releases
========

A release is signed off by one release run, ``make signoff RELEASE=1``,
which applies the release bars and compares every recorded figure with
``runs/signoff.csv``. Tags do not travel with the repository, so this
table names each release's commit, its run and the verdict line that the
run printed. A released commit stays buildable: ``make signoff`` at that
commit rebuilds its database from its own files.

.. list-table::
   :header-rows: 1
   :widths: 8 12 45 35

   * - Release
     - Commit
     - Release run
     - Verdict
   * - 1.0
     - e7dbf07
     - F7R: ``make signoff THREADS=8 RELEASE=1`` on a checkout of
       e7dbf07 with the build of run F7. The stages up to the ECO database
       are run F6's, from a clean checkout of 480e136 into an empty build
       folder, and no file that they read changed after that commit
       (``runs/2026-12-21-f6.rst``). Its record is ``runs/signoff-1.0.csv``.
       Run R1 later rebuilt this database from an empty build folder at
       03a695e, whose release 1.0 stage files equal e7dbf07's: its final
       DEF and netlist are byte-identical to F7's.
     - ``SIGNOFF PASS laudar_acq: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - 1.1
     - 03a695e
     - R1: ``make signoff THREADS=8 RELEASE=1`` on a clean clone of 03a695e
       into an empty build folder. It rebuilt release 1.0's database, whose
       18 recorded figures it found equal to ``runs/signoff-1.0.csv``, then
       ran the spare stage, the views, sign-off with the release bars and
       the own checks (8 of 8), in 3 h 26 min
       (``runs/2026-12-21-release-1.1.rst``). Its record is
       ``runs/signoff.csv``.
     - ``SIGNOFF PASS laudar_acq: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - 1.2
     - 6163b67
     - R2: ``make signoff THREADS=8 RELEASE=1`` on a clean clone of 6163b67
       into an empty build folder. It rebuilt releases 1.0 and 1.1, whose
       start checks found their 18 recorded figures equal to
       ``runs/signoff-1.0.csv`` and ``runs/signoff-1.1.csv``, then ran the
       fix stage, the views, sign-off of ``signoff/laudar_acq_eco.toml``
       with the release bars and the own checks (10 of 10), in 2 h 33 min
       (``runs/2026-12-21-release-1.2.rst``). Its record is the
       ``laudar_acq_eco`` rows of ``runs/signoff.csv`` (run X1). A rebuild
       at 6163b67 gives one of two spare mappings, both passing, so R2's
       database is not always rebuilt exactly.
     - ``SIGNOFF PASS laudar_acq_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - 1.2.1
     - 41b231d
     - R3: ``make signoff THREADS=8 RELEASE=1`` on a clean clone of 41b231d
       into an empty build folder. It rebuilt releases 1.0 and 1.1, byte
       for byte as in run R2 (final DEFs and netlist; GDS with zero dates),
       with both start checks at 18 of 18, then ran the fix stage, the
       views, sign-off of ``signoff/laudar_acq_eco.toml`` with the release
       bars and the own checks (10 of 10), in 2 h 41 min
       (``runs/2026-12-22-release-1.2.1.rst``). Its fix stage wrote the
       development run X2's final DEF, byte for byte. Its record is the
       ``laudar_acq_eco`` rows of ``runs/signoff.csv`` (run X2, equal to
       X1's). It replaces release 1.2 for hand-off. Run R4, the same
       command on a clean clone of 3f649d5 after the shared scripts
       changed for the derivative, rebuilt releases 1.1 and 1.2.1 byte
       for byte, with release 1.0's ``FINAL_START`` at its default
       (``runs/2026-12-22-release-rebuild.rst``).
     - ``SIGNOFF PASS laudar_acq_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``laudar_acq_x2`` 1.0
     - d2208b0
     - XR1: ``make x2-signoff THREADS=12 RELEASE=1`` on a clean clone of
       d2208b0 beside the locked limits, into an empty build folder. It
       ran the derivative from its patched sources to its final database
       and views, the sign-off of ``signoff/laudar_acq_x2.toml`` with the
       release bars against the ``laudar_acq_x2`` rows of
       ``runs/signoff.csv`` (written by run D7) and the own checks (5 of
       5), in 5 h 8 min (``runs/2026-12-23-release-x2.rst``). Its final
       DEF, netlist, GDS, LEF and Liberty views are byte-identical to
       D7's. The released builds of ``laudar_acq`` are unchanged by it:
       no shared script changed after 3f649d5, whose run R4 rebuilt
       releases 1.1 and 1.2.1 byte for byte.
     - ``SIGNOFF PASS laudar_acq_x2: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``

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
     - ``SIGNOFF PASS laudar_acq: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - 1.1
     - not yet released
     - Spare cells on release 1.0's database. The release run is one
       ``make signoff THREADS=8 RELEASE=1`` from a clean checkout into an
       empty build folder, which rebuilds release 1.0's database as its
       start. It has not been run.
     - none yet

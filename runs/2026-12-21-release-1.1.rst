===========================
Release run of 1.1 (run R1)
===========================

Run R1 is release 1.1's release run: ``make signoff THREADS=8 RELEASE=1``
on a clean clone of commit 03a695e, beside the locked limits, with its
build folder linked to a folder under ``/var/cache`` that was empty when
the run began. It started at 15:13 and ended at 18:39 (3 h 26 min).

What it ran
===========

One make command, with no step run by hand:

1. Release 1.0's stages from synthesis to its final database, GDS and
   parasitics. Their flow files, constraints and RTL are the same at
   03a695e as at release 1.0's commit e7dbf07; the Makefile only gained
   the spare targets.
2. The start check (``make start-record``): the sign-off checks that give
   release 1.0's 18 recorded figures, run on the rebuilt final database,
   then compared with ``runs/signoff-1.0.csv``.
3. The spare stage, release 1.1's GDS, parasitics and views.
4. The whole sign-off with ``--release``, which applies the release bars
   and compares every figure with ``runs/signoff.csv`` (run S3's record).
5. The eight own checks on release 1.1's database.

Stage times from ``reports/run_time.txt`` of the run, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 261
   * - floorplan to scan flops
     - 24
   * - global placement, detailed placement
     - 743, 52
   * - cloning, clone removal, scan stitching, clock tree
     - 67, 60, 35, 319
   * - global route
     - 676
   * - detailed route
     - 3,934
   * - extraction, ECO, ECO routing, stage balance, final database
     - 39, 157, 2,489, 100, 24
   * - spare placement, spare routing, spare final database, extraction
     - 59, 635, 24, 49

The tie nets' routing inside the spare routing stage took 597 s
(``global and detailed routing of the tie nets: 597 s``; run S3: 719 s).

What it printed
===============

The start check::

    START RECORD PASS: 18 of 18 figures equal

Sign-off of release 1.1, with the release bars::

    PASS  frozen       9 of 9 items passed, 312 s
            note: netlist: frozen.except allows 966 changes
            note: logic: frozen.except allows 84 changes
            note: clock_tree: frozen.except allows 84 changes
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=10752 wire_length_um=4.3065e+05 power_mw=80.267
      period_ns=0.889 setup_slack_ns=0.013138 hold_slack_ns=0.001754
      timed_endpoints=48273 exceptions=17 excepted_endpoints=328 ...
    SIGNOFF PASS laudar_acq: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks::

    PASS  spare_cells
          PASS  spread: of 72545 design cells the farthest lies 21.9 um from
                its nearest cluster centre, limit 25 um (_110591_)
    own checks: 8 passed, 0 failed

What it shows
=============

- Release 1.1 is signed off at 03a695e. Its figures are those of run S3:
  the record check compared all 20 recorded items with ``runs/signoff.csv``
  and passed.
- Release 1.0 rebuilds from committed files into an empty build folder.
  The rebuilt final DEF and netlist are byte-identical to run F7's, and
  the final GDS differs from F7's only in the date fields of its library
  and structure records (179 of 13,836,791 records, compared record by
  record). Its 18 recorded figures equal release 1.0's record.
- The spare stage repeats exactly from a rebuilt start: release 1.1's
  final DEF is byte-identical to run S3's, and its GDS differs only in the
  date fields (180 records).

What it does not show
=====================

- Stage times vary between runs of the same files: run F6's detailed
  route took 56 minutes and this run's 66, with the same database. R1 ran
  beside no other job.
- The open items of release 1.1 (README, section Open) are untouched by
  this run.

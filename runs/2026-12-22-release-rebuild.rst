=========================================================
Released builds after the derivative's changes (run R4)
=========================================================

Run R4 is ``make signoff THREADS=8 RELEASE=1`` on a clean clone of commit
3f649d5 into an empty build folder under ``/var/cache``. It started at
16:01 and ended at 18:39 (9,469 s, 2 h 38 min). The derivative's
synthesis, placement, clock tree and global routing (run D6) and four
scratch sessions of the balance stage (run B2) shared the machine; the
first attempt at D6's detailed routing was stopped by the kernel for want
of memory beside R4's sign-off, R4's processes never.

The commits after release 1.2.1 (41b231d) changed these shared scripts
for the derivative: ``flow/cts.tcl``, ``flow/detail_place.tcl``,
``flow/stage_balance.tcl``, ``flow/views.tcl``, ``flow/timing_view.tcl``,
``flow/mode_view.tcl`` and others before them, each with the released
values as defaults. R4 shows that they build releases 1.0, 1.1 and 1.2.1
as before. After 3f649d5 only the derivative's balance stage
(``flow/stage_balance_butterflies.tcl``, commit a63c0db) changed among
the flow's files, and the released block's stages do not read it.

What it ran
===========

One make command, with no step run by hand: release 1.0's stages with
the Makefile's default ``FINAL_START`` (5_5_balance, the ECO and balance
stages before fill), its start check, release 1.1's spare stage and start
check, release 1.2.1's fix stage and views, sign-off of
``signoff/laudar_acq_eco.toml`` with the release bars against the
``laudar_acq_eco`` rows of ``runs/signoff.csv``, and the ten own checks.
No earlier run rebuilt release 1.0 with ``FINAL_START`` left at its
default.

.. list-table:: Stage times on 8 threads (``reports/run_time.txt``)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan to scan flops
     - 159, 14
   * - global placement, detailed placement
     - 418, 34
   * - cloning, clone removal, scan stitching, clock tree
     - 47, 42, 24, 209
   * - global route, detailed route
     - 452, 2,536
   * - extraction, ECO, ECO routing, stage balance, final database
     - 28, 105, 1,734, 60, 14
   * - spare placement, spare routing, spare final database
     - 37, 412, 14
   * - fix synthesis, mapping, edit, routing, final database, extraction
     - 156, 15, 5, 141, 8, 35

What it printed
===============

Both start checks::

    START RECORD PASS: 18 of 18 figures equal

Sign-off of release 1.2.1, with the release bars::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS laudar_acq_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and ``own checks: 10 passed, 0 failed``.

The clone lay under ``/var/cache``, where the locked limits are not
beside the project, so the lock check was not applicable; R3's clone
had them and counted it among 30 passed. The limits that the sign-off
read are the committed ones, which ``signoff lock`` finds equal to the
locked ones in the working checkout (``signoff lock``: LOCK PASS, 0 of 2 locked
files missing or changed).

Files against earlier runs
==========================

.. list-table:: MD5 of R4's files, against the seed runs K1 and run X2
   (``runs/2026-12-22-seeds.rst``), which R3 repeated
   :header-rows: 1

   * - File
     - MD5
     - Same as before
   * - ``spare/released_routing.txt``
     - 2015bda5b3de530a5a70484316002fa3
     - yes
   * - ``spare/released_fill.txt``
     - b9423ddc280680699275a5d777e612ea
     - yes
   * - ``spare/reports/spare_place.rpt``
     - a443a95adfbdcfd4efcee7b14872e3fb
     - yes
   * - ``spare/6_final.def``
     - 8df9ebdeedbcbe18a17ce1966c653c7e
     - yes
   * - ``spare/6_final.v``
     - e957020483703b980330d8766abcd9f8
     - yes
   * - ``spare/6_final.gds`` (zero dates)
     - 94386bc5c715e830f37d919d32898bb8
     - yes
   * - ``fix/patch.v``
     - 25ab430184cb042f1de0a49a38cd7a85
     - yes
   * - ``fix/patch_mapped.v``
     - d504d5398cae5e8f868127bbbbae00f3
     - yes
   * - ``fix/fix_edits.json``
     - 59fc2268de6800d8ee4ff2b3cf8cd722
     - yes
   * - ``fix/changed_nets.txt``
     - c9ffeddc0db37a6adbda7ebcbd8b2646
     - yes
   * - ``fix/spares_used.txt``
     - ade70fa763e4971dd940ef243e6d98c4
     - yes
   * - ``fix/6_final.def``
     - 008b27988b1bb127889fd4bb970395fe
     - yes
   * - ``fix/6_final.v``
     - b34310f311667cce49b186bac02f6837
     - yes
   * - ``fix/6_final.gds`` (zero dates)
     - fe20d178b8e307360d2bfa8a820e4e8c
     - yes
   * - ``6_final.def`` (release 1.0)
     - 52f0bc41fa5890da4df922a39a233f38
     - not recorded before
   * - ``6_final.v`` (release 1.0)
     - 12b262476aa36a850163d178c55b3493
     - not recorded before
   * - ``6_final.gds`` (release 1.0, zero dates)
     - c34bf7bcf1850b58779148f7aa3f0f33
     - not recorded before

What it shows
=============

- Releases 1.1 and 1.2.1 rebuilt byte for byte: their final DEFs,
  netlists and GDS (zero dates) equal the seed runs' and X2's, which R3
  also wrote. Release 1.0's routing and fill, as the spare stage reads
  them from its final GDS (``released_routing.txt``,
  ``released_fill.txt``), are the same, and its start check found its 18
  recorded figures equal. Its own final files had no checksum on record;
  they are recorded above for later runs.
- Release 1.0 rebuilt with ``FINAL_START`` at its default gives the same
  release 1.1 and 1.2.1 as before.
- The shared scripts changed for the derivative up to 3f649d5 leave the
  released builds as they were.

What it does not show
=====================

- Thread counts other than 8.
- The lock check, which was not applicable in the clone's folder.

========================================
Spare cells on release 1.0 (S1, S2, S3)
========================================

Release 1.1 adds 1,008 spare cells in 42 clusters to release 1.0's final
database (specification, section Spare cells). Both runs below started
from the final database of run F7, whose figures equal release 1.0's
record: the start check of run S1 compared all 18 recorded figures and
found them equal (``START RECORD PASS: 18 of 18 figures equal``). No
release 1.0 stage ran again, since no file that those stages read has
changed.

ECO routing time
================

Release 1.0's ECO stage routed 68 nets in 2,415 s (run F6). Its router
log shows where the time went::

    [INFO DRT-0084]   Complete 48246 groups.
    [INFO DRT-0267] cpu time = 00:28:44, elapsed time = 00:03:37, memory = 1500.00 (MB)
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0267] cpu time = 01:50:24, elapsed time = 00:14:58, memory = 26802.66 (MB)
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0267] cpu time = 01:45:47, elapsed time = 00:14:16, memory = 26889.64 (MB)
    [INFO DRT-0199]   Number of violations = 45.

The router takes every regular net of the block as its own. It computes
pin access over all 48,246 instance groups and runs its first two
optimization iterations over every region of the die with all 73,583
nets loaded, although only the new nets had anything to do. The
violations fell by one an iteration until the narrower later iterations
cleared them.

The spare stage routes its tie nets in a scratch copy of the placed
database instead. Every released net there is special and has no wire,
so the router routes only the 42 tie nets. Only the instances within
3 um of a cluster are kept, the released routing near the clusters is
held as obstructions, and routing outside each cluster's box grown by
2 um is blocked. The routed tie nets are copied into the placed
database, whose released wires the stage never writes.

Two traps of this set-up were met on the way. The routes of a Python
session ran on one thread, because such a session ignores ``-threads``
(``set_thread_count`` now sets it). And the router stopped with a
segmentation fault in ``updateDbAccessPoints`` when it wrote back, until
the access points that release 1.0's router had stored were cleared in
the scratch copy.

Run S1
======

Commit ae56bf5, on F7's build, ``make signoff THREADS=8``. The spares were
placed with released M2 over a site as a cost, and the released wires
near the clusters were held as special wiring. The router reported no
violation, but sign-off found its routes on top of released metal::

    FAIL  routing  fail shorts: 11 shorts: net4306 to spare_c34_lo on V2 at 72.477 132.345 um, ...
                   fail rules/Corner_Spacing/M3: 7 ...
                   fail rules/Lef58EolKeepOut/M2: 6 ... _007025_ and inst:spare_c36_sdff_1 ...
    FAIL  drc      fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    FAIL  lvs      fail shorts: 15 shorts: _006288_ to spare_c35_lo, _007025_ to the inside of spare_c36_sdff_1, ...
    SIGNOFF FAIL laudar_acq (not signed off): 26 passed; failed: routing, drc, lvs

Two causes were found in the database:

- ``spare_c36_sdff_1`` stood under a released M2 wire of ``_007025_``.
  ``SDFHx1`` has M2 inside, so the wire shorted to the cell. A cost was
  not enough to keep spares from such sites.
- The router respected neither the spacing nor, at pin access, the
  shapes of the special wiring of signal nets: a tie-net via of
  ``spare_c35_lo`` lay on the M2 wire of ``_006288_``. The database's
  wire paths also leave out the router's patches (the M2 patch of
  ``_006288_`` at 98.266 to 98.289 um, 136.566 to 136.584 um is in the
  DEF and not among the path shapes).

Run S2
======

Commit 1ea8b67. The released routing on M1 to M4 is now read from
release 1.0's GDS, patches included. No spare may stand under released
M1, V1 or M2, and the released routing near the clusters is held as
obstructions, which the router keeps clear of like any blockage. One
cluster (c27) then needed a search of 20 um to find room for its flops,
which stretched it to 29.8 um. The quick check on the result passed::

    PASS  placement    4 of 4 items passed
    PASS  frozen       9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          4 of 4 items passed
    PASS  routing      6 of 6 items passed

.. list-table:: Spare routing
   :header-rows: 1

   * - Step
     - Release 1.0 ECO (F6)
     - Spare stage (S2)
   * - Nets routed
     - 68 of 73,583 regular nets
     - 42 tie nets, the only regular nets
   * - Pin access
     - 48,246 groups, 3:37
     - 14,264 groups, 0:54
   * - Iterations 0 and 1
     - 14:58 and 14:16, 27 GB
     - 4:06 and 4:19, 23 GB
   * - Detailed routing in all
     - 33:50
     - 8:39
   * - Stage
     - 2,415 s
     - 620 s

The iterations 0 and 1 still visit every region of the die, because the
router has no option to limit its area, and the obstructions take most of
its memory. The stage's time is the next item to shorten.

Run S3
======

Commit 7be2904, on F7's build, ``make signoff THREADS=8``. The spare flops
were drawn towards leaves of the register clock too, because the branch
trace took any tree without a clock gate for the free one. S3 counts only
clk's own tree, which has 605 leaves, and the register clock's 8 leaves
form a branch of their own. The placement moved little, and the spread
stayed at 21.9 um. The stage routed the tie nets in 719 s (pin access 1:02,
iterations 0 and 1 4:45 and 5:49), with no marker, and sign-off passed::

    PASS  frozen       9 of 9 items passed
            note: netlist: frozen.except allows 966 changes
            note: logic: frozen.except allows 84 changes
            note: clock_tree: frozen.except allows 84 changes
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 79519 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS laudar_acq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts ``cells_added`` 966, ``cells_moved``,
``cells_removed`` and ``cells_resized`` 0, and ``nets_rerouted`` 42,
which are the tie nets. The check's dump of the final database lists all
1,008 spares, but its count of added cells is 42 lower, and the report
does not say which cells it leaves out. The 84 excepted clock-tree
changes match the 84 spare flops, whose clock pins are on tie nets. The stock-rule DRC markers rose by 101, in cell-level
rules (``LIG.LISD.S.7`` 44, ``V0.S.1`` 11, ``LIG.S.4-5`` 18, ``M1.S.2``
21, ``V1.S.4`` 7), two of which release 1.0 had none of.

.. list-table:: Release 1.0 against release 1.1 (F7 and S3)
   :header-rows: 1

   * - Figure
     - F7
     - S3
   * - Setup at SS
     - +13.139 ps
     - +13.138 ps
   * - Hold at FF
     - +1.754 ps
     - +1.754 ps
   * - Power on the workload
     - 80.263 mW
     - 80.267 mW
   * - Leakage in that figure
     - 2.211 mW
     - 2.214 mW
   * - Cell area
     - 10,638.4 um2
     - 10,752.3 um2
   * - Wire length
     - 429,472 um
     - 430,646 um
   * - Placed cells (sign-off's count)
     - 72,545
     - 73,553

Two own checks failed at 7be2904: the clone table and the scan shift
simulation looked for release 1.0's reports and chain list beside the
database they were given, and the scan shift counted the spare flops as
chain flops. Both now read the build folder and leave the ``spare_*``
flops out, and the eight own checks were run again on S3's database.

Own checks of the spares, seen to fail
======================================

- ``scripts/spare_cells.tcl`` failed on the placed database of the first
  plan, whose tie nets had no wire yet, and on a copy of S3's database
  without clusters c20 and c28 (``FAIL  40 spare clusters, 42 planned``,
  ``FAIL  spread: ... 27.4 um ..., limit 25 um``). It passes on S3's
  database.
- The spare flop item of ``scripts/check_floorplan.tcl`` failed on a copy
  of a placed database with the scan input of ``spare_c05_sdff_1``
  disconnected (``FAIL  all 84 spare flops are off the chains, scan input
  and enable tied spare_c05_sdff_1/SI``).
- ``scripts/start_record.py`` failed on a copy of release 1.0's record
  with one power figure changed (``START RECORD FAIL: 1 of 18 figures
  differ or are missing: power_mw``).
- The scan shift simulation's count of chain flops now leaves the
  ``spare_*`` flops out. That change was not tried on a bad input; at
  7be2904, before it, the check failed on S3's database because it
  counted them (``the database has 11675 scan flops, the chain list
  11591``).

The eight own checks passed on S3's database with the scripts of commit
e710ae2 (``own checks: 8 passed, 0 failed``).

Repeatability
=============

The spare stage ran a second time on the same start, with the same
scripts and 8 threads, into a folder of its own. Its final DEF was the
same as S3's, byte for byte, so a release run whose start equals release
1.0's record gives S3's database again.

Release 1.1's release run R1 then rebuilt release 1.0's database from an
empty build folder and ran the stage on it: its final DEF is again the
same as S3's, byte for byte (``runs/2026-12-21-release-1.1.rst``).

======================================
Runs C4 and C5: CI in about 17 minutes
======================================

Run C3 took about 35 minutes for the six steps of ``.ci/run``, one after
another, and global placement alone took 1,003 s of it. CI aims at 20
minutes, and from RTL freeze on it must also run coverage.

We timed each old step alone at commit f2698de, on at most 4 threads
(OpenROAD with ``-threads 4``, sign-off with ``-j 4``). Most of global
placement goes into its two timing-driven iterations, whose resizer passes
remove the synthesis buffers and repair slew and long wires:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 262, overflow: 0.635, keep resizer changes at: 1, HPWL: 336770917
   ...
       final |     -1.1% |    5522 |     2533 |         0
   [INFO GPL-0107] Timing-driven: repair_design delta area: -53.713 um^2 (-0.49%)

Without that mode the stage takes about 90 s.

Changes
=======

- CI places with ``PLACE_EFFORT=ci``, which leaves the timing-driven mode
  out of global placement. Detailed placement then has more to repair
  (950 setup endpoints instead of 54, 518 buffers for slew instead of 2),
  so it takes about 4 times as long. Its database is legal and passes every
  check that CI makes, with 70,154 cells and -3.4 ps at SS, against 67,683
  cells and +2.2 ps from the full flow at f2698de. CI's timing figures are
  therefore never entered in the run table.
- The default stays ``PLACE_EFFORT=full``. With the new scripts, global and
  detailed placement from the same scan database give a
  ``3_1_global_place.odb``, ``3_place.odb``, ``3_place.def`` and
  ``3_place.rpt`` equal byte for byte (``cmp``) to those of commit f2698de.
- The function checks and the flow run side by side, each on half of
  ``CI_THREADS`` (default 4), in their own folders under ``build/ci``. The
  early check, the floorplan check and the goals then share the 4 threads.
- Coverage is in the function run. The goals moved to a run with the
  placement check on CI's placed database, because the locked limits now
  hold a die-area goal, and only the placement check measures the die.

Run C4 (commit fe0a684) failed in lock, in the function run and in the
early run alike, because the project's copy of the limits lacked the new
goal:

::

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/laudar_acq.limits.toml
   4 passed, 2 failed in 1140 s

Its goals run also showed that a function run alone cannot judge that goal:

::

   ERROR goals        2 of 3 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...

The copy was renewed (commit 648bb5f) and the goals moved (commit cdfbec5).

Run C5
======

Run C5 is ``bash .ci/run`` on a fresh clone of commit cdfbec5, with an
empty HOME and the system's PATH. The clone lay beside the locked files, so
lock compared them. No profile or dotfile on this machine sets FLOW_HOME,
PDK_ROOT, PDK or PYTHON_EXE, so the run was given the values of the shell
that started it. Another checkout's full layout run
(detailed routing on 8 threads) ran on the machine throughout C4 and C5.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=34010 ... fft_hold_overhead_cycles=73 header_latency_over_hold=255
   FLOORPLAN CHECK PASSED (0 failed)
   7 passed, 0 failed in 996 s

Coverage reached 99.9% of lines and 99.5% of branches, and the mutants 30
of 30 and 18 of 20.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (f2698de, each step alone)
     - C4 (fe0a684)
     - C5 (cdfbec5)
   * - Function checks
     - 376 s (-j 4, no coverage)
     - 748 s (-j 2), lock failed
     - 645 s (-j 2)
   * - Four-state reset check
     - 4 s
     - 4 s
     - 4 s
   * - Bench with two butterflies
     - 40 s (4 threads)
     - 70 s (2 threads)
     - 61 s (2 threads)
   * - ``make place``
     - 1,492 s (4 threads)
     - 915 s (2 threads)
     - 761 s (2 threads)
   * - of it synthesis
     - 363 s
     - 367 s
     - 295 s
   * - of it global placement
     - 1,003 s
     - 109 s
     - 88 s
   * - of it detailed placement
     - 96 s
     - 404 s
     - 343 s
   * - ``signoff run --early``
     - 150 s (-j 4)
     - 225 s (-j 2), lock failed
     - 235 s (-j 2)
   * - Floorplan check
     - 162 s
     - 168 s
     - 155 s
   * - Goals with the placement check
     - in the function checks
     - in the function checks
     - 127 s (-j 1)
   * - Whole run
     - 2,224 s as a sum (C3: about 35 minutes)
     - 1,140 s
     - 996 s

The longer lane is the flow, then the early check: 761 s and 235 s in C5.
C4 ran under more load than C5 (its synthesis took 72 s longer), so a run
can be expected to take 17 to 19 minutes on 4 threads.

Not covered: CI's placement is not timed against the specification, and
its slack, cell count and stage spread say nothing of the full flow. The
path of a step that never runs was tried once, on a clone with stand-in
``make`` and ``signoff`` commands whose placement failed: the three checks
on the placed database counted as failed, and CI exited 1.

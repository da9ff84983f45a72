==============================================
Release run of laudar_acq_x2 1.0 (run XR1)
==============================================

Run XR1 is the derivative's release run: ``make x2-signoff THREADS=12
RELEASE=1`` on a clean clone of commit d2208b0, beside the locked
limits, with its build folder linked to a folder under ``/var/cache``
that was empty when the run began. It started at 02:59 and ended at
08:07 (5 h 8 min). No other job shared the machine.

What it ran
===========

One make command, with no step run by hand: the derivative's patched
sources (``flow/x2_source.py``), synthesis, floorplan, placement, spares,
cloning, scan stitching, clock tree, global and detailed routing,
extraction, the ECO stage (``flow/eco_x2.tcl``) with its routing, the
balance stage, the final database and GDS, the views, the sign-off of
``signoff/laudar_acq_x2.toml`` with the release bars against the
``laudar_acq_x2`` rows of ``runs/signoff.csv`` (written by run D7), the
five own checks and the view reports.

.. list-table:: Stage times on 12 threads (``reports/run_time.txt``), against run D7
   :header-rows: 1

   * - Stage
     - XR1 (s)
     - D7 (s)
   * - synthesis, floorplan to scan flops
     - 474, 38
     - 454, 42
   * - global placement, detailed placement, spares
     - 1,531, 70, 5
     - 1,809, 144, 11
   * - cloning, clone removal, scan stitching, clock tree
     - 90, 91, 48, 291
     - 163, 98, 57, 431
   * - global route, detailed route, extraction
     - 1,014, 4,338, 91
     - 1,035, 4,093, 62
   * - ECO, ECO routing (two attempts), stage balance, final database
     - 254, 2,565 + 3,207, 415, 30
     - 265, 2,443 + 2,753, 386, 28
   * - sign-off (its last check ended at)
     - 2,316
     - 2,066

D7's synthesis and global placement ran beside a CI run; D7's stages
before the ECO ran at commit 1fb88bd, whose stage files equal
bcf8b42's, and the rest at bcf8b42. The ECO routing stopped once in
both runs, on the same pin
(``u_acq.u_egress.fifo_data[139]$_DFFE_PP_/SE``, net
``scan_enable_0_94_net``, DRT-1231), and the stage routed again with that
net's wires destroyed, as written in the specification's section ECO
stage.

What it printed
===============

Sign-off of ``signoff/laudar_acq_x2.toml`` with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_fft_hold_cycles=585 bench_fft_butterflies=2 bench_header_latency_cycles=840 synth_cells=85473 die_area_um2=37565 core_area_um2=35863 cell_area_um2=12773 wire_length_um=4.8995e+05 power_mw=88.935 period_ns=0.889 setup_slack_ns=0.017644 hold_slack_ns=0.003042 timed_endpoints=54429 exceptions=17 excepted_endpoints=328 max_delays_ns=0.889 fft_hold_overhead_cycles=73 header_latency_over_hold=255
    SIGNOFF PASS laudar_acq_x2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 26 checks passed as in D7 (size, structure, bench, design,
crossings, coverage, placement, equiv, grid, lvs, gatesim, macros,
electrical, parasitics, slack, corners, power, rtl, drc, exceptions,
constrained, clocks, sdc, mutants, ir, routing). The mutants check named
the same six survivors as D7 (8, 19 and 25 of the full draw; 96, 102 and
110 of the control draw). The own checks::

    own checks of laudar_acq_x2: 5 passed, 0 failed

with butterfly 0 by stage 293.6, 253.2, 300.8, 300.8, 300.4 ps and
butterfly 1 by stage 344.8, 315.7, 365.5, 358.7, 356.4 ps of setup slack
at SS, as in D7.

What it shows
=============

- ``laudar_acq_x2`` 1.0 is signed off at d2208b0, with the lock check
  passed (the clone stood beside the locked limits) and the goals (die
  area, FFT hold, butterflies, header latency) among the passed checks.
- The release run rebuilt the development run D7 byte for byte. Equal
  to D7's files: the synthesized netlist (once the source paths in its
  ``src`` attributes, which name the build folder, are set aside), the
  placed DEF, the reports of the clock tree, global and detailed routing
  and the balance stage, the final DEF
  (``1f0a4af2d5bd8caba1964f332b15a31a``), the final netlist
  (``f6c03fe54f577ebe5529239280f2559e``), the GDS
  (``bb93655843f3cfbf36b05675d40f3946``), the LEF abstract, both Liberty
  views and the three view reports (clock latency, LEF summary, model
  against flat timing). The views' SPEF differ from D7's only in their
  ``*DATE`` line, and the two mode SDCs only in the order of the macros'
  derate lines (equal once sorted). The five own checks' logs equal D7's.
- ``make x2-image`` on XR1's databases drew the three pictures in
  ``doc/`` byte for byte (``layout_x2_placed.png``,
  ``layout_x2_routed.png``, ``layout_x2_units.png``), and the report
  excerpts of ``runs/2026-12-22-x2-closure.rst`` (worst paths at SS and
  FF, stage slacks per butterfly, congestion) come from files equal to
  XR1's.
- The ECO routing's stop on a pin without access point repeats: both
  runs stopped on the same pin after the same first attempt.

What it does not show
=====================

- Thread counts other than 12.
- The released builds of ``laudar_acq``: no shared script changed after
  3f649d5, whose release run R4 rebuilt releases 1.1 and 1.2.1 byte for
  byte (``runs/2026-12-22-release-rebuild.rst``); XR1 builds only the
  derivative.
- The open items of the README are untouched by this run.

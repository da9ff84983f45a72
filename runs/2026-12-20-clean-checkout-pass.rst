==========================================
Run F3: make signoff from a clean checkout
==========================================

Run F3 is ``make signoff`` on a fresh clone of commit 78742fc with an empty
build folder, on 8 threads: synthesis, floorplan, placement, cloning, scan
stitching, clock tree, global and detailed routing, fill, GDS, extraction,
the views, then ``signoff run signoff/laudar_acq.toml -j 10 --record`` and
``scripts/own_checks.sh``. Against run F1 it brings every register array
packed and the scheduler's owners kept binary (runs L1 and L2), a leaf
buffer of its own for each SRAM clock pin (review finding T1), the slew and
scan-input hold margins for F1's two misses, the moved clone original (T4)
and the denser grid of run I1.

Run F2 (commit ecc3985, the same changes but the old grid and the recoded
owners) was stopped in detailed routing to give F3 the cores.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis
     - 396 s
     - 69,319 cells (69,365 in F1)
   * - Floorplan to scan flops
     - 37 s
     - 
   * - Global placement
     - 1,131 s
     - 
   * - Detailed placement and repair
     - 107 s
     - 52% utilization of the core
   * - Cloning
     - 140 s
     - 22 of 100 candidates cloned into 154 copies
   * - Scan stitching
     - 81 s
     - 16 chains, 11,736 flops
   * - Clock tree and repair
     - 801 s
     - 5,445 hold buffers, WNS +2.4 ps, hold +8.3 ps (10 ps margin)
   * - Global route and repair
     - 1,931 s
     - no overflow (18.2% of the routing resource), 447 more hold
       buffers, WNS +0.16 ps, 55% utilization
   * - Detailed route
     - 7,880 s
     - 0 violations after 23,519, 3,172, 2,281 and 66 in the first four
       iterations
   * - Fill, GDS, extraction, views
     - about 5 min
     - 74,768 cells without fill, 54.6% utilization

The clock-tree, global-route and detailed-route stages ran beside other
jobs, so their times are longer than on an idle machine. In all, the stages
took 3.6 hours and sign-off 25 minutes.

Sign-off
========

::

   SIGNOFF FAIL laudar_acq (not signed off): 22 passed; failed: rtl, ir,
   clocks, electrical; open: slack

The four failures are the pending rows of run F1, under which nothing
failed any more: each of these checks passed all its own items. The one
miss is setup at SS in functional mode.

.. list-table::
   :header-rows: 1

   * - Check
     - F1
     - F3
   * - rtl
     - 3,358 of 11,685 registers not matched
     - 11,858 of 11,859 register next states proved, the last on 64
       random runs without a difference; outputs and macro inputs proved
   * - ir
     - VDD 2.86%, VSS 3.90%
     - VDD 1.33% (8.36 mV at FFT bank 3), VSS 1.53% (9.65 mV at bank 1),
       at most 2%
   * - clocks
     - clock pin slew 111.8 ps at TT
     - 44.8 ps at TT (at most 60), port skew 31.8 ps (at most 44.5)
   * - electrical
     - slew 406 ps on one net
     - worst slew 315.1 ps at FF (at most 320), no pin over
   * - slack, setup
     - +0.6 ps at SS
     - -8.7 ps at SS, functional mode, 5 endpoints, -22.6 ps in all
   * - slack, hold
     - -10.2 ps at FF
     - +4.9 ps at FF
   * - power at SS on the workload
     - 80.7 mW
     - 80.6 mW

The rest pass: design, bench, coverage (99.9% of lines, 99.5% of
branches), mutants (30 of 30, 18 of 20 in control logic), gatesim (20 of 20
runs on both netlists), size, equiv, structure, crossings, placement,
macros, grid, routing (0 violations, 440,597 um of wire), drc (0 markers
outside the stock rules), lvs, corners, parasitics, sdc, constrained,
exceptions and goals. The lock check was not applicable in the clone's
folder, and the record check wrote ``runs/signoff.csv`` afresh.

The five setup misses are ``u_fft.power_st1_rows[16]`` and ``[49]``
(-8.7 and -4.7 ps, from the bank write registers ``bf_st6_wdata``),
``u_scheduler.pil_p3[3]`` and ``[2]`` (-4.0 and -3.9 ps) and
``u_scheduler.ans_p1[3]`` (-1.3 ps). Global routing had left +0.16 ps, so
extraction took about 9 ps from these paths. The ECO stage was not run.

Own checks
==========

The project's own checks ran on the routed database of F3 with the scripts
of commit 910ae0e (``BUILD_DIR=... scripts/own_checks.sh``), whose clone
table lists every copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Floorplan, scan and layers
     - pass
     - start 52.2%, 11,736 of 11,736 flops on 16 chains, no signal above M7
   * - SLVT share
     - pass
     - 10.9% of 74,768 cells
   * - Clock tree
     - pass
     - insertion 343.2 ps (at most 350), skew 71.3 ps (at most 80), at SS
       with the SRAM clock pins
   * - Butterfly stages
     - fail
     - 139.1, 176.6, 185.1, 149.0, 72.8, 131.5 ps; spread 112.3 ps
   * - Clone table
     - pass
     - 22 registers, 154 copies, each listed; the worst copy beats the
       slack before cloning at 2 registers
   * - Scan shift
     - pass
     - 16 of 16 chains
   * - Four-state reset
     - pass
     - no control output unknown after reset

The clone table now lists each copy (review finding T6). Run once on F3's
placed database, from before cloning, it failed as it must
(``FAIL  154 copies missing``). The other own checks are unchanged since
run F1, where each was seen to fail on a bad input.

F3 has the butterfly of run F1. The cut by bit count (run B1) came after F3
started, and run G1 measured it at 52.8 ps of spread on the global-route
database.

Not run or not checked
======================

- The ECO stage: the setup misses stand.
- Routing of the changes that came after F3 (runs B1, O1, G1).
- Every stage of F3 ran on 8 threads; the figures repeat at that count
  only.

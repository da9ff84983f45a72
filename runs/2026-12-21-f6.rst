=====================================
Run F6: the release run
=====================================

Run F6 built the design with ``make signoff THREADS=8 RELEASE=1`` from a
clean checkout of commit 480e136 into an empty build folder, on a new
machine of the same kind. Its flow, constraint and RTL files are those of
6118aff; the commits between changed only records and the specification.
So F6 repeats run F5, which its machine's stop ended in sign-off, and gives
the sign-off verdict that F5 could not. The checkout lay beside the locked
limits, so the lock check compared them.

Every stage gave the same figures as F5, which ran at the same thread
count: cells, slacks, buffer counts and the router's violations per
iteration agree. Only the run times differ, since this machine is faster.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (F5 in brackets)
     - Result
   * - Synthesis
     - 201 s (280)
     - 70,106 cells, the eight macros among them
   * - Floorplan to scan flops
     - 19 s (26)
     - 52.0% utilization at the start
   * - Global placement
     - 680 s (773)
     -
   * - Detailed placement and repair
     - 39 s (56)
     - 68,271 cells, WNS +2.6 ps
   * - Cloning and removal of copies without gain
     - 49 s and 45 s (78 and 88)
     - 21 of 100 candidates cloned into 147 copies; copies removed again
       from 17 registers, 28 copies kept on 4
   * - Scan stitching
     - 26 s (56)
     - 16 chains
   * - Clock tree and repair
     - 239 s (485)
     - 2,626 hold buffers, WNS +2.6 ps
   * - Global route and repair
     - 533 s (1,049)
     - no overflow (18.3% of the resources used), WNS +8.45 ps, hold
       +5.03 ps, 28 buffers and 45 hold buffers
   * - Detailed route
     - 3,376 s (5,681)
     - 0 violations after 19,568, 2,115, 1,490, 41, 5 and 5 in the first
       six iterations; router 52:36, peak 28.4 GB
   * - Extraction of the routed database
     - 45 s (67)
     -
   * - ECO repair
     - 158 s (243)
     - before: setup +13.34 ps, hold -16.18 ps; 23 hold buffers, no setup
       repair, 68 nets to route again
   * - ECO routing
     - 2,415 s (4,385)
     - 0 violations after 47, 46, 45, 2, 1 and 1, no DRT-1231 stop
   * - Final database, SPEF, LEF, Liberty at SS and FF, SDC of both modes
     - 23 s, 46 s, 12 s, 58 s, 48 s, 47 s and 43 s
     -

Sign-off
========

``make signoff RELEASE=1`` passed ``--record --release`` to the tool, which
refused the pair at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the sign-off of F6 ran by hand on the same checkout and build folder,
as ``signoff run signoff/laudar_acq.toml -j 10 --record``, in 1,056 s::

   SIGNOFF PASS laudar_acq: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F4 (without the ECO stage)
     - F6
   * - Setup at SS, functional mode (ps)
     - -7.7, 8 endpoints
     - +13.1, ``bf_st6_candidate_select[3]`` to ``power_st1_rows[17]``
   * - Hold at FF, both modes (ps)
     - -0.13, 1 endpoint
     - +1.75, ``request_ce`` into sample buffer 0's ``ce_in``
   * - Hold at SS (ps)
     - +13.9
     - +19.2, a scan link in ``u_frame``
   * - Setup, shift mode at SS (ps)
     - +690.2
     - +649.8
   * - Clock pin slew at TT (ps)
     - 23.0
     - 27.5
   * - Port register skew at SS, ``clk`` (ps)
     - 28.6
     - 16.8 (limit 44.45)
   * - Worst slew at SS (ps)
     - 283.4
     - 271.4 (limit 320)
   * - IR drop VDD, VSS at SS
     - 1.33%, 1.56%
     - 1.33%, 1.54%
   * - Power on the workload at SS (mW)
     - 80.3
     - 80.3 (SRAM macros 55.5, clock 9.9, leakage 2.2)
   * - Standard cells routed
     - 72,897
     - 72,545
   * - Cell area (um2)
     - 10,677.5
     - 10,638.4
   * - Wire length (um)
     -
     - 429,472 (M2 93,126, M3 133,463, M4 109,798, M5 34,775, M6 57,602,
       M7 708)
   * - DRC deck, router
     - 0, 0
     - 0, 0 (79,418 markers in the 14 rules that stock blocks break, not
       judged)
   * - Detailed routing stage (s)
     - 6,557
     - 3,376 on this machine (5,681 for the same work in F5)

The own checks (``scripts/own_checks.sh``) passed 6 of 7:

- floorplan and chains: utilization at the start 52.5% (52% within
  1.5 points), 54.1% as placed, outline 1.594:1, macros on grid, 16 chains
  of 767 flops (one of 766, the register clock's of 87);
- SLVT share 9.8% of 72,545 cells, against at most 35%;
- clock tree: insertion delay 334.0 ps against 350 ps, skew 50.8 ps
  against 80 ps, SRAM clock pins included;
- **butterfly stages: failed**, spread 60.8 ps against 60 ps (below);
- clone table: 4 registers keep 28 copies, listed copy by copy; 17
  registers lost theirs, 3 of them now below their worst copy at the
  cloning stage (review W7);
- the scan shift simulation through all 16 chains, and the four-state
  reset check.

Butterfly stage spread
======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst setup slack (ps)
   * - 1
     - 246
     - 200.8
   * - 2
     - 862
     - 172.7
   * - 3
     - 402
     - 182.5
   * - 4
     - 250
     - 148.2
   * - 5
     - 118
     - 209.1
   * - 6
     - 396
     - 174.8

The worst path of stage 4, into ``bf_st4_carry[3]``, is a ripple chain of
15 ``MAJx2`` cells from ``pair_s_word[0]``, placed alternately in SLVT
(27 to 38 ps each) and RVT (45 to 52 ps each). The next endpoint of the
stage has 174.5 ps. No repair aims at the spread, since every stage has
more than 140 ps of slack, so it is what placement and routing leave: 23.1
ps in F4, 60.8 ps here. The fix is a scripted stage on the ECO database,
``flow/stage_balance.tcl`` (commit 79c94e9): it swaps the slowest cell of
the worst stage's worst path to its SLVT twin of the same footprint, in
place, until the spread is within 50 ps, and checks hold at each swapped
cell's output. No wire changes. On F6's ECO database one swap
(``_114746_``, ``MAJx2`` RVT to SLVT, an arc of 52.1 ps) raised stage 4 to
169.8 ps and left a spread of 39.2 ps; hold at the cell's output went from
58.9 to 52.3 ps. Run with a target of 0 ps, the stage failed after 20
swaps, as it should.

Run F7: the stage balance, the record and the release bars
==========================================================

Run F7 took F6's checkout and build folder on to commit 79c94e9 and ran
``make signoff THREADS=8``. Its content stamps rebuilt only what the commit
changed: the stage balance (89 s, one swap as on the trial above, on the
SPEF that the ECO stage writes after its routing), the final database, SPEF, GDS,
views, then ``signoff run signoff/laudar_acq.toml -j 10 --record`` (1,026 s)
and the own checks. Every stage before the ECO database is F6's, from a
clean checkout of 480e136 into an empty build folder; between 480e136 and
79c94e9 no file that those stages read changed.

::

   SIGNOFF PASS laudar_acq: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every sign-off item reads as in F6 to the last digit given, except power
(80.2629 against 80.2627 mW): the swapped cell sits on a path that
sign-off's worst paths do not cross. ``runs/signoff.csv`` is F7's record.

The own checks pass 7 of 7: the butterfly stages now lie within 39.2 ps
(169.8 to 209.1 ps), the SLVT share is 9.9%, and the other figures are
F6's.

Hold buffers by class on F7's final database (``scripts/hold_buffers.tcl``),
against run F3 (`Hold buffers by class, and run H2
<2026-12-20-hold-buffers.rst>`_):

.. list-table::
   :header-rows: 1

   * - Class
     - F3
     - F7
   * - SRAM inputs only
     - 1,270
     - 947
   * - SRAM inputs and flops
     - 1,227
     - 627
   * - Scan chain hops only
     - 1,859
     - 316
   * - Scan chain hops with flops or SRAM inputs
     - 391
     - 41
   * - Flop data inputs only
     - 1,139
     - 758
   * - Other (beyond 12 cells)
     - 6
     - 5
   * - Total
     - 5,892
     - 2,694

The chain hops fell most (ordering by leaf buffer, run O1), then the SRAM
inputs (each SRAM clocked one buffer ahead of its neighbours, run H2). The
SRAM inputs are again the largest class: their 50 ps hold with the 10%
derate of review W4 (55 ps) is larger than any flop's.
Release run F7R
===============

With F7's record committed (commit e7dbf07), the same checkout was moved
on to e7dbf07 and ``make signoff THREADS=8 RELEASE=1`` ran on F7's build.
No stage was rebuilt, since no file that a stage reads changed between
79c94e9 and e7dbf07. The sign-off ran with ``--release`` alone, in
1,132 s, and compared each recorded figure with ``runs/signoff.csv``::

   SIGNOFF PASS laudar_acq: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The record check passed 20 of 20, and every figure equals F7's. The own
checks passed 7 of 7. Commit e7dbf07 carries the tag ``v1.0``.

What this release run is not: a single ``make signoff`` from an empty build
folder at the release commit. The stages up to the ECO database are F6's,
from a clean checkout of 480e136 into an empty build folder. Only the files
of the stage balance and the final stages changed after that, so the
content stamps rebuilt only those stages in F7. Runs F5 and F6 gave the
same figures at every stage on 8 threads, on two machines. An empty-folder
run of e7dbf07 was not made in this session: it takes about 2.6 hours on
this machine, sign-off included.

CI (``bash .ci/run``) on a clean checkout of e7dbf07 with an empty HOME
passed 7 of 7 steps in 762 s on 4 threads, beside this sign-off (run C10).

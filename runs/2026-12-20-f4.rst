==================================================
Run F4: make signoff with the ECO stage in the chain
==================================================

Run F4 built the design with ``make signoff`` from a clean checkout of
commit 1695de4 into an empty build folder, on 8 threads. It was the first
run with the frozen outline, the register-port and FFT-assertion fixes
(review V1, V2), the tree's branch points left on the macros (run U1), the
new global-route layer reserve, the 10 ps setup margin at global route, 5 ps
hold margins at the tree and global route, the scan chains ordered by leaf
buffer (run O1) and the butterfly cut by bit count (run B1).

Run E2 found, while F4 was placing, that the ECO stage of 1695de4 could not
restart its router after DRT-1231. The make was therefore stopped once
detailed routing had ended, the ECO stage's three files (``flow/eco.tcl``,
``flow/eco_route.tcl`` and its make rule) were taken from commit 51bec26, and
``make signoff`` was started again in the same checkout. Every stage up to
detailed routing comes from 1695de4, and the ECO stage and all that follows
ran on the routed database of that run. The clone undo (run T4), the SRAM
clock buffers one level up (run H2), the fifth review's fixes and the
register reset rule of W9 came later and are not in F4.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result (F3 in brackets)
   * - Synthesis
     - 367 s
     - 69,656 cells (69,319)
   * - Floorplan to scan flops
     - 34 s
     - 51.9% utilization at the start, die 231.552 x 146.880 um
   * - Global placement
     - 1,002 s
     - 
   * - Detailed placement and repair
     - 88 s
     - 67,907 cells, WNS +3.7 ps
   * - Cloning
     - 143 s
     - 23 of 100 candidates cloned into 161 copies
   * - Scan stitching
     - 74 s
     - 16 chains
   * - Clock tree and repair
     - 472 s
     - 3,258 hold buffers (5,445), WNS +0.6 ps, hold +2.9 ps (5 ps
       margin); scan links between leaf buffers 6,793 before and 1,752
       after the reorder
   * - Global route and repair
     - 1,319 s (1,931)
     - no overflow, 18.5% of the routing resource, WNS +10.0 ps (10 ps
       margin), hold +5.0 ps, 166 cells resized and 101 hold buffers
   * - Detailed route
     - 6,557 s (7,880)
     - 0 violations after 19,053, 2,194, 1,251 and 21 (23,519, 3,172,
       2,281 and 66) in the first four iterations
   * - Extraction of the routed database
     - 58 s
     - 
   * - ECO
     - ECO_TIME
     - ECO_RESULT
   * - Fill, GDS, extraction, views
     - FINAL_TIME
     - FINAL_RESULT

The clock-tree, detailed-route and ECO stages ran beside CI runs and trials
on other threads, so their times are longer than on an idle machine.

Detailed routing
================

The layer reserve at global route took the first iteration's markers from
23,519 to 19,053 and the detailed route from 1:58:56 to 1:40:36, and M2 still
holds most of the markers:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   CutSpcTbl            0      0      0      0      0    172      0
   EOL                  0      0    812      0     97      0     96
   Metal Spacing      143      0    409      0   1385      0    129
   Recheck             13      0   3998      0   2484      0    629
   Short                0      1   1290     41    264     13    179
   eolKeepOut           0      0   5739      0    366      0    459

M2 carried 12,248 of them (15,787 in F3), M3 4,596. Global routing used
46.1% of the reduced M2 and 0.1% of M7.

ECO
===

ECO_SECTION

Sign-off
========

SIGNOFF_SECTION

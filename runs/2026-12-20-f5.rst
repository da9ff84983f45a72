=====================================
Run F5: make signoff RELEASE=1
=====================================

Run F5 built the design with ``make signoff THREADS=8 RELEASE=1`` from a
clean checkout of commit 6cb863b into an empty build folder. It was the
first whole run with the fifth review's fixes (W1 to W5, W9 to W11), the
SRAM clock buffers fed one level up (run H2), the removal of copies without
gain (run T4) and the SRAM timing derate of W4, and the first run with the
release bars, so any open item fails it.

While F5 was routing, sign-off of F4's ECO database (run F4E) showed that
the ECO stage wrote its database after extraction, which drops the
router's patches. The fix (commit ee51bec) touches only
``flow/eco_route.tcl``. The checkout was fast-forwarded to 6118aff before
the ECO stage began. Between 6cb863b and 6118aff the only other changes
are in the own checks (``scripts/clone_table.tcl``,
``scripts/check_clock.tcl``), the run table and records, so every stage of
F5 ran from the files of 6118aff, as a clean checkout of that commit would.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result (F4 in brackets)
   * - Synthesis
     - 280 s
     - 70,106 cells (69,656)
   * - Floorplan to scan flops
     - 26 s
     - 52.0% utilization at the start (51.9%)
   * - Global placement
     - 773 s (1,002)
     -
   * - Detailed placement and repair
     - 56 s
     - 68,271 cells, WNS +2.6 ps (+3.7)
   * - Cloning and removal of copies without gain
     - 78 s and 88 s
     - 21 of 100 candidates cloned into 147 copies; copies removed again
       from 17 registers, 28 copies kept on 4
   * - Scan stitching
     - 56 s
     - 16 chains
   * - Clock tree and repair
     - 485 s
     - 2,626 hold buffers (3,258), WNS +2.6 ps, hold -2.6 ps before the
       5 ps margin
   * - Global route and repair
     - 1,049 s (1,319)
     - no overflow, WNS +8.5 ps (+10.0), hold +5.0 ps, 131 cells resized
       (108 threshold swaps), 28 buffers and 45 hold buffers
   * - Detailed route
     - 5,681 s (6,557)
     - 0 violations after 19,568, 2,115, 1,490 and 41 (19,053, 2,194,
       1,251 and 21) in the first four iterations; router 1:27:08
       (1:40:36), peak 28.5 GB
   * - Extraction of the routed database
     - 67 s
     -
   * - ECO repair
     - 243 s
     - 23 hold buffers, no setup repair, 68 nets to route again
   * - ECO routing
     - 4,385 s
     - 0 violations after 46, 45, 2, 1 and 1 in the first five iterations,
       no DRT-1231 stop, peak 30.2 GB; setup +13.1 ps, hold +1.75 ps
       after the stage (the flow's own extraction)
   * - Final database, SPEF, LEF, Liberty at SS
     - 26 s, 46 s, and under a minute each
     -

Before the ECO stage the flow's extraction read setup +13.3 ps and hold
-16.2 ps at 7 endpoints (TNS -24.2 ps), the worst at
``u_ingress.pin_data[1]/SI``, a scan-in pin.

End of the run
==============

The run was stopped while ``signoff run`` was reading the final database:
the machine it ran on was shut down and replaced, and its build folder,
under ``/var/cache``, went with it. So F5 has no sign-off verdict, no
own-check results and no views report. Run F6 repeats it from a clean
checkout of the next commit, whose flow files are those of 6118aff.

====
Runs
====

One row for each run that decided something. Slack is the worst setup slack
at SS, with the flow's constraints and ideal clocks for runs that end at
placement, and sign-off's with extracted parasitics for routed runs. Cells are
standard cells without taps. The records below the table give the cause and
the fix. ``runs/signoff.csv`` holds the figures that sign-off wrote with
``--record``, with which a release run compares its own: the rows of
``laudar_acq`` from run S3 (release 1.1) and those of ``laudar_acq_eco``
from run X2 (release 1.2.1), which equal run X1's. ``runs/signoff-1.0.csv`` and
``runs/signoff-1.1.csv`` keep the records of releases 1.0 and 1.1, with
which the start checks compare the rebuilt databases.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - P1
     - working tree after ca5be46, two butterflies
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 81,787
     - 12,144
     - `first synthesis and placement <2026-12-20-first-placement.rst>`_
   * - P2
     - 16d2cba, one butterfly
     - detailed placement
     - +1.6
     - 0.0
     - not run
     - not run
     - not run
     - 67,799
     - 10,085
     - `first synthesis and placement <2026-12-20-first-placement.rst>`_
   * - S1
     - 16d2cba
     - sign-off function checks (lock, design, bench, goals, coverage, mutants)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `function checks <2026-12-20-function-checks.rst>`_
   * - S2
     - a1144a2
     - sign-off bench, coverage and mutants after the new bench checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `function checks <2026-12-20-function-checks.rst>`_
   * - C1
     - a1144a2
     - ``bash .ci/run`` on a clean checkout with an empty HOME: function checks, flow through detailed placement, early check, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 4 of 4 steps, in about 37 minutes
   * - C2
     - 2b3a67f
     - ``bash .ci/run`` on a clean checkout with an empty HOME, with the goals, the four-state reset check and the bench at two butterflies added
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 6 of 6 steps, in about 34 minutes (global placement 953 s of it)
   * - H1
     - 0d7e122 with the butterfly kept as its own synthesis module
     - detailed placement
     - +4.4
     - 0.0
     - not run
     - not run
     - not run
     - 68,229
     - 10,064
     - `butterfly as its own synthesis module <2026-12-20-butterfly-hierarchy.rst>`_
   * - F1
     - d59060e
     - GDS and the whole sign-off in both modes at SS, TT and FF
     - +0.6
     - 0.0
     - -10.2 ps at FF, one endpoint
     - 0 (17.7% used)
     - 0 router, 0 deck markers outside the stock rules
     - 75,951
     - 10,901
     - `first full pass to GDS <2026-12-20-first-full-pass.rst>`_
   * - F1-T
     - af78f2f
     - timing-only sign-off of the F1 database with the corrected functional SDC
     - +0.6
     - 0.0
     - -10.2 ps at FF, one endpoint
     - 
     - 
     - 
     - 
     - exceptions and constrained pass, `first full pass to GDS <2026-12-20-first-full-pass.rst>`_
   * - E1
     - af78f2f, then ad494d2
     - ECO on the F1 database: hold margin 15 ps, then 5 ps, then 5 ps with the nets of pins without access rerouted
     - 
     - 
     - 1,980 hold buffers at 15 ps, 12 at 5 ps
     - 
     - DRT-1231 on one scan-enable pin in the first two runs; 8,216 markers 70% through the first iteration of the third, stopped
     - 
     - 
     - `first full pass to GDS <2026-12-20-first-full-pass.rst>`_
   * - F2
     - ecc3985
     - detailed routing, stopped in its second iteration to free the cores
       for run F3
     - +0.4 at global route
     - 0.0
     - +9.8 ps at global route (10 ps margin)
     - 0 (17.3% used)
     - 22,445 router markers after the first iteration
     - 75,435
     - 
     - records of runs I1 and L1 (its placement and synthesis)
   * - I1
     - ecc3985, grid variants built on the F2 placement
     - static drop analysis in OpenROAD
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `drop analysis of grid variants <2026-12-20-drop-analysis.rst>`_
   * - L1
     - ecc3985
     - sign-off ``rtl`` on the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 118 of 11,694 registers not matched, `netlist against the RTL <2026-12-20-netlist-against-rtl.rst>`_
   * - L2
     - 79a013f
     - sign-off ``rtl`` on the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 69,319 at synthesis
     - 
     - proved, one point on random cycles, `netlist against the RTL <2026-12-20-netlist-against-rtl.rst>`_
   * - B1
     - aa0fbd5 (butterfly cut by bit count)
     - detailed placement, stage slack
     - +2.2
     - 0.0
     - not run
     - not run
     - not run
     - 67,683
     - 10,060
     - stage spread 73.7 ps, `butterfly cut by bit count <2026-12-20-butterfly-recut.rst>`_
   * - O1
     - 7c32b65 on the scan database of run F3
     - clock-tree stage
     - +2.3
     - 0.0
     - +8.0 ps (10 ps margin), 4,237 hold buffers
     - 
     - 
     - 
     - 
     - `scan chains ordered by leaf buffer <2026-12-20-scan-order.rst>`_
   * - G1
     - edd9bd2 (butterfly cut by bit count, scan order by leaf), 4 threads
     - global route
     - +0.07 at global route
     - 0.0
     - +9.8 ps at global route (10 ps margin), 3,716 + 311 hold buffers
     - 0 (18.4% used)
     - not run
     - 
     - 
     - stage spread 52.8 ps, `butterfly cut by bit count <2026-12-20-butterfly-recut.rst>`_
   * - F3
     - 78742fc, ``make signoff`` from a clean checkout
     - GDS, views and the whole sign-off in both modes at SS, TT and FF
     - -8.7
     - -22.6
     - +4.9 ps at FF
     - 0 (18.2% used at global route)
     - 0 router, 0 deck markers outside the stock rules
     - 74,768
     - 10,799
     - `make signoff from a clean checkout <2026-12-20-clean-checkout-pass.rst>`_
   * - C3
     - 9b0e810
     - ``bash .ci/run`` on a clean checkout with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 6 of 6 steps, in about 35 minutes (global placement 1,003 s of it)
   * - N1
     - f2698de, and 78742fc (the RTL of run F3)
     - synthesis with the flow's settings, flat and with every module kept (``scripts/unit_cells.sh``), on one thread
     - 
     - 
     - 
     - 
     - 
     - 69,225 flat and 80,818 kept at f2698de, 81,072 kept at 78742fc
     - 
     - cells by unit and by class in the specification (section Cell budget)
   * - C4
     - fe0a684, light global placement, two lanes, coverage
     - ``bash .ci/run`` on a clean checkout with an empty HOME, beside the locked limits
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - failed in lock (the locked limits hold a new die-area goal), 4 of 6 steps passed in 1,140 s, `CI in about 17 minutes <2026-12-20-ci-time.rst>`_
   * - C5
     - cdfbec5
     - ``bash .ci/run`` on a clean checkout with an empty HOME, beside the locked limits
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 996 s on 4 threads beside an 8-thread layout run, `CI in about 17 minutes <2026-12-20-ci-time.rst>`_
   * - F4
     - 1695de4 to detailed route; ECO scripts of 51bec26
     - ``make signoff`` from a clean checkout, 8 threads; ECO routing stopped (DRT-1231), sign-off on the routed database without the ECO; a third ECO attempt by hand routed clean (+16.4 ps setup, +2.5 ps hold on the flow's extraction), not signed off
     - -7.7
     - -50.7
     - -0.13 ps at FF, one SRAM input
     - 0
     - 0
     - 72,897
     - 10,677.5
     - SIGNOFF OPEN (26 passed, open: slack); own checks 7 of 7; insertion 316.0 ps, skew 52.0 ps, butterfly stages 23.1 ps, `make signoff with the ECO stage in the chain <2026-12-20-f4.rst>`_
   * - F4E
     - F4's build; ECO database of F4's third attempt
     - fill, GDS, views and sign-off on the ECO's database, 8 threads, sign-off on 6 cores
     - +16.3
     - 0
     - +2.5 ps at FF
     - 0
     - 21,572 M2 min-area markers at sign-off
     - 72,897 and 27 ECO hold buffers
     - 10,679
     - SIGNOFF FAIL (24 passed; failed: routing, drc, lvs, record): the ECO stage wrote its database after extraction, which drops every router patch; fixed in ee51bec, `make signoff with the ECO stage in the chain <2026-12-20-f4.rst>`_
   * - F5
     - 6cb863b to global route, 6118aff from the ECO stage on (same flow files throughout)
     - ``make signoff THREADS=8 RELEASE=1`` from a clean checkout; stopped in sign-off when the machine was shut down and replaced
     - +13.1 (flow's extraction after the ECO stage)
     -
     - +1.75 ps (flow's extraction after the ECO stage)
     - 0
     - 0 router violations after ECO routing
     - 
     - 
     - no verdict: the build folder went with the machine, `make signoff RELEASE=1 <2026-12-20-f5.rst>`_
   * - F6
     - 480e136 (flow files of 6118aff)
     - ``make signoff THREADS=8 RELEASE=1`` from a clean checkout into an empty build folder, on a new machine; the tool refused ``--record --release`` together, so the sign-off ran by hand with ``--record``
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input
     - 0 (18.3% used)
     - 0 router, 0 deck markers outside the stock rules
     - 72,545
     - 10,638.4
     - SIGNOFF PASS (28 passed); own checks 6 of 7, butterfly stage spread 60.8 ps against 60; insertion 334.0 ps, skew 50.8 ps, hold buffers 2,694, `the release run <2026-12-21-f6.rst>`_
   * - F7
     - 79c94e9 on F6's build from the ECO database on
     - butterfly stage balance, final database, GDS, views, ``make signoff`` (sign-off with ``--record``)
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545
     - 10,638.4
     - SIGNOFF PASS (28 passed), record written; own checks 7 of 7, butterfly stages 39.2 ps, insertion 334.0 ps, skew 50.8 ps, `the release run <2026-12-21-f6.rst>`_
   * - F7R
     - e7dbf07 (tag v1.0) on F7's build
     - ``make signoff THREADS=8 RELEASE=1``: the release bars, figures compared with F7's record
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545
     - 10,638.4
     - SIGNOFF PASS (29 passed, record 20 of 20); own checks 7 of 7, `the release run <2026-12-21-f6.rst>`_
   * - S1
     - ae56bf5 on F7's build
     - spare stage on release 1.0's final database, ``make signoff THREADS=8`` (start check, spare stage, views, sign-off with ``--record``)
     - +13.0
     - 0
     - +1.75 ps at FF
     - 0
     - 15 shorts of tie nets on released metal (routing, DRC, LVS)
     - 72,545 and 1,008 spares
     - 10,752.3 with spares
     - SIGNOFF FAIL (26 passed; routing, drc, lvs failed); start figures 18 of 18 equal to release 1.0's record, `spare cells <2026-12-21-spares.rst>`_
   * - S2
     - 1ea8b67 on F7's build
     - spare stage with released routing from the GDS, then placement, frozen, LVS, DRC and routing checks
     - 
     - 
     - 
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares
     - 10,752.3 with spares
     - SIGNOFF PARTIAL, 5 of 5 checks passed; tie nets routed in 620 s, `spare cells <2026-12-21-spares.rst>`_
   * - S3
     - 7be2904 on F7's build
     - spare stage (free-tree leaves of clk only), release 1.1's views, ``make signoff THREADS=8`` with ``--record``
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares
     - 10,752.3 with spares
     - SIGNOFF PASS (29 passed, frozen included), record written; own checks 6 of 8 at 7be2904, all 8 after the clone table and scan shift read the right folder, `spare cells <2026-12-21-spares.rst>`_
   * - R1
     - 03a695e, clean clone, empty build folder
     - release run of 1.1, ``make signoff THREADS=8 RELEASE=1``: release 1.0's stages, start check, spare stage, views, sign-off with the release bars, own checks (3 h 26 min)
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares
     - 10,752.3 with spares
     - SIGNOFF PASS (30 passed, record 20 of 20 and frozen included); start figures 18 of 18 equal to release 1.0's record; own checks 8 of 8; release 1.0's final DEF and release 1.1's byte-identical to F7's and S3's, `release run of 1.1 <2026-12-21-release-1.1.rst>`_
   * - Q1
     - 2212979 RTL (release 1.1), probe bench of 5144aac
     - directed probe of the interface from the documents alone, 11 cases
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - one fault (a stray ``reg_ack`` after an abandoned transfer), 10 cases passed, `interface probe <2026-12-21-probe.rst>`_
   * - X1
     - 5144aac flow, patches and configuration, on the build of R1
     - release 1.2's fix stage, views, sign-off of ``laudar_acq_eco`` with the record bars, own checks
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input; fix paths +46.7 ps at FF
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares, 12 of them used
     - 10,752.3 with spares
     - SIGNOFF PASS (29 passed, frozen 20 of 20: 0 cells added, moved, removed or resized, 25 nets rerouted); release 1.1's start figures 18 of 18 equal; own checks 8 of 8, then 10 of 10 with the fix's path check; fix stage repeats byte for byte, `metal fix of release 1.2 <2026-12-21-fix.rst>`_
   * - R2
     - 6163b67, clean clone, empty build folder
     - release run of 1.2, ``make signoff THREADS=8 RELEASE=1``: releases 1.0 and 1.1 with their start checks, the fix stage, views, sign-off of ``laudar_acq_eco`` with the release bars, own checks (2 h 33 min)
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input; fix paths +56.8 ps at FF
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares, 11 of them used
     - 10,752.3 with spares
     - SIGNOFF PASS (30 passed, record 20 of 20, frozen 20 of 20: 0 cells added, moved, removed or resized, 23 nets rerouted); both start checks 18 of 18; own checks 10 of 10; releases 1.0 and 1.1 byte-identical to R1's; the spare mapping differs from X1's, `release run of 1.2 <2026-12-21-release-1.2.rst>`_
   * - K1
     - 5440287, stages run alone from R2's build by ``scripts/seed_repeat.sh``
     - release 1.1's spare stage under hash seeds 1 and 2, release 1.2.1's fix stage under seeds 1, 2 and 3, 8 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every edit list, DEF, netlist and GDS byte-identical across the seeds and with run X2 (seed 0); the fix maps X1's 12 spares, `hash seed repeats <2026-12-22-seeds.rst>`_
   * - X2
     - 5440287, on a copy of R2's build folder
     - release 1.2.1's development run: release 1.0's GDS with zero dates, both start checks, release 1.1's spare stage and GDS, the fix stage, views, sign-off of ``laudar_acq_eco`` with the record bars, own checks (59 min)
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares, 12 of them used
     - 10,752.3 with spares
     - SIGNOFF PASS (29 passed, frozen 20 of 20: 0 cells added, moved, removed or resized, 25 nets rerouted); both start checks 18 of 18; own checks 10 of 10; the record rows it wrote equal X1's, `hash seed repeats <2026-12-22-seeds.rst>`_
   * - R3
     - 41b231d, clean clone, empty build folder
     - release run of 1.2.1, ``make signoff THREADS=8 RELEASE=1``: releases 1.0 and 1.1 with their start checks, the fix stage, views, sign-off of ``laudar_acq_eco`` with the release bars, own checks (2 h 41 min)
     - +13.1
     - 0
     - +1.75 ps at FF, an SRAM input; fix paths +46.7 ps at FF
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares, 12 of them used
     - 10,752.3 with spares
     - SIGNOFF PASS (30 passed, record 20 of 20, frozen 20 of 20: 0 cells added, moved, removed or resized, 25 nets rerouted); both start checks 18 of 18; own checks 10 of 10; fix DEF equal to X2's, releases 1.0 and 1.1 byte-identical to R2's, `release run of 1.2.1 <2026-12-22-release-1.2.1.rst>`_
   * - D1
     - 85b543f, derivative ``laudar_acq_x2``
     - synthesis at two butterflies and floorplan, 6 threads
     - 
     - 
     - not run
     - not run
     - not run
     - 82,088 synthesized
     - 11,930 with flops at their scan twin's size
     - core 240.624 x 149.040 um at 52.1%, reviewed before placement (X1 to X9), `first pass of the derivative <2026-12-22-x2-first-pass.rst>`_
   * - D2
     - 85b543f, derivative ``laudar_acq_x2``
     - placement, spares, cloning, scan, clock tree, global routing, 6 threads; two attempts at detailed routing stopped by the kernel out of memory beside run R3
     - +5.6 (global route, flow estimate); +0.7 placed
     - 0
     - +5.0 ps at FF (flow estimate)
     - 0
     - not run
     - 80,301 placed, and 1,008 spares
     - 11,967.5 placed
     - insertion delay 361.9 ps (miss), skew 54.4 ps, stage spread 266.4 ps (miss), spare spread 24.0 um, `first pass of the derivative <2026-12-22-x2-first-pass.rst>`_
   * - D3
     - 15f7566, derivative ``laudar_acq_x2``, on D2's global route
     - detailed routing alone on 10 threads (2,546 s), fill, GDS, ``signoff run signoff/laudar_acq_x2.toml`` on 12 cores, own checks; no ECO stage
     - +10.7
     - 0
     - -5.0 ps at FF, 23 port-input endpoints (miss)
     - 0
     - 0 router, DRC clean
     - 85,189 routed, and 1,008 spares
     - 12,590.9
     - SIGNOFF FAIL (27 passed; failed: slack, record); IR 1.46%, power 87.86 mW; own checks 3 of 5 (stage spread 250.4 ps, scan enable chain), `first pass of the derivative <2026-12-22-x2-first-pass.rst>`_
   * - E1
     - a633dc4 flow, on D3's routed database
     - ECO stage alone, 8 threads (25 min, 33.1 GB at the router's peak)
     - +6.86 (flow extraction)
     - 
     - +2.55 (flow extraction)
     - 
     - 
     - 
     - 
     - 42 hold buffers, 129 nets rerouted, `closure of the derivative <2026-12-22-x2-closure.rst>`_
   * - B1
     - a633dc4 flow, on E1's database
     - stage balance alone, 4 threads (10 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 420 swaps (26 undone): butterfly 0 49.3 ps, both 56.9 ps, butterfly 1 159.0 ps (D3's rippled synthesis), `closure of the derivative <2026-12-22-x2-closure.rst>`_
   * - D4
     - d34f4b2, derivative ``laudar_acq_x2``
     - synthesis to final database and SPEF, 8 threads; lost with its build folder before sign-off
     - -15.61 after the ECO (flow extraction); +17.65 before it
     - -251.04 after the ECO
     - +3.06 after the ECO
     - 
     - 0 router
     - 83,286 placed
     - 12,136.6 placed
     - not signed off; balance met (butterfly 0 47.6, butterfly 1 49.8, both 47.6 ps), `closure of the derivative <2026-12-22-x2-closure.rst>`_
   * - D5
     - 2eb6b68, derivative ``laudar_acq_x2``
     - synthesis to the ECO stage, 8 threads (detailed routing 2,927 s, ECO routing 1,751 s); stopped there
     - -9.86 after the ECO (flow extraction); +15.29 before it
     - -76.77 after the ECO
     - +3.09 after the ECO; -9.97 before it
     - 
     - not read
     - 
     - 
     - not signed off; the ECO's repair_design put an RVT BUFx16f into the correlator's sample broadcast (one slew repair), `closure of the derivative <2026-12-22-x2-closure.rst>`_
   * - U1
     - f2698de flow, -no_obstruction_aware
     - clock tree alone on run G1's scan database, 4 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - latest sink 379.2 to 356.6 ps, buffers with a load beyond 50 um 19 to 2, `clock branch points left on the macros <2026-12-20-clock-branch-points.rst>`_
   * - S4
     - F3's databases
     - setup at global route against the flow's extraction, 300 worst endpoints, 2 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - extracted minus estimate +22.1 ps on average, -24.6 ps at worst (far loads of wide nets); fan-out limit of 24 rejected, `setup at global route against extraction <2026-12-20-setup-gap.rst>`_
   * - E2
     - 1695de4
     - ECO stage on F3's routed database, 4 threads
     - -8.7 before, +4.2 estimated after
     - 
     - -7.4 before, +4.1 after
     - 
     - 
     - 
     - 
     - 16 cells resized, 2 hold buffers; router stopped on DRT-1231, `the ECO stage <2026-12-20-eco-stage.rst>`_
   * - E3
     - 4ede24e
     - ECO repair half on F3's routed database, 2 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 nets rerouted instead of 62, 14 swaps kept, `the ECO stage <2026-12-20-eco-stage.rst>`_
   * - T4
     - dc56bfd
     - cloning stage with the removal of copies on G1's placement, 2 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 8 of 21 registers lose their 56 copies, `copies without gain taken out <2026-12-20-clone-undo.rst>`_
   * - H2
     - 2a4038f and the version before
     - clock-tree stage on G1's scan database, SRAM clock one level up, 2 threads
     - +7.0 (+5.4 before)
     - 
     - +3.0 (+2.2 before)
     - 
     - 
     - 
     - 
     - 1,840 hold buffers instead of 3,126, skew 47.5 instead of 56.1 ps, `hold buffers by class <2026-12-20-hold-buffers.rst>`_
   * - C6
     - afcd88b
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 1,032 s on 4 threads beside run F4's detailed routing; coverage 3 of 3, mutants 2 of 2, utilization at the start 52.3%
   * - C7
     - 59216d1 (the register reset rule of W9)
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 912 s on 4 threads beside run F4's ECO routing
   * - C8
     - cd359c1 (ECO database written before extraction)
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 876 s on 4 threads beside run F5's detailed routing
   * - C9
     - 480e136 (flow files of 6118aff)
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 644 s on 4 threads beside run F6's synthesis and placement
   * - C10
     - e7dbf07
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 762 s on 4 threads beside the sign-off of run F7R
   * - C11
     - ae56bf5
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 637 s on 4 threads beside run S1's start check
   * - C12
     - e710ae2
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 831 s on 4 threads beside run S3's own checks
   * - C13
     - b556aba
     - ``bash .ci/run`` on a clean checkout with an empty HOME, in a folder without the locked limits (lock not applicable)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 7 of 7 steps, in 639 s on 4 threads, beside no other job
   * - C14
     - 5144aac
     - ``bash .ci/run`` on a clean checkout with an empty HOME, beside the locked limits, with the fix's function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 9 of 9 steps, in 824 s on 4 threads beside run X1's sign-off
   * - C15
     - dcdc3e4
     - ``bash .ci/run`` on a clean checkout with an empty HOME, beside the locked limits
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 9 of 9 steps, in 796 s on 4 threads beside the release run R2's placement and clock tree
   * - C16
     - 16dd1ca
     - ``bash .ci/run`` on a clean checkout with an empty HOME, beside the locked limits
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 9 of 9 steps, in 829 s on 4 threads, beside no other job
   * - C17
     - 15f7566
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside the locked limits, three lanes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 9 of 9 steps, in 796 s on 8 threads (the derivative's function checks 486 s on 4), beside release run R3's detailed routing
   * - C18
     - 026c122
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside the locked limits, three lanes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 9 of 9 steps, in 851 s on 8 threads (the derivative's function checks 515 s on 4), beside the derivative's detailed routing on 10
   * - C19
     - 1fbce11
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside the locked limits, three lanes, with the derivative's pending rows
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 9 of 9 steps, in 758 s on 8 threads (the derivative's function checks 473 s on 4), beside no other job
   * - C20
     - 2eb6b68
     - ``bash .ci/run`` on a clean clone with an empty HOME, CI_THREADS=8, with the bench's extra checks at one butterfly
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 10 of 10 steps, in 644 s on 8 threads, beside run D5
   * - C21
     - 0ef1250
     - ``bash .ci/run`` on a clean clone with an empty HOME, CI_THREADS=12
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 10 of 10 steps, in 573 s on 12 threads, beside no other job
   * - R4
     - 3f649d5, clean clone, empty build folder
     - release run of 1.2.1 again, ``make signoff THREADS=8 RELEASE=1``, after the shared scripts changed for the derivative: releases 1.0 (``FINAL_START`` at its default) and 1.1 with their start checks, the fix stage, views, sign-off of ``laudar_acq_eco`` with the release bars, own checks (2 h 38 min)
     - +13.1
     - 0
     - +1.75 ps at FF (record equal)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 72,545 and 1,008 spares, 12 of them used
     - 10,752.3 with spares
     - SIGNOFF PASS (29 passed, record 20 of 20; lock not applicable in a clone under ``/var/cache``); both start checks 18 of 18; own checks 10 of 10; releases 1.1 and 1.2.1 byte-identical to R3's and the seed runs' (DEF, netlist, GDS with zero dates), `released builds after the derivative's changes <2026-12-22-release-rebuild.rst>`_
   * - B2
     - 3f649d5 and a63c0db, scratch copy, on R4's ECO database
     - the derivative's balance stage with a 30 ps recovery margin, 4 threads (about 5 min each)
     - +13.14 to +30.49 (flow extraction, a63c0db)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``sta::worst_slack_cmd`` read -375.05 ps after the first swap where the path search read +13.1 ps; worst setup now from the path search, 15 recovery swaps, `closure of the derivative <2026-12-22-x2-closure.rst>`_
   * - D6
     - 3f649d5 with the balance stage of a63c0db, derivative ``laudar_acq_x2``
     - synthesis to sign-off, ``make THREADS=12`` then ``make THREADS=12 x2-signoff`` (detailed routing 2,105 s, ECO routing 1,440 s, sign-off 1,069 s on 10 cores); the first detailed routing attempt was stopped by the kernel out of memory beside R4's sign-off
     - +6.0
     - 0
     - +3.1 ps at FF
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 85,473 synthesized, 83,286 placed, 88,367 with the 1,008 spares
     - 12,771.8
     - SIGNOFF FAIL (26 passed; failed: electrical, slew 329.7 ps at FF on ``clone9235/A`` behind the ECO's ``wire9307``, limit 320; slack and record only on obsolete pending rows); IR 1.46%, power 88.94 mW; own checks 5 of 5 (insertion 323.0 ps, skew 44.3 ps, SLVT 14.5%, stages 47.6 / 49.8 / 47.6 ps); record rows not committed, `closure of the derivative <2026-12-22-x2-closure.rst>`_
   * - C22
     - 5b58226
     - ``bash .ci/run`` on a clean clone with an empty HOME, CI_THREADS=4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 10 of 10 steps, in 1,205 s on 4 threads, beside run D6's detailed routing
   * - D7
     - 1fb88bd to the routed extraction, bcf8b42 from the ECO stage on, derivative ``laudar_acq_x2``
     - synthesis to sign-off, ``make THREADS=12 build/laudar_acq_x2/5_3_route.spef`` then ``make THREADS=12 x2-signoff`` (detailed routing 4,093 s, ECO routing 2,443 + 2,753 s after one DRT-1231 stop, sign-off 2,066 s on 10 cores) on a machine about twice as slow as D6's
     - +17.6
     - 0
     - +3.0 ps at FF
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 85,473 synthesized, 83,286 placed, 88,371 with the 1,008 spares
     - 12,773.1
     - SIGNOFF PASS (28 passed; record written, 18 figures); worst slew 269.6 ps at FF; IR 1.46% VDD, 1.36% VSS; power 88.94 mW; own checks 5 of 5 (insertion 323.1 ps, skew 44.4 ps, SLVT 14.5%, stages 47.6 / 49.8 / 47.6 ps), `closure of the derivative <2026-12-22-x2-closure.rst>`_
   * - C23
     - 1fb88bd
     - ``bash .ci/run`` on a clean clone with an empty HOME, CI_THREADS=4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - no result: the machine was replaced while it ran, and its log was lost with it
   * - C24
     - bcf8b42
     - ``bash .ci/run`` on a clean clone with an empty HOME, CI_THREADS=4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 10 of 10 steps, in 2,153 s on 4 threads, beside run D7's synthesis and placement
   * - C25
     - 17de4c7
     - ``bash .ci/run`` on a clean clone with an empty HOME, CI_THREADS=8
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 10 of 10 steps, in 1,119 s on 8 threads, beside run D7's own checks and view reports
   * - C26
     - d2208b0
     - ``.ci/run`` on a clean checkout of main, as the landing of d2208b0 ran it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, in 1,137 s
   * - XR1
     - d2208b0, derivative ``laudar_acq_x2``
     - release run of ``laudar_acq_x2`` 1.0, ``make x2-signoff THREADS=12 RELEASE=1`` on a clean clone beside the locked limits into an empty build folder, alone on the machine (detailed routing 4,338 s, ECO routing 2,565 + 3,207 s after the same DRT-1231 stop as D7, sign-off 2,316 s), 5 h 8 min
     - +17.6
     - 0
     - +3.0 ps at FF
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 85,473 synthesized, 83,286 placed, 88,371 with the 1,008 spares
     - 12,773.1
     - SIGNOFF PASS (29 passed, lock and record among them); final DEF, netlist, GDS, LEF and Liberty byte-identical to D7's; own checks 5 of 5 with logs equal to D7's, `release run of laudar_acq_x2 1.0 <2026-12-23-release-x2.rst>`_
   * - C27
     - 7d70a3a
     - ``bash .ci/run`` on a clean clone with an empty HOME, CI_THREADS=12
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed, 10 of 10 steps, in 1,068 s on 12 threads, beside no other job

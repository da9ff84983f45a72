====================================================
Run F4: make signoff with the ECO stage in the chain
====================================================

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
   * - ECO repair
     - 221 s
     - 2 threshold swaps and 27 hold buffers, 91 nets to route again
   * - ECO routing, first attempt
     - about 53 min
     - stopped with DRT-1231 in the third iteration (52 markers left)
   * - Fill, GDS, extraction, views (without the ECO)
     - about 2 min
     - 72,897 cells without fill, 54.2% utilization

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

On F4's own extraction of the routed database the ECO stage found:

::

   before worst slack max -7.74
   before tns max -50.73
   before worst slack min -8.51
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 27 hold buffers.
   cells added 27, changed 29, removed 0, nets rerouted 91

The repair took setup at SS to +8.5 ps and hold at FF to +3.1 ps on the
estimate. The router then spent 7 minutes on pin access and three
iterations on the whole design (143, 52 and 52 markers), and stopped:

::

   [ERROR DRT-1231] Pin u_frame.slot1_points\[318\]$_DFFE_PP_/SI does not have access point
   Error: eco_route.tcl, 55 detailed routing of the ECO failed: DRT-1231

The pin's net is a scan link that the ECO had not touched, and the restart
of 51bec26 read its own log file for the pin, which the file did not yet
hold (review W1). With the fix of commit 4ede24e, which catches the
router's messages in the session, a second attempt was started by hand on
the same repaired database, with that net's wires taken off beforehand.
It was killed by the kernel's out-of-memory killer 19 minutes in
(``Out of memory: Killed process ... (openroad.bin) ... anon-rss:28319272kB``),
because the sign-off below ran beside it; the router alone takes 28 GB. A
third attempt, started by hand after the sign-off had ended, routed clean in
3,606 s (143, 52, 52, 2, 2 and 0 markers), and on its new extraction the
flow read:

::

   after worst slack max 16.35
   after tns max 0.00
   after worst slack min 2.50
   after tns min 0.00

So on F4 the ECO routed with no violation and left setup at SS and hold at
FF met on the flow's extraction. That database did not go through fill,
GDS and sign-off in this run, for lack of time.

Because no ECO had routed, the sign-off ran on a copy of F4's checkout and
build folder in which ``5_4_eco.odb`` is a copy of the routed database
``5_2_route.odb``; make then built the final database, GDS, SPEF and views
from it. This is F4 without the ECO stage.

Sign-off
========

::

   SIGNOFF OPEN laudar_acq (not signed off): 26 passed; open: slack; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS fail -0.007736 ns, u_scheduler.u_desc_queue.pin_fields[20]$_DFF_P_/QN
     to u_scheduler.u_desc_queue.entry_valid[4]$_DFFE_PP_/D; 8 of 24230 endpoints miss,
     by 0.05073 ns in all
   hold/func/FF fail -0.00013 ns, u_buffer_port.g_buffer[1].request_wdata[100]$_DFFE_PP_/QN
     to u_buffer_port.g_buffer[1].u_ram.u_macro/wd_in[100]; 1 of 24226 endpoints miss

The setup misses are the scheduler's descriptor-queue paths again, although
global routing had left +10.0 ps against its 10 ps margin, so extraction
took about 18 ps from them (run S4 shows why). The hold miss at one SRAM
write-data input is within the flow's estimate error at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - F4
   * - Setup at SS (ps)
     - -8.7, 5 endpoints
     - -7.7, 8 endpoints
   * - Hold at FF (ps)
     - +4.9
     - -0.13, 1 endpoint
   * - Clock insertion delay at SS (own check, ps)
     - 343.2
     - 316.0
   * - Clock skew at SS (own check, ps)
     - 71.3
     - 52.0
   * - Clock pin slew at TT (ps)
     - 44.8
     - 23.0
   * - Butterfly stage spread (ps)
     - 112.3
     - 23.1
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 5,892
     - 3,359
   * - Standard cells routed
     - 74,768
     - 72,897
   * - IR drop VDD, VSS
     - 1.33%, 1.53%
     - 1.33%, 1.56%
   * - Power on the workload at SS (mW)
     - 80.6
     - 80.3
   * - Detailed routing (stage)
     - 7,880 s
     - 6,557 s

The own checks (``scripts/own_checks.sh``, F4's versions) pass 7 of 7:
floorplan and chains, SLVT share (9.1%), clock tree, butterfly stages
(170.7 to 193.9 ps), clone table (23 cloned registers, the worst copy better
than before at 8), the scan shift through all 16 chains and the four-state
reset check. F4's clock check did not yet count the four FFT-bank write
clocks (review W5).

Not run: fill, GDS and sign-off on the ECO's database, the views of the
integration notes, and the release run.

Sign-off of the ECO's database (F4E)
====================================

In the next session the third attempt's database went through fill, GDS,
extraction and the views in a copy of F4's checkout and build folder
(``make`` with ``5_4_eco.odb`` held as built, 8 threads), and sign-off ran on
it with an empty pending list, on 6 cores and into its own folder:

::

   PASS  slack        36 of 36 items passed
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS:
           on M2 at 60.996 4.437 um, on M2 at 56.994 39.303 um, ... and 14 more
   FAIL  drc          2 of 8 items passed
           fail rule/V1.M2.EN.2: 21202 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 1193 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      5 of 20 items passed
           fail rules/Min_Area/M2: 21572 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the
           database and the DEF before it
   SIGNOFF FAIL laudar_acq (not signed off): 24 passed; failed: routing, drc,
   lvs, record

Timing is met on the ECO's database: setup at SS +16.3 ps and hold at FF
+2.5 ps, both as the flow had read them. The routing, DRC and LVS failures
share one cause. ``flow/eco_route.tcl`` extracted the rerouted design and
wrote ``5_4_eco.odb`` afterwards, and extraction rewrites every wire. On
F4's final database without the ECO, one session read the wire opcodes
before and after ``extract_parasitics``:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Before extraction
     - After extraction
   * - Paths
     - 1,457,160
     - 73,830
   * - Junctions and shorts
     - 0
     - 117,024
   * - Patches (``RECT``)
     - 128,822
     - 0

Every router patch is lost, which leaves the min-area and via-enclosure
markers, and the reordered paths end in 28 short stubs with no extension
at their far end. Sign-off reads such a stub from the database with its
extension at the other end than the DEF gives it, and reported 19 of them
missing from the GDS. A trial
that rewrote the 28 stubs as paths of their own (copy F4W) passed
``signoff run --only lvs``, but that only treated the symptom. Commit
ee51bec writes the database before the extraction instead, so the router's
wires go to the final database as routed.


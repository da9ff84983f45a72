==================================================
Derivative laudar_acq_x2: closure (runs D4 and D5)
==================================================

Run D4 was the derivative's development run: ``make THREADS=8`` of its
final GDS and SPEF into an empty build folder, with every fix below. It
reached the final database, and was lost with its build folder when the
machine was replaced, before its sign-off ran. Its figures below are from
its logs as they were read then. Run D5 repeats it from the same
commit's flow. Runs E1 and B1 tried the ECO and balance stages on the
first pass's routed database (run D3) before D4 reached them.

Stage 5's ripple
================

The first pass blamed the two-butterfly synthesis for rippling stage 5's
adder. The released netlist ripples it too. On both synthesized netlists
the carry into ``bf_st5_carry[0]`` is 12 majority cells in series, but
the released block's alternate SLVT and RVT (arrival 539.4 ps) and the
derivative's are all RVT (669.2 ps)::

    released  _114749_ MAJx2_ASAP7_75t_SL 35.7   _114750_ MAJx2_ASAP7_75t_R 48.7   ...
    D1        _129823_ MAJx2_ASAP7_75t_R  56.1   _129824_ MAJx2_ASAP7_75t_R 49.5   ...

The stock speed script (``abc_speed.script``) maps with ``&nf`` for the
least delay and then recovers area on every path up to the latest arrival
of the whole netlist, and it holds no ``{D}``, so the ``-D 700`` of the
first pass reached nothing. At two butterflies the latest arrival moved
outside the FFT (the pilot's accumulator, 741.0 ps against the released
693.0 ps in the correlator), which gave the adders room to fall back to
RVT.

``flow/synth_butterfly_abc.tcl`` wraps the stock script and maps the
fan-in of the butterfly stage registers, up to registers, clock gates and
macros, by an ABC run of its own before the rest of the netlist (26,675
of 111,481 cells). The cone's stops are the netlist's cell types by name,
and the script stops if the cone takes more than half of the cells, which
a missing type would cause. Worst setup slack at SS on the synthesized
netlists, ideal clocks and no wires, in ps:

.. list-table::
   :header-rows: 1

   * - Netlist
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - D1, butterfly 0
     - 423.7
     - 355.5
     - 248.9
     - 259.3
     - 176.8
     - 381.1
   * - D1, butterfly 1
     - 546.9
     - 355.8
     - 292.9
     - 214.7
     - 176.8
     -
   * - D4, butterfly 0
     - 460.1
     - 470.0
     - 483.8
     - 494.6
     - 487.4
     - 432.5
   * - D4, butterfly 1
     - 546.8
     - 470.2
     - 487.3
     - 468.3
     - 487.4
     -

D4's synthesis has 85,481 cells and 17,858.6 um2 against D1's 82,096 and
17,580.2 um2, and its worst slack is 163.5 ps against 112.6 ps.

Placement and global routing
============================

Stage slacks at SS in ps (``scripts/stage_slack.tcl``), placement-estimated
wires on the placed and globally routed databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Butterfly 0, stages 1 to 5
     - Butterfly 1, stages 1 to 5
     - Stage 6
     - Spread of all
   * - D2 placed
     - 312.5, 187.9, 211.4, 203.4, 67.8
     - 467.2, 201.3, 238.7, 122.2, 46.2
     - 163.7
     - 266.4
   * - D4 placed
     - 346.5, 292.1, 360.3, 401.5, 346.5
     - 427.3, 305.6, 422.2, 408.5, 394.5
     - 305.2
     - 109.5
   * - D4 globally routed
     - 308.3, 268.8, 328.3, 355.6, 318.3
     - 403.7, 278.5, 405.0, 386.6, 372.4
     - 264.0
     - 91.5

D4 placed 83,286 cells (12,136.6 um2, 52.6%) at +7.5 ps. After the tree,
global routing had no overflow (wire 631,664 um; M2 46.6%, M3 32.4%, M4
24.6%) and the flow's worst setup at SS was +10.3 ps and hold at FF
+5.0 ps.

Scan enable, SRAM clocks and spare flops
========================================

- The timing-driven global placer had strung 444 buffers onto
  ``scan_en``. ``flow/scan_enable_tree.tcl`` removes them and builds the
  enable as a tree before repair: 13,099 enable pins, 626 buffers in four
  levels, deepest path 4 buffers on the placed database.
- The feed of bank 1's clock buffers was 63.8 um from its branch, and got
  a repeater halfway (``clkbuf_macro_feed_0``). Bank 3's, at 47 um, did
  not. After global routing bank 1's pins are clocked at 345.0 and
  343.9 ps with placement-estimated wires, the latest of the twelve macro
  pins, with 20.8 ps of slew on the feed.
- Four spare flops lay beyond 10 um of every leaf after the tree (10.3 to
  16.6 um) and moved beside the nearest leaf.

ECO and balance on the first pass (runs E1 and B1)
==================================================

Run E1 ran the ECO stage on D3's routed database on 8 threads, beside
D4's synthesis and placement. It added 42 hold buffers and rerouted 129
nets (25 min, 33.1 GB at the router's peak)::

    before worst slack max 10.68
    before worst slack min -3.24
    after worst slack max 6.86
    after worst slack min 2.55

Run B1 ran the new balance stage on E1's database on 4 threads (10 min).
With D3's rippled synthesis it made 420 swaps (26 undone) and left
butterfly 0 at 49.3 ps and both butterflies together at 56.9 ps, but
butterfly 1 at 159.0 ps, since stage 1 of butterfly 1 (a macro read and
one OR of four) gave up only 11 ps to slower twins::

    before butterfly 1  1: 423.9, 2: 168.5, 3: 222.6, 4: 96.9, 5: 22.1, spread 401.8 ps
    after butterfly 1  1: 412.6, 2: 253.6, 3: 254.5, 4: 254.1, 5: 253.6, spread 159.0 ps

The first version of the stage's hook ended with ``return`` at the top
level, which OpenROAD refuses, so B1 ran from E1's database after the fix.

Run D5 and the ECO stage's setup loss
=====================================

Run D5 repeated D4 from commit 2eb6b68 on 8 threads into an empty build
folder (``make THREADS=8 build/laudar_acq_x2/5_4_eco.spef``; detailed
routing 2,927 s, ECO 107 s, ECO routing 1,751 s in one attempt). The ECO
stage's report (``reports/5_4_eco.rpt``)::

    before worst slack max 15.29
    before worst slack min -9.97
    cells added 20, changed 75, swapped in place 0, removed 0, nets rerouted 168
    after worst slack max -9.86
    after tns max -76.77
    after worst slack min 3.09

Setup at SS fell by 25.2 ps, as in D4 (by 33.3 ps). The cause, read from
the stage's log and report: ``repair_design`` on the extracted
parasitics found one slew violation and inserted one buffer,
``wire9307`` (BUFx16f_ASAP7_75t_R), into the correlator's sample
broadcast behind ``load_slew6855``; ``clone9235`` and ``clone9241`` on the
same broadcast lost part of their loads to it. The setup repair that
follows found no violation on the estimated wires of the new nets, and
after rerouting the worst paths, ``corr_sample_s`` into the taps' sums
(``g_tap[15]``, ``g_tap[21]``), run through the new RVT buffer::

    u_acq.u_correlator.g_tap[15].u_tap.sum_re[17]$_DFF_P_/D  1124.77  1134.63  -9.86 (VIOLATED)
    u_acq.u_correlator.g_tap[21].u_tap.sum_re[21]$_DFF_P_/D  1122.61  1131.53  -8.92 (VIOLATED)

The other 19 added cells are the hold repair's BUFx2_ASAP7_75t_R; the 75
changed cells kept their master and place and changed only the nets on
their pins.

The fix written after D5, not yet run: the derivative's balance stage
(``flow/stage_balance_butterflies.tcl``) ends with a setup recovery
that swaps the largest arc with an SLVT twin on the worst path, one cell
at a time, until worst setup at SS reaches 5 ps, and undoes a swap that
gains its endpoint nothing, takes the butterfly groups further over the
target or takes the hold at its output below 3 ps. A scratch trial of
the balance stage on D5's routed database (without the ECO) stopped
with a crash (signal 11 in ``sta::Properties::getProperty``) before it
wrote its first table, so neither the balance nor the recovery was
reached there; the crash is not yet explained. A fix at the cause, in
the ECO stage, would keep ``repair_design`` from inserting a slow buffer
into a net whose paths have under a margin of setup, or repair setup
again on the rerouted wires; that changes a shared script and needs the
base release run after it.

The balance stage's worst setup (run B2)
========================================

Run B2 ran the balance stage of the derivative, in a scratch copy of the
repository with ``stage_balance_butterflies`` on and a recovery margin of
30 ps, on the released block's ECO database and parasitics from the base
release run R4 (``5_4_eco.odb``, ``5_4_eco.spef``) on 4 threads. It was
run to reach the setup recovery, which the released block's +13.1 ps
starts below that margin; nothing of it enters a build.

With the stage as committed at 3f649d5 it did not crash, but its first
swap (``_114815_``, MAJx2 SLVT to LVT, stage 5) took the worst setup
that ``sta::worst_slack_cmd`` returns from +13.14 to -375.05 ps, and
undoing it left -375.32 ps. ``report_checks`` and
``find_timing_paths -sort_by_slack`` in the same session, after the same
swap, found +13.1 ps on ``u_fft.power_st1_rows[17]``, and so did a fresh
session that made the same swap alone. That figure guards every swap
of the balance (a swap is undone if worst setup falls below 10 ps), so
the guard undid two good swaps and, once the figure was wrong, could no
longer see a real loss; D4's balance ran with it too. The recovery then
took -497.00 ps as its start, swapped 15 cells and stopped with no path
left to swap, still at -382.97 ps by that figure.

The stage now reads worst setup from the worst path that
``find_timing_paths -sort_by_slack`` finds (commit a63c0db). Run again
on the same files::

    setup recovery: worst setup 13.14 ps, margin 30.0 ps
    setup recovery: 15 swaps (0 undone), worst setup 13.14 -> 30.49 ps
    after both         1: 188.3, 2: 172.7, 3: 182.5, 4: 148.2, 5: 190.5, 6: 162.4, spread 42.3 ps
    swapped in place 3, undone 0

The 15 recovery swaps are RVT or LVT gates and buffers to their SLVT
twins on the power stage's and the scheduler's paths, and the hold at
each swapped output fell by 3.5 to 10.7 ps, staying at 67.0 ps or more.

Run D6: development run to sign-off
===================================

Run D6 built the derivative from commit 3f649d5 (the balance stage from
a63c0db, whose file no earlier stage reads) on 12 threads into an empty
build folder: ``make THREADS=12`` to the clock tree beside run R4, global
routing once R4's routers had ended, and detailed routing after R4 ended,
since a first attempt beside R4's sign-off was stopped by the kernel for
want of memory (28.0 GB resident when killed). Then ``make THREADS=12
x2-signoff``, which ran ``signoff run signoff/laudar_acq_x2.toml
--record`` on 10 cores, the own checks and the view reports.

.. list-table:: Stage times on 12 threads (``reports/run_time.txt``)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan to scan flops
     - 177, 18
   * - global placement, detailed placement, spares
     - 637, 47, 4
   * - cloning, clone removal, scan stitching, clock tree
     - 61, 48, 32, 162
   * - global route, detailed route
     - 508, 2,105
   * - extraction, ECO, ECO routing, stage balance, final database
     - 38, 130, 1,440, 225, 19
   * - sign-off (10 cores)
     - 1,069

Placement (83,286 cells, 12,136.6 um2, 52.6%, +7.5 ps), the tree (2,276
hold buffers), the ECO stage's four figures and the balance tables equal
D4's; global routing had no overflow (631,594 um). Four spare flops moved
beside a leaf (10.3 to 16.6 um away), and bank 1's feed got its repeater
at 62.7 um. The ECO stage repeated D4's loss::

    before worst slack max 17.65
    before worst slack min -9.66
    cells added 15, changed 70, swapped in place 0, removed 0, nets rerouted 147
    after worst slack max -15.61
    after tns max -251.04
    after worst slack min 3.06

The balance stage's recovery then brought worst setup back, in 28 SLVT
swaps on the correlator taps' sum paths (1 undone), and the balance kept
105 swaps (0 undone)::

    setup recovery: 28 swaps (1 undone), worst setup -15.61 -> 6.00 ps
    after butterfly 0  1: 293.5, 2: 253.2, 3: 300.8, 4: 300.8, 5: 300.4, spread 47.6 ps
    after butterfly 1  1: 344.8, 2: 315.7, 3: 365.5, 4: 358.7, 5: 356.4, spread 49.8 ps
    after both         1: 293.5, 2: 253.2, 3: 300.8, 4: 300.8, 5: 300.4, 6: 255.0, spread 47.6 ps

Sign-off::

    FAIL  electrical   11 of 13 items passed, 354 s
            fail slew/func/FF: 2 pins over; worst clone9235/A 0.3297 ns (at most 0.32), clone9241/A 0.3237 ns (at most 0.32)
            fail slew/shift/FF: 2 pins over; worst clone9235/A 0.3297 ns (at most 0.32), clone9241/A 0.3237 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 356 s
            fail pending/*: nothing fails under the pending row laudar_acq_x2:slack: remove the row
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row laudar_acq_x2:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL laudar_acq_x2 (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack and record failed only on their pending rows: setup and hold are
met in both modes at every corner, and the record was written. The 18
rows were not committed, since a database with an electrical miss is not
a release candidate; the record row stays pending.

.. list-table:: Sign-off figures of D6
   :header-rows: 1

   * - Figure
     - D6
   * - Setup, functional mode, SS / TT / FF
     - +6.0 / +138.6 / +195.2 ps
   * - Hold, functional mode, SS / TT / FF
     - +19.3 / +8.9 / +3.1 ps
   * - Setup, shift mode, SS
     - +676.3 ps
   * - Cells: synthesized, placed (taps aside), final database
     - 85,473; 83,286; 88,367 with the 1,008 spares
   * - Cell area, utilization of the core
     - 12,771.8 um2, 54.8% (53.3% at the start)
   * - Wire, vias, router markers, DRC
     - 489,946 um, 885,294, 0, 0 outside the stock rules
   * - Static IR drop at SS
     - 1.46% (9.2 mV)
   * - Power on the workload at SS
     - 88.94 mW, of which the SRAM macros 55.52 mW (estimate)
   * - Coverage, mutants
     - 99.9% lines, 99.5% branches; 90% all, 85% control
   * - FFT hold, header latency
     - 585 cycles (limit 610), 840 cycles (hold + 255)

Own checks, 5 of 5 passed: starting utilization 53.3%; scan enable at
most 7 buffers deep; SLVT share 14.5% of 88,367 cells; insertion delay
323.0 ps and skew 44.3 ps at SS on extracted wires (bank clocks 278.7 to
292.6 ps); butterfly stages within 47.6 ps; every spare flop within 10 um
of a leaf, spare spread 23.9 um.

The cause of the electrical miss, read from sign-off's setup report and
a session on the final database: ``wire9307``, the BUFx16f_ASAP7_75t_R
that the ECO stage's ``repair_design`` inserted on one slew repair, drives
56 loads of the correlator's sample broadcast (60.9 fF) behind
``wire6857``. Its routed wire reaches ``clone9235/A`` at 329.7 ps of slew
and ``clone9241/A`` at 323.7 ps, and the FF libraries' limit is 320 ps.
The same wire makes ``clone9235`` take 183.9 ps at SS, which is why the
ECO cost setup. The recovery's swaps fixed the setup but can't fix the
slew: swapping ``wire9307`` to its SLVT twin in a session on D6's final
database gave 327.2 ps, because the wire sets it. That swap alone also
raised worst setup to +17.6 ps. The fix needs new buffering on that net
and a reroute, in the ECO stage or a stage after it.

Run D7: the ECO's slew margin, development run to SIGNOFF PASS
==============================================================

D6's one miss was a net that the ECO stage itself made: its
``repair_design`` runs with no margin on the extracted parasitics, and
the buffer that it put on the correlator's sample broadcast
(``wire9307``, 56 loads) came out of the ECO's routing at 329.7 ps of
slew at FF in sign-off, with the limit at 320 ps. The slew is set by the
wire: an SLVT twin of the buffer gave 327.2 ps. The derivative's ECO
stage now runs the released script under ``flow/eco_x2.tcl``, which gives
``repair_design`` a slew margin of 20% of the limit, the margin that global
routing already repairs with (commit bcf8b42). ``flow/eco.tcl`` is read as
it is, so the released builds and their stamps don't see the change, and
run R4's rebuild of the released blocks still stands.

Run D7 built the derivative on 12 threads into an empty build folder on a
new machine: ``make THREADS=12 build/laudar_acq_x2/5_3_route.spef`` from
commit 1fb88bd, whose stage files up to the extraction equal bcf8b42's,
then ``make THREADS=12 x2-signoff`` at bcf8b42 with the two pending rows
taken out of ``signoff/pending`` before sign-off started. CI run C24 ran
beside its synthesis and placement. This machine ran the stages about
twice as slowly as the one of D6 (the clock tree 431 s alone, against
162 s).

.. list-table:: Stage times on 12 threads (``reports/run_time.txt``)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan to scan flops (beside CI run C24)
     - 454, 42
   * - global placement, detailed placement, spares (beside C24)
     - 1,809, 144, 11
   * - cloning, clone removal, scan stitching, clock tree
     - 163, 98, 57, 431
   * - global route, detailed route
     - 1,035, 4,093
   * - extraction, ECO, ECO routing (two attempts), stage balance, final database
     - 62, 265, 2,443 + 2,753, 386, 28
   * - sign-off (10 cores)
     - 2,066 (routing check last)

Placement (83,286 cells, 12,136.6 um2, 52.6%, +7.5 ps at SS), global
routing (631,594 um, no overflow) and the ECO stage's starting slacks
(+17.65 ps setup, -9.66 ps hold) equal D6's. With the margin, the repair
found five slew violations where D6's found one::

    repair_design -slew_margin 20
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    cells added 19, changed 283, swapped in place 0, removed 0, nets rerouted 679

The five are ``wire9307``, ``load_slew9308``, ``wire9309``,
``load_slew9310`` and ``wire9311``, all RVT ``BUFx16f``; the 283 changed
cells keep their master and place and changed only the net on an input.
The router stopped once after 2,443 s on a pin without access point
(DRT-1231) on ``scan_enable_0_94_net``, a net that the repair had not
touched; the stage took that net's wires off too and routed again, in
2,753 s. After the ECO::

    after worst slack max -9.36
    after tns max -32.99
    after worst slack min 3.04

so the split broadcast costs setup less than D6's one buffer did (-15.61
ps, TNS -251.04). The balance stage's recovery took it to +17.64 ps in 8
SLVT swaps, seven on the correlator taps' sum paths and one of the new
buffers (``wire9311``), and the balance kept its 105 swaps (0 undone),
with D6's stage slacks::

    setup recovery: 8 swaps (0 undone), worst setup -9.36 -> 17.64 ps
    after butterfly 0  1: 293.6, 2: 253.2, 3: 300.8, 4: 300.8, 5: 300.4, spread 47.6 ps
    after butterfly 1  1: 344.8, 2: 315.7, 3: 365.5, 4: 358.7, 5: 356.4, spread 49.8 ps
    after both         1: 293.6, 2: 253.2, 3: 300.8, 4: 300.8, 5: 300.4, 6: 255.1, spread 47.6 ps

Sign-off (``signoff run signoff/laudar_acq_x2.toml --record``)::

    PASS  electrical   13 of 13 items passed, 846 s
    PASS  slack        36 of 36 items passed, 867 s
    PASS  ir           2 of 2 items passed, 1509 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS laudar_acq_x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of run D7
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional mode
     - +17.6 ps at SS (``entry_state[13]`` to ``pil_p3[4]`` in the
       scheduler), +138.4 ps at TT, +194.4 ps at FF
   * - Hold, both modes
     - +19.3 ps at SS, +8.9 ps at TT, +3.0 ps at FF (a scan path into the
       register file's ``pilot[15]``)
   * - Setup, shift mode
     - +676.3 ps at SS
   * - Worst slew, both modes
     - 255.6 ps at SS, 269.6 ps at FF (``clone9235/A``, D6: 329.7), limit
       320 ps
   * - Worst capacitance
     - 13.09 fF at FF, limit 23.04 fF
   * - Static IR drop at SS
     - VDD 1.46% (9.2 mV at FFT bank 0), VSS 1.36% (8.57 mV at bank 1),
       with 147 VDD and 132 VSS feed points
   * - Power on the workload at SS
     - 88.94 mW
   * - Port skew of ``clk`` at SS
     - 15.4 ps over 344 port registers (limit 44.45 ps)
   * - Cells
     - 85,473 synthesized; 88,371 in the final database with the 1,008
       spares (own check), 78,997 with buffers and ties aside; 88,443
       signal nets routed
   * - Wire
     - 489,954 um
   * - Coverage, mutants
     - 99.9% lines, 99.5% branches; 27 of 30 (all draw) and 17 of 20
       (control draw), survivors 8, 19, 25 and 96, 102, 110 as in D6
   * - FFT hold, header latency
     - 585 cycles, 840 cycles (hold + 255)

The own checks (``scripts/own_checks_x2.sh`` on the final database and
its extraction) passed 5 of 5::

    PASS  utilization at the start 53.3% (52% +/- 1.5)
    PASS  scan_en reaches every flop through at most 10 buffers (deepest 7, ...)
    PASS  SLVT share 14.5 % of 88371 cells, at most 35 %
    PASS  insertion delay 323.1 ps, at most 350 ps
    PASS  skew 44.4 ps, at most 80 ps
    butterfly 0 by stage: 293.6, 253.2, 300.8, 300.8, 300.4, - ps
    butterfly 1 by stage: 344.8, 315.7, 365.5, 358.7, 356.4, - ps
    spread 47.6 ps over 6 stages, within 60 ps
    PASS  spread: of 87363 design cells the farthest lies 23.9 um from its nearest cluster centre, limit 25 um
    PASS  every spare flop within 10 um of a leaf of any branch, 0 beyond

Butterfly 0 spreads over 47.6 ps and butterfly 1 over 49.8 ps. The SRAM
clock pins are clocked at 278.7 to 292.6 ps, each bank's buffer 15.2 to
48.3 um from its feeding buffer, bank 1's through the repeater
``clkbuf_macro_feed_0``.

The placed picture (``doc/layout_x2_placed.png``) came out byte-identical
to D6's, and D7's placement, global routing and the ECO's starting slacks
equal D6's, so the flow repeats itself on 12 threads across the two
machines up to the ECO. The release run of ``laudar_acq_x2`` 1.0 was not
started: it repeats the whole run, about 5 h on this machine.

Report excerpts of run D7
-------------------------

The release run XR1 wrote the same reports, byte for byte
(``runs/2026-12-23-release-x2.rst``).

Worst setup path at SS, functional mode (sign-off's
``timing/func/SS/setup.rpt``, data path only; times in ns)::

    0.3134 ^ u_acq.u_scheduler.entry_state[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3849 ^ u_acq.u_scheduler.entry_state[13]$_SDFFE_PP0P_/QN
    0.4891 v _137471_/Y (OR4x2_ASAP7_75t_SL)             fanout 9
    0.7042 ^ place3549/Y (BUFx2_ASAP7_75t_L)              fanout 8
    0.8429 v place3371/Y (BUFx6f_ASAP7_75t_L)             fanout 72, 58.0 fF
    0.9470 v _137879_/Y (AND3x1_ASAP7_75t_R)
    1.0907 ^ u_acq.u_scheduler.pil_p3[4]$_DFFE_PP_/D
    1.1083   data required time (capture clock 1.1428, uncertainty -0.0270,
             pessimism +0.0248, setup -0.0323)
    0.0176   slack (MET)

The scheduler's pilot-slot select fans out to 72 loads behind one
``BUFx6f``; the path is the derivative's worst at +17.6 ps and was not
worked on further.

Worst hold path at FF, functional mode (``timing/func/FF/hold.rpt``)::

    0.1800 ^ u_acq.u_scheduler.header_peak[22]$_DFF_P_/CLK
    0.2119 v u_acq.u_scheduler.header_peak[22]$_DFF_P_/QN
    0.2125 v u_acq.u_regfile.pilot[15]$_SDFFE_PP0P_/SI    (scan link, no cell between)
    0.2095   data required time (capture clock 0.2007 through the register
             file's clock gate, uncertainty +0.0080, hold +0.0047)
    0.0030   slack (MET)

Global routing congestion (``logs/5_1_grt.log``, GRT-0096)::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        429098   199963     46.60%    0
    M3        782457   253870     32.45%    0
    M4        812447   199988     24.62%    0
    M5        883364    66284      7.50%    0
    M6        761330   111006     14.58%    0
    M7        804486     1422      0.18%    0
    Total    4473182   832533     18.61%    0

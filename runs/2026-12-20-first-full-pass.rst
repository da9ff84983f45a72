===================================
First full pass to GDS (run F1)
===================================

Run F1 takes the netlist of run P2 through every stage to GDS and runs the
whole sign-off in both modes at SS, TT and FF with extracted parasitics. The
flow is commit d59060e on 8 threads. The synthesized netlist and the
placement are those of P2 (the same RTL and settings), and the later stages
were run by ``make gds build/laudar_acq/6_final.spef views``. Sign-off ran as
``signoff run signoff/laudar_acq.toml -j 10 --record`` at the same commit,
and the project's own checks as ``scripts/own_checks.sh`` with the check of
the floorplan fixed (commit 87fcc7e, see below).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Global placement
     - 802 s
     - timing-driven, density 0.62
   * - Detailed placement and repair
     - 71 s
     - 67,799 cells, WNS +1.5 ps at SS with ideal clocks
   * - Cloning
     - 88 s
     - 21 of 100 candidates cloned, 147 copies
   * - Scan stitching
     - 42 s
     - 16 chains, 11,743 flops (15 x 778 or 765, chain 15 with 86)
   * - Clock tree and repair
     - 529 s
     - about 1,540 SLVT clock buffers, 6,108 hold buffers, WNS +4.2 ps
   * - Global route and repair
     - 1,500 s
     - no overflow (17.7% of the routing resource), 419 more hold
       buffers, WNS +0.7 ps
   * - Detailed route
     - 5,795 s
     - 0 violations after 21,537 in the first iteration
   * - Fill, GDS, extraction, views
     - about 5 min
     - 75,951 cells without fill, 54.9% utilization

The first iteration of the router left most of its markers on M2
(end-of-line keep-out 7,104, shorts 2,139, recheck 4,275), which is pin
access among the densely placed cells. Two more iterations cleared them.

Sign-off
========

::

   SIGNOFF FAIL laudar_acq (not signed off): 21 passed; failed: rtl, ir,
   slack, clocks, electrical, constrained, exceptions

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, goals, size, structure, crossings
     - pass
     - coverage 99.9% lines, 99.5% branches
   * - gatesim, equiv
     - pass
     - 20 of 20 runs on both netlists, final netlist equal to synthesis
   * - mutants
     - pass
     - 29 of 30 and 18 of 20
   * - placement, macros, grid, routing, drc, lvs, corners, parasitics, sdc,
       power
     - pass
     - 0 router markers, 0 DRC markers outside the stock rules, 80.7 mW
   * - rtl
     - fail
     - 3,358 of 11,685 register next states not matched
   * - ir
     - fail
     - VDD 2.86%, VSS 3.90% (at most 2%)
   * - slack
     - fail
     - setup +0.6 ps at SS; hold -10.2 ps at FF at one endpoint
   * - clocks
     - fail
     - clock pin slew 111.8 ps at TT at 17 pins (at most 60)
   * - electrical
     - fail
     - slew 406 ps at 28 pins (at most 320)
   * - constrained, exceptions
     - fail
     - no output delay on ``scan_out`` in functional mode

Setup closes at every corner in both modes (+0.6 ps at SS in functional
mode, +665 ps in shift mode). The one hold miss is the path from
``scan_in[0]`` through its input buffer to the first flop of chain 0
(-10.2 ps at FF, -2.8 ps at TT), which the flow repaired with a 10 ps
margin on estimated wires.

The 28 slew misses all sit on one net, ``net3556``, a placement buffer
(``BUFx5``) with 53 loads that the repair after global routing judged on
estimated wires. The 17 clock pins over 60 ps are flops on the leaves that
also carry the FFT banks' clock pins (review finding T1).

The IR drop peaks at the FFT banks, 18 mV on VDD at bank 2 and 24.6 mV on
VSS at bank 0, with the 54 bump points of the specification as sources.
The banks draw 1.5 mW each through their M4 pins, and the straps over them
do not carry it.

The rtl check proves all 167 outputs and all 1,140 macro inputs equal to the
RTL, and equiv proves the final netlist equal to the synthesized one, but it
matches only part of the registers. Two causes were found. Registers held
in unpacked arrays (``bf_st1_digit_wi`` is eight words of 3 bits) appear in
the netlist under the same names with other bits, because synthesis infers
them as memories and regroups the words (two words of 12 bits). A trial
synthesis with four of these arrays packed took them off the list (1,958
to 1,633 registers on the placed database, before cloning). The 147 clone
copies have no partner either, so the 32 taps' sums that they feed are not
matched. The merged registers of synthesis are listed under ``[[retimed]]``.

The exception and output-delay failures come from the same line: the
functional SDC cut ``scan_out`` with a false path but gave it no output
delay, so the exception matched nothing. The functional SDC now gives the ports the
default budget ahead of the cut (commit af78f2f). A timing-only
sign-off of the same database with it (``--only exceptions,constrained,
slack,clocks,electrical,sdc``) passes exceptions, constrained and sdc, and
leaves slack, clocks and electrical as above.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Floorplan, scan and layers (``scripts/check_floorplan.tcl``)
     - pass
     - start 52.3%, 11,743 of 11,743 flops on 16 chains, no signal above M7
   * - SLVT share (``scripts/check_vt.tcl``)
     - pass
     - 9.2% of 75,951 cells
   * - Clock tree (``scripts/check_clock.tcl``)
     - fail
     - insertion 350.6 ps (at most 350), skew 106.0 ps (at most 80), at SS
   * - Butterfly stages (``scripts/stage_slack.tcl``)
     - fail
     - 131, 144, 223, 124, 107, 115 ps; spread 115.9 ps (at most 60)
   * - Clone table (``scripts/clone_table.tcl``)
     - pass
     - 21 registers listed, see below
   * - Scan shift (``scripts/scan_shift.sh``)
     - pass
     - 16 of 16 chains
   * - Four-state reset (``scripts/xcheck_reset.sh``)
     - pass
     - no control output unknown after reset

The clock check counts the SRAM clock pins. The latest sink is FFT bank 1's
``rclk`` at 350.6 ps and the earliest an egress flop at 244.6 ps, with a
mean of 282.5 ps. Sign-off's own figure over the flops is 71.7 ps of skew.

The floorplan check first stopped at the routed wires (an OpenDB method
that this version lacks) and counted fill in the placed utilization. Both
were fixed and the check was run again on the same database.

Clone table
-----------

Slack at SS through each register output, before cloning (after placement
and repair) and on the routed database with extracted parasitics, the worst
of the original and its seven copies. The other 79 candidates had 100 to
690 ps at placement and were not cloned.

.. list-table::
   :header-rows: 1

   * - Register
     - Before (ps)
     - Routed (ps)
   * - ``corr_sample_d[0]``
     - 45.1
     - 22.8
   * - ``corr_sample_d[1]``
     - 24.5
     - 27.0
   * - ``corr_sample_d[2]``
     - 45.9
     - 38.7
   * - ``corr_sample_d[3]``
     - 57.3
     - 42.5
   * - ``corr_sample_d[4]``
     - 48.3
     - 37.0
   * - ``corr_sample_d[5]``
     - 15.2
     - 25.5
   * - ``corr_sample_d[6]``
     - 26.7
     - 46.0
   * - ``corr_sample_d[7]``
     - 51.8
     - 23.0
   * - ``corr_sample_d[8]``
     - 75.0
     - 37.5
   * - ``corr_sample_d[9]``
     - 94.3
     - 68.5
   * - ``corr_sample_s[0]``
     - 32.4
     - 27.9
   * - ``corr_sample_s[1]``
     - 41.2
     - 30.0
   * - ``corr_sample_s[2]``
     - 48.0
     - 33.1
   * - ``corr_sample_s[3]``
     - 36.8
     - 45.1
   * - ``corr_sample_s[4]``
     - 63.2
     - 43.2
   * - ``corr_sample_s[5]``
     - 63.1
     - 45.2
   * - ``corr_sample_s[6]``
     - 18.1
     - 43.3
   * - ``corr_sample_s[7]``
     - 71.0
     - 38.3
   * - ``corr_sample_s[8]``
     - 95.8
     - 22.4
   * - ``corr_sample_s[9]``
     - 36.9
     - 26.3
   * - ``corr_sample_s[10]``
     - 84.8
     - 62.3

Cloning raised the worst output slack of the four registers under 30 ps
before (``d[1]``, ``d[5]``, ``d[6]``, ``s[6]``), and lowered most of the
others, since repair stops once a path meets. The stage keeps every clone
whatever its result (review finding T4), and the table shows only the worst
copy of each register (T6).

Each own check was seen to fail once on a bad input: the SLVT check on the
scan database with every cell swapped to SLVT (100%), the clock check on the
scan database before the tree (34 ns of insertion), the clone table on a
database from an earlier cloning trial (84 copies missing), and the scan
shift on a database with one broken link and on a chain list with one
length off by one.

ECO trial
=========

The ECO stage (``flow/eco.tcl``) read the filled database with its SPEF at
SS and FF, took the fill out, upsized the seven leaf buffers that drive
SRAM clock pins, and repaired slew (one net) and hold with a 15 ps margin.
The hold repair found 1,918 endpoints under the margin and added 1,980
buffers, so 6,010 nets lost their wires. Detailed routing then stopped 14
minutes in:

::

   [ERROR DRT-1231] Pin u_scheduler.entry_tau\[42\]$_DFFE_PP_/SE does not have access point

The margin was far more than the one miss needed (10.2 ps at a single
endpoint). A second run with a 5 ps margin and no leaf upsizing added 12
hold buffers and one slew buffer and rerouted 289 nets. It reported the
same pin 60% through the first iteration and was stopped there, so the size
of the change was not the cause. The kept wires of the first route cover every access point of that
pin. The stage now also reroutes the nets of pins that ``pin_access`` leaves
without an access point. In its run (5 ps margin) ``pin_access`` reported
no such pin, and the router passed the point of the earlier error without
DRT-1231, but it had 8,216 markers 70% through the first iteration, against
176 in the second run at the same point. We stopped it there for lack of
time. The stage stays out of the chain to GDS until it routes clean.

Not run or not judged
=====================

- Antenna rules: the kit has none.
- DRC ran on 72 of the die's 360 windows, as sign-off draws them, and 44,638
  markers in 16 rules that stock blocks also break were not judged.
- IR drop and power rest on the SRAMs' stated power (3 mW and 1.5 mW), and
  every figure that rests on the SRAM timing views is an estimate.
- No ECO has been run on the routed database.

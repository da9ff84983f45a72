==================================
Run B1: butterfly cut by bit count
==================================

The butterfly's stage slacks spread by 115.9 ps on the routed database of
run F1, against 60 ps. Stage 3 (carry-save levels 4 to 6 and the a x 2^15
rows) had far more slack than stages 4 and 5, which add 16 and 14 bits.

Cause
=====

On the synthesized netlist of run F2, the carry of stage 4 is an OR2, an
AND3, an AO21 and 13 MAJ cells in series, arriving at 629.5 ps, and the
carry of stage 5 is 14 MAJ cells at 638.4 ps. abc maps the written-out
Kogge-Stone carries to ripple chains, so the delay of an adder stage follows
the bits it ripples. The comment in the RTL that claimed a logarithmic depth
was wrong and is gone.

Change
======

Commit aa0fbd5 moves the boundaries by bit count. Stage 3 also forms the
carry into bit 4 and the tie of bits 6:0, stage 4 adds bits 17:4 with
carry-in and checks the tie of bits 15:7, and stage 5 adds bits 29:18. The
register count, ports and latency are unchanged. Eight variants of the split
were synthesized, and abc's choice of threshold voltage moved one stage by up
to 130 ps between runs, so a single synthesis predicts a stage to about
50 ps.

Worst setup slack per stage in ps, from ``scripts/stage_slack.tcl`` on the
placed database (wires estimated from placement), both at the RTL of commit
79a013f on 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - Spread
   * - Before (placement of run F2)
     - 216.8
     - 218.9
     - 241.2
     - 165.6
     - 111.3
     - 199.2
     - 129.9
   * - After (run B1)
     - 268.3
     - 194.6
     - 245.6
     - 201.1
     - 240.4
     - 236.0
     - 73.7

Stages 3 to 6 now lie within 44.5 ps. The worst paths of stages 1 and 2 are
unchanged logic (bank macro through the read crossbar to ``bf_st1_a``, and
``bf_st1_b`` into the Booth rows), and they moved by +51 and -24 ps between
the two placements. The whole design's worst setup slack was 2.2 ps (6.9 ps
before), with 67,683 cells against 67,536.

Checks
======

- 5 million random vectors compared the old and new butterfly with no
  mismatch. The bench, the four-state check, the two-butterfly bench and
  coverage (99.9% lines, 99.5% branches) pass.
- The mutation check caught 29 of 30 and 18 of 20 in control logic. The new
  survivor is an inverted carry-generate term of the new low add. It is a
  real fault that shows only after a long run of propagating bits, which the
  top-level data never produce. A butterfly run in the bench is written for
  it.

Not done: routing and sign-off with the change. In run F1 stages 1 and 6
lost about 100 ps from placement to routing, against 15 to 33 ps for the
others, so the balance may not hold after routing. Run F3 does not contain
this change.

At global route (run G1)
========================

Run G1 took commit edd9bd2 (the new cut, the scan order of run O1 and the
SRAM buffers outside the halo) from a clean checkout to global routing on 4
threads, ``make OPENROAD="openroad -exit -no_init -threads 4"
build/laudar_acq/5_1_grt.odb``. Its placement gave the same stage table as
run B1. On the global-route database, with propagated clocks and
placement-estimated wires:

::

   stage   endpoints   worst setup (ps)
   1             246              207.0
   2             862              168.9
   3             402              209.8
   4             250              157.2
   5             118              209.9
   6             396              197.4
   spread 52.8 ps over 6 stages, within 60 ps

The endpoint counts include the scan inputs, which the chains now use. The
whole design had +0.07 ps of setup slack at SS and +9.8 ps of hold at FF
(the flow's 10 ps margin), no overflow (18.4% of the routing resource) and
3,716 hold buffers from the clock-tree stage. Detailed routing, extraction
and sign-off of this commit are not run.

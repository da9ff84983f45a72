=========================================
Derivative laudar_acq_x2: first full pass
=========================================

Run D1 synthesized the derivative with two butterflies and built its
floorplan, and run D2 took it through placement, spares, cloning, scan,
the clock tree and global routing, with the flow of commit 85b543f on 6
threads. The floorplan and bank-access plan were reviewed after D1 and
before D2 (review rows X1 to X9 in ``doc/design_review.rst``), and D1's
floorplan was built again with the review's changes before D2 placed it.

Synthesis and floorplan (D1)
============================

.. list-table::
   :header-rows: 1

   * - Figure
     - D1
   * - Cells after synthesis
     - 82,088 (13,095 flops), 204 s
   * - Cell area, flops at their scan twin's size
     - 11,930.3 um2, with 6,741.5 um2 of macros
   * - FFT by fan-out cone
     - 31,402 cells, 4,482 um2, of which both butterflies 14,841 cells, 2,332 um2
   * - Core and die
     - 240.624 x 149.040 um and 244.944 x 153.360 um (37,564.6 um2)
   * - Starting utilization
     - 52.1% (floorplan report), 52.5% with taps (floorplan check)
   * - FFT cluster
     - 80.224 x 70.320 um, channel 63.504 um, centred at 0.70 of the core width

Placement (D2)
==============

.. list-table::
   :header-rows: 1

   * - Figure
     - D2
   * - Global placement, detailed placement, spares
     - 936 s, 44 s, 3 s
   * - Cells placed (taps aside)
     - 80,301, 11,967.5 um2, 52.2% of the core with the macros
   * - Worst setup at SS, flow constraints, ideal clocks
     - +0.7 ps, total negative 0
   * - Spares
     - 1,008 cells in 42 clusters, the farthest design cell 24.0 um from a centre

The placed timing meets the period, so no long path of the second
butterfly had to be fixed before the tree. The stage slacks tell another
story (``scripts/stage_slack.tcl`` on the placed database, SS, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - Stage
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Both butterflies (ps)
     - 312.5
     - 187.9
     - 211.4
     - 122.2
     - 46.2
     - 163.7
   * - Butterfly 0 (ps)
     - 312.5
     - 187.9
     - 211.4
     - 203.4
     - 67.8
     - 
   * - Butterfly 1 (ps)
     - 467.2
     - 201.3
     - 238.7
     - 122.2
     - 46.2
     - 
   * - Released block, run R2's placement (ps)
     - 241.5
     - 206.7
     - 212.8
     - 174.9
     - 229.8
     - 221.8

Stage 5 of both butterflies is a ripple of 12 majority cells into
``bf_st5_carry`` (787.2 ps of arrival on butterfly 1), although the RTL
writes that sum as a Kogge-Stone prefix (``prefix_sum`` in
``acq_butterfly.sv``). The synthesized netlist already has it: with no
wires, stage 5 keeps 176.8 ps against 306.7 ps in the released block's
synthesis, and the spread is 246.9 ps against 131.9 ps. A synthesis with
ABC's delay target at 700 ps instead of 889 ps gave the same netlist, cell
for cell, so the target is not what lets ABC ripple the adder. The cause
is in synthesis, not in placement or the floorplan, and the spread of
266.4 ps stands until it is found there.

The unit picture of the placed database (``doc/layout_x2_units.png``)
shows the FFT filling the channel between the banks and spilling west of
the west banks and east of the east banks, and the correlator taking the
south-east quarter. Egress is squeezed into a strip along the east edge
beside bank 3.

Clock tree and global routing (D2)
==================================

.. list-table::
   :header-rows: 1

   * - Figure
     - D2
   * - Cloning, clone removal, scan stitching, clock tree
     - 67 s, 54 s, 30 s, 219 s
   * - Insertion delay and skew at SS, placement-estimated wires
     - 361.9 ps (limit 350 ps) and 54.4 ps (limit 80 ps)
   * - SLVT share
     - 9.2% of 85,067 cells (limit 35%)
   * - Spare flops within 10 um of a leaf of any branch
     - 78 of 84 (6 misses)
   * - Global routing overflow
     - 0, wire 631,779 um
   * - Worst setup at SS, hold at FF, global-route parasitics
     - +5.63 ps and +5.00 ps

Global routing usage by layer:

::

    M2 46.29%  M3 31.97%  M4 25.41%  M5 8.03%  M6 14.44%  M7 0.27%

The worst setup path after global routing runs from
``corr_sample_s[7]`` to ``g_tap[14].u_tap.sum_re[21]`` in the correlator,
and the worst hold path from buffer 3's ``request_wdata[124]`` into the
sample buffer macro. The SRAM clock buffers of the east FFT banks hang on
branch buffers up to 91.5 um away (slew 68.2 ps at the bank pins), because
the nearest leaf that drives flops of the banks' former clock net lies on
the far side of the channel.

Detailed routing
================

The detailed router ran out of memory. It held 30.2 GB at its peak after
iteration 0 (21,290 violations, 18 min on 6 threads), beside the release
run R3's own detailed routing at 27 GB, and the kernel stopped it in
iteration 1. The released block's router peaks at 28 to 30 GB, so the two
cannot share the machine's 47 GB. The derivative's detailed routing, fill,
GDS and sign-off were not run in this session. The first pass takes the
routed database straight to fill (``X2_FINAL_START=5_2_route``), without
the ECO and balance stages.

Not run or not checked
======================

- Detailed routing, GDS, extraction, ``signoff run
  signoff/laudar_acq_x2.toml`` and the derivative's own checks on a routed
  database.
- IR drop: no figure yet, on any database.
- The derivative's floorplan and placement with the ECO and balance
  stages.

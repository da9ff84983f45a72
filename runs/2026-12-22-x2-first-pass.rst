=========================================
Derivative laudar_acq_x2: first full pass
=========================================

Run D1 synthesized the derivative with two butterflies and built its
floorplan, run D2 took it through placement, spares, cloning, scan, the
clock tree and global routing, with the flow of commit 85b543f on 6
threads, and run D3 routed it, wrote its GDS and ran its sign-off. The floorplan and bank-access plan were reviewed after D1 and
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

Detailed routing, GDS and sign-off (D3)
=======================================

The detailed router ran out of memory twice. It holds about 30 GB (32.7 GB
at its peak), and the release run R3's router, ECO router and spare router
held 22 to 30 GB beside it, of the machine's 47 GB. The kernel stopped the
derivative's router both times, never R3's. Run D3 routed it alone after
R3 had ended, on 10 threads, with the flow of commit 15f7566. The first
pass takes the routed database straight to fill
(``X2_FINAL_START=5_2_route``), without the ECO and balance stages.

- Detailed routing: 2,546 s, violations 21,290, 2,698, 1,880, 33, 5, 5
  and 0 after the iterations, 494,008 um of wire and 867,771 vias.
- ``signoff run signoff/laudar_acq_x2.toml`` on 12 cores, in both modes
  and at SS, TT and FF::

    SIGNOFF FAIL laudar_acq_x2 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - D3
   * - Cells (sign-off's count)
     - 82,088 synthesized, 85,189 placed and routed (75,570 logic cells, 13,095 registers)
   * - Cell area, utilization
     - 12,590.9 um2, 54.3% of the core with the macros
   * - Setup at SS, TT and FF, functional mode
     - +10.7, +163.3 and +214.6 ps
   * - Hold at SS, TT and FF, functional mode
     - +17.9, +6.3 and -5.0 ps (23 endpoints, 38.7 ps in all)
   * - Shift mode
     - setup +697.1 ps at SS, hold -5.0 ps at FF (the same port paths)
   * - Clock insertion delay and skew at SS (own check, extracted)
     - 333.5 ps and 58.1 ps; sign-off's latency 288.4 ps and skew 52.9 ps
   * - Power at SS on the workload, IR drop
     - 87.86 mW, 1.46% (9.21 mV) against 2%
   * - DRC, LVS, router markers
     - clean, clean, 0
   * - FFT hold, header latency
     - 585 and 840 cycles
   * - Coverage, mutants
     - 99.9% lines, 99.5% branches; 90% and 70%

The worst setup path at SS runs from ``u_correlator.corr_sample_s[3]`` to
``g_tap[17].u_tap.sum_im[20]`` (+10.7 ps), as after global routing. The
worst hold path at FF runs from the ``desc_data[4]`` pin into
``u_desc_queue.pin_fields[4]`` (-5.0 ps). Every hold miss is a port input
with its minimum delay of 0 into a pin register,, and the first pass left out
the ECO stage, which repairs hold on extracted parasitics.

The own checks on the routed database (``make x2-own-checks``) passed 3 of
5:

- pass: SLVT share 9.4% of 85,189 cells; insertion delay 333.5 ps and skew
  58.1 ps at SS; spares (the farthest design cell 24.0 um from a cluster
  centre).
- fail: the butterfly stages, spread 250.4 ps (butterfly 0: 272.6, 154.0,
  201.4, 178.9 and 30.0 ps on stages 1 to 5; butterfly 1: 423.8, 168.6,
  222.6, 96.9 and 22.2 ps), from the carry ripple of stage 5.
- fail: the floorplan check's trace of the scan enable. ``repair_design``
  strung ``scan_en`` into a series of ``load_slew`` buffers, and the far
  butterfly flops sit 32 buffers down, one more than the check follows.
  Shift mode still meets setup by 697 ps.

Misses by class
===============

The misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Class
     - Miss
     - First fix
   * - Hold (sign-off ``slack``)
     - 23 port-input endpoints at FF, worst -5.0 ps
     - run the ECO stage (``X2_FINAL_START=5_5_balance``)
   * - Record (sign-off ``record``)
     - no ``laudar_acq_x2`` rows in ``runs/signoff.csv``
     - a development run with ``--record`` once the pass is clean
   * - Butterfly balance (own check)
     - spread 250.4 ps against 60 ps
     - find why synthesis ripples stage 5's adder
   * - Scan enable tree (own check)
     - 32 buffers in series on ``scan_en``
     - build the enable as a tree (buffer it before ``repair_design``)

Not run or not checked
======================

- The ECO and balance stages, and the views of the derivative.
- The spare flops' reach on the routed database was read but not judged:
  6 of 84 lie beyond 10 um of a leaf after the tree (D2).
- The SRAM clock buffers of the east FFT banks hang up to 91.5 um from
  their feeding branch (D2), with 68.2 ps of slew at the bank pins after
  the tree with estimated wires; sign-off's clock slew at TT is 18.3 ps.
- IR drop has sign-off's figure only; the own IR check is not written.

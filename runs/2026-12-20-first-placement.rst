=================================
First synthesis and placement
=================================

We synthesized the full RTL with ORFS (corner WC, an empty adder map,
``-noabc`` with the speed script, LVT first), and ran the project's own
stages through detailed placement with repair at SS. Run P1 had two
butterflies, run P2 one.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (B = 2)
     - P2 (B = 1, commit 16d2cba)
   * - Cells at synthesis
     - 83,868
     - 69,373
   * - Flops
     - 13,164
     - 11,604
   * - Cells placed (taps aside)
     - 81,787
     - 67,799
   * - Cell area (um2)
     - 12,144
     - 10,085
   * - Core (um)
     - 241.1 x 151.2
     - 227.2 x 142.6
   * - Utilization
     - 51.8%
     - 51.9%
   * - Worst setup slack at SS
     - -0.0 ps
     - +1.6 ps
   * - Global placement
     - 1,356 s
     - 957 s

Both widths close setup at placement with ideal clocks, 5% OCV, the 10%
macro derate and 27 ps of uncertainty. The planned 50,000 cells assumed a
smaller correlator and butterfly: the correlator's 32 taps with their
22-bit adders and 88 flops each, and its power pipeline, are about 21,000
cells after speed mapping, and one butterfly with its power units about
14,000. We set ``FFT_BUTTERFLIES`` to 1, which comes nearest the plan
(35% above it) and keeps the hold within its bound (1,097 against 1,122
cycles).

P2's worst path runs from a stage 6 register of the FFT's candidate
selection into the first power stage, through an 18-level XOR chain:

::

   Startpoint: u_fft.g_candidate_slot.bf_st6_candidate_select[0][1]
   Endpoint: u_fft.power_st1_rows[0][81]
   ...
   835.70   data arrival time
   834.05   data required time
   -1.65   slack (VIOLATED)   (before the last repair pass)

The per-stage report of the butterfly (``make stage-slack``) on P2 gives a
spread of 133.6 ps against the 60 ps target:

::

   stage   endpoints   worst setup (ps)
   1             129              233.1
   2             431              170.1
   3             277              255.5
   4             169              156.2
   5             112              121.9
   6             202              215.0

The spread comes from flat synthesis, which maps the short stages for area
once they meet the clock. It stays open until the butterfly keeps its own
hierarchy in synthesis.

The first floorplan check on P2 failed on three counts, all in the check or
the flow rather than the layout: rows touching a halo edge were counted as
inside it (a rounding of database units), macros were counted as plain
flops, and the port and repair buffers had no supply connection because
the placement stages did not run ``global_connect``. All three were fixed
and the check then passed with 74 items. Run once on a bad input (the
database after pin placement, before the macros are placed), the check
failed as it should: every macro unfixed, outside the core, off the grid,
overlapping the others and without a halo.

Not run: clock tree, routing, extraction, hold repair and the sign-off
timing at any corner.

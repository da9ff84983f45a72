=================================================
Run U1: clock branch points left on the macros
=================================================

Review finding U1: in run G1 the tree builder's level-6 branch buffers of the
register tree stood up to 105 um from their leaves, and those long branches
set the latest arrivals (378.7 ps on the tree stage's estimate). Tracing the
register tree of G1 level by level showed why. Its level-1 branch point for
the west half, which the H-tree puts over the sample buffers, stood at
x = 104 um instead of near x = 58 um, and every level below it stayed near
the centre. The builder moves a branch point that falls on a macro
(``[INFO CTS-0201] 6 blockages from hard placement blockages and placed
macros will be used``), and moved there, the subtrees collapsed towards the
centre:

::

   clkbuf_5_0_0_clk_regs   L5 at 116.7  56.2 loads   2 centroid 110.6  44.4
   clkbuf_6_0__f_clk_regs  L6 at 108.6  45.4 loads  10 centroid   4.5  33.8
   clkbuf_6_1__f_clk_regs  L6 at 110.7  43.2 loads  13 centroid   4.6  42.4

Fix: ``clock_tree_synthesis -no_obstruction_aware``. The few branch buffers
that land on a macro are moved off it by the legalizer instead, which moved
no cell more than 17.1 um in this trial.

Run U1 built only the tree (no repair) on G1's scan database, legalized it
and measured on the placement estimate at SS, on 4 threads, in a scratch
folder. A third trial put the buffer that the builder adds on the clock
port's net next to the ``clk`` pin, to save the port's 47.6 ps into 21 fF.

.. list-table::
   :header-rows: 1

   * - Tree on G1's scan database
     - Latest sink (ps)
     - Farthest load of a tree buffer (um)
     - Tree buffers with a load beyond 50 um
     - Skew (ps)
   * - As in runs F3 and G1
     - 379.2
     - 125.9
     - 19
     - not measured
   * - ``-no_obstruction_aware``
     - 356.6
     - 64.3
     - 2
     - 57.3
   * - The same, port buffer at the pin
     - 367.3
     - not measured
     - not measured
     - 55.7

The port buffer at the pin made the next wire long and the latest sink
later, so it was dropped. On run F3 the same measurement read 366.3 ps at
the tree stage and ``scripts/check_clock.tcl`` read 343.2 ps on the routed
database, so the estimate reads about 23 ps high.

The plan's trunk (buffers placed by script from the pin to one tap, the
builder below it) was not built. With ``-clk_nets`` the builder leaves the
branches behind the four clock gates unbalanced against the free ones, and
without it the trunk is buffered again. The path to the latest sink has
about 150 ps before the first clock gate and 170 ps in the gated tree below
it, so a trunk could take at most part of the first figure.

======================================
Hold buffers by class, and run H2
======================================

Run F3 added 5,892 hold buffers, 8% of its cells. ``scripts/hold_buffers.tcl``
classes each hold buffer by the endpoints that its output reaches through
buffers and logic (at most 12 cells deep): an SRAM input, a scan input (a
chain hop, which only shift mode times), a scan enable, a flop's data input
or an output port. A buffer whose output reaches several kinds counts under
their sum. On run F3's routed database:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers, F3
   * - SRAM inputs only
     - 1,270
   * - SRAM inputs and flops
     - 1,227
   * - Scan chain hops only
     - 1,859
   * - Scan chain hops with flops or SRAM inputs
     - 391
   * - Flop data inputs only
     - 1,139
   * - Other (beyond 12 cells)
     - 6
   * - Total
     - 5,892

Almost half (2,768) serve SRAM inputs. Every input of the SRAM models needs
50 ps of hold after the clock (the ``hold_rising`` tables of both macros),
and the clock-tree stage hung each SRAM clock pin on a buffer fed from the
input of the nearest flop leaf buffer, so the SRAM's clock edge came with
the edge of the flops that write it.

Fix (run H2): each SRAM clock buffer is fed from the input of the branch
buffer above that leaf, so the SRAM is clocked one buffer earlier than the
flops around it. This costs setup only on paths into the SRAM and gives the
same to the read paths. On the estimate of the tree stage the worst setup
slack into an SRAM input went from 531.8 to 535.3 ps and through an SRAM
output from 208.9 to 224.5 ps (FFT bank 0 read data in both).

Run H2 repeated the clock-tree stage of run G1's scan database with both
versions of ``flow/cts.tcl`` on 2 threads each, in scratch folders:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage on G1's scan database
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Latest sink (ps)
     - Skew (ps)
   * - SRAM clock beside the leaf (run F4)
     - 3,126
     - +5.4
     - +2.2
     - 355.4
     - 56.1
   * - SRAM clock one level up (H2)
     - 1,840
     - +7.0
     - +3.0
     - 355.4
     - 47.5

Latest sink and skew are ``scripts/check_clock.tcl`` on the placement
estimate at SS, SRAM clock pins included. The chain hops are the next class:
the chains are ordered by leaf buffer after the tree since run O1, which
removed about 1,200 of them.

Run F4 (chains ordered by leaf buffer, 5 ps hold margins at the tree and
global route, SRAM clocks still beside the leaf) routed with 3,359 hold
buffers:

.. list-table::
   :header-rows: 1

   * - Class
     - F3
     - F4
   * - SRAM inputs only
     - 1,270
     - 1,167
   * - SRAM inputs and flops
     - 1,227
     - 991
   * - Scan chain hops only
     - 1,859
     - 309
   * - Scan chain hops with flops or SRAM inputs
     - 391
     - 55
   * - Flop data inputs only
     - 1,139
     - 835
   * - Other (beyond 12 cells)
     - 6
     - 2
   * - Total
     - 5,892
     - 3,359

The chain order removed most chain hops, and the SRAM classes are now the
largest (2,204). Not run: H2 in a routed run. Run F4 started before it.

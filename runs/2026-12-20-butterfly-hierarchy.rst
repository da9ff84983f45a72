==============================================
Butterfly as its own synthesis module (run H1)
==============================================

Run P2 spread the worst setup slack of the six butterfly stages by 133.6 ps
against the 60 ps of the specification. The butterfly synthesized alone had
spread them by 55 ps, so we expected a separate synthesis module to keep the
stages apart from the rest of the FFT. Run H1 is commit 0d7e122 with
``SYNTH_KEEP_MODULES`` set to the butterfly, taken through detailed placement
on four threads in a scratch checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (flat)
     - H1 (butterfly kept)
   * - Cells at synthesis
     - 69,373
     - 69,853
   * - Cells placed (taps aside)
     - 67,799
     - 68,229
   * - Cell area (um2)
     - 10,085
     - 10,064
   * - Worst setup slack at SS
     - +1.5 ps
     - +4.4 ps
   * - Stage 1 to 6 worst slack (ps)
     - 233, 170, 256, 156, 122, 215
     - 264, 355, 446, 502, 461, 249
   * - Spread
     - 133.6 ps
     - 253.3 ps

::

   stage   endpoints   worst setup (ps)
   1             129              263.7
   2             431              354.6
   3             277              446.2
   4             169              502.0
   5             112              460.5
   6             202              248.7
   spread 253.3 ps over 6 stages, beyond 60 ps

Kept apart, abc maps every butterfly stage for speed, so the short middle
stages gain far more slack than the first and last, which carry the bank
access and the write crossbar. The spread doubles. We kept the flat
synthesis. The spread follows from how the logic is cut between stages, so
the remedy is in the RTL: logic moves from the stages with the least slack
on the routed database into those with the most. That is left for the next
RTL change, and the item stays in ``signoff/pending``.

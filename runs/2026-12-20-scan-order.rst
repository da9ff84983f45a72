==========================================
Run O1: scan chains ordered by leaf buffer
==========================================

About a third of the hold buffers of run F1's clock-tree stage sat on scan
links (review finding T5), because the chains are stitched before the tree
exists and neighbours in a chain hang on different leaf buffers. The
clock-tree stage now orders each chain by leaf buffer after the tree is
built (``flow/scan_reorder.tcl``, commit 7c32b65): a chain keeps its flops,
but those of one leaf follow each other, in the order in which the chain
first reached that leaf, and the chain is stitched again.

Run O1 repeated the clock-tree stage of run F3 on its own scan database with
this change, on 4 threads, in a scratch folder:

::

   scan links between leaf buffers: 6701 before, 1731 after
   scan link buffers removed: 11

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Hold endpoints under 10 ps
     - Hold buffers
     - WNS setup (ps)
     - Worst hold (ps)
   * - F3 (stitched by location only)
     - 2,448
     - 5,445
     - +2.36
     - +8.33
   * - O1 (ordered by leaf buffer)
     - 1,479
     - 4,237
     - +2.27
     - +8.03

``scripts/scan_shift.sh`` on the O1 database shifts all 16 chains
(``SCAN SHIFT PASS: 16 chains``). Routing and sign-off with the change are
not run. Run F3 does not contain it.

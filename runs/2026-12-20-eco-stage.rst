==============================================
Run E2: the ECO stage on a routed database
==============================================

The ECO stage now stands between detailed routing and the final database.
``flow/extract.tcl`` extracts the routed database (``5_3_route.spef``),
``flow/eco.tcl`` reads it at SS and FF, repairs slew, setup with a 3 ps
margin and hold with a 3 ps margin, legalizes only the new and changed cells
(every other cell is locked meanwhile) and takes the wires off every net
whose cells changed. ``flow/eco_route.tcl`` then routes in a session of its
own, extracts again and reports the timing after. Fill, GDS, SPEF and the
views come from its database. Its report, ``reports/5_4_eco.rpt``, lists
every added, changed and removed cell, also when there is none.

Run E2 ran the first version of the stage (commit 1695de4, the router in the
same session) on run F3's routed database, with the flow's own extraction, on
4 threads, in a scratch folder.

::

   before worst slack max -8.68
   before tns max -22.57
   before worst slack min -7.38
   [INFO RSZ-0051] Resized 16 instances: 2 up, 0 up match, 0 down, 14 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   cells added 2, changed 18, removed 0, nets rerouted 62
   [ERROR DRT-1231] Pin u_fft.g_butterfly\[0\].u_butterfly.bf_st1_b\[14\]$_DFF_P_/SE does not have access point
   router attempt 1 stopped: DRT-1231

.. list-table::
   :header-rows: 1

   * - F3 routed, flow extraction
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - Before the ECO
     - -8.7
     - -22.6
     - -7.4
   * - After the repair, estimated
     - +4.2
     - 0.0
     - +4.1

The repair itself was small: 14 threshold swaps, 2 upsized cells and 2 hold
buffers on scan inputs, 18 cells legalized by at most 0.3 um. Hold at FF
reads -7.4 ps on the flow's extraction where sign-off read +4.9 ps on its
own, so the two extractions differ by several picoseconds at FF.

The router's pin access took 15 minutes, and its first iteration worked on
the whole design, not only on the 62 nets, at about 24 GB. Eleven minutes in,
it stopped on the scan-enable pin of a flop that no repair had touched
(net374, 39 pins), and the error that reached Tcl read only ``DRT-1231``, so
the first version could not tell which net to route again. This is the
failure of trial E1 (run F1's database) once more.

Fix (commit 51bec26): the router runs in a session of its own. On DRT-1231 it
reads the pins from its own log, takes the wires off their nets, writes the
database and exits with code 3, and make starts it again, four times at
most. The routing half without a change (no net without wires, so no
routing) was run on a copy of F3's routed database and ends with exit 0 and
the timing unchanged. The repair half was not run in that version.
The path with DRT-1231 was not run here: the router needs about 25 GB and
could not run beside run F4's.

Not run: a reroute that ends clean. The stage cost is at least the pin access
and one full router iteration, about 25 to 45 minutes on 8 threads.

Run E3 ran the repair half of the stage after the fifth review (commit
4ede24e) on the same database and extraction, on 2 threads. A threshold swap
in place now keeps its nets' wires (review W3):

::

   cells added 2, changed 4, swapped in place 14, removed 0, nets rerouted 16

against 62 nets in E2. Its routing half was not run, for the same reason.

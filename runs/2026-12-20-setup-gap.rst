=====================================================
Run S4: setup at global route against extraction
=====================================================

Run F3 left +0.16 ps at global route and missed by 8.7 ps at sign-off, at
two FFT power-stage and three scheduler endpoints. To find where the ~9 ps
came from, run S4 timed F3's own databases at SS with the flow's SDC: the
global-route database with the global routing repeated and its estimate, and
the final database with the flow's extraction (``flow/extract.tcl``). It
compared the worst setup slack of each of the 300 endpoints that extraction
makes worst.

.. list-table::
   :header-rows: 1

   * - Unit of the endpoint
     - Endpoints
     - Extracted minus estimate, mean (ps)
   * - Correlator
     - 102
     - +20.8
   * - Egress
     - 100
     - +30.4
   * - Scheduler
     - 50
     - +2.9
   * - FFT
     - 47
     - +27.9
   * - All 300
     - 300
     - +22.1 (median +24.2, from -24.6 to +60.3)

So the estimate is pessimistic on the whole, and the misses come from a few
paths where it is optimistic. The two worst paths, stage by stage:

::

   u_scheduler.pil_p3[2]/D          extracted  -3.9 ps, estimate +20.3 ps
     place2822/Y (BUFx10, 72 loads, 58 fF)
     _104353_/Y (AND3x1)            102.1 ps extracted, 76.7 ps estimate
   u_fft.power_st1_rows[16]/D       extracted  -8.7 ps, estimate -10.7 ps
     place3589/Y (BUFx5, 41 loads, 36 fF)
     _083502_/Y (AO32x1)             85.9 ps extracted
     u_fft.bf_st6_wdata[151]/QN (SDFHx1, 16 fF, 212 ps slew) 140.3 ps

On the scheduler path the data arrives 23.3 ps later after extraction, and
almost all of it is one gate at the far end of a 72-load net that placement
repair buffered. The clock paths move by the same amount at launch and
capture. The estimate undervalues the wire to the far loads of such wide
nets. The FFT path reads -10.7 ps on the repeated global routing, although
the stage had reported +0.16 ps as its worst: repeating the global routing
on the saved database does not give back the stage's incremental routes, so
the table compares the two parasitic models on one placement, not the
stage's own report.

Three fixes were judged:

- A fan-out limit of 24 at placement (``set_max_fanout``) on run G1's
  global placement: 69,111 cells against 67,683 and WNS -2.9 ps against
  +2.2 ps after repair. Rejected.
- A 10 ps setup margin in the global-route repair (``flow/global_route.tcl``),
  so that the far-load error of about 24 ps on the worst paths is half
  covered before detailed routing. Run F4 has it.
- The ECO stage on the extracted routed database, which repairs what is
  left with a 3 ps margin (run E2: 16 cells resized on F3's database took the
  flow's WNS from -8.7 to +4.2 ps). Run F4 has it.

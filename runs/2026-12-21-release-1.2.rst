===========================
Release run of 1.2 (run R2)
===========================

Run R2 is release 1.2's release run: ``make signoff THREADS=8 RELEASE=1``
on a clean clone of commit 6163b67, beside the locked limits, with its
build folder linked to a folder under ``/var/cache`` that was empty when
the run began. It started at 21:25 and ended at 23:59 (2 h 33 min). CI
run C15 shared the machine during its placement and clock tree.

What it ran
===========

One make command, with no step run by hand:

1. Release 1.0's stages from synthesis to its final database, GDS and
   parasitics, and its start check against ``runs/signoff-1.0.csv``.
2. Release 1.1's spare stage and GDS, and its start check: the same
   sign-off checks on release 1.1's final database, against
   ``runs/signoff-1.1.csv``.
3. The fix stage of release 1.2: the patched copy and its synthesis, the
   mapping onto spares, the netlist edit, the window routing, the final
   database, GDS, parasitics and views.
4. The whole sign-off of ``signoff/laudar_acq_eco.toml`` with
   ``--release``, which applies the release bars and compares every figure
   with the ``laudar_acq_eco`` rows of ``runs/signoff.csv`` (run X1).
5. The ten own checks on release 1.2's database.

Stage times from ``reports/run_time.txt`` of the run, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan to scan flops
     - 175, 15
   * - global placement, detailed placement
     - 464, 36
   * - cloning, clone removal, scan stitching, clock tree
     - 47, 40, 23, 189
   * - global route, detailed route
     - 424, 2,495
   * - extraction, ECO, ECO routing, stage balance, final database
     - 36, 124, 1,685, 65, 16
   * - spare placement, spare routing, spare final database
     - 33, 418, 14
   * - fix synthesis, mapping, edit, routing, final database, extraction
     - 136, 10, 4, 130, 8, 34

What it printed
===============

Both start checks::

    START RECORD PASS: 18 of 18 figures equal

Sign-off of release 1.2, with the release bars::

    PASS  frozen       20 of 20 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS laudar_acq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 cells added, removed, resized or moved, and 23
nets rerouted. The own checks::

    PASS  every pin of the 11 spares that the fix uses is on a routed net of its own
    u_reg_port.reg_ack$_SDFFE_PP0P_/D                SS           1751.1      120.9
    u_regfile.err_hold$_DFFE_PP_/D                   SS            120.0      149.5
    u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D          SS            152.3      139.3
    u_regfile.rdata_hold[8]$_SDFFCE_PP0P_/D          SS            150.1      201.4
    u_reg_port.reg_ack$_SDFFE_PP0P_/D                FF           1863.7       56.8
    u_regfile.err_hold$_DFFE_PP_/D                   FF            497.8       66.6
    u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D          FF            494.0       65.0
    u_regfile.rdata_hold[8]$_SDFFCE_PP0P_/D          FF            494.4       92.5
    own checks: 10 passed, 0 failed

What it shows
=============

- Release 1.2 is signed off at 6163b67.
- Releases 1.0 and 1.1 rebuild from committed files into an empty build
  folder. Both final DEFs are byte-identical to run R1's, and both start
  checks found their 18 recorded figures equal.
- The fix is metal-only. It uses 11 spares, 8 in c35 (AOI21, four INVx1,
  INVx4, NAND2, OAI21) and 3 in c34 (AOI21, INVx1, OAI21), reroutes 23
  nets and touches seven masks, M1 to M4 and V1 to V3. The routing stage
  took 130 s, for one group of 43.4 x 30.1 um on a scratch die of 48.1 x
  31.3 um. The LEF abstract is release 1.1's, byte for byte.
- The block's figures equal X1's record within its bars. Setup slack is
  +13.138 ps at SS and hold +1.754 ps at FF, on release 1.1's paths,
  power 80.267 mW and wire length 431,082 um.

The fix's mapping differs from X1's
===================================

R2's edit list is not X1's. Both read a released decode net for the six
upper address literals of the REVISION term, but not the same one: X1
read ``_046006_`` and R2 ``_046046_``, which compute the same product.
ABC then mapped R2's patch onto 11 cells and X1's onto 12, and X1's also
took an INVx4 in c27. ``flow/fix_map.py`` walks the released nets near the
term's inputs as Python sets, and takes the first net it meets for each
set of literals. The order of a set of strings follows the string hash,
whose seed changes from process to process, so the choice is not fixed.
Both mappings pass sign-off, and R2's figures lie within the bars of X1's
record, but a rebuild at 6163b67 gives one of the two mappings, not
always R2's. Walking the sets in sorted order made the edit list the same
under three hash seeds on X1's build (it is then X1's). That change is not
in 6163b67, since it changes what the release commit builds.

Liberty models
==============

Against release 1.1's models (run R1), two pins changed, and every other
arc moved by at most 2.7 ps at SS and 1.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.1, SS (FF)
     - Release 1.2, SS (FF)
   * - ``reg_req`` setup, rise and fall
     - 25.1 and 25.4 ps (6.5 and 4.2 ps)
     - 152.4 and 128.2 ps (63.1 and 57.0 ps)
   * - ``reg_req`` hold, rise and fall
     - -5.1 and 2.0 ps (4.1 and 12.6 ps)
     - -34.3 and -17.9 ps (-6.7 and 3.2 ps)
   * - ``reg_ack`` clock to output, smallest load
     - 190.4 ps (105.3 ps)
     - 231.7 ps (125.5 ps)

What it does not show
=====================

- That the release commit rebuilds R2's database exactly (see above).
- Stage times vary between runs of the same files: this run's detailed
  route took 42 minutes, R1's 66.
- The open items of the README are untouched by this run.

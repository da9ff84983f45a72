=============================
Release run of 1.2.1 (run R3)
=============================

Run R3 is release 1.2.1's release run: ``make signoff THREADS=8
RELEASE=1`` on a clean clone of commit 41b231d, beside the locked limits,
with its build folder linked to a folder under ``/var/cache`` that was
empty when the run began. It started at 01:55 and ended at 04:36 (2 h 41
min). The derivative's placement, a CI run (C17) and two attempts at the
derivative's detailed routing shared the machine. Both attempts were
stopped by the kernel for want of memory, R3's processes never.

What it ran
===========

One make command, with no step run by hand, as for release 1.2 (run R2):
release 1.0's stages and start check, release 1.1's spare stage and start
check, release 1.2.1's fix stage and views, the sign-off of
``signoff/laudar_acq_eco.toml`` with the release bars against the
``laudar_acq_eco`` rows of ``runs/signoff.csv`` (written by run X2), and
the ten own checks.

.. list-table:: Stage times on 8 threads (``reports/run_time.txt``)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan to scan flops
     - 172, 14
   * - global placement, detailed placement
     - 559, 42
   * - cloning, clone removal, scan stitching, clock tree
     - 52, 43, 24, 203
   * - global route, detailed route
     - 441, 2,720
   * - extraction, ECO, ECO routing, stage balance, final database
     - 31, 101, 1,669, 61, 15
   * - spare placement, spare routing, spare final database
     - 34, 463, 17
   * - fix synthesis, mapping, edit, routing, final database, extraction
     - 129, 11, 6, 122, 8, 28

What it printed
===============

Both start checks::

    START RECORD PASS: 18 of 18 figures equal

Sign-off of release 1.2.1, with the release bars::

    PASS  frozen       20 of 20 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS laudar_acq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, with the fix path check's rows (setup and hold slack in
ps)::

    u_reg_port.reg_ack$_SDFFE_PP0P_/D                SS           1772.4      105.4
    u_regfile.err_hold$_DFFE_PP_/D                   SS            123.3      147.7
    u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D          SS            141.9      140.2
    u_regfile.rdata_hold[8]$_SDFFCE_PP0P_/D          SS            147.7      203.4
    u_reg_port.reg_ack$_SDFFE_PP0P_/D                FF           1874.8       46.7
    u_regfile.err_hold$_DFFE_PP_/D                   FF            499.2       65.8
    u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D          FF            487.4       65.1
    u_regfile.rdata_hold[8]$_SDFFCE_PP0P_/D          FF            493.9       93.1
    own checks: 10 passed, 0 failed

What it shows
=============

- Release 1.2.1 is signed off at 41b231d.
- The fix stage wrote the same final DEF as the development run X2 and
  the seed runs K1 (``008b27988b1bb127889fd4bb970395fe``), and the same
  edit list (``59fc2268...``) and list of used spares (``ade70fa7...``).
- Releases 1.0 and 1.1 rebuilt as in run R2: release 1.0's synthesized
  netlist and final DEF, and release 1.1's final DEF, are byte-identical
  to R2's, and release 1.0's GDS equals R2's once R2's dates are set to
  zero. The scripts that the derivative generalized at 85b543f therefore
  build the released block as before.
- The fix uses 12 spares (c27: INVx4; c34: AOI21, INVx1, OAI21; c35:
  AOI21, four INVx1, INVx4, NAND2, OAI21) and reroutes 25 nets on M1 to M4
  and V1 to V3. Against release 1.2's database from R2, 25 nets differ,
  all of them changed nets of one fix or the other.
- The block's figures equal the record: setup +13.138 ps at SS, hold
  +1.754 ps at FF on release 1.1's paths, power 80.267 mW, wire length
  431,103 um, IR drop 1.54%.
- The LEF abstract is release 1.1's, byte for byte. Against release 1.2's
  Liberty, ``reg_req``'s setup at SS fell from 152.4 to 132.1 ps (rising)
  and from 128.2 to 111.8 ps (falling), and every other arc moved by at
  most 2.2 ps at SS and 1.0 ps at FF. Against release 1.1's,
  ``reg_ack``'s clock-to-output arc at the smallest load grew from 190.4
  to 231.2 ps at SS and from 105.3 to 125.3 ps at FF.

What it does not show
=====================

- Thread counts other than 8.
- The open items of the README are untouched by this run, R5 and the
  bench's register task timing among them.

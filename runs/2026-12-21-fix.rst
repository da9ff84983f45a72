=====================================
Metal fix of release 1.2 (X1)
=====================================

Run X1 is ``make signoff THREADS=8`` on the build folder of the release
run R1, whose release 1.0 and 1.1 databases were kept, with the flow,
patches and configuration of commit 5144aac. No release 1.0 or 1.1 stage
ran again. The start check of release 1.1 ran first and found its 18
recorded figures equal to release 1.1's record (``START RECORD PASS: 18
of 18 figures equal``), and the fix stage then ran in
``build/laudar_acq/fix`` (specification, section Metal fix of release
1.2). It is a development run with the record bars, not a release run::

    SIGNOFF PASS laudar_acq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the 18 figures of the ECO configuration to ``runs/signoff.csv``
under ``laudar_acq_eco``. The rows of ``laudar_acq`` stayed as they were.

Stage by stage
==============

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Stage
     - Time
     - Result
   * - patched copy and synthesis
     - 138 s
     - 69,322 cells, against 70,098 for release 1.1's RTL
   * - ``flow/fix_map.py``
     - 10 s
     - 4 of 13,126 compare points differ, 12 spares
   * - ``flow/fix_edit.py``
     - 4 s
     - 25 changed nets, 12 of them new
   * - ``flow/fix_route.py``
     - 107 s
     - one group of 45.8 x 46.3 um on a scratch die of 50.5 x 47.8 um,
       0 markers, 0 opens
   * - final database, parasitics
     - 9 s, 30 s
     -
   * - sign-off
     - 778 s
     - 29 passed, on 10 cores
   * - own checks
     -
     - 8 of 8, then 10 of 10 with the fix's path check (see below)

Mapping
=======

The compare found the four register inputs that the patches change::

    compare points: 13126 in the patched netlist, 4 differ, 0 only in the patched netlist, 112 only in the released one
      u_reg_port.reg_ack$_SDFFE_PP0P_/D: term of 2 inputs, true in 1 of 4 rows, joined by '& ~'
      u_regfile.err_hold$_DFFE_PP_/D: reuses released net _045947_ for 4 of its inputs
      u_regfile.err_hold$_DFFE_PP_/D: reuses released net _046218_ for 2 of its inputs
      u_regfile.err_hold$_DFFE_PP_/D: term of 6 inputs, true in 1 of 64 rows, joined by '& ~'
      u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D: reuses released net _046006_ for 6 of its inputs
      u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D: term of 10 inputs, true in 1 of 1024 rows, joined by '|'
    patch: 10 inputs, 4 outputs
    patch mapped onto spare types: 12 cells

The 112 points only in the released netlist are the inputs of the spare
flops, tie cells and clones. ``reg_ack``'s term is ``!reg_req &
!reg_ack``: the other five inputs of its difference were dropped because
in every other row the released value is already 0. ``err_hold`` needs
only the upper address bits, because every address from 0x00 to 0x0F is
now readable and the released value was 0 for all of them but 0x07.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Cluster
     - Spares used
     - Distance from the cell's planned place
   * - c35
     - 4 INVx1, INVx4, NAND2, AOI21, OAI21
     - 4.2 to 21.7 um
   * - c34
     - INVx1, AOI21, OAI21
     - 23.7 to 26.9 um
   * - c27
     - INVx4
     - 25.4 um

Each cell took the free spare of its type nearest its planned place.
Once c35's AOI21, OAI21 and inverters were taken, three cells went to c34,
20 um west, and one inverter to c27's INVx4, about 30 um south, the free
inverter nearest its place. The ``reg_req`` input was read from ``net5717``, the net
that enters ``request_in`` behind ``hold7680`` and ``input5718``.

Routing
=======

All 25 changed nets formed one group, because the windows round the
spares and the registers overlap. The router's log for the group::

    [INFO DRT-0176] GCELLGRID X 68634 DO 88 STEP 570 ;
    [INFO DRT-0177] GCELLGRID Y 99090 DO 83 STEP 570 ;
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0267] cpu time = 00:02:35, elapsed time = 00:00:27, memory = 4794.14 (MB), peak = 5997.05 (MB)

Its first two iterations now sweep 88 by 83 routing cells, against 428 by
272 for the full die, and took 27 s and about 20 s. In the spare stage of
run R1 they took 4:04 and 4:37 with 22 GB. The grid covers the die, and
``detailed_route`` has no option to limit its area, so the scratch copy's
die is cut down to the group's surroundings. On the small test edits used
to write the script, a full-die scratch copy with few obstructions took
121 s against 140 s with cut dies, so most of the spare stage's time came
from the 1.16 million released shapes that its full-die regions held.

::

    layers of the new wires: M1 V1 M2 V2 M3 V3 M4
    layers of the wires cut back: M1 V1 M2 V2 M3 V3 M4
    fix routed in 106 s

The fix touches seven masks, M1 to M4 and V1 to V3, its own target. Of the
changed released nets, four lost their wire to the rewired register input
entirely (the old D nets, 0.2 to 1.3 um each), and the others kept all of
their released wire and were extended, by 9.6 to 52.5 um. The tie nets of
c27, c34 and c35 kept 254 of 258, 218 of 250 and 206 of 247 wire elements.

Sign-off figures
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R1)
     - X1
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     - 42
     - 25
   * - Setup slack at SS
     - +13.138 ps
     - +13.138 ps, the same path
   * - Hold slack at FF
     - +1.754 ps
     - +1.754 ps, the same path
   * - Power on the workload
     - 80.267 mW
     - 80.267 mW
   * - Wire length
     - 430,646 um
     - 431,103 um
   * - LEF abstract
     -
     - byte for byte release 1.1's
   * - ``reg_ack`` clock to output, smallest load
     - 190.4 ps SS, 105.3 ps FF
     - 231.2 ps SS, 125.3 ps FF

``reg_ack``'s flop now also drives some 40 um of wire to c34's AOI21, which
slows its output by 41 ps at SS, well inside the port's 2.0 ns budget.
The frozen check kept the ports, clock tree, placement, base layers, pins,
pin order, outline and the 13 layers V0 and V4 to Pad (20 of 20 items).

``scripts/fix_paths.tcl`` gives the slack at each rewired input, one
corner a session, with the extracted parasitics of X1::

    endpoint                                         corner     setup_ps    hold_ps
    u_reg_port.reg_ack$_SDFFE_PP0P_/D                SS           1772.4      105.4
    u_regfile.err_hold$_DFFE_PP_/D                   SS            123.3      147.7
    u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D          SS            141.9      140.2
    u_regfile.rdata_hold[8]$_SDFFCE_PP0P_/D          SS            147.7      203.4
    u_reg_port.reg_ack$_SDFFE_PP0P_/D                FF           1874.8       46.7
    u_regfile.err_hold$_DFFE_PP_/D                   FF            499.2       65.8
    u_regfile.rdata_hold[1]$_SDFFCE_PP0P_/D          FF            487.4       65.1
    u_regfile.rdata_hold[8]$_SDFFCE_PP0P_/D          FF            493.9       93.1

No hold buffer was needed. The script was seen to fail on an edit list
that names an instance the database lacks. The spare check's new item,
which checks the used spares as joined, was seen to fail when an unused
spare was added to the list::

    FAIL  every pin of the 13 spares that the fix uses is on a routed net of its own spare_c00_nand2_0/A spare_c00_nand2_0/B spare_c00_nand2_0/Y

Repeat and probe
================

A second run of the mapping, edit, routing and final steps at 8 threads,
into a scratch folder, gave the same edit list and a final DEF equal to
X1's, byte for byte. The release run R2 later read a different but equal
decode net and mapped 11 spares, because the mapping's choice among equal
nets follows Python's string hash seed (``runs/2026-12-21-release-1.2.rst``).
The two equal edit lists here came from two processes with their own
seeds, so the repeat showed less than it seemed to.

The probe bench, built from the patched copy with ``-CFLAGS -O0``, passes
every case but ``lock_edge``, whose only misses are the REVISION read::

    CHECK FAIL test=lock_edge check=unmapped_read_err cycle=8176 expected=0x1 observed=0x0
    CHECK FAIL test=lock_edge check=unmapped_read_data cycle=8176 expected=0x0 observed=0x102

Open
====

- X1 is not a release run. Release 1.2 was signed off by run R2, whose
  mapping differs from X1's (11 spares against 12).
- The spare mix of the two nearest clusters did not hold the patch, so
  four cells lie 24 to 27 um from their planned places and the longest new
  wire is about 52 um.
- The ``reg_ack`` output arc is 41 ps slower at SS.
- The difference terms' don't-care rows and the choice of OR or AND-NOT
  rest on 16 random backgrounds of the other cut points. Sign-off's
  equivalence check proves the result, and a wrong choice would fail it.

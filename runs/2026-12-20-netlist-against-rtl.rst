=======================================
Runs L1 and L2: netlist against the RTL
=======================================

In run F1 the ``rtl`` check left 3,358 of 11,685 register next states
unmatched. We packed every registered array and ran the check alone on the
synthesized netlist, as the floorplan database holds it
(``signoff run signoff/laudar_acq.toml --only rtl -D odb=...``), so that a
fix is seen within minutes rather than after routing.

Packed arrays (L1)
==================

Yosys keeps a registered unpacked array as a memory, which is later split
into flops whose bit names no longer follow the RTL's. A listing of the
memories after ``read_slang``, ``proc`` and ``flatten`` gave 47 arrays in the
egress, the FFT, the butterfly and the correlator's power stage. All were
packed (commits 086de95, d3f7eec, c004adf), and the bench and the four-state
check pass unchanged. Run L1 is the synthesis of run F2 (commit ecc3985):

::

   OPEN  rtl   5 of 6 items passed, 368 s
         fail registers: 118 of 11694 registers' next states differ from the RTL:
         u_fft.g_butterfly[0].u_butterfly.bf_st4_carry[0], u_scheduler.cor_owner[1],
         u_scheduler.cor_owner[2], u_scheduler.pil_owner[1], u_scheduler.pil_owner[2]
         and 113 more

Of the 146 points left, 112 were the scheduler's entry registers and four
were the owners ``cor_owner`` and ``pil_owner``. Yosys's FSM pass had found
the two owners to be state registers and recoded them one-hot, so the
netlist held ``cor_owner[1]`` to ``cor_owner[7]`` where the RTL has three
binary bits, and every entry register that decodes an owner lost its
partner. The rest came from the ``[[retimed]]`` list of run F1, which named
registers that now exist in the netlist.

Owners kept binary (L2)
=======================

The two owners carry ``fsm_encoding = "none"`` (commit 79a013f), and the
``[[retimed]]`` list was removed, since the check pairs merged registers
without it. Run L2 synthesized that RTL in a build folder of its own
(69,319 cells, against 69,743 in L1) and ran the check with no pending row:

::

   FAIL  rtl   7 of 8 items passed, 366 s
         fail pending/*: nothing fails under the pending row laudar_acq:rtl: remove the row
         note: not a full proof: 1 of 36261 compare points rest on 20000 random cycles
         (u_egress.segment_first[6])

So the synthesized netlist matches the RTL. The routed netlist adds the
clone copies and the scan stitching. Its check is part of run F3.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Registers not matched
   * - F1
     - routed, arrays unpacked, [[retimed]] list
     - 3,358 of 11,685
   * - L1
     - synthesized, arrays packed, owners recoded, old [[retimed]] list
     - 118 of 11,694
   * - L2
     - synthesized, arrays packed, owners binary, no [[retimed]] list
     - 0 (1 point on random cycles)

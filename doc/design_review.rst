========================
Laudar-ACQ design review
========================

The plan was reviewed before design work began, by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Every finding below comes with the case that fails. The plan was
then fixed, and the architecture that resulted was reviewed again in the same
way, which gave the second table. The third table holds the faults that
verification found later. Runs are named by their testbench plusarg
(``+test=...``) or by the flow check that covers them.

Every bench run passes with both FFT widths, one width under the sign-off
bench check of ``laudar_acq`` and the other under that of the derivative
``laudar_acq_x2``.
``scripts/xcheck_reset.sh`` passes, and so do the sign-off coverage and
mutant checks, which meet their bars with two surviving mutants, both shown
to change nothing at the ports (run S3). The placement, clock-tree, IR-drop
and shift-mode rows were settled by the full runs F1 and F3.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Descriptors bound to windows by arrival order. At full load carrier
       9's window streams while its descriptor waits, so every beat is
       dropped and the descriptor binds to the next carrier-9 window. Every
       later carrier-9 header is then computed on the wrong samples. A TLAST
       four beats early or late, or a compute reset in mid-window, slips the
       same way.
     - high
     - Windows are framed per carrier by TLAST and close at TLAST or after
       L/2 beats. Descriptors wait in an 8-entry queue and bind by window
       tag (S1). A buffer is taken at the window's first beat. A window with
       no free buffer gets an OVERFLOW header, one with no descriptor is
       dropped and counted, and a short one gets a SHORT_WINDOW header.
     - ``test=overload`` (descriptors faster than one per hold, carriers
       reused), ``test=framing`` (TLAST four beats early and late, then
       three bursts of that carrier), ``test=reset_compute`` (reset in
       mid-window, then a new descriptor)
     - run, passes
   * - R2
     - A one-cycle ``reg_rst_n`` pulse lands while read A's acknowledge is
       still in the synchronizer. The port sees the acknowledge low, takes
       read B and completes it with A's acknowledge and data, and every
       later transfer is one behind. In the mirror case an acknowledge
       raised just before a compute reset reaches ``reg_ack`` with reset
       data.
     - high
     - Four-phase handshake. Both resets are stretched. After either reset
       the port takes a request only once both handshake levels read low.
       The holding registers have no reset. A transfer that meets a compute
       reset completes before it with its own data or is performed again
       after it. No read has a side effect.
     - ``test=reset_register`` (``reg_rst_n`` swept against reads and
       writes, each followed by reads of distinct registers),
       ``test=reset_compute`` (a read waiting across a compute reset)
     - run, passes
   * - R3
     - The register file sits behind a clock gate and resets are
       synchronous. A compute reset with no register write in progress gives
       the gate no edge, so enable and the UW keep their old values, and
       stay unknown at power-up.
     - high
     - Every clock-gate enable is ORed with its domain's reset, which lasts
       long enough for the gate to pass edges.
     - ``scripts/xcheck_reset.sh`` (four-state power-up from unknown flops
       with the latch-based gate model), ``test=reset_compute`` (enable, UW
       and layouts read back at their reset values)
     - run, passes
   * - R4
     - The butterfly was cut by function. Crossbar stages held about 170 ps
       of logic and multiply stages at least 445 ps at SS, a spread of 250
       to 300 ps against the 60 ps target, and repair does not reduce
       positive slack.
     - high
     - The stages are cut by delay against a per-stage budget in the
       specification. The read crossbar shares the bank-access stage, the
       twiddle is Booth-encoded a stage early, one carry-save tree takes
       both products and the a x 2^15 term, and the write crossbar shares
       the rounding stage. The depth stays at most 9 and stage registers
       are named per stage.
     - per-stage slack report (``scripts/stage_slack.tcl``) at the first
       placement and on the final routed database
     - run at the first placement (run P2), open. The spread is 133.6 ps
       against 60 ps, because flat synthesis maps the short stages for
       area. The butterfly synthesized alone gave 55 ps. The final routed
       database is not built yet.
   * - R5
     - At L = 64 the burst is the UW alone. Pilot reads fall outside the
       window into stale data and the data count is -48. Layout (4, 5, 8)
       overlaps two blocks, and p3 = 63 wraps the buffer address.
     - high
     - L runs from 112 to 512 in steps of 8. LAYOUT writes are refused
       unless legal. A descriptor with L out of range or a layout that does
       not fit consumes its window and is answered with DESCRIPTOR_ERROR,
       without the correlator or FFT.
     - ``test=edges`` (L = 64 to 104 with every layout, L = 112 with (4, 6,
       8), p3 at its limit), ``test=registers`` (overlapping layouts
       refused)
     - run, passes
   * - R6
     - "Power truncated to 32 bits" named no bits. The correlator power needs
       44 bits, and a burst at +-4096 gives 2^36, which reads 0 if the low
       bits are kept. The model and the RTL could pick different bits.
     - medium
     - The correlator power is bits 43 to 12 of the sum of squares. The FFT
       power is exact in 32 bits, as the specification shows. The
       thresholds are in these units.
     - ``test=edges`` (bursts at +-4096 and +-64, compared bit for bit)
     - run, passes
   * - R7
     - At I = Q = -32768 with an all -1-j pilot pattern each wiped symbol is
       +65536, so the sum of eight is 2^19 and wraps in 20 bits. The pilot
       points flip against the UW points and the peak moves. The correlator
       sum can reach exactly 2^21, and a twiddle of 1.0 does not fit 16
       bits.
     - medium
     - Frame sums saturate to +-(2^19 - 1). The correlator clips -32768 to
       -32767, which keeps its sum below 2^21. W^0 is (32767, 0). The
       specification shows that no butterfly output leaves 20 bits. The
       model holds every rule.
     - ``test=edges`` (full-scale burst with all -1-j pilots, frame points
       and frequency against the model)
     - run, passes
   * - R8
     - "First maximum" followed processing order. With zero input all
       powers are 0, and the reported bin depends on the pass order and on
       B (bin 128 gives -4096 instead of 0).
     - medium
     - Ties go to the lowest bin and the lowest lag, by comparing indices.
     - ``test=edges`` (zero-input burst) in the B = 2 build and in a B = 1
       build, with identical headers
     - run, passes
   * - R9
     - The hold goal uses the butterfly count, which the bench never
       printed. Had the full-load run printed the header latency, queueing
       would have put it near the hold plus 1,430 cycles.
     - medium
     - ``test=workload`` prints ``FIGURE fft_hold_cycles`` and ``FIGURE
       fft_butterflies``. Only ``test=latency``, with the FFT free, prints
       ``FIGURE header_latency_cycles``.
     - ``test=workload``, ``test=latency``, and both goals computed by the
       sign-off bench check
     - run, passes
   * - R10
     - A hand-built trunk with clock gates below it leaves gated branches
       unbalanced (84 ps seen on ASAP7 with 72 gates). The corner feed and a
       gate on the FFT branch put the insertion delay near 370 ps against
       350.
     - medium
     - The trunk runs from the south-west corner to one tap at the centre
       of the sinks, and the tree builder balances everything below it,
       gated nets included. The gates sit near the tap, clock wires are
       estimated with M5 resistance and the clock buffers are SLVT.
     - clock-tree report with latency by group (FFT, egress, ingress,
       register file), insertion delay and skew on the routed database
     - plan changed (finding V3, closed): the tree builder's own top level
       takes the trunk's role, because run U1 and the specification's
       Clock tree section show that a trunk shortens only the part before
       the first clock gate, and a trunk with the builder's net list leaves
       the gated branches unbalanced; insertion delay 334.0 ps and skew
       50.8 ps on run F6's routed database
   * - R11
     - The goal allowed a 612-cycle hold at B = 2, against 610 in the
       requirements.
     - low
     - The goal is 1024/B + 98 cycles.
     - ``test=workload`` (``fft_hold_cycles``)
     - run, passes (1,097 against 1,122 at B = 1)
   * - R12
     - The sign-off cell ceiling of 100,000 lets a 150,000-cell synthesis
       pass, against about 50,000 planned.
     - low
     - Not adopted. The key is a synthesis ceiling at twice the estimate,
       because ASAP7 synthesis settings alone move the count by half. The
       planned 50,000 is tracked by our own cell count at each synthesis
       and placement.
     - cell count in the synthesis and placement reports
     - run: 70,098 cells synthesized, 68,271 placed, 72,545 routed in run F6
   * - R13
     - The targets are stated at SS, but sign-off computes IR drop at the
       typical corner by default. The FFT cluster draws about 3 W/mm2
       against a block average of 1.9, which gives about 2.4% locally at a
       50 um bump pitch.
     - medium
     - The limits set the power corner to SS. The specification states the
       bump pitch and the sources, and the M8 and M9 mesh is denser over
       the FFT.
     - sign-off power and IR checks at SS
     - run, passes: 1.33% (VDD) and 1.54% (VSS) at SS in run F6
   * - R14
     - With ``scan_en`` held at 1 in the flow's SDC, no clock passes a clock
       gate in the timer, so shift-mode hold behind the gates is never
       repaired.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free, and the
       sign-off modes set them by case analysis.
     - shift-mode hold at FF in the full sign-off run
     - run, passes: shift-mode hold at FF +1.75 ps in run F6

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - A carrier's window arrives before its descriptor and is dropped. With
       binding by order the descriptor takes the next window of the carrier,
       and every later burst of that carrier slips by one.
     - high
     - Windows bind by window tag (``s_axis_tuser[9:6]``, descriptor bits
       9:6). A waiting descriptor whose tag is passed over is answered with
       MISSED_WINDOW.
     - ``test=framing``, ``test=overload``
     - run, passes
   * - S2
     - An overflow header overtakes an earlier burst of its carrier, and no
       header says which burst it answers.
     - high
     - Every header carries the descriptor's start time stamp and tag.
       Headers of one carrier may leave out of order.
     - ``test=overload`` (headers matched by carrier, tag and time stamp),
       ``test=workload``
     - run, passes
   * - S3
     - With egress stalled, overflow and error headers keep coming and need
       unlimited storage.
     - high
     - A queue entry is held until egress takes its answer, so at most
       eight answers wait in the queue and one in egress, and
       ``desc_ready`` holds off further descriptors.
     - ``test=backpressure``
     - run, passes
   * - S4
     - The thresholds have no defined effect, so the model and the RTL can
       disagree on every weak burst.
     - medium
     - Below the correlation threshold the answer is NO_CORRELATION and the
       burst skips the FFT. Below the peak threshold it is NO_PEAK.
       Equality passes.
     - ``test=thresholds`` (powers just below, at and above each threshold)
     - run, passes
   * - S5
     - A burst still counted as busy after a compute reset keeps every
       locked register refused, so the engine cannot be configured again.
     - high
     - Clearing enable only holds ``desc_ready`` low and accepted work
       finishes. Busy means a queue entry in use or egress holding a
       packet, and a compute reset clears both. Locked writes are refused
       while enabled or busy.
     - ``test=registers``, ``test=reset_compute``
     - run, passes
   * - S6
     - An 8-cycle compute reset is shorter than the register port's
       acknowledge-to-request-drop path (about 19 ns). A transfer that
       completed just before the reset is performed again after it.
     - high
     - The compute reset is stretched to 24 cycles (21.3 ns).
     - ``test=reset_register`` (``rst_n`` swept against a locked write that
       is refused, which must never be performed after the reset)
     - run, passes

Found in verification
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - A master is reset together with the port by a one-cycle
       ``reg_rst_n`` pulse in the middle of a write, drops ``reg_req`` and
       raises a read right after. The port still holds the write in the
       cycles before its synchronized reset asserts, and the read completes
       with the write's acknowledge and result.
     - high
     - A transfer whose request drops before its acknowledge is abandoned.
       The compute side still performs it, the port gives no ``reg_ack``
       for it and takes the next request only after its acknowledge has
       come and gone.
     - ``test=reset_register`` (one-cycle and three-cycle ``reg_rst_n``
       pulses swept against reads and writes; since the fix of W9 the
       accesses after each pulse wait for the register reset to end)
     - run, passes
   * - V2
     - A master keeps ``reg_req`` high through a register reset. The
       request is taken again and a write is performed twice. The single
       ``reg_ack`` reports only the second performance, so if the lock rose
       in between it would report a refusal although the first took effect.
     - high
     - After a register reset the port takes no request until it has seen
       ``reg_req`` low since the last request it took, so a held request
       is performed once and gets no second ``reg_ack``.
     - ``test=reset_register`` (``reg_req`` held through the swept
       ``reg_rst_n`` pulses, locked and unlocked, then an access in the
       first cycle after the reset)
     - run, passes
   * - V3
     - Verilator starts every flop at a random value
       (``+verilator+rand+reset+2``). The FFT's bank-scheme assertions
       are guarded only by ``!rst``, which is itself random before the
       first reset, and fire at time 0.
     - low
     - The assertions are enabled by a simulation-only flop that the first
       reset sets, and are off while ``rst`` is asserted.
     - bench runs under Verilator with ``+verilator+rand+reset+2``
     - run, passes

Third review
============

The clock tree without a separate trunk, the late connection of the SRAM
clock pins, stitching by location and the cloning stage were reviewed in the
same way, against the requirements and the changed specification alone. The
figures come from the clock-tree and global-route databases of the first
full pass (run F1), at SS and FF with placement-estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - The SRAM clock pins join the nearest leaf of the register tree after
       the tree is built. FFT banks 0 and 1 both land on one leaf, 17 and
       33.5 um from its buffer. The bank clock pins arrive at 347 to 403 ps
       at SS while the flops see 282 to 366 ps, the worst hold before
       repair is -95.6 ps at an FFT bank write-data pin, and about 990 of
       the 6,108 hold buffers of the clock-tree stage sit in front of macro
       pins.
     - high
     - Each macro clock pin gets a leaf buffer of its own at the pin,
       driven from the parent net of the nearest leaf (commits 46d80b7 and
       78742fc).
     - ``scripts/check_clock.tcl`` (SRAM pins included), sign-off
       ``clocks`` in run F3
     - fixed
   * - T2
     - Without a trunk the compute flops see 282 to 366 ps at SS before
       routing. The latest flop is 16 ps above the 350 ps target and the
       84 ps spread is above 80 ps. The tree builder ignores
       ``-balance_levels`` as obsolete (CTS-0132), so the gated branches are
       not balanced by it.
     - high
     - Restore the trunk of R10 to one tap at the centre of the sinks, with
       the builder balancing everything below the tap. Not built: with the
       SRAM pins on leaf buffers of their own, the routed database of run
       F3 meets both targets without it (343.2 ps, 71.3 ps of skew), with
       6.8 ps to spare (see U1).
     - ``scripts/check_clock.tcl`` on the clock-tree and routed databases
     - met without the trunk in run F3
   * - T3
     - Shift mode timed ``clk`` and ``reg_clk`` in phase with no exception
       between them, and the flow cuts hold between the two clocks, so no
       stage repaired these paths. The SDFH hold arc on ``D`` holds whatever
       ``scan_en`` is. At FF on the global-route database,
       ``u_reg_port.hold_wdata[0]`` to ``u_regfile.cap_wdata[0]`` had
       -133.6 ps of hold slack, and the shift-mode hold TNS was -5,099.7 ps.
     - high
     - The shift SDC now bounds the paths between the clocks as the
       functional SDC does and cuts their hold, because no chain crosses
       between the domains. Capture pulses one clock at a time
       (integration notes).
     - shift-mode hold at FF in the full sign-off run
     - fixed
   * - T4
     - Cloning lowered the output slack of 18 of the 21 cloned registers
       (``corr_sample_d[1]`` from 24.5 to -0.2 ps). The original keeps the
       first group of loads but is never moved to it.
     - medium
     - Place the original at the centre of its own group (commit 9e2a1d0),
       and keep a clone only where the slack after is better than before:
       since commit 8f6c978 ``flow/clone_undo.tcl`` removes the other
       copies (run T4, 8 of 21 registers), not yet in a routed run. In run
       F4, without it, 15 of 23 cloned registers had a worst copy no better
       than before. Findings W7 and W8 of the fifth review remain.
     - ``reports/4_1_clone.rpt``, ``scripts/clone_table.tcl``
     - partly fixed
   * - T5
     - The chains are ordered before the clock tree exists, so neighbours in
       a chain often hang on different leaf buffers. About 1,980 of the
       6,108 hold buffers sit on scan links.
     - low
     - Each chain is ordered by leaf buffer after the tree is built
       (commit 7c32b65). On the clock-tree stage of run F3 the links
       between leaves fell from 6,701 to 1,731 and the hold buffers from
       5,445 to 4,237 (run O1).
     - hold buffer count of the clock-tree stage, ``scripts/scan_shift.sh``
     - fixed; run F6 routed with 316 hold buffers on scan links (1,859 in F3)
   * - T6
     - The clone table gives one figure per register, the worst of up to
       eight copies, not each clone's slack.
     - low
     - List every copy with its own slack (commit 7b272a0).
     - ``scripts/clone_table.tcl``
     - fixed

Fourth review
=============

The SRAM clock leaf buffers, the denser power grid and the move of the
cloned register's original were reviewed against the requirements and the
changed specification alone (commit ef6b9f0). The figures come from the
clock-tree database of run F2 with the new buffers swapped in, and from the
new grid built in scratch over it, with placement-estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - U1
     - The latest flops at SS arrive at 356.1 ps (``u_ingress.pin_data`` on
       the leaves of ``clknet_6_5__leaf_clk_regs``, beside sample buffer
       0), and 376 flops are above 350 ps. Each SRAM leaf buffer's input and
       its wire load the parent net: bank 1's pins are 31.8 um from the
       nearest leaf, the parent driver's slew rises from 29.4 to 34.9 ps,
       and 19 sibling leaves arrive 3.4 to 7.5 ps later.
     - medium
     - Feed the SRAM buffers of one parent through a single buffer, and
       balance the tree again after they are added. A trial that placed
       each SRAM buffer beside its leaf buffer instead left the latest
       arrival unchanged (378.7 ps on the clock-tree database of run G1).
       There the latest flop's leaf hangs on a level-6 buffer of the
       builder's H-tree that stands 105 um from its 13 leaves, which costs
       91 ps in one stage, so the tree's branch points are the larger cause.
       The builder had moved the branch points off the sample buffers, and
       its subtrees gathered near the centre; left on the macros
       (``-no_obstruction_aware``, run U1) the tree's latest sink fell from
       379.2 to 356.6 ps on the same estimate.
     - ``scripts/check_clock.tcl`` on the routed database of run F4:
       316.0 ps, skew 52.0 ps
     - fixed
   * - U2
     - The SRAM leaf buffers were placed 2.0 um left of the macro or 1.0 um
       right of it. A ``BUFx12f`` is 0.972 um wide, so every one of the 12
       started inside the 1.08 um halo (``clkbuf_macro_7`` spans 179.008 to
       179.980 um, the halo begins at 179.928 um), and detailed placement
       had to move them.
     - low
     - They now start at the halo's edge, less their width on the left
       (after run F3).
     - ``detailed_placement`` and ``check_placement`` in the clock-tree
       stage
     - fixed
   * - U3
     - The specification credited the doubled M5 and M6 with the whole
       drop from 14.9 to 4.9 mV, where the macro straps gave most of it,
       and ``flow/pdn.tcl`` gave the two-cut rule as the reason for 1.8 um
       M8 and M9 straps, where every via there has over 160 cuts and M8's
       2 um maximum width is the limit.
     - low
     - Both reworded.
     - run I1 record
     - fixed

The reviewer found no fault in the new grid's track supply (no overflow in
a global route on the new grid, routing resources down by 10% on M5 and 3%
on M6), in pin access (every standard-cell pin has an access point), in the
via rules, or in the bump feed points, which equal those of the sign-off
configuration. Static drop on VSS was not analysed for the chosen grid. An
estimate from run I1's ratios gives about 10 mV against 12.6 mV, which run
F3 measures. Moving the original of a cloned register raised its output slack
(``corr_sample_d[0]`` from 21.6 to 74.5 ps) and lowered its input slack by
8 to 30 ps, with at least 71.6 ps left.

Fifth review
============

The changes of the closure work were reviewed against the requirements and
the changed specification alone (commit 35e87f0 and the run records of U1,
H2, T4, E2 and S4): the tree's branch points left on the macros, the SRAM
clock buffers fed one level up, the cloning stage's removal of copies
without gain, the ECO stage and its router restart, the repair margins, the
fixed outline and the register port's rule after a reset. The figures come
from the clock-tree database of run H2, the cloning database of run T4 and
short sessions on them, with placement-estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - W1
     - ``flow/eco_route.tcl`` read its own log file for the pin of a
       DRT-1231 stop, but the file is written in 4 kB blocks: with a
       DRT-1231 raised under ``-log``, the file held 0 bytes of it when
       read, so the first stop would end the stage as in trials E1 and E2.
     - high
     - The router's messages are caught in the session
       (``utl::teeStringBegin``) and searched there.
     - a session that raises the error inside the capture; run F4's third
       ECO attempt (with the stopped pin's net taken off by hand) routed
       clean without a restart
     - fixed, restart path not yet run
   * - W2
     - A restart only took the wires off the stopped pin's net. Were that
       net already without wires, the next attempt stopped on the same pin,
       and four attempts of about 26 minutes each ran before the stage
       failed.
     - medium
     - The stage fails at once when a pin repeats or no wire is left to
       take off.
     - ``reports/5_4_eco_blocked.txt``
     - fixed, not yet run (no ECO attempt of runs F5 and F6 stopped)
   * - W3
     - The ECO took the wires off every net of a cell whose master changed.
       In E2, 14 threshold swaps in place rerouted 62 nets, four clock leaf
       nets of the butterfly and three scan-enable nets of 34 to 37 pins
       among them, although L and SL masters have the same pin shapes.
     - medium
     - A swap in place with the same footprint keeps its wires, and the
       report lists it as such.
     - the ECO stage on run F3's routed database: 16 nets rerouted,
       14 swaps kept
     - fixed
   * - W4
     - The specification gives the SRAM macros a 10% derate on their 50 ps
       setup and hold (55 ps), but the SDC derated only their delays.
       With the derate on the checks, hold into all eight SRAMs at FF on
       H2's tree database reads -1.9 to -0.1 ps instead of +3.1 to
       +5.0 ps.
     - medium
     - ``set_timing_derate -cell_check`` of 1.10 early and late on both
       macros in both mode SDCs; the flow repairs against it from the next
       run.
     - sign-off's hold at FF; a report at an FFT bank's ``wen_in`` shows
       ``55.00 library hold time``
     - fixed; run F6 routed with it, hold at FF +1.75 ps (an SRAM input)
   * - W5
     - ``scripts/check_clock.tcl`` said it included the SRAM clock pins,
       but ``all_registers -clock_pins`` leaves out the four FFT banks'
       ``wclk``, which have checks but no clock-to-output arc. They arrive
       at 320.7 to 329.9 ps, inside the range, so the figures did not
       change.
     - low
     - Every macro clock pin is added by name, and the check fails unless
       it finds 12.
     - the check, seen to fail with 8
     - fixed
   * - W6
     - Fed one level up, the SRAM clock buffer of each FFT bank hangs on a
       level-5 wire of 49 to 61 um, which raises the slew at the level-6
       inputs of that net from 15.6 to 41.1 ps and makes the sinks under
       ``clkbuf_6_47`` 5.7 ps later. At FF bank 0 is clocked 3 to 4 ps
       before its neighbouring flops, not a whole buffer.
     - low
     - To be measured on a routed run with H2, with the feed distance
       logged and capped, or a buffer at the feed point. Measured since
       commit cd359c1: on run F6's routed database the SRAM clock buffers
       hang 15.2 to 52.2 um from their branch buffers, the branch net of
       FFT banks 0 to 2 has 47.6 ps of slew, the SRAM clock pins arrive at
       286.1 to 306.0 ps and the latest sink at 334.0 ps; clock pin slew at
       TT is 27.5 ps against 60 ps and hold at FF is met. The feed is
       neither capped nor buffered.
     - ``scripts/check_clock.tcl`` (INFO lines) on run F6's routed database
     - measured, not capped (open)
   * - W7
     - After removal three registers were worse than their copies had been
       (``corr_sample_s[6]``: worst copy 19.0 ps, 1.1 ps after removal),
       because removal does not give back the slack before cloning.
     - low
     - Remove copies only where the register comes out at least as good as
       its worst copy, or keep them and say why in the table.
       ``flow/clone_undo.tcl`` still removes by the first rule alone. On run
       F6's final database 3 of the 17 registers without copies lie below
       their worst copy at the cloning stage (``corr_sample_d[4]`` 39.4
       against 48.8 ps, ``corr_sample_d[5]`` 52.4 against 55.8 ps,
       ``corr_sample_s[8]`` 31.3 against 33.6 ps), all with over 30 ps of
       slack; the clone table lists each with its figures.
     - the clone table with the slack after removal beside the worst copy
     - listed, not fixed (open)
   * - W8
     - The "after" column of ``4_1_clone.rpt`` for the registers that keep
       their copies is measured before the removal session repairs again,
       and the clone table gives the registers without copies only their
       cloning-stage figures.
     - low
     - Measure all again at the end of ``flow/clone_undo.tcl`` and list
       every register without copies with its slack on the final database
       (commit 21a677e): the 17 registers without copies of run F6 each
       have a row with the slack before cloning, at their worst copy and
       on the final database.
     - ``scripts/clone_table.tcl``, seen to fail on a register missing
       from the database
     - fixed
   * - W9
     - ``request_dropped`` in the register port has no reset. With
       ``reg_req`` high from power-up through the register reset, whether
       the request is taken depends on the flop's first value.
     - low
     - The register reset clears the flop, so that after any register reset
       a request is taken only once ``reg_req`` has been seen low.
     - ``test=reset_register`` (a write held from power-up through the
       first reset, and writes raised at 14 phases into a reset; both seen
       to fail on the RTL before the fix)
     - fixed (commit e48947a)
   * - W10
     - The specification cited run F4 for the layer reserve before F4 had a
       record or a row, gave 17,800 M2 markers where the flow script gave
       17,000, and the run table had no rows for U1, H2, T4, S4 and E2.
     - low
     - Rows and a record for F4; both figures now read from run F3's log
       (15,787 of 23,519 on M2).
     - ``runs/index.rst``
     - fixed
   * - W11
     - The specification said the 21 cloned registers got eight copies each
       (seven copies and the original), and the E2 record said the path
       without a change was run, where only its routing half was.
     - low
     - Both reworded. The other half (legalizing with every cell locked)
       passes in 6 s.
     - this review
     - fixed

The reviewer found no fault in the register port's handling of a request
taken and held through one or two resets, abandoned and raised again,
dropped and raised inside a reset, raised in the first cycle after it, or
held through a compute reset. Setup into the SRAMs (535 to 606 ps), out of
them (224.5 to 423.3 ps), hold out of them at FF, the SRAM clock pin slews
(22.6 to 24.9 ps), the clock-tree stage's checks on its inputs, the undone
registers' positions and nets, the scan stitching after the undo, the exit
code of the restart, the ECO's timing read on a new extraction, the fixed
outline (1.594:1, 34,010.4 um2, 52.3% at the start) and the repair margins
table all agree with the scripts.

Sixth review
============

The spare-cell plan of release 1.1 (specification, section Spare cells)
was reviewed against the requirements and release 1.0's layout before the
spare stage was written. The reviewer worked three metal-only fixes
through it on release 1.0's final database and extraction, with OpenSTA at
SS and FF, and a trial placement of the first plan (40 clusters of 19
cells): a constant bit of the header that the scheduler builds for egress,
a missing term in the scheduler's FFT grant, and one more register between
``u_fft.control_st5_last`` and ``u_fft.bf_st6_last``. No fix was built or
routed, so the delays of the added gates and wires are estimates. The
plan was then changed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - A spare flop was to join "a leaf net within reach". Of the 1,301
       leaf buffers only 613 are on the free tree; the others lie behind the
       clock gates of the correlator, the FFT, the pilot unit and the
       register file. For 36 of 80 spare flops the nearest leaf was gated,
       and the nearest free leaf of ``spare_c07_sdff_0`` was 47.3 um away.
       A free-tree register on a gated leaf loses edges.
     - high
     - The leaf is taken from the branch that clocks the registers the new
       flop works with, never a gated one for a free-tree register. Spare
       flops are placed towards free-tree leaves, and the reach to the
       nearest leaf of every branch is measured for each flop. Flops in the
       gated correlator and FFT areas stay far from the free tree, since
       the tree can't gain a leaf in a metal fix.
     - ``scripts/spare_cells.tcl`` (Spare figures)
     - fixed in the plan; in run S3 two flops lie beyond 10 um of any
       leaf (10.6 and 11.5 um), open
   * - S2
     - "Hold is that of any flop on the leaf" is wrong. A register inserted
       after ``u_fft.control_st5_last`` on ``clkbuf_leaf_395_clk_regs``
       misses hold into ``u_fft.bf_st6_last`` by about 1 ps at FF, and a
       cluster held one BUFx2.
     - medium
     - Sentence dropped. Every new path of a fix is timed at FF in the
       fix's sign-off, and a cluster holds three BUFx2.
     - mix table, Spare flops
     - fixed in the plan
   * - S3
     - The flop has QN only, so a register with an enable needs the AO22
       and two inverters. With one AO22 and three inverters a cluster could
       give an enable to only one of its flops.
     - medium
     - Two AO22 and four INVx1 a cluster.
     - mix table
     - fixed in the plan
   * - S4
     - Leaving a used spare flop out of the chains ends full scan, and
       splicing it next to a flop of another leaf brings back a shift-mode
       hold path.
     - medium
     - A used spare flop is spliced between two chain neighbours on the
       leaf that it is hooked onto.
     - Spare flops
     - fixed in the plan
   * - S5
     - Grid points moved to the FFT banks' pin edges put two clusters
       11.3 um apart in the 16 um channel at each of three heights, and
       left the FFT logic west and east of the banks 23.2 um from a
       cluster, the block's largest distance.
     - low
     - Points on a macro move to its nearest edge, which keeps the sample
       buffers' clusters on their pin edges and moves the FFT ones to the
       banks' outer edges. Two clusters of their own sit in the channel.
       The spread has a limit of 25 um.
     - Spare figures
     - fixed
   * - S6
     - The plan took a leaf net as some 20 sinks. The leaf nets carry 2 to
       12, nine in the median, so a hook-on adds about twice the share of
       load assumed.
     - low
     - Figure corrected from the database, and the new clock wire bounded
       at 10 um.
     - Spare flops
     - fixed in the plan
   * - S7
     - The plan referred to a section of spare figures that did not exist,
       and gave no limit for the figures to be measured.
     - low
     - Section Spare figures, with limits and the script that measures
       them.
     - ``scripts/spare_cells.tcl``
     - fixed
   * - S8
     - The requirements say that every cell serves the function. The plan
       did not state the spares as an exception. It also named no sign-off
       configuration of the ECO's own, while the requirements ask an ECO
       for one.
     - low
     - The exception and its reason are stated. The block's configuration
       becomes release 1.1's, with the ``[frozen]`` table and release 1.0's
       database as its start, and release 1.0's configuration and record
       stay at release 1.0's commit, with the record kept beside the new
       one as ``runs/signoff-1.0.csv``.
     - Spare cells, Spare stage
     - fixed, own configuration not split
   * - S9
     - The spare flops were called "of the type and threshold of every
       released flop", but 41 released flops differ.
     - low
     - Reworded as most released flops.
     - mix table
     - fixed

The reviewer found the three fixes possible from one nearby cluster each.
The header bits sit within 10.8 um of one cluster, with +235.0 ps of setup
slack at SS on the path. The FFT grant needs a NAND2 and an inverter 16.7
um from its gate, with +235.2 ps at SS before the change. The extra FFT
register has a free-tree leaf 0.1 um from its spare flop, whose added load
of about 0.8 fF moves the leaf by under 1 ps. The reviewer agreed with
keeping no clock gate spare, and found the ties, open outputs and one-site
clearance of the trial placement as planned.

Seventh review
==============

The fix plan of release 1.2 (the change, its spare mapping, its timing at
SS and FF, scan, the equivalence setup and the frozen table) was reviewed
against the requirements, release 1.1's final DEF and netlist, and the
mapping, edit and routing results of a development build of the files
that commit 5144aac holds, before the review's fixes. The review came after a first version of the fix
stage had run on that build, and its findings changed the stage before any
result was kept. The delay figures are estimates from the Liberty tables
and the DEF coordinates.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The mapping held ``scan_mode`` at 0 as well as ``scan_en``, so the
       ``reg_ack`` term read the reset synchronizer's flop directly instead
       of the reset that ``scan_mode`` selects. With ``scan_mode`` = 1,
       ``scan_en`` = 0, ``reg_rst_n`` = 1, ``rst_stretched`` = 1,
       ``req_level`` = ``ack_sync`` = ``request_in`` = 1, ``abandoned`` = 0,
       ``reg_req`` = 0 and ``reg_ack`` = 0, the patched RTL holds
       ``reg_ack`` at 0 while the patched netlist sets it, so equivalence
       and the RTL check would fail.
     - high
     - Only ``scan_en`` is held, as sign-off holds it. Rows in which the
       released value already equals the joined value are don't-cares, and
       inputs that only they need are dropped, so the term is
       ``!reg_req & !reg_ack``, two inputs instead of seven, on two spares.
     - sign-off's equivalence and RTL checks on the fix
     - fixed
   * - R2
     - The router tried M5 to M7 after a failure on M2 to M4, although the
       frozen table keeps M5 and above, and a cut-back could remove M5 or
       V4 wiring of a changed net (``_013039_`` has both). V4 was missing
       from the kept layers.
     - medium
     - The router uses M2 to M4 alone, and the stage stops if the change
       would touch any layer outside M1 to M4 and V1 to V3. V4 is kept.
     - ``flow/fix_route.py``, sign-off's frozen check
     - fixed
   * - R3
     - The interface specification pointed at a Release 1.2 section of the
       integration notes that did not exist, the record of changes since
       RTL freeze lacked the two changes, and the row for a request after
       an abandoned one still said that no test covered it.
     - medium
     - Section Release 1.2 of the integration notes, with the workaround
       for the older parts, two rows in the record of changes, and the row
       points at ``test=abandon``.
     - documents
     - fixed
   * - R4
     - A master that lowers ``reg_req`` just after the edge that samples
       it high, at which ``reg_ack`` rises, sees ``reg_ack`` high with its
       request low, although by its own clock it lowered the request
       first.
     - low
     - Abandonment is defined by the sampling edge: ``reg_req`` sampled low
       before the edge at which ``reg_ack`` would rise. Otherwise the
       transfer completes with its acknowledge.
     - interface specification, section Register port
     - documented
   * - R5
     - The port takes a request from ``request_in``, one cycle behind the
       pin. A master that lowers ``reg_req`` and changes ``reg_addr`` or
       ``reg_wdata`` at once can have the new values performed. This
       predates the fix.
     - low
     - The master must hold the pins for one ``reg_clk`` cycle after it
       lowers ``reg_req`` when ``reg_ack`` has not risen.
     - interface specification, section Register port
     - documented
   * - R6
     - ``reg_req`` now reaches ``reg_ack`` through the fix's gates, so the
       statement that every port with a budget is registered at the pin
       no longer held. The clock check still passes (``reg_ack``'s clock
       58.7 ps against ``request_in``'s 54.0 ps at SS).
     - low
     - The integration notes and the specification's port budgets name
       the exception.
     - documents
     - fixed
   * - R7
     - The plan called both buffers ahead of ``request_in`` hold buffers,
       but one is the input buffer. The mapping report printed the mapped
       type for a spare that an INVx4 stands in for.
     - low
     - Text corrected, and the report prints each spare's own master.
     - ``flow/fix_map.py``
     - fixed
   * - R8
     - The probe bench expects 0x07 to be unmapped, so its ``lock_edge``
       case fails on release 1.2.
     - low
     - The probe describes release 1.1, and its record says so. The
       project's bench carries the REVISION check.
     - ``runs/2026-12-21-probe.rst``
     - stated

The reviewer found the RTL change right for every cycle in which
``reg_req`` can fall around the acknowledge, and normal transfers, back to
back requests, a register reset in mid-transfer and the bound of 12
``reg_clk`` cycles unchanged. REVISION reads 0x102 with ``reg_err`` = 0,
and a write is refused with no effect. The worked difference terms of
``err_hold`` (AND-NOT) and ``rdata_hold[1]`` and ``rdata_hold[8]`` (OR) are
right, and the spares used exist with the assumed masters, tied and open
in release 1.1. Setup at SS keeps about 125 ps on ``rdata_hold[1]`` and
more on ``err_hold``, and hold at FF on the ``reg_req`` path about 60 ps.
No spare flop is used, and the four released chain nets that gain a load
only get slower, which does not hurt shift hold.

Eighth review
=============

The floorplan and bank-access plan of the derivative ``laudar_acq_x2``
(specification, section Derivative laudar_acq_x2) were reviewed against
the requirements, the derivative's locked limits and the floorplan as
built from its first synthesis (run D1), before the first placement. The
figures are the reviewer's own arithmetic on those files, with no
placement behind them.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X1
     - The plan gave no budget for the compute clock's insertion delay on
       the larger die. With the cluster centred at 0.75 of the core width,
       the far bank corner is 363.8 um from the ``clk`` pin (Manhattan),
       against 329.7 um in the released block, which measured 334.0 ps
       against 350 ps. At about 0.9 ps/um that is 18 to 31 ps more.
     - high
     - The cluster is centred at 0.70 of the core width (far corner at
       352 um), and the register port's pins end at 0.55 of the die width.
     - clock check of the own checks (run D2's tree: 361.9 ps with
       placement-estimated wires; run D6's final database: 323.0 ps and
       skew 44.3 ps at SS on extracted wires; run D7, which signed off:
       323.1 ps and 44.4 ps; the release run XR1: the same)
     - fixed, closed by the release run XR1 of ``laudar_acq_x2`` 1.0
   * - X2
     - The channel was sized from the butterflies alone over the cluster's
       planned height (69.36 um), ignoring the halos, the pin-edge strips,
       the crossbars and the built height (70.32 um). The placeable width
       of 43.0 um would have run at 83%.
     - medium
     - The channel holds the butterflies, crossbars and twiddle register
       (2,522 um2) at 65% over the built height, plus halos and strips:
       63.504 um.
     - ``reports/2_3_macros.rpt`` of run D2
     - fixed
   * - X3
     - No wire budget was given for stage 1 (bank read to butterfly) or
       stage 6 (write crossbar), which the 60 ps balance bounds. A write
       crossbar bit drives four registers at the corners of a 51.7 x
       36.7 um box, a Steiner tree of 125 um against 69 um.
     - medium
     - Judged at placement, per butterfly. If stage 1 falls short, the
       bank read data can be registered (D = 8, hold 591 cycles within
       610), which needs a reason from a report under the RTL freeze.
     - stage check of the own checks, per butterfly (run D6: stage 1
       keeps 293.5 and 344.8 ps, stage 6 255.0 ps, every group within
       49.8 ps after the balance stage, so the bank read stays
       unregistered; runs D7 and XR1 the same figures)
     - met without the RTL change, closed by the release run XR1
   * - X4
     - No drop estimate for the cluster. The released block used 9.7 of
       its 12.6 mV on VSS beside bank 0, and the last bump pad ended 30 um
       west of the east banks' edge.
     - medium
     - The bump columns are centred across the core, so the east banks lie
       under a column of pads, and the cluster moved west (X1). The 0.288
       um M6 strap is held in reserve.
     - sign-off's drop check (runs D3, D6, D7 and XR1: 1.46%, 9.2 mV,
       against 2%; D7's and XR1's VSS 1.36%)
     - met, closed by the release run XR1
   * - X5
     - Grid points that fell on a macro moved 2.5 um out from its edge,
       which for buffer 2's east edge lands on buffer 3 (0.128 um away),
       and two channel points fell inside the west banks' halos and pin
       strips. The 7 by 5 grid then left a cell 24.7 um from its nearest
       cluster before the cells spread.
     - medium
     - The released 8 by 5 grid is kept (42 clusters, 1,008 cells, 1.1%).
       A displaced point moves to the nearest place 5 um from the macro
       edge that is clear of every macro, halo and strip.
     - spare check of the own checks (runs D7 and XR1: the farthest of
       87,363 design cells lies 23.9 um from its nearest cluster centre,
       limit 25 um)
     - fixed
   * - X6
     - Spare flops were to be checked only against leaves of the free tree,
       but nothing draws a leaf towards a tied flop, and the released
       rule allows a leaf of the branch that clocks the registers the fix
       works with. In release 1.1, 18 of its 19 misses lay in the gated
       units.
     - medium
     - A spare flop starts beside the nearest flop of any branch, and the
       check measures the nearest leaf of any branch, as the released plan
       does. The spares stay before the clock tree, as the plan asks.
     - spare check of the own checks
     - changed
   * - X7
     - The stage balance pooled both butterflies, which can hide a spread
       inside one of them. Only butterfly 0 carries the frame point and the
       neighbour path.
     - low
     - ``scripts/stage_slack.tcl`` also reports each butterfly's stages.
     - stage check of the own checks
     - fixed
   * - X8
     - The plan did not state the size against the 50,000 cells that the
       requirements first planned.
     - low
     - The specification states it (76% over, the FFT alone 31,402 cells).
     - specification
     - fixed
   * - X9
     - Arithmetic slips: 240.9 for 239.7 um, the cluster height, and the
       floorplan report printing a channel derived from 1,066 um2 of named
       logic beside the override.
     - low
     - Corrected, and the report prints both the channel used and the
       channel that the named logic gives.
     - specification, ``reports/2_3_macros.rpt``
     - fixed

The reviewer found the outline (52.06% at 1.61:1, both sides on the grid),
the pin edges and pitches, the bank pins (40-bit buses take 5.64 um of a
33.6 um edge), the bank scheme at two butterflies (hold 583 by the formula
and 585 measured, D = 7) and the shared routing and power limits sound.

Ninth review
============

The derivative's closure changes were reviewed against the requirements
and the changed scripts (commit a633dc4 and the specification's sections
Synthesis, Clock tree and scan enable, and Stage balance), while run D4
stood at global routing. The reviewer read the scripts, the logs and
reports of D4's first attempt and small Tcl models of the balance loop,
and ran no timing on the databases.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Y1
     - The scan enable tree named each buffer and the net that it drives
       alike (``scan_enable_0_0`` in COMPONENTS and NETS). A netlist
       written from such a database declares a wire and an instance of one
       name, which Icarus, Yosys and Verilator refuse, so gate-level
       simulation, equivalence and the hand-off netlist would fail.
     - high
     - The nets are named ``<buffer>_net``. D4 was stopped in detailed
       routing and restarted from detailed placement.
     - sign-off's gate-level simulation and equivalence on D4's final
       netlist
     - fixed
   * - Y2
     - The balance kept a swap that only moved excess from one group to
       another (both butterflies' spread 100 to 90 ps while butterfly 1's
       rose 70 to 80 ps, total unchanged), so one path could be slowed
       for one group and sped up for another.
     - medium
     - A swap is also undone if any group's spread rises above both its
       old value and the target.
     - ``reports/5_5_balance.rpt`` of D4
     - fixed
   * - Y3
     - Spare flops that move beside a leaf after the tree (up to 16.6 um)
       widened their cluster's box, whose centre the 25 um spread check
       measures from, with 1.0 um of margin in run D3.
     - medium
     - Where a design moves spare flops, the cluster's box is taken from
       its gates alone.
     - spare check of the own checks
     - fixed
   * - Y4
     - The first feed repeater hung on the branch input net, so bank 1
       sat one buffer deeper than the other banks and lost the lead over
       the flops that write it, which the released plan keeps for the
       macros' 50 ps input hold. The log also printed the distance to the
       leaf as the feed length.
     - low
     - The repeater hangs on the net above the feeding buffer and takes
       its place, so the bank keeps its depth, and the distance is
       measured from the feeding buffer and printed as such.
     - clock check of the own checks, hold of D4
     - fixed
   * - Y5
     - No sign-off mode times a change of ``scan_en``, and the tree has
       far less delay than the 32-buffer series had (about 70 to 90 ps at
       FF, estimated).
     - low
     - ``scan_en`` must change only while the clocks are stopped
       (specification, section Clock tree and scan enable). The flow's
       constraints leave it free, so repair meets hold from the pin to
       every enable.
     - flow hold repair, D4's ``4_3_cts`` report
     - reason given
   * - Y6
     - A change of the tree script rebuilt no placement, since the
       placement stage's stamp left it out.
     - low
     - The script joined the placement stage's stamp in ``x2.mk``.
     - ``make -n x2-place``
     - fixed
   * - Y7
     - The balance report's hold after each swap was taken at the swap
       and never read again, the text gave the setup and hold rules
       loosely, and the derivative lets the stage end over the target.
     - low
     - Hold is read again at every swapped output at the end, and the
       stage fails if any fell below 3 ps. The text matches the code. The
       stage goes on over the target because the own checks judge the
       spread of each butterfly and of both, and list a miss.
     - ``reports/5_5_balance.rpt``, own checks
     - fixed
   * - Y8
     - The specification gave D1's synthesis as 82,096 cells beside the
       Size table's 82,088, put stage 6 under butterfly 0, and described
       stage 1 of butterfly 1 as a macro read alone.
     - low
     - Corrected (82,096 is the synthesis report's count, 82,088
       sign-off's).
     - specification
     - fixed
   * - Y9
     - The specification's new sections and the pending rows lagged the
       flow commit.
     - low
     - Both land with D4's results.
     - this commit
     - fixed
   * - Y10
     - The synthesis wrapper works only while the stock script calls
       ``abc``. With ``SYNTH_WRAPPED_OPERATORS`` it would call ``abc_new``
       and map everything in one run without notice, and a stale report
       would look valid.
     - low
     - ``x2.mk`` deletes the report before synthesis and fails unless the
       log holds the wrapper's line.
     - the synthesis stage of ``x2.mk``
     - fixed

The reviewer found the butterfly cone sound: the only sequential cells at
mapping are the scan-less flops, one clock gate type and the two macros,
which the cone stops at, and no combinational path crosses its edge, so
mapping it apart changes neither function nor the timing of paths across
it. The tree's size (546, 69, 9 and 2 buffers), the balance loop's end,
the swaps' reach (no clock buffer, no spare) and the released block's
build with ``DESIGN_TOP`` unset were also found sound.

================================================
Mutant survivors and the extra checks (T1 to T3)
================================================

The derivative's first pass left mutants 8, 19 and 25 alive at two
butterflies, and its control draw caught 14 of 20, exactly its bar. Its
three extra bench checks ran only at two butterflies. The runs below are
on the working tree after bbac217, with the bench of commit 822aaa3, on 4
threads.

Survivors
=========

Each survivor was traced through the RTL to what it changes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 8 (all draw)
     - The correlator also produces lag +33 (sample 127), one cycle after
       +32. That power reaches the peak search only in the cycle after
       ``done``, when the scheduler has taken ``cor_tau`` and
       ``cor_power``, and the next start clears it.
     - equal at the ports (T2)
   * - 19 (all draw)
     - The pilot's clock gate is always open. While idle only
       ``seq_phase`` and data registers with their valid flags at 0 move,
       and ``start`` sets them again.
     - equal at the ports (T2)
   * - 25 (all draw)
     - The FFT's gated clock always runs. With nothing valid in the
       pipeline, ``peak_key`` keeps its value and the power registers load
       only on neighbour pulses.
     - equal at the ports (T2)
   * - 92, 93 (control)
     - One flag of the descriptor queue's age matrix stuck: two answers
       are picked at once and merged, or none is and the queue stops.
     - killed by the answer-order check in ``test=overload``
   * - 98 (control)
     - A one-beat window writes into the buffer that its carrier used
       last, and bumps that buffer's word count.
     - killed by the one-beat window check in ``test=framing``
   * - 96, 102, 110 (control)
     - Coefficient load inverted (the unique word is locked while busy,
       so ``coef`` already holds it), pilot ``seq_active`` set at reset
       (``start`` sets it anyway), FFT pick ignoring entry 2 (at most one
       burst ever waits for the FFT).
     - equal at the ports (T2)

The two new checks follow the specification. The answer-order check puts
the queue's entries into a chosen age order in eight rounds and answers
all of them in one cycle with MISSED_WINDOW, and the headers must leave
oldest first. The orders are the four zigzag paths over the eight entries
and their reverses, so that every ordered pair of entries is once
adjacent in age. The one-beat window check gives carriers 24 and 25 the
same buffer, sends carrier 24's one-beat window in the middle of carrier
25's window, and expects carrier 25's burst intact.

Runs
====

- T1: ``signoff run signoff/laudar_acq_x2.toml --only
  lock,design,bench,coverage,mutants -j 4`` on the derivative's patched
  copy, 6 min 17 s. Every check passed: mutants 27 of 30 caught (3 others
  proved equivalent) and control 17 of 20 (1 other proved equivalent),
  against 27 and 14 before; coverage 99.872% of lines and 99.489% of
  branches, unchanged.
- T2: ``scripts/mutant_ports.sh`` on the same copy with the six hand-made
  mutants in ``tests/cases/mutants/`` (8, 19, 25, 96, 102, 110), 3 min
  6 s. Each is equal at the ports in all 12 runs, 302,046 port changes
  compared, and every line that the bench prints is equal too. Mutant 98
  applied by hand the same way was seen at the ports (first difference in
  ``test=framing``), which shows that the script can fail.
- T3: ``scripts/bench_extra_checks.sh`` on release 1.2.1's patched copy at
  one butterfly, 25 s. All five checks pass, with no listed miss:
  ``desc_ready`` judged in 379,552 cycles, the write in reset 2 times,
  the frame clip 101, the answer order 120 and the one-beat window 102
  times. With ``desc_ready`` changed to ``enable & two_free`` in a copy of
  the RTL the script failed (37,489 of 386,802 cycles), as did the answer
  order (32 of 120).

The released benches (``signoff/laudar_acq.toml`` and release 1.2.1's
``signoff/laudar_acq_eco.toml``) were run with ``--only design,bench``
from the commit before and from the new bench. In all 11 and 12 runs
every line that the bench prints is equal, run by run. Only Verilator's
own lines differ (wall time, and the source line of its ``$finish``
notice).

Not done: the full ``.ci/run`` with the new step ran in CI only (see the
run table). Verilator 5.046 dropped a store to a class member that the
same task overwrote later although a task called in between reads it, so
the bench keeps the current check's name in a queue instead.

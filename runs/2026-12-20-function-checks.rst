===============
Function checks
===============

``signoff run signoff/laudar_acq.toml --only lock,design,bench,goals,coverage,mutants``
at commit 16d2cba (run S1).

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   figures: bench_fft_hold_cycles=1097 bench_fft_butterflies=1
   bench_header_latency_cycles=1352 fft_hold_overhead_cycles=73
   header_latency_over_hold=255

Coverage is 99.9% of lines (1,528 of 1,530) and 99.5% of branches (582 of
585). Mutants: 26 of 30 caught over all modules and 17 of 20 in control
logic, both at the bar or above it. The survivors were:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench missed it
   * - ``layout_table[84]`` stuck at 0 (LAYOUT4, p2 bit 4)
     - no burst or read-back used that bit of that register
   * - ``layout_fits`` stuck at 1
     - no descriptor had a legal layout that did not fit its length
   * - a carry-save bit of the butterfly's pair carry inverted
     - no operand pattern reached it
   * - bit 0 of a constant in the FFT bank read enable
     - changes a RAM's idle pins only
   * - frame slot 0 written while slot 1 is written
     - no pilot write fell inside an FFT's first pass
   * - the age comparison of the FFT pick stuck at 0
     - at most one burst ever waits for the FFT, so the comparison never decides
   * - the early reset of ``m_axis_tvalid`` stuck at 0
     - the bench did not check that tvalid falls with the readies

We then added a bench check for each survivor that can be seen at the ports,
and confirmed each on a hand-made copy of the RTL with the mutant applied
(the copy fails, the real RTL passes). The registers run now walks every bit
of every layout register and runs a burst on each, the edges run puts a
legal but non-fitting layout in every queue entry and adds bursts whose
peak lands next to a rounding boundary, and the compute-reset run checks
that ``m_axis_tvalid`` and ``desc_ready`` are low in the first cycle that
``s_axis_tready`` is. The same checks at commit a1144a2 (run S2) gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - S1
     - S2
   * - all modules
     - 26 of 30
     - 29 of 30
   * - control logic
     - 17 of 20
     - 18 of 20

Three survivors remain, each judged unreachable at the ports and left as
listed survivors:

- The FFT bank read-enable constant only leaves bank 3's read enable set
  during reset. Those reads have no side effect and their data is never
  used.
- The frame-slot write decode (drawn on point 0 only) would overwrite slot
  0's point 0 while the pilot unit writes point 0 of slot 1. The FFT reads
  point 0 three cycles after its start, and the pilot unit writes it 16 to
  17 cycles after its own start, so the FFT has always read it first.
- The FFT pick's age comparison never decides, because at most one burst
  waits for the FFT: the pilot unit starts only with a free frame slot, and
  a slot is freed only when the FFT finishes.

``scripts/bench_butterflies.sh 3`` (a width the design does not accept) was
run once as a bad input: every run stops on the FFT's bank assertions and
the script reports ``butterflies 3: 0 passed, 10 failed``.

An earlier run at two butterflies (same checks) passed with the same
survivors, and the bench's first full run caught one fault of the register
port (a read after a one-cycle ``reg_rst_n`` pulse completed with an
abandoned write's acknowledge), fixed in commit b32b8ce.

Run S3
======

With every registered array packed and the owners kept binary (commit
79a013f), ``signoff run ... --only lock,design,bench,goals,mutants,coverage``
passed: 30 of 30 mutants caught over all modules and 18 of 20 in control
logic. The two control survivors are the frame-slot decode and the FFT pick
by age above. A bench check in the overload run now holds the pilot unit
and the FFT to age order at the ports (commit d7b1dcd). It fails on a copy
whose pilot unit picks the youngest burst, but neither survivor can fail
it, for the reasons given above.

After the butterfly was cut by bit count (run B1), one new survivor
inverted a carry-generate term of its low add. That fault shows only after
a long run of propagating bits. The mutation check compiles the bench's own
units from the unmutated sources, so a unit test alone cannot catch it. The
new ``test=butterfly`` run therefore drives the butterfly on its own against
the model's butterfly and also sends 24 bursts whose last FFT pass lands 1
to 15 LSB above a rounding step (commit 7113c1a). With it, the check
catches that mutant. The run was also seen to fail with the whole butterfly
mutated (A's Q one LSB off), and it passes with one and two butterflies.
The same fault on the two difference paths (outputs B) is caught by the unit
test but not by the bursts, so a later draw there could still survive.

A weakness seen on the way: with Verilator's ``+verilator+rand+reset+2``
every run stops at time 0 on the assertion at ``rtl/acq_fft.sv`` line 879,
before reset acts. Sign-off's runs use other starting values and do not
show it.

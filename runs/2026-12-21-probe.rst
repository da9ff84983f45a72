=====================================
Interface probe of release 1.1 (Q1)
=====================================

Before release 1.2 we probed release 1.1's RTL as a new integrator would.
The probe bench, ``tests/probe/laudar_acq_probe_tb.sv``, was written from
the interface specification and the specification alone, without the RTL
or the project's bench, and tests the block at its limits, on errors and
across mode changes. It found one fault, which release 1.2 fixes.

The probe bench builds with Verilator 5.046 from the RTL files of
``design.json``, the memory models in ``sim/`` and its own latch model of
the clock gate cell, ``tests/probe/icg_model.sv``, and runs one case for
each ``+test=`` name::

    verilator --binary --timing -Wno-fatal --top-module laudar_acq_probe_tb \
      <RTL files of design.json> sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv \
      tests/probe/icg_model.sv tests/probe/laudar_acq_probe_tb.sv -Mdir OBJ -j 8
    OBJ/Vlaudar_acq_probe_tb +test=NAME +period_ns=0.889

The build with Verilator's default optimization took 23 min 51 s, nearly
all of it in the C++ compile. All 11 cases together run in about 1.2 s.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - ``+test=``
     - What it covers
     - Release 1.1
     - Run time
   * - ``desc_fields``
     - L = 112 and 512 and the values around them, L = 116, 1023 and 0, the
       fit rule at p3 = 9, the highest layout (54, 56, 58), layouts never
       written, carriers 0 and 63, tags 0 and 15, time stamps 0 and all
       ones, ignored bits set, timing at both ends, the LAYOUT write check
     - pass
     - 0.15 s
   * - ``window_tags``
     - tags passed over by 8 and by 7 across the wrap, tags ahead by 15 and
       9, equal tags bound oldest first, another carrier's window, a
       descriptor in the cycle of the first beat and one cycle earlier,
       later beats' tags ignored
     - pass
     - 0.21 s
   * - ``egress_stall``
     - eight answers waiting and one in egress, ``desc_ready`` low, STATUS
       at 8 entries and 4 buffers, the rest leaving oldest first
     - pass
     - 0.12 s
   * - ``thresholds``
     - both thresholds at 0 and at all ones, a power equal to its threshold
       and one above it, all-zero samples, the clip at -32768
     - pass
     - 0.20 s
   * - ``backpressure``
     - one and two stall cycles on every beat, random back-pressure, data
       stable while stalled, two carriers interleaved
     - pass
     - 0.12 s
   * - ``no_descriptor``
     - beats while disabled, windows with no descriptor, a one-beat
       window, DROPPED_BEATS exact, status 2 for a short window
     - pass
     - 0.03 s
   * - ``lock_edge``
     - a locked write in the cycle where busy rises (16 trials) and across
       the cycle where it falls (24 trials), RO and unmapped accesses
     - pass
     - 0.07 s
   * - ``reset_compute``
     - compute reset mid-packet and mid-window, handshakes low, the first
       beat after the reset, a register write raised during the reset,
       registers and counters cleared
     - pass
     - 0.09 s
   * - ``reset_register``
     - register reset mid-traffic, a taken write performed with no
       ``reg_ack``, requests raised in the first and last cycle after it
     - pass
     - 0.08 s
   * - ``overflow``
     - six bursts for four buffers, status 3 twice
     - pass
     - 0.10 s
   * - ``abandon``
     - a write abandoned after 1 to 9 ``reg_clk`` cycles, in three phases
       against ``clk``, then a read
     - **fail**
     - 0.10 s

The probe checks timing, data symbols, counts, TLAST, status, carrier,
tag, time stamp and reserved bits exactly, with its own correlator model.
It does not check the frequency and peak fields against a model, only that
they are 0 where the status leaves them unfilled and that they repeat.

Fault: a stray acknowledge after an abandon
===========================================

The interface specification (section Register port) says that a master
that lowers ``reg_req`` before ``reg_ack`` rises has abandoned the
transfer, that the block performs it but raises no ``reg_ack`` for it,
and that a later request is therefore never answered with an abandoned
transfer's result. In release 1.1 a write abandoned one ``reg_clk`` cycle
before its acknowledge still gets a one-cycle ``reg_ack`` after
``reg_req`` has fallen::

    CHECK FAIL test=abandon check=abandoned_no_ack held=4 phase=0 cycle=2561 expected=0x0 observed=0x1
    CHECK FAIL test=abandon check=abandoned_no_ack held=4 phase=1 cycle=2795 expected=0x0 observed=0x1
    CHECK FAIL test=abandon check=abandoned_no_ack held=4 phase=2 cycle=3029 expected=0x0 observed=0x1
    misses: 3
    BENCH FAIL

    reg cycle 538 (clk 2421): reg_rst_n=1 reg_req=1 reg_ack=0 reg_err=0 desc_ready=0
    reg cycle 539 (clk 2426): reg_rst_n=1 reg_req=0 reg_ack=0 reg_err=0 desc_ready=0
    reg cycle 540 (clk 2430): reg_rst_n=1 reg_req=0 reg_ack=1 reg_err=0 desc_ready=0
    reg cycle 541 (clk 2435): reg_rst_n=1 reg_req=0 reg_ack=0 reg_err=0 desc_ready=0

The port sees ``reg_req`` through its input flop ``request_in``, one cycle
late, and ``reg_ack`` rose on ``request_in`` alone. A master that raises
its next request as soon as it may could take that acknowledge, and the
abandoned write's answer, as its own. The document states the intended
behavior and the RTL breaks it, so the RTL is fixed: ``reg_ack`` now also
needs the pin high (``eco/rtl.patch``).

The project's bench gets the case as ``+test=abandon`` (``eco/tb.patch``).
It sweeps the hold from 1 to 8 cycles in eight phase bins of 111 ps
against ``clk``, with two follow-ups: a read 30 cycles later, and a read
raised in the first cycle that the interface allows. After each trial the
abandoned write must read back and the follow-up must get its own data.
The sweep ends only when every bin has seen the acknowledge within 8
cycles, so the abandons land in every cycle up to the acknowledge.

On release 1.1's RTL with the bench patch (sign-off's bench, run from
``make fix-source`` copies)::

    BENCH FAIL abandon: reg_ack raised with no request (cycle 4685)
    BENCH FAIL abandon: write of 4220d192 abandoned after 4 reg_clk cycles, phase 408 ps: reg_ack high at 1 falling reg_clk edges with reg_req low (cycle 4854)
    ...
    BENCH FAIL abandon: stopped after 8 failures

    BENCH FAIL registers: read of 07: reg_err 1, expected 0 (cycle 4746)
    BENCH FAIL registers: read of 07: 00000000, expected 00000102 (cycle 4746)

The second failure is the REVISION read of the same patch, which release
1.1 answers as an unmapped address. On the patched copy all 12 runs pass,
``+test=abandon`` in 0.23 s::

    phase 0 to 110 ps: reg_ack after 5 to 5 reg_clk cycles, abandoned after 1 to 4
    ...
    phase 777 to 888 ps: reg_ack after 6 to 6 reg_clk cycles, abandoned after 1 to 5
    abandon: 1 descriptors, headers by status 1 0 0 0 0 0 0, 18078 cycles
    BENCH PASS

Open
====

- The probe bench describes release 1.1. Its ``lock_edge`` case expects
  0x07 to be unmapped, so it fails on release 1.2 by design, where 0x07 is
  REVISION. The project's bench carries the REVISION check.

- In release 1.1 the stray acknowledge always fell within its one low
  cycle, so no follow-up request actually received the abandoned answer
  in either bench. The follow-up check would catch it but has not been
  seen to fail on a real fault.
- The bench's abandon test covers abandoned writes to one register with
  the engine idle. Abandoned reads, refused writes, traffic and abandons
  that meet a reset are not covered.
- With the bench's failure cap of 8, release 1.1's log shows only hold 4
  at 288 to 408 ps. A run with the cap lifted failed 15 of the 16 trials
  that abandon one cycle before the acknowledge. The one that passed was
  at phase 0, where both clock edges coincide and event order decides.
- The bench reads ``$realtime`` inside expressions as whole nanoseconds
  in this Verilator, so ``at_reg_falling_edge()`` never matches and
  ``reg_start`` waits one more ``reg_clk`` cycle than intended. The new
  test copies the time into a real variable first. The older tasks are
  left as they are, which spaces back-to-back accesses one cycle further
  apart than intended.
- Questions the documents leave open, which the probe did not count as
  faults: whether ``desc_valid`` may fall without a transfer (the
  ``lock_edge`` case relies on it), the exact cycle in which the compute
  reset ends (the probe took the 26th edge that samples ``rst_n`` high,
  which the RTL matches), and counter wrap, which was not tested.

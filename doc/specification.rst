========================
Laudar-ACQ specification
========================

Laudar-ACQ is the burst acquisition engine of a multi-carrier TDMA return-link
demodulator. For every burst it finds the symbol timing and the carrier
frequency offset. It then passes the burst's data symbols on, taken at that
timing, behind a header that carries both estimates. One engine serves one
channelizer band of up to 64 carriers, and the gateway ASIC holds four
engines. The block is hardened flat in ASAP7 at 1.125 GHz. The level and its
top module are both named ``laudar_acq``.

The controller announces each burst with a descriptor, and the channelizer
then streams the burst's capture window. The engine answers every descriptor
with one packet: a header, followed by the data symbols when the acquisition
succeeded. Timing comes from a correlation against the unique word (UW).
Frequency comes from the periodogram of the UW and three pilot blocks, a
periodogram over disjoint pilot blocks [PALMER]_ (section 2.2.2) whose maximum
is the maximum-likelihood estimate [FITZ]_ (section II). It is computed with a
zero-padded 256-point FFT and refined by parabolic interpolation between the
peak bin and its neighbours [PALMER]_ (section 2.2.1, equation 2.31).

The ports, packet formats and registers are specified in the interface
specification. This note holds the internals, the arithmetic common to the
model and the RTL, and the physical plan.


Burst format
============

A descriptor announces a capture window of L symbols, where L is a multiple of
8 from 112 to 512. At two samples a symbol and four samples a beat, a window
is 2L samples, L/2 stream beats and L/2 buffer words. Buffer word w holds
beat w of the window, so window sample n is sample n mod 4 of word
floor(n/4).

The first and last 16 symbols of the window are guard for the timing search.
The burst proper has N = L - 32 symbols, numbered k = 0 to N - 1. At timing
tau, a sample offset from -32 to +32 in half-symbol steps, symbol k is window
sample ``32 + 2k + tau``. The earliest symbol at the earliest timing is sample
0, and the latest at the latest timing is sample 2L - 2, so every symbol of
every timing lies inside the window.

- The UW is k = 0 to 31.
- Pilot block q (q = 1, 2, 3) is k = 8 p_q to 8 p_q + 15, with (p1, p2, p3)
  taken from the layout register that the descriptor selects.
- The data symbols are every k from 32 to N - 1 that lies in no pilot block,
  in increasing k. There are N - 80 of them, from 0 at L = 112 to 400 at
  L = 512.

A layout is legal when 4 <= p1, p1 + 2 <= p2 and p2 + 2 <= p3 <= 58. A legal
layout keeps the pilot blocks clear of the UW and of each other, and keeps
every non-zero FFT input in the first 60 points of the frame. A layout fits a
burst when 8 p3 + 16 <= N. For L <= 512 the fit rule alone gives p3 <= 58,
so that bound matters only to the LAYOUT write check. A descriptor is valid
when L is in range and a multiple of 8, and its layout is legal and fits.
The smallest valid burst is L = 112 with layout (4, 6, 8), which has no data
symbols.

UW and pilot symbols are QPSK with a 2-bit code c. Bit c[0] set negates the
in-phase part and bit c[1] set negates the quadrature part, so the symbol is
``(+-1) + j(+-1)``. The pilot pattern of 16 symbols is the same for all three
blocks, and symbol k = 8 p_q + i of block q is pilot symbol i.


Units
=====

A burst passes through the units in a fixed order. Every unit serves one burst
at a time, and only the unit that currently serves a burst addresses its
sample buffer. The single-port buffers therefore need no arbitration beyond
the burst's state.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Scheduler
     - ``acq_scheduler``, ``acq_desc_queue``
     - descriptor queue, window binding, buffer ownership, grants, answers,
       busy and status, counter pulses
   * - Ingress
     - ``acq_ingress``
     - sample port, per-carrier framing, buffer writes
   * - Sample buffers
     - ``acq_buffer_port``, ``acq_buffer_ram``
     - four 256x128 single-port SRAMs with their read multiplexers
   * - Correlator
     - ``acq_correlator``, ``acq_corr_tap``, ``acq_corr_power``
     - 32-tap UW correlation over 65 lags, timing decision
   * - Pilot unit
     - ``acq_pilot``
     - modulation wipe, sums by eight, frame writes
   * - Frame register
     - ``acq_frame``
     - two slots of ten non-zero FFT input points
   * - FFT
     - ``acq_fft``, ``acq_butterfly``, ``acq_fft_bank``,
       ``acq_twiddle_rom``
     - 256-point radix-2 FFT, power and peak search, neighbour reads
   * - Interpolator
     - ``acq_interp``
     - parabolic offset by one division, frequency word
   * - Egress
     - ``acq_egress``
     - header and data beats on the output stream
   * - Register file
     - ``acq_regfile``
     - register storage and the compute side of the handshake
   * - Register port
     - ``acq_reg_port``
     - ``reg_clk`` side of the handshake
   * - Clocking
     - ``acq_reset_sync``, ``acq_sync``, ``acq_clock_gate``
     - reset synchronizers, two-flop synchronizers, clock gates

Scheduler and descriptor queue
------------------------------

Descriptors enter an 8-entry queue. The queue keeps the acceptance order of
its entries in an age matrix, and this order is the burst's age for every
later decision. An entry is held from acceptance until egress takes its
answer. Egress takes an answer, and so frees its entry, before the header
leaves. With egress stalled, eight answers wait in the queue and a ninth in
egress, and ``desc_ready`` holds off further descriptors.

The descriptor pins are registered before the queue sees them, and the
descriptor takes the free entry of lowest index in the next cycle. The
``desc_ready`` flop is set without knowing whether the current cycle
transfers, so it is computed as if every cycle with ``desc_ready`` high
transferred. It stays high only while a second entry is free beyond the one
that transfer may take, and with one entry left it is high at most every
other cycle. The exact rule is given in the interface specification.

Validity is judged against the layout registers when the descriptor takes
its entry, and the entry keeps only the layout index. The lock rule keeps the
layouts fixed while any entry is in use. Busy also counts a descriptor that
sits in the pin register, one cycle before it takes an entry, while
``STATUS[5:2]`` counts entries only.

An entry waits with its carrier and window tag until a window of that carrier
starts. The binding rules, the order of outcomes at a window's first beat and
how early a descriptor must arrive before its window are given in the interface
specification. A bound entry then moves through filling, ready, correlator,
pilot unit, frame, FFT and interpolator, and finally holds a pending answer.
A burst that ends early carries its status from the point where it stopped.

Grants go oldest first:

- the correlator to the oldest burst whose window is complete,
- the pilot unit to the oldest burst that has passed the correlator, when one
  of the two frame slots is free,
- the FFT to the oldest filled frame slot, which is freed at FFT done,
- the interpolator to the burst that the FFT has just finished.

At most one burst ever waits for the FFT, because the running FFT holds one
of the two frame slots. A window takes the free buffer of lowest index. A
buffer is owned from the window's first beat until the answer of its burst
becomes pending with status 2, 4 or 5, before its header leaves, or until
egress has accepted the last beat of its status-0 packet (the header when
it has no data beats).

The scheduler offers the oldest pending answer on ``ans_*`` in every cycle,
from registers. Egress takes the answer offered in a cycle with
``ans_valid`` high and ``egr_busy`` low, and confirms with ``ans_take`` in
the next cycle. The scheduler frees the entry at ``ans_take`` and does not
offer the captured answer again in between. Egress keeps ``egr_busy`` high
until the packet's last beat is accepted, so the next answer is taken only
then. An older burst that finishes late is still offered first, because the
choice is made again in every cycle.

The scheduler also drives ``STATUS`` and the counter pulses. The counter
pulses are registered, one cycle after the egress pulses.

Ingress
-------

Ingress registers each beat at the pin. ``s_axis_tready`` comes from a flop
and is low only while the compute domain is in reset, because the channelizer
cannot wait. A mode (idle, fill, discard, drop) and a buffer index per
carrier frame the 64 interleaved carriers, and each buffer has its own word
counter. At a window's first beat ingress matches the waiting entries of the
carrier, chooses the outcome and takes a buffer. The beat is then written to
buffer word 0, and each following beat of the carrier to the next word, until
the window closes at TLAST or after L/2 beats. Beats that are not kept are
discarded up to the carrier's TLAST.

The decision is made two cycles after the beat's handshake, and the write
request follows one cycle later. The carrier table is written one cycle after the decision, so
a beat that directly follows one of its own carrier takes the decided mode
and buffer from the decision stage instead of the table.

Sample buffers
--------------

Four ``fakeram_256x128`` macros, one burst each, sit behind ``acq_buffer_ram``
in ``acq_buffer_port``. Each of the three readers (correlator, pilot unit,
egress) has its own read interface. A read has a latency of three cycles: the
port registers the request, the macro registers the read, and the port
registers the selected data. A write replaces the whole word and reaches the
macro two cycles after ingress presents it.

Correlator
----------

The correlator is a transposed-form FIR at symbol spacing over the first 32
words of the buffer (samples 0 to 127). It reads one word every four cycles
and takes one sample a cycle. Each sample is clipped and pre-added once into
S and D, and the pair (``corr_sample_s``, ``corr_sample_d``) is broadcast to
all 32 taps (``g_tap[m].u_tap``). Each tap picks S or D from its UW code and
adds or subtracts it into a 22-bit partial sum of each component in one
cycle, then passes the sum two registers down the chain. The 65 outputs are
squared in a five-stage pipeline of 7-bit digits and compared as they leave
it. A burst takes 139 cycles from start to done. The arithmetic is given
below.

Pilot unit
----------

The pilot unit reads the UW and pilot words at the chosen timing, one word
every two cycles. That is 40 words, or 44 when tau mod 4 is 2 or 3 because
each block then straddles one more word. It wipes the modulation off each
known symbol with adds and subtracts only, sums by eight with saturation and
writes the ten non-zero frame points of the burst into a free frame slot, in
index order. The layout is written with point 0, and done follows point 9 by
one cycle. A burst takes 89 cycles, or 96 when tau mod 4 is 2 or 3.

The correlator and the pilot unit sample every input (buffer, slot, tau,
layout, UW and pilot pattern) only in their start cycle.

Frame register
--------------

``acq_frame`` holds two slots, so the pilot unit can prepare the next burst
while the FFT works. A slot holds the ten non-zero points (index 0 to 3 for
frame points 0 to 3, index 4 to 9 for p1, p1 + 1, p2, p2 + 1, p3, p3 + 1) and
the layout {p3, p2, p1}, written on ``fr_pos_we``. The slots have no reset.
Every other frame point is zero and is never stored. The FFT's first pass
reads the slot directly, so zero padding costs no bank writes.

FFT
---

A 256-point radix-2 decimation-in-time FFT with ``FFT_BUTTERFLIES`` (B)
butterflies a cycle, where B is 1 or 2. The data is held in four two-port
``fakeregfile_128x64`` banks behind ``acq_fft_bank``. Twiddles come from
``acq_twiddle_rom``, which ``scripts/gen_twiddle.tcl`` generates. The last
pass also forms the power of every output and keeps the peak. The FFT then
reads the two neighbours of the peak back from the banks and asserts done.
The organization and its arguments are given below.

We build the block with B = 1, the top's default. The first synthesis (ORFS
at SS, same settings) gave 83,868 cells with two butterflies and 69,008 with
one. One butterfly comes nearer the first plan's 50,000 cells, and its hold of
1,097 cycles stays within 1024/B + 98 = 1,122. Both widths pass every bench
run. The derivative ``laudar_acq_x2`` is built with B = 2 (see Derivative
laudar_acq_x2), and its bench runs with the other width.

The datapath from the twiddle registers to the results runs on the FFT's
gated clock. The sequencer, the bank read-port registers and the control
pipeline run on ``clk``.

Interpolator
------------

``acq_interp`` starts one cycle after FFT done and samples its inputs in
that cycle. It forms the parabolic offset from the peak and its two
neighbours with one division and assembles the frequency word. The quotient
lies in -16 to 16, so a restoring division of five steps, one quotient bit a
cycle, is enough. Done follows start by 8 cycles.

Egress
------

Egress sends the header beat and then the data symbols, four a beat, read
from the buffer at the chosen timing. Each buffer read yields a pair of
symbols. The data symbols lie in four segments, between the UW, the three
pilot blocks and the end of the burst, and each segment is a whole number of
beats. The buffer read path crosses the die and is pipelined.

Beats pass through a FIFO of four entries. A read is made only with a place
reserved for its pair, and nine pairs in flight fill the four entries and the
half beat. They also cover the nine-cycle round trip from the request to the
release of the place, so one pair a cycle is sustained. Within a segment a
data beat leaves every two cycles. The first beat of a segment can follow
the previous one by three, and the first data beat follows the header by 9
to 10 cycles.

The output register is the port register. ``m_axis_tready`` drives only the
enables of its 131 flops and one flop that records it (``ready_seen``), and
the rest of egress learns of an acceptance one cycle later. The header, the
counter and the buffer-release pulses (``egr_header_sent``,
``egr_header_ok``, ``egr_done``) therefore come two cycles after the
accepting cycle. A status-0 answer with N = 80 is one beat, and its
``egr_done`` comes with the header.

Register file and port
----------------------

The register storage lives in the compute domain in ``acq_regfile``. The port
on ``reg_clk`` (``acq_reg_port``) registers ``reg_req`` in its own input flop.
When it takes a request it loads ``reg_we``, ``reg_addr`` and ``reg_wdata``
into holding registers, which are the first flops after those pins, and
raises a request level.

The compute side synchronizes the level and, on its rising edge, copies the
holding registers into its own. It decodes the access one cycle later, and
one cycle after that the write takes effect and the acknowledge level rises,
with the read-data and error holding registers already written. The write strobes
are one-hot and registered. The port synchronizes the acknowledge, copies the
held result to ``reg_rdata`` and ``reg_err``, raises ``reg_ack`` and drops
its request level. The compute side drops the acknowledge once the
synchronized request reads low. ``reg_ack`` rises about 7 ``reg_clk`` cycles
after ``reg_req``.

The holding registers have no reset. They are stable whenever the other
domain samples them, because each is written before the level that announces
it changes. Only the two levels cross through ``acq_sync``. ``reg_err`` is
reset to 0 and ``reg_rdata`` has no reset.

A master that drops ``reg_req`` before the acknowledge has abandoned the
transfer. If the port had taken it, the compute side still performs it, but
the port swallows its acknowledge and takes the next request only after that acknowledge has come
and gone. Otherwise a request raised meanwhile would be answered with the
abandoned transfer's result. ``request_in`` lags the pin by a cycle, so
``reg_ack`` also needs the pin itself high at the edge where it rises.
Releases 1.0 and 1.1 lacked that term (see Metal fix of release 1.2).

The port also takes a request only if it has sampled ``reg_req`` low since
the last request it took (``request_dropped``). The register reset clears
this flop while ``reg_req`` is high, so after any register reset, power-up
included, a request is taken only once ``reg_req`` has been low.


Arithmetic
==========

The model and the RTL must agree bit for bit. Every rule below holds exactly
as written.

Formats and rounding
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Rule
   * - Sample I, Q
     - signed 16
     - two's complement
   * - Correlator S, D
     - signed 17
     - from clipped samples
   * - Correlator partial sum
     - signed 22
     - exact
   * - Correlator power
     - unsigned 32
     - bits 43 to 12 of the 44-bit sum of squares
   * - Pilot wiped symbol
     - signed 18
     - from raw samples, exact
   * - Frame point
     - signed 20 a component
     - sum of eight, saturated to +-(2^19 - 1)
   * - FFT data
     - signed 20 a component
     - each pass halves with round-half-even
   * - Twiddle
     - signed 16 a component
     - W^0 = (32767, 0)
   * - FFT power
     - unsigned 32
     - exact
   * - Frequency
     - signed 16
     - 2^-16 of the symbol rate

Round-half-even by 2^16 (``RHE``) of a value v is

::

    q = v >>> 16                (arithmetic shift)
    r = v[15:0]
    RHE(v) = q + ((r > 0x8000) || (r == 0x8000 && q[0]))

Modulation wipe
---------------

Wiping multiplies a sample by the conjugate of a QPSK symbol. With S = I + Q
and D = I - Q:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Code
     - Real part
     - Imaginary part
   * - 00
     - S
     - -D
   * - 01
     - -D
     - -S
   * - 10
     - D
     - S
   * - 11
     - -S
     - D

Correlation
-----------

Each component is clipped first, I' = -32767 when I = -32768 and I' = I
otherwise, and likewise for Q. S and D are formed from I' and Q'. Then

::

    C(tau)     = sum over k = 0..31 of wipe(x'[32 + 2k + tau], uw_k)
                 for tau = -32..32
    Power(tau) = (Cr^2 + Ci^2)[43:12]
    tau*       = the lowest tau with the largest Power(tau)

In the transposed-form FIR, tap m holds ``conj(uw_(31-m))`` and the chain
output at sample n (n = 62 to 126) is C(n - 94). The decision compares lag
values, not arrival order.

Pilot sums
----------

The pilot unit works on raw samples without the clip.

::

    r_k   = x[32 + 2k + tau*]
    a_k   = uw_k for k < 32, pilot_i for k = 8 p_q + i
    z_k   = wipe(r_k, a_k)
    F[m]  = sat(sum over k = 8m..8m+7 of z_k),  per component
    sat(v) = min(max(v, -(2^19 - 1)), 2^19 - 1)

The sum is formed exactly before the saturation. F is non-zero only at
m = 0, 1, 2, 3, p1, p1 + 1, p2, p2 + 1, p3, p3 + 1 and is zero up to 255.
A point is stored as {Q[19:0], I[19:0]}.

FFT passes and twiddles
-----------------------

The input is in bit-reversed order, ``x0[i] = F[bitrev8(i)]``, and the output
in natural order. Pass s (0 to 7) runs, for every j with bit s of j clear,

::

    k = j mod 2^s
    e = k << (7 - s)
    (x[j], x[j + 2^s]) = BF(x[j], x[j + 2^s], W^e)

with the butterfly, per component,

::

    t = W * b          exact, tr = br*wr - bi*wi and ti = br*wi + bi*wr
    A = RHE(a * 2^15 + t)
    B = RHE(a * 2^15 - t)

The ROM holds W^e for e = 0 to 63, 32 bits each as {wi, wr}:

::

    wr_e = min(32767, round(32768 * cos(2*pi*e/256)))
    wi_e = -min(32767, round(32768 * sin(2*pi*e/256)))

where round is to the nearest integer with ties away from zero. For e = 64 to
127, ``W^e = -j W^(e-64)``, that is (wr, wi) = (wi_(e-64), -wr_(e-64)). W^0 is
encoded as (32767, 0) because +1.0 does not fit 16 bits. No component is
-32768, so the -j rotation (a swap and one negation) is always exact. The ROM
is combinational and is indexed by e mod 64. The butterfly applies the -j
for e >= 64 (see Butterfly order).

In the butterfly, each result component comes from one carry-save tree,
modulo 2^36, that takes both products and the a x 2^15 term. That term
enters as {a, 0x7FFF}, a -1 constant sits in the tree and two free carry
slots add the rest, so the tree adds 2^15 in all. Bits 35:16 of the sum are
then the result rounded half up, and bit 0 is cleared on a tie, which gives
round-half-even.

After the last pass, ``P[n] = Xr^2 + Xi^2`` exactly. Every component is below
2^15 by then (see the value ranges), so the power is formed from the low 16
bits of each component. The peak n* is the lowest n with the largest P,
decided by comparing indices because the passes do not visit the bins in
order. The running maximum compares the key {valid, P, ~n} strictly, so ties
keep the lowest bin. The neighbours are ``P[(n* - 1) mod 256]`` and
``P[(n* + 1) mod 256]``.

Parabolic interpolation
-----------------------

::

    num  = P[n* + 1] - P[n* - 1]                 (signed)
    den  = 2 P[n*] - P[n* - 1] - P[n* + 1]       (never negative)
    off  = 0 if den = 0, else trunc(16 * num / den)  (toward zero)
    b    = n* if n* < 128, else n* - 256
    freq = 32 b + off

This is equation 2.31 of [PALMER]_ in units of 1/32 bin. The frame samples
are eight symbols apart, so one bin is 1/2048 of the symbol rate, or 32 LSB of
the 16-bit frequency. Because P[n*] is the largest power, \|num\| <= den and off
lies in -16 to 16. The frequency lies in -4112 to 4080 and fits 16 bits. The
zero padding from 60 used points to 256 is about four times, within the two to
eight times that [PALMER]_ (section 2.2.1) gives for parabolic interpolation.

Value ranges
------------

We saturate nothing inside the FFT. The following bounds show why no value
can leave its format.

*Correlator.* After the clip every component is at most 32767, so
\|S\| and \|D\| are at most 65534. The 32-term sum is at most 32 x 65534 =
2,097,088, below 2^21 = 2,097,152, so 22 signed bits hold it exactly. Without
the clip a full-scale burst would reach exactly 2^21. The sum of squares is
below 2 x 2^42 = 2^43 and fits the 44 bits.

*Pilot unit.* A raw S can be -65536, whose negation needs 18 bits. The sum of
eight lies in -2^19 to 2^19 and needs 21 bits before the saturation.

*FFT data.* A frame point has a magnitude of at most (2^19 - 1) sqrt 2. After
pass s, the value at j is 2^-(s+1) times a sum, with unit twiddles, of the
2^(s+1) frame points whose low 7 - s index bits match. Half of them have index
128 or more, where the frame is zero, and at most ten are non-zero overall.
The magnitude after pass s is therefore at most

::

    2^-(s+1) * min(2^s, 10) * 2^19 sqrt 2  <=  2^18 sqrt 2  <  370,800

against the 20-bit limit of 2^19 = 524,288. Rounding adds at most half an LSB
a component per pass. A twiddle deviates from its unit value by less than
0.003%, which adds at most 4 LSB a pass while the operands are largest.
Together they stay below 30 LSB after eight passes, far inside the margin of
about 150,000. Every butterfly output therefore fits 20 bits. Note that pass 0
has b = 0 in every butterfly, because its b inputs are frame points 128 to
255.

*FFT power.* After pass 7 the magnitude is at most 2^-8 x 10 x 2^19 sqrt 2 +
30, below 29,000, so each component is below 2^15. P is then below 2^30 and is
exact in 32 unsigned bits.

*Interpolator.* P is below 2^30, so den is below 2^31 and \|16 num\| below
2^34.


FFT organization
================

Bank map
--------

Point x (x[7:0]) lives in

::

    bank    = {x1^x3^x5^x7, x0^x2^x4^x6}
    address = {region, x[7:2]}

Given the bank and x[7:2], bits x0 and x1 follow, so the map is one to one and
fills 64 words of each bank per region. Pass s writes region s mod 2 and,
from pass 1 on, reads region (s - 1) mod 2. Pass 0 reads the frame register.
A pass therefore never writes a word that it has still to read. The result of
pass 7 stays in region 1 for the neighbour reads.

Butterfly order
---------------

With B = 2, pass s pairs bit s with the partner bit t = s ^ 1. Each cycle
handles the four points that differ only in bits s and t, which are two
butterflies (bit t clear and bit t set). A pass takes 64 cycles. With B = 1,
one butterfly runs a cycle in 128 cycles a pass. The order of the groups
within a pass is free, and we run them in natural order with zeros
inserted at bits s and t (at bit s for B = 1).

Both butterflies share one twiddle register. Butterfly 0 (bit t clear) uses
W^e. Butterfly 1 uses W^e when t > s, and W^(e+64) = -j W^e when t < s,
because its k then gains 2^(s-1). The -j is applied per butterfly by its
``rotate`` input: butterfly 0 rotates when e[6] is set, and butterfly 1 when
e[6] or s[0] is set.

No bank port conflict
---------------------

Flipping an even bit of x flips bank bit 0 (vector 01), and flipping an odd
bit flips bank bit 1 (vector 10). Bits s and t = s ^ 1 are one even and one
odd, so the four points of a cycle sit in banks b, b ^ 01, b ^ 10 and b ^ 11,
which are four different banks. Every bank read port sees one read a cycle.
The writes of a cycle go to the same four points a fixed depth later, so they
too fall in four different banks, on the separate write port. With B = 1 the
two points differ in one bit and lie in two banks.

No read before its write
------------------------

A pass starts reading only after the last write of the previous pass has been
captured. Let D be the butterfly depth, from the edge at which a bank captures
the read address to the edge at which it captures the write (at most 9). The
sequencer waits D idle cycles after each pass, so a pass takes
128/B + D cycles, and no read of pass s + 1 can see a value that pass s has
not yet written. The hold of one acquisition is

::

    hold = 8 * (128/B + D) + E

where E covers the end of the acquisition after the last pass. The limit
1024/B + 98 needs 8 D + E <= 98 for either B. The built butterfly has D = 7
(six logic stages and the write), and E = 15 (three power stages, three peak
stages, the neighbour reads and done), so 8 D + E = 71. The neighbours
n* - 1 and n* + 1 are read from region 1 in two cycles, because they can
share a bank (14 and 16, for example).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - B
     - Start to done, from the formula
     - Grant to release, measured
     - Limit
   * - 1
     - 1,095
     - 1,097
     - 1,122
   * - 2
     - 583
     - 585
     - 610

The workload run measures the hold as the largest spacing of status-0
headers at full load, which adds the grant and release cycles to the
formula. The latency run measures a header latency of 1,352 cycles at B = 1
and 840 at B = 2, the hold plus 255 in both cases, against the bound of the
hold plus 400.


Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - Clock
     - Functional period
     - Shift period
     - Relation
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 5.0 ns
     - compute domain
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 5.0 ns
     - asynchronous to ``clk``

The only crossings are the request and acknowledge levels of the register
port, each through a two-flop ``acq_sync``, and the holding registers that
those levels announce.

Each domain has its own reset pin (``rst_n``, ``reg_rst_n``, active low). An
``acq_reset_sync`` takes the pin through two flops and stretches it into the
active-high synchronous ``rst``, a flop output. The reset stays asserted
while the synchronized pin is low and for exactly the stretch count of cycles
after the last cycle in which it reads low, so it lasts at least that count
for any pulse that is captured. No ASAP7 scan flop has an asynchronous reset, so both
clocks must run during reset.

The handshake outputs of the streams are flops themselves, so a reset that
reached them through ``rst`` would let one more transfer through in its
first cycle. The compute
synchronizer therefore also gives ``rst_early``, which is ``rst`` one cycle
ahead. It clears ``s_axis_tready``, ``desc_ready`` and ``m_axis_tvalid``, so
all three are low from the first cycle of a compute reset, and
``s_axis_tready`` rises in the first cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Domain
     - Stretch
     - Reason
   * - ``clk``
     - 24 cycles (21.3 ns)
     - longer than the port's acknowledge-to-request-drop path, see below
   * - ``reg_clk``
     - 8 cycles (32 ns)
     - clears the port and its acknowledge synchronizer

The compute stretch follows from the register port. A transfer that completes
just before a compute reset has its acknowledge sampled by the port at the
latest when the reset clears it. The port drops its request level at most
four ``reg_clk`` cycles (16 ns) after that sample, and the compute
synchronizer needs up to three ``clk`` cycles (2.7 ns) to see the drop, about
19 ns in all. A 21.3 ns reset therefore ends only after the request is seen
low, and a completed transfer is never performed again.

The register stretch covers the opposite case. The register reset clears the
port's acknowledge synchronizer, which then reads low whatever the compute
side's acknowledge level is. That level needs about four ``clk`` cycles to
fall once the request level has dropped, and the 32 ns register reset
outlasts them, so the port never takes a new request while an old
acknowledge is still high. This holds only while ``clk`` runs.

In ``scan_mode`` the synchronizer is bypassed, ``rst = !rst_n`` directly, so
the tester controls reset.

Clock gates (``acq_clock_gate`` around ``ICGx1_ASAP7_75t_L``) stop the
correlator, the pilot unit, the FFT datapath and the register-file write
storage while idle. The test enable of every gate is ``scan_en``. Every gate's
enable is ORed with its domain's ``rst``, because a synchronous reset must
see clock edges to reach the flops behind the gate.

The design is full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``).
Fifteen chains hold ``clk`` flops and chain 15 holds the ``reg_clk`` flops.
The RTL ties ``scan_out`` low. Every flop is swapped for its scan twin before
placement (``flow/scan.tcl``), and the chains are stitched by location after
cloning (``flow/scan_chains.tcl``). The compute flops are cut into 15
vertical strips of equal count, and each chain climbs the western half of its
strip and comes down the eastern half, so that it starts and ends near the
scan pins on the south edge. A chain never ends on the first stage of a
synchronizer. Once the clock tree is built, each chain keeps its flops but
is ordered by leaf buffer, so that neighbours in a chain share a leaf and
need no hold buffer between them (``flow/scan_reorder.tcl``). The ASAP7
scan flop has only a ``QN`` output, so every link inverts. The stitching
and clock-tree stages write the chain order to ``reports/scan_chains.tsv``, and
``scripts/scan_shift.sh`` shifts a pattern through all 16 chains in a
gate-level simulation. In shift mode ``scan_en`` and ``scan_mode`` are 1 and
both clocks run at 5 ns.


Timing plan
===========

Targets apply at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. Clock
uncertainty is 27 ps for setup and 8 ps for hold. The two SRAM macros have a
typical-only timing view (218 ps clock to output, 50 ps setup), so they carry
a 10% derate (240 ps and 55 ps) and every figure that rests on them is an
estimate.

Logic per stage
---------------

An LVT flop at SS takes about 75 ps from clock to output at a light load and
about 20 ps of setup. From 889 ps this leaves 889 - 27 - 75 - 20 = 767 ps,
and 5% OCV on that path leaves about 730 ps of logic and wire a stage.

Repair margins
--------------

Each stage repairs against the estimate it has, with a margin for what the
next stage will see.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin at FF
     - Why
   * - Placement and cloning
     - none
     - none
     - ideal clocks, no hold
   * - Clock tree
     - none
     - 5 ps
     - the ECO stage repairs hold on extracted parasitics
   * - Global route
     - 10 ps
     - 5 ps
     - extraction took up to 24 ps from paths through the far loads of wide
       nets that this estimate had met (run S4)
   * - ECO on the routed database
     - 3 ps
     - 3 ps
     - the flow's extraction and sign-off's differ by a few picoseconds

Up to run F3 the tree and global-route stages repaired hold with 10 ps, and
no stage repaired after detailed routing. The ECO stage (``flow/eco.tcl``
and ``flow/eco_route.tcl``) reads the extracted routed database at SS and
FF, repairs slew, setup and hold, legalizes only the cells it changed, and
routes the nets of those cells again. Its report lists every change. The
routed database is written before the stage extracts it again for its
report, because extraction reorders the wires and drops the router's
patches (run F4E). In runs F5 and F6 the stage found setup at SS met by
13.3 ps and hold missed by 16.2 ps at 7 endpoints, added 23 hold buffers,
routed their 68 nets with no violation and left hold at +1.75 ps, which
sign-off confirmed. After it the butterfly stage balance
(``flow/stage_balance.tcl``, section Butterfly stages) swaps threshold
voltages in place, and the fill, final database, GDS, SPEF and views come
from its result.

Port budgets
------------

Budgets count from the mean clock arrival, so the insertion delay cancels.
Every port with a budget is registered in the first flop after its pin, and
every output comes straight from a flop. The exceptions are
``m_axis_tready``, which drives the enables of the egress port registers,
and, from release 1.2, ``reg_req``, which also reaches ``reg_ack``'s flop
through two gates of the fix.
A port register whose clock arrives off the mean loses the difference from
its budget. The sign-off clock check holds every register on a port path
within 5% of the period (44 ps on ``clk``) or 30 ps of the mean arrival.
The minimum input delay is 0, which needs hold buffers at
the inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - Interface
     - Clock
     - Outside delay
     - Inside the block
   * - Samples (``s_axis_*``)
     - ``clk``
     - 355 ps
     - 889 - 27 - 355 = 507 ps
   * - Descriptors (``desc_*``), both ways
     - ``clk``
     - 480 ps
     - 889 - 27 - 480 = 382 ps
   * - Egress (``m_axis_*``), both ways
     - ``clk``
     - 400 ps
     - 889 - 27 - 400 = 462 ps
   * - Register port (``reg_*``)
     - ``reg_clk``
     - 2.0 ns
     - 4000 - 27 - 2000 = 1973 ps
   * - Scan, shift mode
     - both at 5.0 ns
     - 2.0 ns
     - 5000 - 27 - 2000 = 2973 ps

Clock tree
----------

The compute clock enters at the south-west corner. The target insertion delay
is 350 ps with 80 ps of skew at SS. The FFT and egress are farthest from the
entry and set the insertion delay.

The tree is built by OpenROAD's tree builder (``flow/cts.tcl``) from a root
buffer near the centre of the sinks, and it balances everything below, the
branches behind the four clock gates included. All clock buffers are SLVT
(``BUFx4``, ``BUFx8`` and ``BUFx12f``), and clock wires are estimated at
M5's resistance, since the tree routes on M4 to M7. The builder's branch
points stay where its H-tree puts them, over the macros too
(``-no_obstruction_aware``). Moved off the sample buffers, they had gathered
near the centre, and level-6 buffers there drove leaves up to 126 um away
on the far side of the buffers, which set the latest arrivals (review U1,
run U1). The legalizer moves the few that land on a macro to its edge.

The tree builder would put the eight SRAM macros on a tree of their own,
clocked well before the flops, so their clock pins leave the clock net
before the tree is built. Each then gets a buffer of its own (``BUFx12f``,
since the pin takes 25 fF) next to the pin. Up to run F4 it was fed from the
input of the nearest leaf buffer that drives flops of its former net, so the
SRAM was clocked with the flops that write it. Its inputs need 50 ps of hold,
and half of run F3's hold buffers served them. Since run H2 the SRAM's
buffer is fed one level higher, from the input of that leaf's branch buffer,
so the SRAM is clocked one buffer earlier than its neighbours. On the tree
stage of one scan database that cut the hold buffers from 3,126 to 1,840 and
the skew from 56.1 to 47.5 ps. The register clock has a tree of its own.

The plan asked for a separate trunk on upper metal to a single tap. The tree
builder's own top level takes that role. With its list of clock nets, the
builder leaves a hand-placed trunk alone but does not balance the gated
branches against the free ones, and without the list it buffers the trunk
again. On run G1's scan database the latest sink had about 150 ps of delay
before the first clock gate and 170 ps below it, so a trunk could shorten
only the first part. Moving the buffer on the port's net to the pin made the
next wire long and the latest sink 11 ps later (run U1).

On the routed database of run F1 the SRAM clock pins were the latest sinks,
because they shared leaf buffers with flops, and those flops saw clock slews
up to 111.8 ps at TT. That is why each SRAM clock pin has a buffer of its
own. On the routed database of run F3 the latest sink arrives at 343.2 ps
and the sinks spread by 71.3 ps at SS, SRAM pins included, and the clock
pin slew is 44.8 ps at TT. With the branch points left on the macros, run
F4 reads 316.0 ps, 52.0 ps and 23.0 ps (the FFT banks' four write clocks
not yet counted, review W5). The release run F7, with the SRAM clocks fed
one level up and all twelve SRAM clock pins counted, reads 334.0 ps of
insertion delay and 50.8 ps of skew at SS (``scripts/check_clock.tcl``),
and 27.5 ps of clock pin slew at TT (sign-off), which leaves 16.0 ps of
the 350 ps and 29.2 ps of the 80 ps. The SRAM clock pins arrive at 286.1
to 306.0 ps, and their buffers hang 15.2 to 52.2 um from the branch
buffers that feed them; the branch net that feeds FFT banks 0 to 2 has
47.6 ps of slew (review W6). At FF the compute clock's sinks arrive
between 165.7 ps (early path) and 226.5 ps (late path) on run F6's routed
database (``scripts/clock_latency.tcl``); the integration notes give the
figures of the final database.

Butterfly stages
----------------

The butterfly is cut by delay, not by function, so that the worst setup slack
of its logic stages lies within 60 ps across stages. The read crossbar shares
the bank-access stage, the twiddle is Booth-encoded a stage early, one
carry-save tree takes both products and the a x 2^15 term, and the write
crossbar shares the rounding stage. Stage registers are named ``bf_st<N>_*``,
and ``scripts/stage_slack.tcl`` reports each stage's worst slack on the
placed or routed database. The 60 ps spread applies to the six logic stages,
because the last stage carries only the wire to the bank. Each stage has a
budget of 700 ps, which keeps 30 ps of the logic limit in hand for wire that
placement adds.

The figures below come from the butterfly synthesized alone and timed with
OpenSTA at 889 ps and SS, with no wires and an ideal clock, using the flow's
abc speed script and a Kogge-Stone adder map. They are estimates. The
per-stage report of the first placement replaces them.

.. list-table::
   :header-rows: 1
   :widths: 10 54 18 18

   * - Stage
     - Content
     - Arrival (ps)
     - Slack (ps)
   * - 1
     - bank clock to output, read crossbar (frame point in pass 0), twiddle
       rotation and Booth encoding alongside
     - 367
     - 508
   * - 2
     - Booth partial products (19 rows a tree), carry-save levels 1 to 3
     - 392
     - 483
   * - 3
     - carry-save levels 4 to 6, the a x 2^15 rows for A and B
       (carry into bit 4 and the tie of bits 6:0 since run B1)
     - 390
     - 485
   * - 4
     - carry into bit 16, tie detection without carry propagation
       (bits 17:4 with carry-in and the tie of bits 15:7 since run B1)
     - 345
     - 538
   * - 5
     - bits 29:16 with carry-in (bits 29:18 since run B1)
     - 391
     - 491
   * - 6
     - bits 35:30, rounding, write crossbar into the bank write registers
       ``bf_st6_*`` in ``acq_fft``
     - 280 + 110
     - 499
   * - 7
     - write registers to the bank write port
     - 86
     - not timed

The spread over stages 1 to 6 is 55 ps alone. In the flat synthesis of the
whole block the placed stages spread by 133.6 ps (run P2), with 122 to 256 ps
of slack in every stage. Keeping ``acq_butterfly`` as its own synthesis
module made it worse (run H1, 253 ps, with 249 to 502 ps of slack), because
abc then maps every stage for speed.

In the flat synthesis abc turns the written-out prefix carries into ripple
chains of majority cells, so an adder stage's delay follows the number of
bits it ripples rather than its prefix depth. Stages 3 to 5 are therefore
cut by bit count (run B1): stage 3 also forms the carry into bit 4 and the
tie of bits 6:0, stage 4 adds bits 17:4 and stage 5 bits 29:18. On a
placement of the same flow the spread fell from 129.9 ps to 73.7 ps, with
stages 3 to 6 within 44.5 ps of each other. Stages 1 and 2 kept their logic,
but their slack moved by +51 ps and -24 ps between the two placements, so the
remaining spread is placement noise around unchanged paths. On the
global-route database of the same commit (run G1) the stages lie within
52.8 ps (157.2 to 209.9 ps of slack). On the routed database of run F4,
without the ECO stage, they lie within 23.1 ps (170.7 to 193.9 ps).

No repair aims at the spread, so it is what placement and routing leave:
run F6's final database spread by 60.8 ps, with stage 4 at 148.2 ps on one
ripple chain of 15 majority cells. Since then a scripted stage on the ECO
database (``flow/stage_balance.tcl``) swaps the slowest cell of the worst
stage's worst path to its SLVT twin of the same footprint, in place, until
the spread is within 50 ps; no wire changes. In the release run F7 one
swap raised stage 4 to 169.8 ps, and the final database reads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst setup slack at SS (ps)
   * - 1
     - 246
     - 200.8
   * - 2
     - 862
     - 172.7
   * - 3
     - 402
     - 182.5
   * - 4
     - 250
     - 169.8
   * - 5
     - 118
     - 209.1
   * - 6
     - 396
     - 174.8

a spread of 39.2 ps against 60 ps (``scripts/stage_slack.tcl`` on the
final database with its extraction).

Cloning
-------

The twiddle register (``twiddle_st0_word``) feeds every butterfly, the bank
read-address registers (``bank_rd_addr``) drive the four banks, and the
correlator's ``corr_sample_s`` and ``corr_sample_d`` feed 32 taps. With
B = 1 the twiddle register feeds a single butterfly, so its fan-out is half
that of the plan.

Cloning is a stage of its own after detailed placement
(``flow/clone.tcl``). A candidate register is cloned when the setup slack at
its output is under 100 ps after placement and repair. Its buffer tree is
removed, its loads are sorted along the longer side of their bounding box
and cut into groups of about eight (at most eight groups), and each further
group gets a copy of the register at the group's centre. The original keeps
the first group and moves to its centre. The copies share
``D``, ``CLK`` and ``SE`` with the original and are stitched into the scan
chains like any other flop. The nets are then buffered and repaired as in
the placement stage. The stage writes the slack of every candidate before
and after. A register whose worst copy is then no better than the register
was before cloning loses its copies again (review T4): in a new session,
``flow/clone_undo.tcl`` returns the loads to the original, removes the copies
and their buffers, puts the register back where it stood and repairs again.
``scripts/clone_table.tcl`` lists each copy of every cloned register with its
own slack on any later database, and names each register whose copies were
removed. On run G1's placement 8 of the 21 cloned registers lost their 56
copies in this way (run T4).

At placement the FFT's twiddle and bank-address registers have 300 to 690 ps
of slack, so none of them is cloned. Of the 34 sample-broadcast registers,
the 21 low-order bits are under 100 ps and each get seven copies beside the
original.
On the routed database of run F1 cloning raised the four registers that had
under 30 ps and lowered most of the others, because repair stops once a path
meets. The table is in the record of run F1.

In the release run F7, 21 registers were cloned into 147 copies, and 17 of
them lost their copies again, which leaves 28 copies on 4 registers. The
table below is ``scripts/clone_table.tcl`` on F7's final database with its
extraction at SS: the setup slack at the register's output before cloning
(at placement), and now the worst and best of its copies (the original
counted), or of the register alone where the copies were removed. The note
gives the reason a register keeps its copies, or compares a register
without copies with its worst copy at the cloning stage. Two of the four
registers that keep copies (``corr_sample_d[6]`` and ``corr_sample_d[7]``)
now have a worst copy below their slack before cloning; they keep them
because the cloning stage measured a gain, and the removal decides there,
not on the routed database. Three registers without copies lie below their
worst copy at the cloning stage (review W7, open). Every figure is positive
by 30 ps or more.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies now
     - Before cloning (ps)
     - Worst copy now (ps)
     - Best copy now (ps)
     - Note
   * - ``corr_sample_d[6]``
     - 7
     - 56.1
     - 47.0
     - 180.6
     - at the cloning stage its worst copy had 75.5 ps against 56.1 ps before
   * - ``corr_sample_d[7]``
     - 7
     - 71.9
     - 35.1
     - 198.5
     - at the cloning stage its worst copy had 73.2 ps against 71.9 ps before
   * - ``corr_sample_d[9]``
     - 7
     - 83.9
     - 85.4
     - 206.6
     - the worst copy is better than before
   * - ``corr_sample_d[10]``
     - 7
     - 68.9
     - 122.7
     - 237.8
     - the worst copy is better than before
   * - ``corr_sample_d[0]``
     - 0
     - 55.1
     - 36.1
     - 36.1
     - 36.1 ps now, at least its worst copy's 4.2 ps
   * - ``corr_sample_d[1]``
     - 0
     - 34.5
     - 32.9
     - 32.9
     - 32.9 ps now, at least its worst copy's 18.8 ps
   * - ``corr_sample_d[2]``
     - 0
     - 55.6
     - 44.4
     - 44.4
     - 44.4 ps now, at least its worst copy's 14.1 ps
   * - ``corr_sample_d[3]``
     - 0
     - 73.4
     - 48.0
     - 48.0
     - 48.0 ps now, at least its worst copy's 25.2 ps
   * - ``corr_sample_d[4]``
     - 0
     - 57.3
     - 39.4
     - 39.4
     - 39.4 ps now against 48.8 ps at its worst copy and 57.3 ps before cloning
   * - ``corr_sample_d[5]``
     - 0
     - 63.2
     - 52.4
     - 52.4
     - 52.4 ps now against 55.8 ps at its worst copy and 63.2 ps before cloning
   * - ``corr_sample_d[8]``
     - 0
     - 90.6
     - 74.9
     - 74.9
     - 74.9 ps now, at least its worst copy's 62.5 ps
   * - ``corr_sample_s[0]``
     - 0
     - 28.6
     - 30.8
     - 30.8
     - 30.8 ps now, at least its worst copy's 5.0 ps
   * - ``corr_sample_s[1]``
     - 0
     - 24.0
     - 35.6
     - 35.6
     - 35.6 ps now, at least its worst copy's 4.8 ps
   * - ``corr_sample_s[2]``
     - 0
     - 50.9
     - 46.2
     - 46.2
     - 46.2 ps now, at least its worst copy's 19.9 ps
   * - ``corr_sample_s[3]``
     - 0
     - 16.1
     - 43.6
     - 43.6
     - 43.6 ps now, at least its worst copy's 8.6 ps
   * - ``corr_sample_s[4]``
     - 0
     - 51.8
     - 47.8
     - 47.8
     - 47.8 ps now, at least its worst copy's 27.4 ps
   * - ``corr_sample_s[5]``
     - 0
     - 47.1
     - 43.3
     - 43.3
     - 43.3 ps now, at least its worst copy's 8.0 ps
   * - ``corr_sample_s[6]``
     - 0
     - 47.8
     - 35.8
     - 35.8
     - 35.8 ps now, at least its worst copy's 22.8 ps
   * - ``corr_sample_s[7]``
     - 0
     - 41.0
     - 50.0
     - 50.0
     - 50.0 ps now, at least its worst copy's 37.4 ps
   * - ``corr_sample_s[8]``
     - 0
     - 87.1
     - 31.3
     - 31.3
     - 31.3 ps now against 33.6 ps at its worst copy and 87.1 ps before cloning
   * - ``corr_sample_s[9]``
     - 0
     - 65.6
     - 45.6
     - 45.6
     - 45.6 ps now, at least its worst copy's 42.8 ps



Cell budget
===========

The requirements ask for about 50,000 standard cells as placed. The first
plan carried that figure and 7,500 um2 of cells as totals for the block,
with two butterflies and without a split by unit. Run F3 synthesized
69,311 cells, placed 67,232 and routed 74,768. This section takes those
figures apart by unit and by kind of cell and replaces the estimate.

Units at synthesis
------------------

The flow synthesizes flat, so only flops, clock gates and macros keep their
RTL path in the netlist. ``scripts/unit_cells_flat.tcl`` gives every other
cell to the unit whose flops, clock gates or macros its fan-out reaches.
A cell whose fan-out reaches several units, or only output ports, is
counted apart. The table below is its output on the synthesized database of
run F3, so the units add up to the flow's own count. A row that begins with
"of which" is part of the unit above it. The bank wrapper cells are the
inverters ahead of the FFT macro pins.

``scripts/unit_cells.sh`` synthesizes the same RTL with the flow's own
synthesis target and settings, but keeps every module
(``SYNTH_HIERARCHICAL=1`` with no minimum size), and counts the cells under
each instance of the top with ``scripts/unit_cells.tcl``. The last column is
its output for run F3's RTL (commit 78742fc). Kept as modules, the design
has 81,072 cells, 11,761 (17%) more than the flat netlist. Two effects make
up most of the difference:

- Every flop that synthesis may use has only a QN output. A kept module
  needs an inverter for each register bit that leaves it, while the flat
  netlist folds the inversion into the logic that reads the bit. The frame
  register needs 842 inverters for its 836 flops when kept and 3 when flat.
  Over the design the counts are 11,132 and 7,275.
- abc maps each kept module alone for delay. A tap takes 748 cells when kept
  and 494 in the flat netlist.

Flops differ by 64 between the two, mostly because the kept correlator
keeps the chain register of tap 0 (44 flops), which nothing reads, and the
kept scheduler keeps 18 more. The budget uses the flat figures.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 9 9 9 10 11

   * - Unit
     - Cells
     - Share
     - Flops
     - Inverters
     - Buffers
     - XOR, XNOR, MAJ
     - Kept as modules
   * - Ingress (``u_ingress``)
     - 3,108
     - 4.5%
     - 782
     - 440
     - 307
     - 133
     - 3,456
   * - Sample buffer port (``u_buffer_port``)
     - 5,467
     - 7.9%
     - 948
     - 1,098
     - 373
     - 0
     - 5,715
   * - Correlator (``u_correlator``)
     - 21,121
     - 30.5%
     - 3,469
     - 2,455
     - 1,239
     - 4,130
     - 29,007
   * - of which 32 taps (``g_tap[*].u_tap``)
     - 15,813
     - 22.8%
     - 2,772
     - 2,000
     - 560
     - 2,927
     - 23,936
   * - of which power (``u_power``)
     - 3,632
     - 5.2%
     - 382
     - 253
     - 217
     - 1,091
     - 3,731
   * - Pilot unit (``u_pilot``)
     - 2,276
     - 3.3%
     - 367
     - 256
     - 144
     - 174
     - 2,445
   * - Frame register (``u_frame``)
     - 2,837
     - 4.1%
     - 836
     - 3
     - 291
     - 0
     - 3,657
   * - FFT (``u_fft``)
     - 17,377
     - 25.1%
     - 2,143
     - 1,637
     - 1,376
     - 4,835
     - 17,728
   * - of which butterfly (``g_butterfly[0].u_butterfly``)
     - 7,473
     - 10.8%
     - 1,119
     - 721
     - 458
     - 3,007
     - 7,685
   * - of which bank wrappers (``g_bank[*].u_bank``)
     - 210
     - 0.3%
     - 0
     - 209
     - 0
     - 0
     - 4
   * - Interpolator (``u_interp``)
     - 1,791
     - 2.6%
     - 165
     - 166
     - 75
     - 461
     - 2,238
   * - Egress (``u_egress``)
     - 5,135
     - 7.4%
     - 975
     - 568
     - 389
     - 134
     - 5,189
   * - Scheduler (``u_scheduler``)
     - 6,697
     - 9.7%
     - 1,307
     - 269
     - 557
     - 70
     - 8,028
   * - of which descriptor queue (``u_desc_queue``)
     - 2,036
     - 2.9%
     - 561
     - 24
     - 195
     - 10
     - 2,709
   * - Register file (``u_regfile``)
     - 2,714
     - 3.9%
     - 496
     - 128
     - 514
     - 16
     - 3,183
   * - Register port (``u_reg_port``)
     - 294
     - 0.4%
     - 80
     - 36
     - 18
     - 0
     - 353
   * - Reset synchronizers (two)
     - 35
     - 0.1%
     - 14
     - 4
     - 0
     - 1
     - 56
   * - Logic that feeds several units
     - 443
     - 0.6%
     - 0
     - 215
     - 190
     - 0
     - 
   * - Logic that feeds only output ports
     - 16
     - 0.0%
     - 0
     - 0
     - 16
     - 0
     - 17
   * - Total
     - 69,311
     - 100.0%
     - 11,582
     - 7,275
     - 5,489
     - 9,954
     - 81,072

The plan gave no estimate by unit, so no unit can be held against one. What
sets the size of each unit, from the RTL and the counts above:

- Correlator taps. Each of the 32 taps holds two 22-bit registers for each
  component, because the chain advances once a sample and the taps are a
  symbol apart. That is 88 flops a tap and 2,772 in all. Each tap also adds
  or subtracts two operands of 22 bits in one cycle, chosen from S and D by
  its code, which takes about 200 cells per component.
- Correlator power. Both 21-bit magnitudes are squared from six 7-bit digit
  products each and summed over five stages. The pipeline holds 382 flops.
- Butterfly. Two 20 x 16 products per component are formed as Booth rows
  and added with the a x 2^15 term in carry-save form, cut into six stages
  by delay. The stage registers hold the carry-save vectors (1,119 flops,
  390 of them at the end of stage 2), and 3,007 cells are XOR, XNOR or
  majority gates.
- Rest of the FFT (9,691 cells, 1,024 flops). The power of the last pass is
  formed from Booth rows over three stages (about 400 flops), the peak
  search compares 41-bit keys in three stages (123 flops), and each bank has
  a write register (4 x 47 flops) behind the write crossbar. The read
  crossbar, the twiddle ROM (433 cells when kept), the address generation
  and the sequencer make up the rest.
- Sample buffer port. Four 128-bit write-data registers (512 flops), three
  128-bit read-data registers (384 flops) and three 4-to-1 read multiplexers
  of 128 bits.
- Scheduler and descriptor queue. Each of the 8 entries keeps its results
  until egress takes the answer (peak, frequency and timing, 424 flops),
  and its time stamp, length, carrier and tag (416 flops in the queue).
  The age matrix has 56 flags, and every grant and the answer choose the
  oldest of 8 entries.
- Egress. The beat FIFO of four 128-bit entries (512 flops), the output
  register (128) and the pair and half-beat registers (128).
- Frame register. Two slots of ten 40-bit points with their layout (836
  flops). No flop of the library has an enable, so every bit is held by a
  multiplexer under a decode of slot and index. The unit has no arithmetic
  and 3 inverters, so its remaining 1,700 gates are that hold and decode
  logic.
- Ingress. Three 128-bit stages from the pin to the write request (384
  flops) and the carrier table of 64 carriers with 4 bits each (256).
- Register file. The registers themselves (401 flops), the capture and
  read-data registers and the read multiplexer.
- Pilot unit and interpolator. Two 21-bit accumulators and the code shift
  registers, and a restoring division with a 34-bit remainder.

Across the block, the 11,582 flops are 17% of the cells. Of the 7,275
inverters, 5,052 sit directly behind a flop's QN output. Synthesis also
adds 5,489 buffers, which placement takes out again. Two butterflies, as
planned first, add about 14,900 cells (83,868 against 69,008 in the first
synthesis).

Registers that the function does not need
------------------------------------------

The RTL holds some registers that the function could do without. They are
recorded here and the RTL is unchanged.

- The sample buffer port gives each buffer its own 128-bit write-data
  register, yet ingress writes one buffer a cycle and a macro reads its
  write data only in its write cycle. One shared register would serve all
  four and save 384 flops with their hold multiplexers. It would drive 512
  macro pins along the 67 um buffer row.
- The correlator copies the UW at its start (``coef``), and the pilot unit
  copies the UW and the pilot pattern (``uw_codes``, ``pilot_codes``), 160
  flops in all. These registers are locked while any burst is in work, so
  the copies never differ from the register file. The pilot unit's copies
  also shift the codes out, and a code multiplexer would take their place.
- Tap m sums 32 - m terms, which need 17 + ceil(log2(32 - m)) bits. Taps 16
  to 31 carry 1 to 5 bits more than that, 124 flops that always hold copies
  of the sign. The requirements set the tap at a 22-bit add/subtract, so
  the width stays.

Together they are about 670 flops, and with their multiplexers and adder
bits an estimated 1,500 cells, about 2% of the synthesis.

Cells after synthesis
---------------------

``scripts/cell_classes.tcl`` sorts the cells of a database by name and
master into the classes below. The figures are its output on the
synthesized (floorplan) and placed databases of run F6 and on the final
database of the release run F7, which is F6's with one threshold swap.
Taps, end caps and fill are not counted (4,881 taps and end caps from
placement on). Run F3's figures, from which the planned size below was
derived, are in brackets where they differ.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Synthesis
     - Placement
     - Routed
     - Routed area (um2)
   * - Logic from synthesis
     - 53,005 (52,236)
     - 53,005
     - 53,005
     - 5,493.3
   * - Buffers from synthesis
     - 5,526 (5,489)
     - 16
     - 16
     - 1.2
   * - Flops (scan twins from the scan stage on)
     - 11,563 (11,582)
     - 11,563
     - 11,563
     - 4,216.2
   * - Clock gates
     - 4
     - 4
     - 4
     - 1.0
   * - Register clones
     -
     -
     - 28 (154)
     - 10.2
   * - Port buffers
     -
     - 408
     - 408
     - 29.8
   * - Repair buffers, functional
     -
     - 3,275 (2,986)
     - 3,242 (2,904)
     - 390.4
   * - Repair buffers, scan links
     -
     -
     - 15
     - 3.8
   * - Hold buffers at the input ports
     -
     -
     - 728 (995)
     - 53.1
   * - Hold buffers inside
     -
     -
     - 1,650 (3,038)
     - 120.3
   * - Hold buffers on the scan links
     -
     -
     - 316 (1,859)
     - 23.0
   * - Scan-in buffers
     -
     -
     - 16
     - 1.2
   * - Clock tree buffers
     -
     -
     - 1,554 (1,540)
     - 294.9
   * - Standard cells
     - 70,098 (69,311)
     - 68,271 (67,232)
     - 72,545 (74,768)
     - 10,638.4 (10,799.3)

Release 1.1 adds 1,008 spare cells (84 flops of 30.6 um2, and 924 gates
and ties of 83.3 um2), which ``scripts/cell_classes.tcl`` counts apart,
beside the SRAM macros and the fill. The design's cells above are the
same in release 1.1.

Scan adds no flops, since every flop becomes its scan twin, but it grows
the flop area from 3,372 to 4,216 um2. The hold buffers fell from 5,892 in
F3 to 2,694 in F7: the chains are ordered by leaf buffer (run O1), each
SRAM is clocked one buffer ahead of its neighbours (run H2), and cloning
keeps copies only where they gained (run T4).

Planned size
------------

We derive the size from run F3 stage by stage:

- Synthesis gives 69,311 cells, divided among the units as above.
- The timing-driven global placement removes 5,473 of the 5,489 buffers of
  synthesis and inserts 2,986 of its own, and the placement stage adds 408
  port buffers. The block is placed at 67,232 cells and 10,022 um2.
- Cloning adds 154 flops, the clock tree 1,540 buffers, hold repair 5,892
  buffers and scan stitching 16 scan-in buffers, while later repair leaves
  66 fewer repair buffers. The block is routed at 74,768 cells and
  10,799 um2.

The planned size is therefore about 67,000 standard cells as placed and
75,000 routed, with 10,800 um2 of cells, against the 50,000 of the
requirements. Ordering the scan chains by leaf buffer (run O1) removes
about 1,200 hold buffers, which run F3 does not include. The current RTL,
with the butterfly cut by bit count, synthesizes to 69,225 cells with a
butterfly of 7,395 (run N1). The release run (F6, with F7's swap)
synthesized 70,098 cells, placed 68,271 and routed 72,545 with 10,638 um2
of cells, inside the plan.


Floorplan
=========

Size
----

The first estimate is 7,500 um2 of standard cells, scan flops included. The
macros take 4 x 16.72 x 84.0 + 4 x 8.36 x 33.6 = 5,618 + 1,124 = 6,742 um2.
At the starting utilization of 52%, cells and macros over the core, the core is
(7,500 + 6,742) / 0.52 = 27,400 um2. At an aspect ratio of 1.6:1 that is
about 209 x 131 um. The first synthesis replaced the cell estimate (see
Cell budget). Run F3's synthesized netlist, with every flop at its scan
twin's size, took 10,032 um2, which at 52% and 1.6:1, on the grid of 0.432 um
across and 2.16 um up, gave a core of 227.232 x 142.560 um and a die of
231.552 x 146.880 um (34,010.4 um2). Since RTL freeze the floorplan stage
states these figures rather than deriving them, so that a netlist change
can't move the die, the bump feed points or the pin pitch. The floorplan
check still measures the starting utilization against 52%.

Placement
---------

Data flows from west to east.

- Ingress sits on the west edge.
- The four sample buffers stand in a row along the south edge of the western
  half, long edges north-south. They form two back-to-back pairs with their
  pins facing outwards. The first pair faces west into the ingress channel
  and east into the middle channel. The second pair faces west into the
  middle channel and east into the third channel. The three channels hold the
  write fan-out, the read multiplexers and the hold buffers that the SRAM
  pins need. At the first estimate the row takes 4 x 16.72 = 67 um of the
  western half's 105 um, which leaves about 12 um a channel, and 84 um of the
  131 um height.
- Over the buffer row only M5 to M7 are free, so the read multiplexers sit in
  the channels and one bus per reader leaves the row.
- The correlator and the pilot unit sit east of the buffers in the middle of
  the die.
- The four FFT banks form a 2x2 cluster flush with the north edge of the
  eastern half. Their pins face a central north-south channel that holds the
  butterflies. The cluster is 2 x 33.6 = 67 um tall. The interpolator sits
  beside it.
- Egress sits along the east edge, south of the FFT.
- The scheduler, the register file and the register-port logic sit under the
  north pins.
- The compute clock enters at the south-west corner, under the package's
  clock bump. The clock tree is described under the timing plan.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 12 18

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - West
     - ``s_axis_*``
     - 141
     - 0.9 um
   * - East
     - ``m_axis_*``
     - 132
     - 1.0 um
   * - North
     - ``desc_*``, ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - 144
     - 1.5 um
   * - South
     - ``scan_*``, with ``clk`` and ``rst_n`` at the south-west corner
     - 36
     - 5.8 um

Routing and power
-----------------

Signals route on M2 to M7, and M1 serves only inside the cells and for pin
access. M8 and M9 carry power only. Global routing keeps 55% of M2, 40% of
M3, 20% of M4 and 10% of M5 to M7 in reserve. Run F3 had 25% on every layer
and left 15,787 of the detailed router's 23,519 first-iteration markers on
M2, while M5 to M7 carried little. The new split moves about a third of the
M2 demand upwards with less wire in all (run F4). The grid has M1 and M2 rails, M5 and M6
straps every 2.7 um, M7 straps every 10.8 um, and an M8 and M9 mesh of
1.8 um straps every 6 um, which is the block's supply pins. Each macro gets
M5 straps every 1.08 um over its M4 supply pins, tied to M6. We model the
supply as sources on the M9 mesh at the bump sites, 16 um pads on a 32.4 um
checkerboard of VDD and VSS, until the chip's bump map is fixed.

The FFT draws about 3 W/mm2 against a block average near 1.9 W/mm2. Run F1
had the platform's M5 and M6 density (5.4 um) and a doubled M8 and M9 mesh
over the FFT only, and dropped 18 mV on VDD and 24.6 mV on VSS at the FFT
banks. OpenROAD's drop analysis of the next placement (run I1) found the
worst nodes at the banks' own supply pins, and once those were tied in by
the macro straps, in the rails and lower straps under the dense FFT cells.
The macro straps took the analysed worst drop on VDD from 14.9 mV to
8.4 mV, the finer M8 and M9 mesh to 7.8 mV, and M5 and M6 at 2.7 um to
4.9 mV. Sign-off
analyses more power than that run (its workload at SS), so its figures are
higher.

Static IR drop must stay within 2% per rail at SS, which is 12.6 mV at
0.63 V, with 3 mW per sample buffer and 1.5 mW per FFT bank (18 mW of macro
power). The 2% is this block's share, measured from its own M9 mesh.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 8 14 26

   * - Use
     - Wrapper
     - Macro
     - Count
     - Size (um)
     - Ports and timing
   * - Sample buffer
     - ``acq_buffer_ram``
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - one read/write port, pins on one long edge (M4), read data the cycle
       after the request
   * - FFT bank
     - ``acq_fft_bank``
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - one read and one write port, pins on one long edge, write mask tied
       to ones, write data bits 63:40 tied to 0, read data the cycle after
       the request

Both macros have typical-only timing (218 ps clock to output, 50 ps setup)
and carry the 10% derate. The simulation models in ``sim/`` are our own,
because the platform's models do not behave as the wrappers need. A write
replaces the word, reads are registered and read data holds while the macro
is not read.



Spare cells
===========

Release 1.1 adds spare cells to release 1.0, so that a fault found after
the base layers are made can be fixed in metal alone. Nothing else
changes: the RTL, the placement and wires of every released cell, the
pins, the outline, the clock tree and the boundary views stay as they
were. The spares serve no logic of the function until a fix uses them,
which is the one exception to the rule that every cell serves the
function. They are counted apart from the design's cells everywhere. The
spares are placed by a scripted stage on release 1.0's final database
(see Spare stage).

Mix and count
-------------

A metal-only fix of this design is expected to need some tens of gates and
a few registers inside one unit. Typical cases are a wrong constant in the
egress header, a missing qualification term in the scheduler, and one more
register in the FFT control. Such a fix also tends to sit next to the
ports, the FFT banks or the sample buffers, where the datapaths enter and
leave. We therefore spread many small clusters rather than a few large
ones. Each cluster holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Cell
     - Count
     - Use in a fix
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - an extra register, of the type and threshold of most released flops
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - a 2-to-1 mux with an inverter on its select, since the kit has no
       MUX2 cell, or the recirculating mux of a register with an enable
   * - ``INVx1_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 4, 1
     - mux selects, and the flop's output, which is QN only
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 3, 1
     - hold delay on a new path, and drive
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2, 2
     - a missing qualification term, or a synchronous reset
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
     - 1 each
     - small and-or terms
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1 each
     - a bit flip or compare, such as a corrected constant
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every spare input of the cluster, and gives a fix a constant
       zero
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant one for a fix, output open until then

That is 24 cells a cluster. With 42 clusters there are 1,008 spare cells,
84 of them flops, which is 1.4% of release 1.0's 72,545 routed cells. This
is a little above the usual 1%, because a register with an enable takes
an AO22 and two inverters besides its flop, and a new path at FF may need
a hold buffer. A cluster can therefore make both its flops into registers
with enables, or one register with an enable and a reset, and still keep
logic for their inputs.

A unit of this block covers at least one cluster pitch (28.4 x 28.5 um),
so each unit has one or two clusters inside it or at its edge, and the
larger units (correlator, FFT, scheduler) have four to nine. A fix of 40
gates and 4 flops therefore finds its cells within two or three clusters.

We keep no clock gate spare. A register that needs an enable in a fix
takes a spare flop with an AO22 as a recirculating mux, which leaves the
clock tree as it is. A missing term in an existing gate's enable is fixed
with logic spares ahead of that gate. A spare ICG joined to a leaf net
would add its own delay of about 20 ps at SS to the branch behind it, out
of balance with the rest of the tree, and the tree can't be rebalanced in
metal.

Placement
---------

The cluster centres form a grid of 8 by 5 over the core, at a pitch of
28.4 um across and 28.5 um up. A grid point that falls on a macro moves to
that macro's nearest edge, 2.5 um out. For the sample buffers this is
their pin edge, so 12 clusters sit where the buffers' inputs arrive. The
FFT bank points move to the banks' outer edges, and two more clusters sit
in the channel between the banks, which their pins face, at a quarter and
three quarters of its height. The west and east columns lie 14 um inside
the core, next to the ``s_axis_*`` and ``m_axis_*`` pins.

Each spare takes the free span nearest its centre among the sites that
release 1.0 filled, the tie first, then the widest cells. A spare keeps one
site clear of any released cell on each side, and no released routing on
M1, V1 or M2 may lie over it or its clearance. Its pins and its own wiring
are on those layers, and some cells (``SDFHx1``) have M2 inside, so a
released wire there would short to it, and every released wire stays. The
released routing is read from release 1.0's GDS, because the database's
wire paths leave out the router's patches. A spare flop's distance to the
nearest leaf buffer of the free clock tree counts as distance too. No
released cell is moved.

Spare flops
-----------

A spare flop has its clock, data, scan enable and scan input tied low, so
it never toggles. To use it, a fix cuts the clock pin from the tie net and
joins it to a leaf net of the clock branch that clocks the registers it
works with: the free tree, or the gated branch of the correlator, the
FFT, the pilot unit or the register file. A gated leaf must never clock a
register of the free tree, because it loses edges while its gate is off.
The new clock wire should stay within 10 um.

The leaf nets carry 1 to 17 flops, nine in the median. The added load is
the pin and the new wire, about 0.6 fF plus 0.2 fF per um, so a hook-on of
10 um adds about 2.6 fF to a leaf of some 5 to 10 fF. This moves that
leaf's arrival by about a picosecond at SS, against the 29.2 ps between
the skew measured on release 1.0 and the limit. Hold is not inherited
from the leaf's other flops. Every new path into and out of the new flop
must be timed at FF in the fix's sign-off, and may need one of the
cluster's BUFx2.

Spare flops stay out of the scan chains until used. A fix that uses one
must splice it into a chain, because the design keeps full scan. It is
inserted between two chain neighbours on the leaf that it is hooked onto,
so that the chains stay ordered by leaf and no shift-mode hold path
comes back. The chain table and the shift simulation then follow the
fix. The chain checks count the 11,591 released flops and check that the
``spare_*`` flops have their scan input and enable tied.

Hygiene
-------

- Every spare input is tied to its cluster's TIELO net, and every output is
  open.
- Every spare cell and every tie net is marked dont_touch in the
  database. A fix lifts the mark on what it edits.
- Spare cells are named ``spare_cNN_<cell>``, and their tie nets
  ``spare_cNN_lo``. The fill added after them is named ``FILLER_ECO_*``.
- Cell figures count spares apart from the design's cells, and the power
  figure includes their leakage.

Sign-off's structure check flags none of the spares (run S3): a tied input
is driven and an open output is no fault there, so no ``[[allow]]`` entry
is needed. The ``[frozen]`` table of ``signoff/laudar_acq.toml`` keeps the
ports, netlist, logic, clock tree, placement, pins, pin order and outline
of release 1.0's final database, and excepts ``spare_*`` alone, because the
spare cells and their tie nets are the change. The released fill that the
spares displace needs no exception: the rest of the fill is put back under
its own names, and the new fill only adds cells. The base layers are not
kept, since adding spares changes them by design.

Spare figures
-------------

``scripts/spare_cells.tcl`` checks the built database against this plan
(mix, ties, open outputs, dont_touch marks, placement) and measures the
figures below. It is one of the own checks.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Figure
     - Limit
     - Run S3
   * - Largest distance from a design cell to the centre of its nearest
       cluster
     - 25 um
     - 21.9 um (``_110591_``)
   * - Largest extent of a cluster
     -
     - 29.8 um (c27, whose flops found room only 20 um out)
   * - Spare flops with a leaf of some branch within 10 um
     - all 84
     - 82, unmet: ``spare_c06_sdff_0`` lies 10.6 um from a correlator
       leaf and ``spare_c00_sdff_1`` 11.5 um from a free-tree leaf
   * - Spare flops with a free-tree leaf within 10 um
     - all outside the gated units
     - 65. Of the 19 beyond, 18 stand in the correlator, pilot and FFT
       areas, whose nearest leaves are gated (1.2 to 10.6 um), and one is
       ``spare_c00_sdff_1``.

The leaf nets of the free tree carry 1 to 12 flops, nine in the median,
and those of the register clock 7 to 17. The figures come from the own
check on run S3's database (``build/laudar_acq/own_checks/spare_cells.log``
lists every flop with its nearest leaves).

Spare stage
-----------

``make signoff`` first rebuilds release 1.0's final database from the
files that release 1.0's stages read, none of which release 1.1 changes.
That database is the start, and its figures must equal release 1.0's
record (``runs/signoff-1.0.csv``). The spare stage then runs three steps
in ``build/laudar_acq/spare``.

#. ``flow/spare_sites.py`` reads the released routing on M1 to M4 from
   release 1.0's GDS.
#. ``flow/spare_place.py`` takes the fill out of the sites that the spares
   take, places the spares and connects their tie nets. The rest of the
   released fill is set aside, since with fill every row is one pin
   access group, which the router solves on one thread.
#. ``flow/spare_route.py`` routes the 42 tie nets on M2 to M4 in a scratch
   copy of the placed database. The copy holds only the clusters'
   surroundings: every instance more than 3 um from a cluster is left
   out, every released net loses its wire and is made special so that the
   router leaves it alone, the released routing near a cluster comes back
   as obstructions, and routing is blocked outside each cluster's box
   grown by 2 um. The routed tie nets are then copied into the placed
   database, whose released wires are never rewritten.
#. ``flow/spare_final.tcl`` puts the released fill back under its own
   names, fills the sites that are still open and writes the final
   database, from which the GDS, parasitics and views are made as for
   release 1.0.

Release 1.0's ECO routing took 2,415 s for 68 nets (run F6). Its log shows
the cause. The router treated all 73,583 nets as its own, so it computed
pin access over all 48,246 instance groups (3.6 minutes there, 6.6 in the
later clean run) and ran its first two optimization iterations over every
region of the die, with 27 GB of memory, while the markers fell only
from 47 to 45. The spare stage gives the router no net to route but the tie
nets. In run S3 it computed pin access for 14,264 instance groups in one
minute, and routed the tie nets in 719 s of the stage's 760 s. Its first
two iterations still sweep every region of the die (4:45 and 5:49),
because the router has no option to limit its area.

The stage changes no released cell or wire. In run S3 the frozen check
found 966 cells added and none moved, removed or resized, and 42 nets
routed, which are the tie nets. The LEF abstract is the same as release
1.0's, byte for byte, and the Liberty models differ by at most 0.76 ps at
SS and 0.48 ps at FF, because the extraction now sees the tie nets' metal
beside released wires. The worst setup slack at SS went from 13.139 to
13.138 ps, and the power on the workload from 80.263 to 80.267 mW, of
which 0.003 mW is the spares' leakage.

Release 1.1 is signed off on commit 03a695e by its release run R1, one
``make signoff THREADS=8 RELEASE=1`` from a clean clone into an empty
build folder (``SIGNOFF PASS laudar_acq: 30 passed; not applicable:
antenna, rebuilt, levels, faults``). R1 rebuilt the start, whose 18
recorded figures equal release 1.0's record, and its final DEF is the
same as run S3's, byte for byte, so the figures of this section are also
R1's. In R1 the spare routing stage took 635 s, of which the tie nets'
routing took 597 s.


Metal fix of release 1.2
========================

Release 1.2 fixes one fault of release 1.1 and adds a REVISION register,
in metal alone, with release 1.1's spare cells. The RTL, the bench and
every script that builds releases 1.0 and 1.1 stay as they are. The
change is a pair of patches in ``eco/``, which ``make`` applies to a copy
of the released sources, and the fix itself is a scripted stage on release
1.1's final database.

The change
----------

A directed probe of the interface, written from the interface
specification and this note alone, found one fault (run record
``runs/2026-12-21-probe.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Change
     - Reason
     - Test
   * - ``reg_ack`` rises only while ``reg_req`` is high
     - A master that lowered ``reg_req`` one ``reg_clk`` cycle before the
       acknowledge would have risen still got a one-cycle ``reg_ack``,
       because the port sees the pin one cycle late through its input
       flop. A master that raised its next request at once could take that
       acknowledge, and the abandoned transfer's data, as its own answer
       (interface specification, section Register port).
     - ``+test=abandon`` of the bench, which fails on release 1.1
   * - REVISION register at 0x07, read-only, 0x102
     - Software must tell a fixed part from releases 1.0 and 1.1, which
       answer 0x07 with ``reg_err`` = 1 (interface specification, section
       Registers).
     - ``+test=registers`` of the bench

The fault's test and the REVISION read are in the bench patch
(``eco/tb.patch``). On release 1.1's RTL with the bench patch,
``+test=abandon`` and ``+test=registers`` fail, and on the patched copy
every run passes (run record ``runs/2026-12-21-probe.rst``).

Fix stage
---------

``make signoff`` rebuilds release 1.0 and then release 1.1 from the
committed files, checks each against its own record, and then runs the
fix in ``build/laudar_acq/fix``.

#. ``flow/fix_source.py`` copies the released RTL, bench, model and memory
   models to ``fix/src`` and applies the patches of ``eco/``. The copy's
   ``design.json`` names the copied files.
#. The released synthesis script synthesizes the copy. The netlist is the
   reference of the fix's equivalence check.
#. ``flow/fix_map.py`` compares that netlist with release 1.1's final
   netlist and maps what differs onto spares (see Mapping).
#. ``flow/fix_edit.py`` makes the netlist edit in release 1.1's final
   database. It disconnects the changed register inputs from their
   released nets, joins the chosen spares to the logic, and lifts the
   dont_touch mark of the spares that it uses.
#. ``flow/fix_route.py`` routes the changed nets (see Routing).
#. ``flow/fix_final.tcl`` writes the final database, from which the GDS,
   parasitics and views are made as for release 1.1.

Mapping
-------

Registers and ports keep their names through synthesis and the flow, so
the two netlists are compared at every register input, clock gate enable,
macro input and output port, with the registers, clock gates, macros and
input ports as cut points. Only ``scan_en`` is held at 0, as sign-off holds
it for equivalence. ``scan_mode`` stays free, because its reset
multiplexers are part of the function. Both netlists are
simulated on the same 32,768 patterns, a quarter of them leaning toward 0
and a quarter toward 1, and a compare point whose pattern word differs is
a differing point. A clone of a differing register is changed with it.

A differing point is then patched as its released net joined with a
difference term, which is true exactly where the new value differs from
the released one. This leaves the released cone in place and maps only
the change, which is much smaller than the new cone. For REVISION the new
cone of ``rdata_hold[1]`` would need the whole read multiplexer of that bit,
while the change is a single decode of address 0x07.

- The term's inputs are the cut points on which it depends. Each cut point
  of both cones is flipped in turn, and those that move the difference are
  kept. At most 14 are allowed.
- The term's truth table is taken over every combination of those inputs,
  on 16 random backgrounds of the other cut points, which must all give the
  same table.
- Where the released value was 0 in every changed row, the change only sets
  the bit, and the term is ORed in. Where it was 1, the term is ANDed in
  inverted. Otherwise it is XORed.
- With an OR, the term may take either value in a row where the released
  value was 1 in every background, and with an AND-NOT in a row where it
  was 0. Inputs that only such rows need are dropped one at a time, as long
  as no row that must be 1 meets a row that must be 0. For ``reg_ack`` this
  leaves two inputs, ``reg_req`` and ``reg_ack`` itself, out of seven,
  because in every other row the released value is already 0.
- A term that is true in one row alone is a product of literals. A released
  net within six levels of its inputs that computes a product of some of
  those literals is read instead of rebuilding them. For REVISION this
  reuses the released decode of the address's upper bits.

The terms are written as equations and mapped by ABC onto the spare cell
types alone. The cells are placed at the centre of what they connect to,
and each takes the nearest free spare of its type, with INVx4 and BUFx4
standing in for INVx1 and BUFx2. A patch input is read from the released
net that carries its value nearest to its readers. An input port is read
behind the hold buffers of its port register, because its minimum input
delay is 0.

Routing
-------

The router works in scratch copies, as in the spare stage, but each copy
now has its die cut down to the surroundings of a group of windows. Its
first two iterations sweep every region of the global routing grid,
whatever there is to route, and with the full die that sweep took about 5
minutes each in the spare stage. A window is a changed net's pin box grown
by 2 um. In each changed net the released wire to a pin that left the net
is cut back to the nearest branch, the kept wire becomes a pin of the net in
the scratch copy, and the router joins the new pins to it. Nets that the
change does not touch keep their wires exactly. A group routes on M2 to M4,
and the stage stops if the router leaves a marker or an open, or if the
change would touch a layer outside the fix's masks.

Timing
------

The fix adds these paths, all inside one clock domain.

- ``reg_clk``: from the ``reg_req`` pin and from ``reg_ack`` itself
  through an inverter and an AOI21 into ``reg_ack``. The pin is read where
  it enters ``request_in``, behind the hold buffer and the input buffer
  that the flow put there, because the port's minimum input delay is 0.
  The period is 4 ns and the pin's maximum input delay 2.0 ns.
- ``clk``: from ``cap_addr``, ``cap_we`` and ``access_valid`` through the
  reused released decode and two or three spares into ``err_hold``,
  ``rdata_hold[1]`` and ``rdata_hold[8]``, at 889 ps.

The released nets that the fix reads gain a load each, which slows their
released paths slightly. Sign-off times every mode at SS and FF with
parasitics extracted from the final layout, as for release 1.1, and
``scripts/fix_paths.tcl`` reports the slack at each rewired register
input, one corner a session, among the own checks. No new path misses
hold (section Fix figures). The stage has no hold repair of its own: a
miss would need the mapping to add a cluster's BUFx2 to the patch, which
it does not do yet and which this fix did not need. Nor does it map a new
register onto a spare flop. It stops if the patched netlist has one.

Scan
----

The fix uses no spare flop, so no clock leaf is hooked and no chain is
spliced. The chain table, the scan shift simulation and the spare check
run as for release 1.1. The spare check takes the list of used spares
from the fix and checks those as joined, every pin on a routed net of its
own, and every other spare as tied.

Sign-off
--------

``signoff/laudar_acq_eco.toml`` includes the locked limits and the same
macros, modes, crossings, allowances and power sources as release 1.1's
configuration. It differs in these settings.

- ``design`` is the patched copy's ``design.json``, so the bench, coverage,
  mutants and the RTL check run on the patched RTL and bench.
- ``files.synth`` is the patched copy's netlist, so equivalence compares
  the final netlist with the resynthesized patched RTL. Scan is held off
  as for release 1.1.
- ``[frozen]`` starts from release 1.1's final database. It keeps the
  ports, clock tree, placement, base layers, pins, pin order and outline,
  and the wires, vias and fill on V0 and on every layer from V4 up. The
  netlist and logic are not kept, because the fix changes them.


Fix figures
-----------

The figures come from release 1.2's release run R2, ``make signoff
THREADS=8 RELEASE=1`` on a clean clone of commit 6163b67 into an empty
build folder (``runs/2026-12-21-release-1.2.rst``). The development run
X1 (``runs/2026-12-21-fix.rst``) gave the same block figures with a
mapping of 12 spares.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Figure
     - Target
     - Run R2
   * - Masks changed
     - 7: M1 to M4, V1 to V3
     - 7, frozen check passes on V0 and V4 to Pad
   * - Cells added, moved, resized, removed
     - 0
     - 0
   * - Spares used
     -
     - 11: 8 in c35, 3 in c34
   * - Nets rerouted
     -
     - 23, 11 of them new
   * - Slack of the rewired inputs
     - no violation
     - setup +120.0 ps at SS, hold +56.8 ps at FF
   * - Routing stage
     -
     - 130 s on 8 threads, one scratch die of 48.1 x 31.3 um
   * - Worst setup and hold slack of the block
     - no violation
     - +13.138 ps at SS and +1.754 ps at FF, the paths of release 1.1

The fix needed fewer cells than the mix was planned for (section Mix and
count). c35, next to the register file, held eight of them, and three
went to c34, 20 um west, once c35's AOI21, OAI21 and inverters were taken.
``reg_ack``'s flop now also drives some 40 um of wire, which slows its
output by 41 ps at SS (231.7 ps at the smallest load), within the port's
budget of 2.0 ns. The LEF abstract is release 1.1's, byte for byte.

The mapping read the first of several equal released nets in the order
of a Python set, which follows the process's string hash seed. X1 and R2
therefore read different decode nets of the same function for the
REVISION term, and ABC mapped 12 and 11 cells. Both pass sign-off, but a
rebuild at 6163b67 gives either.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2's function, built so that its commit gives
one layout. ``flow/fix_map.py`` walks the released nets in sorted order,
``flow/fix_route.py`` creates its scratch obstructions in sorted layer
order, and every stage's final GDS has its dates set to zero
(``flow/gds_dates.py``). The Makefile pins ``PYTHONHASHSEED`` to 0 as a
guard. Run K1 (``runs/2026-12-22-seeds.rst``) repeated the fix stage under
three seeds and the spare stage under two, and every edit list, DEF,
netlist and GDS came out byte-identical.

The fix now takes X1's mapping: 12 spares (c27: INVx4; c34: AOI21,
INVx1, OAI21; c35: AOI21, four INVx1, INVx4, NAND2, OAI21) and 25
rerouted nets, on the same seven masks. Its masks therefore differ from
release 1.2's views, which came from R2's mapping of 11 spares, inside
the fix's windows on M1 to M4 and V1 to V3. Release 1.2.1 replaces
release 1.2 for hand-off, and REVISION still reads 0x102.

Release run R3 (``runs/2026-12-22-release-1.2.1.rst``) signed off release
1.2.1 at commit 41b231d. Its fix stage wrote the development run's final
DEF, byte for byte. The rewired inputs keep +123.3 ps of setup at SS and
+46.7 ps of hold at FF, and the block's figures are those of the other
rows above (setup +13.138 ps, hold +1.754 ps).


Changes against the first plan
==============================

A second review of the plan found six more faults. The plan was changed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - Windows bind to descriptors by window tag (``s_axis_tuser[9:6]``,
       descriptor bits 9:6). A waiting descriptor whose tag is passed over is
       answered with status 6.
     - Bound by order alone, the descriptors of a carrier slip by one for
       good after a single missed window.
   * - Every header carries the descriptor's start time stamp and tag.
       Headers of one carrier may leave out of order.
     - An overflow header could overtake an earlier burst of its carrier, and
       no header said which burst it answered.
   * - A queue entry is held until egress takes its answer, so at most eight
       answers wait and ``desc_ready`` holds off further descriptors.
     - Overflow and error headers needed unlimited storage while egress was
       stalled.
   * - Below the correlation threshold the answer is status 4 and the burst
       skips the FFT. Below the peak threshold it is status 5. Equality
       passes.
     - The thresholds had no defined effect.
   * - ``CONTROL.enable = 0`` only holds ``desc_ready`` low, and accepted work
       finishes. Busy means any queue entry in use or egress holding a
       packet. Locked writes are refused while enabled or busy.
     - The effect of enable and busy was undefined, and configuration could
       be locked out after a reset.
   * - The compute reset is stretched to 24 cycles (21.3 ns).
     - At 8 cycles it was shorter than the register port's
       acknowledge-to-request-drop path (about 19 ns), so a transfer that had
       completed could be performed again.


Record of changes since RTL freeze at commit f2698de
====================================================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - The bank-scheme assertions of the FFT are enabled by a flop that the
       first reset sets, and stay off while ``rst`` is asserted. The flop
       has no other load, so synthesis drops it with the assertions.
     - Under random initial values they fired at time 0, before any reset
       (design review, row V3).
   * - After a register reset the register port takes no request until it
       has seen ``reg_req`` low since the last request it took. One
       ``reg_clk`` flop holds this record through the reset.
     - A request held high through a register reset was taken again, so a
       write was performed twice, and its ``reg_err`` could report a refusal
       for a write that had taken effect (design review, row V2).
   * - The register reset clears ``request_dropped`` whenever it samples
       ``reg_req`` high. After any register reset, power-up included, the
       port takes no request until it has seen ``reg_req`` low, and a
       request raised during the reset waits for ``reg_req`` to fall and
       rise again.
     - The flop had no reset. A request held high from power-up through the
       first register reset was taken or not depending on the flop's initial
       value, and a four-state simulation would leave ``reg_ack`` unknown
       (design review, row W9).
   * - Release 1.2: ``reg_ack`` rises only at an edge that samples
       ``reg_req`` high, as well as ``request_in``.
     - A transfer abandoned one cycle before its acknowledge still raised
       a one-cycle ``reg_ack`` (run record ``runs/2026-12-21-probe.rst``).
   * - Release 1.2: a read-only REVISION register at 0x07 reads 0x102.
     - Software must tell a fixed part from releases 1.0 and 1.1.


Derivative laudar_acq_x2
========================

The derivative ``laudar_acq_x2`` runs the FFT with two butterflies a cycle,
the width that the requirements plan (section Size). The released block has
one, and holds the FFT for 1,097 cycles an acquisition. At two the bench
measures 585 (see FFT organization), so a band that queues many bursts can
acquire nearly twice as many. Its ports, clocks, modes, memories, function
and targets are those of the released block, and it is laid out as a block
of its own.

Design
------

- ``rtl/laudar_acq_x2.sv`` is a wrapper that sets ``FFT_BUTTERFLIES`` to 2 on
  one instance of ``laudar_acq`` (``u_acq``). No unit is copied, and every
  flat name of the derivative begins with ``u_acq.``.
- The sources are release 1.2.1's: the released RTL with the patches in
  ``eco/``. ``flow/x2_source.py`` writes the patched copy that the flow and
  sign-off read, and ``design_x2.json`` names its files.
- The testbench takes its width and its design under test from the define
  ``LAUDAR_ACQ_X2``, which ``design_x2.json`` sets for the bench.
- Every view is named ``laudar_acq_x2``, so that one chip can hold both
  blocks.
- The flow runs the released stage scripts with ``DESIGN_TOP`` set.
  ``flow/platform.tcl`` then reads the derivative's settings from
  ``flow/laudar_acq_x2.tcl``.

Size
----

The first synthesis at two butterflies (flow settings of the released
block, run D1) gives the figures below. The FFT is attributed by fan-out
cone with ``scripts/unit_cells_flat.tcl``, areas with flops at their scan
twin's size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - One butterfly (run R2)
     - Two butterflies (run D1)
     - Change
   * - Cells after synthesis
     - 70,098
     - 82,088
     - +17%
   * - Flops
     - 11,563
     - 13,095
     - +1,532
   * - Cell area, flops at their scan twin's size
     - 10,115 um2
     - 11,930 um2
     - +18%
   * - FFT
     - 17,476 cells, 2,487 um2
     - 31,402 cells, 4,482 um2
     - +80%
   * - of which butterflies
     - 7,382 cells, 1,160 um2
     - 14,841 cells, 2,332 um2
     - +101%

With the macros' 6,742 um2 at the starting utilization of 52%, the core is
(11,930 + 6,742) / 0.52 = 35,907 um2. At 1.6:1 that is 239.7 x 149.8 um. On
the grid of 0.432 um across and 2.16 um up we take a core of 240.624 x
149.040 um (35,862.6 um2, 52.1%, 1.61:1). With the released margin of
2.16 um the die is 244.944 x 153.360 um (37,564.6 um2), 10.4% larger than
the released die. This outline becomes the derivative's die-area goal once
it is frozen.

The derivative is 76% over the 50,000 cells that the requirements first
planned, and the released block was already 40% over. The FFT alone has
31,402 cells at two butterflies, against 17,476 at one. The cell ceiling
of the derivative's limits is set for that.

Floorplan
---------

The arrangement is the released one from west to east, because the data
flow outside the FFT is unchanged. Samples enter on the west and egress
leaves on the east. The descriptors and the register port are on the
north, and the compute clock enters at the south-west corner. The pins,
the sample buffer row and the halos and pin-edge strips follow the
released scripts on the new outline.

Two butterflies change the FFT's data flow:

- Every cycle each bank is read and written, so all eight bank ports are
  busy in every cycle of a pass. With one butterfly two banks were read and
  two written.
- The read crossbar forms four slots, each the OR of the four banks' read
  data under its one-hot select, and slot 0 also takes the frame point in
  pass 0. Butterfly f takes slots 2f and 2f + 1. The bank behind a slot
  changes from group to group, so both butterflies read every bank.
- The write crossbar registers one word for each bank, chosen from the four
  butterfly results, and these four registers drive the bank write pins.
- In the last pass the four write registers are the power candidates, so
  the power stages and the peak tree read the same 160 bits as the bank
  write pins.
- Both butterflies share one twiddle register (32 bits to each).

Every bank's pin edge therefore talks to both butterflies, and neither
butterfly can sit nearer some banks than others. We keep the 2 x 2 bank
cluster flush with the north edge, with every pin edge facing one central
channel. The channel holds both butterflies with the read and write
crossbars at its sides, next to the pins. The twiddle register, with its
fan-out to both, lies between them. The sequencer, the twiddle ROM and
the power and peak stages go south of the cluster, where the channel
opens, and the frame register lies west of it.

The channel must hold both butterflies (2,332 um2) and the crossbars and
twiddle register (about 190 um2) at the released density of 65%, which is
3,880 um2. Over the cluster's built height of 70.32 um that is 55.2 um of
placeable width. The halo (1.08 um) and the pin-edge strip (3.24 um) on
each side bring it to 63.8 um between the banks, or 63.504 um on the grid.
The released channel was 16 um, the floor of its rule, since one
butterfly's named logic was small.

The cluster is centred at 0.70 of the core width, against 0.75 in the
released block, and the register port's pins end at 0.55 of the die width
instead of 0.60, clear of it. Its far corner is then 352 um from the clock
pin (Manhattan), against 364 um at 0.75, which keeps the insertion delay
nearer the released 334 ps against the limit of 350 ps. The strip east of
the cluster for egress grows from 26 to 32 um.

Power
-----

The grid has the released layers, widths and pitches, and the bump feed
points follow the new outline (``flow/pdn.tcl`` derives them from the core).
The bump columns are centred across the core, the first pad at 25.27 um and
the last ending at 227.67 um, so the east banks (ending at 210.97 um) lie
under a column of pads. The sample buffers draw 3 mW each and the FFT banks
1.5 mW each, as locked. The released block used 9.7 of its 12.6 mV on VSS
beside bank 0, so a rise of 30% in the cluster's current would use the
rest. The cluster is therefore where the drop is watched, and the 0.288 um
M6 strap (3.7 mV against 4.9 mV in run I1) is held in reserve.

Spares
------

The spares follow the released plan (section Spare cells) with the same
24-cell mix and the same grid of 8 by 5 clusters (30.1 x 29.8 um here),
but the main flow places them after detailed placement and before the
clock tree, so no ECO adds them. A point that falls on a macro, its halo
or its pin-edge strip moves to the nearest place 5 um from the macro's
edge that is clear of every macro and strip. Two more clusters sit in the
FFT channel. The 42 clusters hold 1,008 cells, 1.1% of the expected 88,000
routed cells. Every cell must lie within 25 um of a cluster centre.

A spare flop starts beside the nearest flop of the design, of whichever
clock branch, and its clock is tied low, so it is not a sink of the tree.
As in the released plan, a fix hooks it onto a leaf of the branch that
clocks the registers it works with, so the check after the tree measures
each spare flop's distance to the nearest leaf buffer of any branch, which
must stay within the 10 um of a new clock wire.

Synthesis
---------

The derivative maps the logic of its butterflies by an ABC run of its own
(``flow/synth_butterfly_abc.tcl``, which wraps the stock synthesis
script). ABC's speed script maps for the least delay and then trades
every faster path for area up to the latest arrival of the netlist that
it is given. The script holds no delay target, so ``-D`` changes nothing.
In the released block the carry of stage 5 is already a ripple of 12
majority cells, half of them SLVT, and keeps 306.7 ps at synthesis. At two
butterflies the latest arrival lies in the pilot unit (741 ps against
693 ps with one butterfly), the whole chain came out RVT, and stage 5 kept
176.8 ps. The fan-in of the butterfly stage registers (``bf_st1`` to
``bf_st6``), up to registers, clock gates and macros, is therefore mapped
first and alone, 26,675 of 111,481 cells before mapping, and the rest of
the netlist after it. Worst setup slack at SS on the synthesized netlist,
with ideal clocks and no wires, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Netlist
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
     - Stage 5
     - Stage 6
   * - One butterfly (run R3)
     - 391.7
     - 356.6
     - 341.7
     - 259.7
     - 306.7
     - 384.4
   * - Two, one ABC run, butterfly 0 (run D1)
     - 423.7
     - 355.5
     - 248.9
     - 259.3
     - 176.8
     - 381.1
   * - Two, one ABC run, butterfly 1 (run D1)
     - 546.9
     - 355.8
     - 292.9
     - 214.7
     - 176.8
     -
   * - Two, butterflies mapped alone, butterfly 0 (run D4)
     - 460.1
     - 470.0
     - 483.8
     - 494.6
     - 487.4
     - 432.5
   * - Two, butterflies mapped alone, butterfly 1 (run D4)
     - 546.8
     - 470.2
     - 487.3
     - 468.3
     - 487.4
     -

Stage 6 is the write crossbar's register, which both butterflies share,
so its figure stands in the butterfly 0 rows. In the synthesis report the
netlist grows from 82,096 to 85,481 cells and from 17,580 to 17,859 um2
(1.6%), and its worst slack rises from 112.6 to 163.5 ps. Stage 1 of
butterfly 1 keeps the most slack, because its crossbar slot carries no
frame point. Its paths are a macro read through one OR of four, and the
twiddle's Booth digits through the rotate multiplexer.

Clock tree and scan enable
--------------------------

- Each SRAM clock pin has a buffer of its own beside it, fed from the net
  above the branch buffer that drives the nearest leaf of its clock, as in
  the released block. The east banks' pins lie among flops of the FFT's
  gated clock, so the buffer that drives that net lay 61 to 92 um from
  them. Where it lies beyond 60 um (``macro_feed_repeat``), a repeater
  halfway along the feed takes its place for the bank, on the net above
  it, so the bank keeps its depth in the tree. The two pins of a bank
  share it.
- A spare flop that lies beyond 10 um of every leaf buffer after the tree
  moves beside the nearest one before the tree's repair
  (``spare_flop_reach``).
- The scan enable is built as a tree after global placement and before any
  repair (``flow/scan_enable_tree.tcl``). The timing-driven placer's
  buffers on it go first. Each level cuts its loads across the longer side
  of their box, in proportion to the buffers that each part needs, until a
  group fits one buffer at its centre: up to 24 enable pins a leaf and 8
  buffers a branch. The 13,099 enable pins take 626 buffers in four levels,
  and the floorplan check allows no path deeper than 10 buffers
  (``scan_enable_depth``), to leave room for repair and hold buffers.
- No sign-off mode times a change of ``scan_en``, since both hold it
  constant, so it must change only while the clocks are stopped. The
  flow's constraints leave it free as an input of the compute clock, so
  repair meets setup and hold from the pin to every enable after the tree
  is built.

ECO stage
---------

The derivative runs the released ECO stage (``flow/eco.tcl``) under
``flow/eco_x2.tcl``, which gives its ``repair_design`` a slew margin of
20% of the limit on the extracted parasitics of the routed database. With
no margin, the repair buffers a net only until the flow's parasitics put
its slew at the limit: in run D6 its one buffer on the correlator's sample
broadcast (``wire9307``, 56 loads) then reached 329.7 ps at FF on its
routed wire in sign-off, over the 320 ps of the FF libraries. The margin
of 20% is the one that global routing already repairs with
(``flow/global_route.tcl``). The released script is read unchanged, so the
released builds and their stamps don't see the setting.

Stage balance
-------------

The balance stage runs after the ECO stage on extracted parasitics, for
each butterfly's stages 1 to 5 and for stages 1 to 6 with each stage's
worst slack over both butterflies (``flow/stage_balance_butterflies.tcl``).
A group beyond the 50 ps target first swaps a cell on the worst path of its
fastest stage to the next slower threshold twin, which recovers leakage,
and only where no such cell is left swaps one on its slowest stage to the
SLVT twin. A swap keeps the footprint and the wires. No cell is swapped
twice. A swap is undone if it raises the total excess over the target,
raises any group's spread above both its old value and the target, or
lowers worst setup or the hold at the swapped cell's output to below 10 ps
or 3 ps. No delay cell or wire is added for the balance. Fill and the
final extraction follow, which leave the stage slacks as they are, so the
10 ps between the target and the requirement's 60 ps is kept for the
difference between the flow's timer and sign-off's.

The ECO stage's ``repair_design`` can put a buffer into a long net on
estimated wires, and on the extracted wires after the ECO's routing setup
at SS fell from +15.3 to -9.9 ps (run D5, an RVT ``BUFx16f`` in the
correlator's sample broadcast). The balance stage therefore ends with a
setup recovery on the same extracted parasitics: while worst setup at SS
lies below 5 ps (``setup_recovery_margin``), the largest arc with an SLVT
twin of the same footprint on the worst path is swapped to it, one cell
at a time, up to 400 swaps (``setup_recovery_swaps``). A swap is undone if
its path's endpoint gains nothing, if the butterfly groups go further over
the target, or if the hold at its output falls below 3 ps. No cell is
swapped twice, and no wire changes.

First pass
----------

The first full pass (runs D1 to D3, ``runs/2026-12-22-x2-first-pass.rst``)
placed 80,301 cells at +0.7 ps of setup, routed 85,189 with no overflow
and no marker, and met setup at every corner (+10.7 ps at SS), the clock
tree's 350 ps and 80 ps (333.5 and 58.1 ps), the SLVT share (9.4%) and the
drop (1.46%). It left out the ECO stage, and misses hold at FF on 23 port
inputs by up to 5.0 ps. The butterfly stages spread over 250.4 ps, because
synthesis rippled stage 5's adder, and the scan enable became a series of
32 buffers. These are the misses that the next pass addresses, with the
outline kept as it is.

Closure pass
------------

The closure pass (run D6, ``runs/2026-12-22-x2-closure.rst``) built the
derivative with the butterflies' own ABC run, the scan enable tree, the
ECO stage and the balance stage with its setup recovery. Sign-off met
setup (+6.0 ps at SS) and hold (+3.1 ps at FF) in both modes at every
corner, the goals (die area 37,564.6 um2, FFT hold 585 cycles, two
butterflies) and the drop (1.46%), and the own checks passed 5 of 5:
insertion delay 323.0 ps and skew 44.3 ps at SS, SLVT 14.5%, butterfly
stages within 47.6 ps (butterfly 0), 49.8 ps (butterfly 1) and 47.6 ps
(both), the scan enable at most 7 buffers deep, every spare flop within
10 um of a leaf. It missed one electrical limit: the buffer that the ECO
stage's ``repair_design`` inserts into the correlator's sample broadcast
drives 56 loads, and its routed wire reaches two of them at 329.7 and
323.7 ps of slew, over the 320 ps of the FF libraries.

Run D7 repeated D6 with the ECO's slew margin (section ECO stage). The
repair put five buffers where D6's put one, setup after the ECO's routing
fell to -9.36 ps instead of -15.61 ps, and the balance stage's recovery
took it to +17.64 ps in 8 SLVT swaps. Sign-off printed SIGNOFF PASS
laudar_acq_x2 with 28 checks passed: setup +17.6 ps at SS, hold +3.0 ps
at FF, worst slew 269.6 ps at FF, drop 1.46% (VDD) and 1.36% (VSS), and
the own checks passed 5 of 5 (insertion delay 323.1 ps, skew 44.4 ps,
SLVT 14.5%, butterfly stages 47.6, 49.8 and 47.6 ps). D7 wrote the
derivative's record.

The release run XR1 (``make x2-signoff THREADS=12 RELEASE=1`` on a clean
clone of d2208b0 into an empty build folder) rebuilt D7's final DEF,
netlist and GDS byte for byte, with the same ECO routing stop and
restart, and printed SIGNOFF PASS laudar_acq_x2 (29 passed, the lock and the record
among them) with the release bars against
D7's record: ``laudar_acq_x2`` 1.0 is released as built above.


References
==========

.. [PALMER] J. M. Palmer, "Real-Time Carrier Frequency Estimation Using
   Disjoint Pilot Symbol Blocks", Brigham Young University, 2009.

.. [FITZ] M. P. Fitz, "Further Results in the Fast Estimation of a Single
   Frequency", IEEE Transactions on Communications, 1994.

====================
Laudar-ACQ interface
====================

Laudar-ACQ has three streams on the compute clock ``clk`` (samples in,
descriptors in, packets out) and a register port on its own clock
``reg_clk``. The controller sends one descriptor for every burst it expects.
The channelizer streams each carrier's capture windows, and the engine sends
one packet for every descriptor that it accepted. The burst format and the
arithmetic behind the header values are given in the specification (sections
Burst format and Arithmetic).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 11 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - four samples, sample j in bits [32j+31:32j]
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - from a flop, high except while the compute domain is in reset
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - ends the window of the beat's carrier
   * - ``s_axis_tuser``
     - in
     - 10
     - ``clk``
     - [5:0] carrier, [9:6] window tag
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - header or four data symbols
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a packet
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - 1 on the header beat
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - descriptor
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - from a flop
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - error, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

The streams follow AXI4-Stream. A beat transfers in a cycle in which its
valid and ready are both high. Once ``m_axis_tvalid`` is high, it stays high
with ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` unchanged until
the beat is accepted, except that a compute reset drops it. The beats of a
packet need not be back to back.

Output values while nothing is valid:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outputs
     - Value
   * - ``s_axis_tready``, ``desc_ready``, ``m_axis_tvalid``
     - 0 in every cycle of a compute reset, the first included, until the
       rules below raise them
   * - ``reg_ack``
     - 0 during a register reset, until the rules below raise it
   * - ``scan_out``
     - 0 outside shift mode
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
     - not defined while ``m_axis_tvalid`` is low
   * - ``reg_rdata``, ``reg_err``
     - not defined while ``reg_ack`` is low


Sample stream
=============

A sample is 32 bits, I in [15:0] and Q in [31:16], both two's complement. A
beat carries four consecutive samples of one carrier, the carrier in
``s_axis_tuser[5:0]``. Beats of different carriers may interleave beat by
beat, and each carrier is framed on its own.

A carrier's window starts with its first beat after a TLAST of that carrier,
or its first beat after a compute reset. The window's tag is that first
beat's ``s_axis_tuser[9:6]``, and the tag of every later beat is ignored. The
window has L/2 beats, two samples a symbol.


Descriptors
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [5:0]
     - carrier
   * - [9:6]
     - window tag
   * - [19:10]
     - L, window length in symbols
   * - [22:20]
     - layout index (LAYOUT0 to LAYOUT7)
   * - [31:23]
     - ignored
   * - [63:32]
     - start time stamp, echoed in the header

A descriptor is valid when 112 <= L <= 512, L is a multiple of 8, and the
selected layout is legal and fits, as defined in the specification (section
Burst format). Validity is judged against the layout registers when the
descriptor is accepted. The layout registers reset to an illegal layout, so a
descriptor that selects a layout never written is invalid.

A descriptor transfers in every cycle in which ``desc_valid`` and
``desc_ready`` are both high, and a transferred descriptor is never lost. A
queue entry is in use from the cycle after its descriptor transfers until the
cycle before its header is first valid on ``m_axis``. ``desc_ready`` comes
from a flop, and it is high in cycle t + 1 exactly when all of these hold:

- the compute domain is out of reset in cycles t and t + 1,
- ``CONTROL.enable`` is 1 in cycle t,
- at least two entries are free in cycle t if ``desc_ready`` is high in
  cycle t, and at least one if it is low.

The last condition allows for a transfer in cycle t. A testbench may rely on
these consequences:

- ``desc_ready`` is low whenever eight entries are in use,
- with one entry free, ``desc_ready`` is high at most every other cycle,
- with the engine enabled and out of reset, all eight entries can be filled,
- ``desc_ready`` rises within two cycles of enable being set with two entries
  free, and falls within two cycles of enable being cleared.


Window binding
==============

A descriptor can bind to a window only when it transferred at least one
cycle before the window's first beat. A descriptor that transfers in the same
cycle as that beat, or later, misses the window. The window is then dropped
and counted as below, and the descriptor waits for a later window with its
tag or is passed over.

At the first beat of a window of carrier c with tag t, in this order:

1. Every waiting descriptor of carrier c whose tag d is behind t, that is
   (t - d) mod 16 in 1 to 8, is answered with status 6 (MISSED_WINDOW). This
   holds at every window start, also when the window is then dropped or
   bound to an invalid descriptor. Descriptors ahead of t, (t - d) mod 16 in
   9 to 15, keep waiting.
2. The waiting descriptor of carrier c with tag t binds to the window. If
   there are several, the oldest binds.
3. If none binds, the window is dropped up to TLAST and every beat of it,
   the first and the last included, increments DROPPED_BEATS.
4. A bound invalid descriptor is answered with status 1. The window is
   discarded up to TLAST and its beats are not counted.
5. A bound valid descriptor that finds no free buffer is answered with
   status 3. The window is discarded up to TLAST and its beats are not
   counted.
6. A first beat that also carries TLAST is answered with status 2 and takes
   no buffer.
7. Otherwise the burst takes a free buffer, and the beat is its first word.

A filling window closes at TLAST or after L/2 beats, whichever comes first.
A window closed by TLAST before L/2 beats is answered with status 2. Beats
after the L/2-th are discarded up to TLAST and are not counted. The next
window of the carrier starts after its TLAST in every case.

A waiting descriptor whose window never arrives holds its entry, and so holds
``STATUS.busy``, until a later window of its carrier passes it over or a
compute reset clears the queue.


Output packets
==============

Every accepted descriptor is answered with exactly one packet, unless a
compute reset clears it first. The first beat is the header
(``m_axis_tuser`` = 1). Only status 0 has data beats, and every other packet
is its header alone with TLAST.

An answer becomes pending only when its burst finishes or fails, so headers
of one carrier can leave out of the order of their descriptors. A testbench
must match each header to its descriptor by carrier, tag and time stamp.
Egress sends one packet at a time. When several answers wait, the packet of
the oldest descriptor goes next, except that an answer that becomes pending
just as egress takes the next one can be passed by a younger one. With
egress stalled, eight answers wait in the queue and one more in egress.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bits
     - Field
     - Filled for status
   * - [31:0]
     - start time stamp (descriptor [63:32])
     - all
   * - [37:32]
     - carrier
     - all
   * - [41:38]
     - window tag
     - all
   * - [44:42]
     - status
     - all
   * - [47:45]
     - 0
     -
   * - [54:48]
     - tau*, signed 7 bits
     - 0, 4, 5
   * - [63:55]
     - data symbol count N - 80
     - 0
   * - [79:64]
     - frequency, signed 16 bits, in 2^-16 of the symbol rate
     - 0, 5
   * - [111:80]
     - FFT peak power P[n*]
     - 0, 5
   * - [127:112]
     - 0
     -

A field not filled for the packet's status is 0.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - acquired, data beats follow
   * - 1
     - DESCRIPTOR_ERROR
     - L out of range or not a multiple of 8, or the layout is illegal or
       does not fit. No buffer, correlator or FFT is used.
   * - 2
     - SHORT_WINDOW
     - TLAST before L/2 beats
   * - 3
     - OVERFLOW
     - no free buffer at the window's first beat
   * - 4
     - NO_CORRELATION
     - best correlation power below CORR_THRESHOLD. The burst skips the
       pilot unit and the FFT.
   * - 5
     - NO_PEAK
     - FFT peak power below PEAK_THRESHOLD
   * - 6
     - MISSED_WINDOW
     - a window of the carrier with a later tag started while the descriptor
       was waiting

A power equal to its threshold passes.

Data beats
----------

The data symbols are taken at tau* in the order given in the specification
(section Burst format). Each symbol is the raw 32-bit sample. Data symbol
4j + i is in bits [32i+31:32i] of data beat j. N - 80 is a multiple of 8, so
the last beat is always full. TLAST marks the last data beat, or the header
when the count is 0 (L = 112).


Registers
=========

Registers are 32 bits wide and ``reg_addr`` is the register index.

.. list-table::
   :header-rows: 1
   :widths: 11 20 16 8 45

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CONTROL
     - RW
     - 0
     - [0] enable
   * - 0x01
     - STATUS
     - RO
     - 0
     - [0] enable, [1] busy, [5:2] queue entries in use, [9:6] number of
       buffers in use (0 to 4)
   * - 0x02
     - UW_LOW
     - RW, locked
     - 0
     - UW symbols 0 to 15, symbol k in [2k+1:2k]
   * - 0x03
     - UW_HIGH
     - RW, locked
     - 0
     - UW symbols 16 to 31, symbol k in [2k-31:2k-32]
   * - 0x04
     - PILOT
     - RW, locked
     - 0
     - pilot symbols 0 to 15, symbol i in [2i+1:2i]
   * - 0x05
     - CORR_THRESHOLD
     - RW, locked
     - 0
     - correlation power threshold
   * - 0x06
     - PEAK_THRESHOLD
     - RW, locked
     - 0
     - FFT peak power threshold
   * - 0x08 to 0x0F
     - LAYOUT0 to LAYOUT7
     - RW, locked, checked
     - 0
     - [5:0] p1, [13:8] p2, [21:16] p3
   * - 0x10
     - DROPPED_BEATS
     - RO
     - 0
     - beats dropped for want of a descriptor, wraps
   * - 0x11
     - ERROR_HEADERS
     - RO
     - 0
     - headers sent with a status other than 0, wraps
   * - 0x12
     - BURST_HEADERS
     - RO
     - 0
     - headers sent with status 0, wraps

Symbols use the 2-bit QPSK code of the specification (section Burst format).
The thresholds are in the units of the powers they are compared with: the
correlator power (bits 43 to 12 of the sum of squares) and the FFT power.
Busy means that a descriptor has transferred and the last beat of its packet
has not yet been accepted. ``STATUS.busy`` rises two ``clk`` cycles after a
descriptor transfers and falls three cycles after the last beat of the last
such packet is accepted. The header counters count header beats accepted on
``m_axis``, and DROPPED_BEATS dropped beats accepted on ``s_axis``. Each
counts four ``clk`` cycles after the acceptance, so a read performed from
that cycle on includes it.

Access rules:

- A read returns the register with ``reg_err`` = 0. No read has a side
  effect, and unused bits read 0.
- A write to a RW register takes effect with ``reg_err`` = 0. Unused bits
  are ignored.
- A write to a locked register while ``enable`` or ``busy`` is 1 is refused
  with ``reg_err`` = 1 and changes nothing. CONTROL is never locked.
- A LAYOUT write with an illegal layout is refused with ``reg_err`` = 1 and
  changes nothing, locked or not.
- A write to a RO register is refused with ``reg_err`` = 1.
- Any access to an unmapped address (0x07, 0x13 to 0xFF) gives
  ``reg_err`` = 1 and ``reg_rdata`` = 0.
- Every write returns ``reg_rdata`` = 0.

Lock, busy and counter values are taken in the ``clk`` cycle in which the
compute side performs the access. With enable at 0 no descriptor can be
accepted, so busy cannot rise between the lock check and the write.


Register port
=============

The port uses a four-phase handshake. All four outputs come from flops on
``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Master
     - Block
   * - 1
     - raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
       stable
     -
   * - 2
     -
     - performs the access, raises ``reg_ack`` with ``reg_rdata`` and
       ``reg_err`` valid
   * - 3
     - lowers ``reg_req``
     -
   * - 4
     -
     - lowers ``reg_ack``

The master must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` from the rise
of ``reg_req`` until ``reg_ack`` rises, and may raise ``reg_req`` again once
``reg_ack`` is low. The port takes a request whenever ``reg_req`` is high and
the port is idle, so a request is a level. With the compute domain out of
reset, ``reg_ack`` rises at most 12 ``reg_clk`` cycles after ``reg_req``.

A master that lowers ``reg_req`` before ``reg_ack`` rises has abandoned the
transfer. If the port had already taken it, the block still performs it but
raises no ``reg_ack`` for it, and takes the next request only after the
compute side has finished with the abandoned one. A later request is
therefore never answered with an abandoned transfer's result.


Resets
======

Each reset pin is synchronized and stretched. The compute reset is asserted
at the third ``clk`` edge, counting from the first that samples ``rst_n``
low. It lasts until 24 ``clk`` cycles after the synchronized pin rises, and
at least 24 cycles for any pulse. The register reset does the same on ``reg_clk`` with 8 cycles. A pin
must be held low for at least two cycles of its clock to be seen, and both
clocks must run during reset. "In reset" below means the stretched internal
reset. No port accepts a transfer while the logic behind it is in reset.

Compute reset alone
-------------------

- It clears every burst in flight, the descriptor queue, the register file
  (CONTROL.enable = 0 included) and the counters.
- ``s_axis_tready``, ``desc_ready`` and ``m_axis_tvalid`` are low in every
  cycle of it, the first included, and no register transfer is performed or
  acknowledged while it lasts.
- ``s_axis_tready`` is high again in the first cycle after it, and a beat
  offered in that cycle is accepted.
- A packet cut by the reset is not finished. The next packet starts with a
  header beat.
- After it, every carrier's next beat starts a new window. The remainder of a
  cut window normally finds no descriptor and is dropped and counted.
  ``desc_ready`` stays low until CONTROL.enable is written.
- A register transfer that meets it either completes before it or is
  performed again after it. A transfer that has completed (``reg_ack``
  raised) is never performed again.

Register reset alone
--------------------

- It clears only the port's side of the handshake. The register file,
  bursts, streams and counters carry on.
- While it lasts ``reg_ack`` is low and no request is taken.
- A transfer already seen by the compute side completes there, and its write
  takes effect. A transfer not yet seen is lost. Either way the port gives no
  acknowledge for it from before the reset.

After either reset
------------------

The port takes a request only once both handshake levels read low, its own
request level and the synchronized acknowledge. It also takes a request only
if ``reg_req`` has been low at some ``reg_clk`` edge since the last request
it took, and this record is kept through a register reset. A master that
lowers ``reg_req`` during a register reset starts afresh afterwards, and a
request raised in the first cycle after the reset is taken. A request that
the port had taken and that is held high through a register reset is not
taken again and gets no ``reg_ack``. It has been performed exactly once, or
not at all if the compute side had not yet seen it, and the master must
lower ``reg_req`` before its next transfer.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write and a read of one register
     - The port serializes transfers in the master's order. A read after a
       write returns the written value, or the old one if the write was
       refused.
   * - A counter increment in the cycle a read is performed
     - The read returns the value before the increment.
   * - A register write while enabled or busy
     - Refused with ``reg_err`` for a locked register, performed for
       CONTROL.
   * - CONTROL.enable cleared in the cycle a descriptor transfers
     - The descriptor is kept and answered.
   * - A second descriptor for one carrier
     - Each binds to the window with its own tag, whatever the order of
       acceptance. With equal tags the older binds first and the younger
       waits for the next window with that tag.
   * - A descriptor that transfers in the same cycle as its window's first
       beat, or later
     - It misses the window, which is dropped and counted. The descriptor
       waits for a later window with its tag or is passed over.
   * - A first beat that meets several outcomes
     - They apply in the order of section Window binding.
   * - A beat of a carrier with no waiting descriptor
     - Its window is dropped up to TLAST and every beat is counted.
   * - A window that finds no free buffer
     - OVERFLOW header, window discarded.
   * - Two bursts ready for the correlator or the pilot unit
     - The older descriptor is served first. The FFT then follows the pilot
       unit's order, since at most one burst ever waits for it.
   * - Two answers pending at once
     - As in section Output packets.
   * - Egress stalled
     - Answers wait in their queue entries. With eight entries in use
       ``desc_ready`` stays low and later windows find no descriptor.
   * - A beat, descriptor or output beat in the first cycle of a compute
       reset
     - Not transferred, because ready or valid is already low.
   * - A master that lowers ``reg_req`` before ``reg_ack``
     - The transfer is abandoned, as in section Register port.
   * - A register transfer that meets a reset
     - As in section Resets.


Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Bound
     - Condition
   * - FFT hold
     - 1024/B + 98 cycles (1,122 at B = 1, 610 at B = 2)
     - every burst
   * - Header latency
     - FFT hold + 400 cycles
     - FFT free, ``m_axis_tready`` high
   * - Sustained rate
     - one FFT burst per FFT hold
     - full load

B is the FFT width ``FFT_BUTTERFLIES``, and the block is built with B = 1.
The FFT hold counts from one FFT grant to the earliest cycle in which the
next grant can be made. At full load a filled frame slot is always waiting,
so the FFT is granted once every hold, and the mean spacing of consecutive
status 0 and status 5 headers equals the hold. The header latency counts from
the cycle in which the window's last beat is accepted to the first cycle in
which its header is valid on ``m_axis``, with no other burst in the engine.
At 1.125 GHz and B = 1 the bound gives at least 1.0 million acquisitions a
second.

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
     - register clock, 4.0 ns (250 MHz) and at most 4.6 ns, because the
       compute reset's stretch covers four ``reg_clk`` cycles. Asynchronous
       to ``clk``.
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
     - 0 from the second cycle of a register reset until the rules below
       raise it. In its first cycle it can still be high, with a valid
       result, for a transfer that completed before the reset or at the
       edge that asserts it.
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
or its first beat after a compute reset. Every beat of a window carries the
window's tag in ``s_axis_tuser[9:6]``. The engine reads it at the window's
first beat, and after a compute reset at the carrier's next beat, so the
rest of a cut window finds no descriptor. The window has L/2 beats, two
samples a symbol.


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
the oldest descriptor goes next. An older answer that becomes pending in
cycle h - 2 or later is still sent after a younger header that is first
valid in cycle h, and one pending in cycle h - 3 or earlier goes first. An
answer with status 1, 2, 3 or 6 becomes pending in the fourth cycle after
the beat that fixes its status is accepted. That beat is the window's first
beat for status 1 and 3, the first beat of the later window for status 6,
and the closing beat for status 2. Such an answer therefore goes before a
younger header only if that header is first valid seven or more cycles
after the beat is accepted. Status 0, 4 and 5 answers become pending in a
cycle that the ports do not show. With egress stalled, eight answers wait
in the queue and one more in egress.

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
   * - 0x07
     - REVISION
     - RO
     - 0x102
     - [7:0] minor and [15:8] major release number of the part
       (release 1.2 reads 0x102)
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
has not yet been accepted. The STATUS fields follow the engine with the
delays below, in ``clk`` cycles from an event at the ports in cycle t. A
queue entry or buffer is counted from the cycle in the row that counts it
up to the cycle before the one in the row that ends it.

.. list-table::
   :header-rows: 1
   :widths: 18 54 28

   * - Field
     - Event in cycle t
     - Seen from cycle
   * - busy rises
     - a descriptor transfers
     - t + 2
   * - busy falls
     - the last beat of the last outstanding packet is accepted
     - t + 3
   * - [5:2] counts an entry
     - its descriptor transfers
     - t + 3
   * - [5:2] ends it
     - its header is first valid
     - t + 1
   * - [9:6] counts a buffer
     - the first beat of the window that takes it is accepted
     - t + 5
   * - [9:6] ends it, status 0
     - the packet's last beat is accepted
     - t + 4
   * - [9:6] ends it, status 2
     - the window's TLAST beat is accepted
     - t + 5
   * - [9:6] ends it, status 4 or 5
     - the answer becomes pending, which the ports do not show
     - t + 1, and at least two cycles before the header is first valid

The header counters count header beats accepted on ``m_axis``, and
DROPPED_BEATS dropped beats accepted on ``s_axis``. Each counts four ``clk``
cycles after the acceptance, so a read performed from that cycle on
includes it.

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
- Any access to an unmapped address (0x13 to 0xFF) gives ``reg_err`` = 1
  and ``reg_rdata`` = 0.
- Every write returns ``reg_rdata`` = 0.

REVISION tells apart parts that differ in behavior, so that a driver can
carry a workaround for an older part. It came with release 1.2, the first
fix in metal. Releases 1.0 and 1.1 have no REVISION register and treat
0x07 as unmapped, so a read of it returns ``reg_err`` = 1 and
``reg_rdata`` = 0. A driver therefore reads 0x07 once after reset:

- ``reg_err`` = 1 means release 1.0 or 1.1, whose faults are listed in the
  integration notes (section Release 1.2) with their workarounds.
- ``reg_err`` = 0 means release 1.2 or later. The value gives the release
  (major number in [15:8], minor in [7:0]), and a driver applies only the
  workarounds for faults that are still open in that release.

Lock, busy and counter values are taken in the ``clk`` cycle in which the
compute side performs the access. Section Requests that meet gives the
outcome when one of them changes around that cycle.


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
of ``reg_req`` until ``reg_ack`` rises, or for one ``reg_clk`` cycle after it
lowers ``reg_req`` if ``reg_ack`` has not risen, and may raise ``reg_req``
again once ``reg_ack`` is low. The port takes a request whenever ``reg_req`` is high and
the port is idle, so a request is a level. With the compute domain out of
reset, ``reg_ack`` rises at most 12 ``reg_clk`` cycles after ``reg_req``.

A master that lowers ``reg_req`` before ``reg_ack`` rises has abandoned the
transfer: a rising ``reg_clk`` edge samples ``reg_req`` low before the edge
at which ``reg_ack`` would rise. If the port had already taken it, the block
still performs it but raises no ``reg_ack`` for it, and takes the next
request only after the compute side has finished with the abandoned one. A
later request is therefore never answered with an abandoned transfer's
result. The port takes a request from the pin's level one cycle late, so
the request can still be taken, and performed, at the edge after the one
that samples ``reg_req`` low. This is why the pins must be held for that
cycle.

Releases 1.0 and 1.1 break this rule in one case. When ``reg_req`` falls
one ``reg_clk`` cycle before the acknowledge would rise, they raise
``reg_ack`` for one cycle with ``reg_req`` low. Release 1.2 fixes it, and
the integration notes give the workaround for the older parts.


Resets
======

Each reset pin is synchronized and stretched. The compute reset is asserted
at the third ``clk`` edge, counting from the first that samples ``rst_n``
low. It lasts until 24 ``clk`` cycles after the synchronized pin rises, and
at least 24 cycles for any pulse. It ends at the 26th ``clk`` edge that
samples ``rst_n`` high. The register reset does the same on ``reg_clk``
with 8 cycles, and ends at the tenth ``reg_clk`` edge that samples
``reg_rst_n`` high. A pin must be held low for at least two cycles of its
clock to be seen, and both clocks must run during reset. Either clock may be
stopped outside a reset. A register transfer then waits for both, and the
12-cycle bound on ``reg_ack`` counts only cycles in which ``clk`` runs. "In
reset" below means the stretched internal reset. No port accepts a transfer
while the logic behind it is in reset.

Compute reset alone
-------------------

- It clears every burst in flight, the descriptor queue, the register file
  (CONTROL.enable = 0 included) and the counters.
- ``s_axis_tready``, ``desc_ready`` and ``m_axis_tvalid`` are low in every
  cycle of it, the first included, and no register transfer is performed
  while it lasts. The ``reg_ack`` of a transfer performed just before it can
  still rise in its first three ``reg_clk`` cycles.
- ``s_axis_tready`` is high again in the first cycle after it, and a beat
  offered in that cycle is accepted.
- A packet cut by the reset is not finished. The next packet starts with a
  header beat.
- After it, every carrier's next beat starts a new window. The remainder of a
  cut window finds no descriptor and is dropped and counted (section Sample
  stream).
  ``desc_ready`` stays low until CONTROL.enable is written.
- A register transfer that meets it either completes before it or is
  performed again after it. A transfer that has completed (``reg_ack``
  raised) is never performed again.

Register reset alone
--------------------

- It clears only the port's side of the handshake. The register file,
  bursts, streams and counters carry on.
- While it lasts no request is taken.
- A transfer that the port had taken completes on the compute side, and its
  write takes effect, unless the compute domain is in reset too. A request
  not yet taken is lost, whether the master lowers ``reg_req`` during the
  reset or holds it high. A transfer taken before the reset gets an
  acknowledge only if ``reg_ack`` rises by the edge that asserts the reset
  (table of output values in section Ports).

After either reset
------------------

The port takes a request only once both handshake levels read low, its own
request level and the synchronized acknowledge. It also takes a request only
if it has sampled ``reg_req`` low at a ``reg_clk`` edge since the last
request it took. A register reset clears this record (``request_dropped``)
at every edge at which it samples ``reg_req`` high, and a low sample sets it
again, in reset or not. After a register reset, the first one at power-up
included, the port therefore takes no request until it has seen ``reg_req``
low. A request that an edge of the reset samples high, before the tenth
edge that samples ``reg_rst_n`` high, is not taken until ``reg_req`` has
been low. One first sampled high at that tenth edge, which ends the reset,
is taken. In particular:

- A request held high through the reset is not taken again, or at all, and
  gets no ``reg_ack`` until the master has lowered ``reg_req``. If the port
  had taken it before the reset, it has been performed exactly once, or not
  at all if the compute domain was in reset as well. Otherwise it has not
  been performed.
- A request raised during the reset, before its last cycle, is taken only
  after ``reg_req`` has gone low and high again.
- A request held high from power-up through the first register reset is not
  performed until ``reg_req`` has been low.
- A master that lowers ``reg_req`` during the reset starts afresh.

These rules were set after RTL freeze (section Changes since RTL freeze).


Requests that meet
==================

Requests meet when two sides address one register, queue entry, buffer,
frame slot, bank or unit in the same cycle, or within the crossing time of
the register port. The table gives the outcome of each such case that we
found in the RTL, with the module and signal that decide it. Cycles are
``clk`` cycles unless stated, and a beat, descriptor or header is accepted in
the cycle in which its valid and ready are both high.

The last column names the run of ``tb/laudar_acq_tb.sv`` (``test=NAME``)
that exercises the case and checks its outcome. All eleven runs passed on
the RTL of commit e48947a with ``signoff run --only design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - Resource
     - Requests that meet
     - Outcome
     - Bench run
   * - Any register
     - two accesses of the master
     - The port has at most one transfer outstanding, because it takes a
       request only while ``req_level``, ``reg_ack`` and the synchronized
       acknowledge are low (``acq_reg_port``, ``take_request``). Accesses
       are performed one at a time in the master's order. A read after a
       write returns the written value, or the old one if the write was
       refused.
     - ``test=registers``
   * - Any register
     - a master write and a hardware update
     - Cannot meet. Hardware writes no register that the master can write,
       and STATUS and the counters, which hardware updates, refuse every
       write with ``reg_err`` = 1. No register has write-1-to-clear bits.
     - ``test=registers`` (writes to STATUS and the counters refused)
   * - DROPPED_BEATS, ERROR_HEADERS, BURST_HEADERS
     - a read and an increment in one cycle
     - The read returns the value before the increment, because
       ``rdata_hold`` is loaded in the ``access_valid`` cycle and the counter
       changes at the end of it (``acq_regfile``). Each counter has one
       source and counts at most once a cycle, and a compute reset wins over
       an increment. An event accepted in cycle a is counted at the end of
       cycle a + 3, so a read performed from cycle a + 4 includes it.
     - Counts are checked at rest in nine runs (``check_counters``). The
       cycle of an increment is not covered by a test.
   * - STATUS
     - a read and a change of busy, queue or buffer count
     - The read returns the registered copies (``acq_scheduler``, ``busy``,
       ``queue_used``, ``buffers_used``) of the ``access_valid`` cycle, which
       follow the queue with the delays given in section Registers.
     - ``test=registers``, ``test=overload`` (at rest)
   * - Locked registers
     - a write and a change of the lock
     - The lock (``locked``, enable or busy) is sampled in the
       ``access_valid`` cycle, and the write lands one cycle later through
       the registered strobes (``write_uw_low`` and the others). The lock
       cannot rise in between. A descriptor can still be accepted in the
       cycle after enable falls, but its busy is up two cycles later, and
       the next access is performed at least six cycles after enable
       changes. If busy falls in between, the write is still refused.
     - ``test=registers`` (locked while enabled, and while busy with enable
       at 0). The cycle of the change is not covered by a test.
   * - UW, PILOT, thresholds, layouts
     - a write and a burst in flight
     - The write is refused, because busy covers a descriptor in the pin
       register, every queue entry in use and a packet in egress. No burst
       sees a change. The units read the UW, pilot pattern and layout at
       their start, and the scheduler reads the layout at acceptance and at
       the answer and the thresholds at ``cor_done`` and ``fft_done``, all
       while the burst holds its entry. A write taken while idle applies to
       every descriptor accepted after the CONTROL write that enables the
       engine, since the port performs the two in order.
     - ``test=registers``, ``test=thresholds`` (thresholds changed between
       bursts)
   * - CONTROL.enable
     - a write of 0 and a descriptor transfer
     - ``desc_ready`` follows enable one cycle late (``acq_desc_queue``), so
       a descriptor can transfer in the first cycle in which enable reads 0.
       It is kept and answered, because the pin register
       (``desc_pending``) does not look at enable.
     - ``test=overload`` (``desc_ready`` low while disabled). The first
       cycle after the write is not covered by a test.
   * - Register port
     - a request held high through a register reset, or raised during it
     - The reset clears ``request_dropped`` while ``reg_req`` is high, so
       the request is not taken and gets no ``reg_ack`` until ``reg_req``
       has been low. A request taken before the reset has been performed
       once, because ``req_level`` was high for at least one ``reg_clk``
       cycle (4.5 ``clk`` cycles), which the compute synchronizer catches
       while the compute domain is out of reset. A request not yet taken,
       or raised during the reset before its last cycle, is not
       performed. The same holds for a request held high from power-up.
       This rule was set after RTL freeze.
     - ``test=reset_register`` (a held write, 14 phases, locked and
       unlocked; a write raised at 14 times from the fall of ``reg_rst_n``
       through the reset; a write held behind an abandoned one, 8 phases;
       a write held from power-up)
   * - Register port
     - a transfer and a register reset, with ``reg_req`` lowered
     - The reset clears ``req_level``, ``reg_ack`` and ``abandoned``. A
       request taken before it, and not acknowledged by the edge that
       asserts it, is performed without an acknowledge (with the compute
       domain out of reset), and one not yet taken is lost. A request raised
       in the first cycle after the reset is taken.
     - ``test=reset_register`` (reads and writes, 14 phases each, then an
       access in the first cycle after the reset)
   * - Register port
     - a transfer and a compute reset
     - If the port synchronizes ``ack_level`` before the reset clears it,
       the transfer completes with its own result, and ``reg_ack`` can rise
       in the first three ``reg_clk`` cycles of the reset. Otherwise
       ``req_level`` stays high, and the compute side performs the transfer
       again after the reset, which clears ``request_sync`` and
       ``request_seen`` (``acq_regfile``). The stretch of 24 cycles outlasts
       the port's path from the acknowledge to the fall of ``req_level``, so
       a completed transfer is not performed again.
     - ``test=reset_register`` (12 phases against a refused write),
       ``test=reset_compute`` (a read waiting across the reset)
   * - Register port
     - a request after an abandoned one
     - As in section Register port (``abandoned``). ``reg_ack`` rises only
       at an edge that samples ``reg_req`` high, so an abandoned transfer
       never raises it. The next request is taken only once the compute
       side has dropped the abandoned transfer's acknowledge.
     - ``test=abandon`` (writes abandoned after 1 to 8 ``reg_clk`` cycles
       in eight phase bins against ``clk``, each followed by a read 30
       cycles later or in the first cycle allowed)
   * - Queue entries
     - a descriptor offered with eight entries in use
     - ``desc_ready`` is already low, because its flop counts the entry
       that a transfer in the cycle before may take (``two_free``,
       ``one_free``). The descriptor waits at the pins. With egress stalled
       the answers hold their entries, so later windows find no descriptor.
     - ``test=overload`` (``desc_ready`` low with the queue full and with
       eight answers waiting)
   * - Queue entries
     - a descriptor transfer and an entry freed in the same cycle
     - The freed entry counts from the next cycle (``entry_free`` is the
       entry's state), so ``desc_ready`` can rise two cycles after
       ``ans_take``. A transfer in that cycle was already allowed by
       ``desc_ready`` and takes the lowest free entry one cycle later, which
       can be the one just freed. No descriptor is lost.
     - Not covered by a test at that cycle.
   * - Waiting entries
     - a descriptor and the first beat of its window
     - The entry is waiting from two cycles after the transfer, and the
       beat is matched one cycle after its acceptance (``acq_ingress``,
       ``bind_match``). A descriptor accepted in cycle h - 1 or earlier
       binds the window whose first beat is accepted in cycle h. One
       accepted in cycle h or later misses it, as in section Window
       binding.
     - Every run sends first beats as early as one cycle after their
       descriptor (``DESC_ADVANCE``) and expects the bind. A miss is covered
       only with a descriptor 10 cycles late (``test=framing``).
   * - Waiting entries
     - several descriptors of one carrier, or several outcomes, at one first
       beat
     - In the order of section Window binding, whatever the order of
       acceptance. With equal tags the oldest binds (``entry_older``), and
       the others wait for the next window with that tag.
     - ``test=framing``, ``test=workload``. Equal tags are not covered by a
       test.
   * - Waiting entries, buffers
     - first beats of two carriers in consecutive cycles
     - The second decision sees the first, although the scheduler's state
       lags by one cycle. Ingress masks the entries and the buffer named in
       its event stage (``waiting_now``, ``free_now``) and forwards the mode
       of a carrier whose beats follow back to back (``look_follows``). No
       entry is bound twice and no buffer is taken twice.
     - ``test=workload``, ``test=overload`` (interleaved windows, every beat
       checked)
   * - Buffer ownership
     - a first beat and a buffer release
     - A release pulse in cycle r (``acq_scheduler``, ``buffer_release``)
       frees the buffer for a first beat accepted from cycle r - 1. The
       buffer of a status-0 packet serves a first beat accepted from the
       cycle after the packet's last beat is accepted, and the buffer of a
       short window one accepted from two cycles after its TLAST beat. An
       earlier first beat finds the buffer taken and is answered with
       status 3 if no other buffer is free. The buffer of a status 4 or 5
       burst is released when its answer becomes pending, before its header
       leaves, in a cycle that the ports do not show. A first beat accepted
       before that header leaves therefore takes the buffer or, if no other
       is free, is answered with status 3. A buffer is never taken and
       released in one cycle.
     - Buffers are reused in ``test=overload`` and ``test=thresholds``, but
       the bench accepts status 3 or an acquisition for a window that starts
       within 8 cycles of a release (``FREE_MARGIN``). The cycle is not
       covered by a test.
   * - Sample buffer port
     - an ingress write and a read by the correlator, pilot unit or egress
     - They never meet in one buffer. ``acq_buffer_port`` has no arbiter and
       relies on the ownership rule of the specification (section Units).
       The correlator's first read reaches the buffer three cycles after the
       last write, egress reads only an answered burst, and a buffer is
       released only after its last read. Two requests to one buffer would
       merge their addresses, and the write would win.
     - Indirect. Every run compares each data beat and header with the
       model, so a collision would show as a mismatch.
   * - Buffer read multiplexers
     - reads by two units in one cycle
     - Both proceed, because each reader has its own request and select
       pipeline (``cor_select_q1`` and the others) and the two address
       different buffers.
     - ``test=workload``
   * - Correlator, pilot unit, FFT
     - two bursts ready for one unit
     - The scheduler grants a unit only while it is idle (``cor_active``,
       ``pil_active``, ``fft_active``), to the oldest waiting burst. The FFT
       ignores a start while busy (``start_accept``), and the scheduler
       never issues one. The FFT follows the pilot unit's order, since at
       most one burst ever waits for it.
     - ``test=overload`` (pilot unit and FFT by age)
   * - Frame slots
     - a pilot unit write and an FFT read
     - The pilot unit writes only a free slot (``slot_busy``,
       ``free_slot``), and the FFT reads only its own slot, in pass 0. A
       slot is freed at ``fft_done`` and taken at ``pil_grant``, and the two
       never name one slot in the same cycle. The FFT starts at least two
       cycles after ``pil_done``, which follows the last point write by one
       cycle.
     - ``test=workload`` (both slots in use at full load, results
       bit-exact)
   * - FFT banks
     - reads and writes of the passes, and the neighbour reads
     - In every cycle the accesses lie in different banks on each port, and
       no read of pass s + 1 (the neighbours count as pass 8) is captured
       before the last write of pass s. A read and a write of one word never
       meet at an edge, so the macro's behaviour in that case is not relied
       on.
     - The assertions in ``acq_fft``, live in every run after the first
       reset, ``test=butterfly`` and ``test=workload`` among them
   * - FFT results
     - the interpolator and the next FFT burst
     - The interpolator samples the peak and both neighbours one cycle
       after ``fft_done`` (``int_start``). The next burst starts the FFT
       two cycles after ``fft_done`` at the earliest, and only that start
       clears the peak (``peak_key``).
     - ``test=workload`` (FFT bursts back to back, headers bit-exact)
   * - Answer selection
     - an answer that becomes pending as egress takes another
     - The scheduler picks the oldest pending answer in every cycle and
       registers it (``ans_pick``, ``ans_entry``). Egress takes the
       registered one, so an older answer that became pending in that cycle
       is passed.
     - ``test=overload`` checks the order of one case. The race is not
       covered by a test.
   * - Sample stream
     - a beat and a compute reset
     - ``s_axis_tready`` is low from the first cycle of the reset
       (``rst_early``). Beats accepted before it are cleared with their
       windows. A beat in the first cycle after the reset is accepted and
       starts a window.
     - ``test=reset_compute``, ``test=framing`` (reset mid-window)
   * - Descriptor link
     - a descriptor and a compute reset
     - ``desc_ready`` is low from the first cycle of the reset. A
       descriptor accepted before it is cleared, the pin register
       (``desc_pending``) included, and gets no answer.
     - ``test=reset_compute`` (reset with ``desc_ready`` high)
   * - Output stream
     - a waiting beat and a compute reset
     - ``m_axis_tvalid`` falls in the first cycle of the reset. A beat
       accepted in the last cycle before it has been transferred. The packet
       is not finished, and the next one starts with a header.
     - ``test=reset_compute`` (reset with a beat waiting)

Outcomes that depend on timing
------------------------------

In these cases the outcome depends on the phase of the two clocks or on the
cycle in which the requests meet, and the RTL has no further rule.

- A register transfer that meets a compute reset completes before it or is
  performed again after it. The master sees one ``reg_ack`` either way,
  possibly during the reset. This is harmless because reads have no side
  effect and every write sets a fixed value.
- A register transfer that meets a register reset, with ``reg_req``
  lowered, is performed or lost depending on whether the port had taken it.
  It gets no ``reg_ack``, so the master repeats it, which is safe for the
  same reason.
- The ``clk`` cycle in which a transfer is performed depends on the
  synchronizers. A write near the fall of busy can therefore be refused or
  taken, and ``reg_err`` says which. A counter read near an increment may or
  may not include it.
- A first beat accepted near a buffer release is answered with status 3 or
  takes the buffer, by the cycle rule in the table. Both answers are correct
  for the controller, which must expect status 3 whenever four bursts are
  held.
- An older answer that becomes pending as egress takes another is sent after
  it. Nothing depends on the order, and a testbench must match headers by
  carrier, tag and time stamp.
- After a register reset the port's acknowledge synchronizer reads 0 from
  the reset itself, not from ``ack_level`` (``acq_reg_port``, ``ack_sync``).
  The port relies on the compute side dropping ``ack_level`` within about
  four ``clk`` cycles of the fall of ``req_level``, well inside the
  8 ``reg_clk`` cycles (32 ns) of the stretched reset. This holds only while
  ``clk`` runs, as section Resets requires, and is not covered by a test
  with ``clk`` stopped.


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
   * - Header latency
     - none promised beyond the oldest-first grants
     - other bursts in the engine, ``m_axis_tready`` high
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

Under load a burst waits at the correlator, the pilot unit and the FFT for
a burst already running there, which can be younger, and for every older
burst that waits for the same unit. At egress it waits for the packets of
the older pending answers.


Changes since RTL freeze
========================

The RTL was frozen at commit f2698de. Two changes since then are seen at
the ports.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - After a register reset the port takes no request until ``reg_req``
       has been low at a ``reg_clk`` edge since the last request it took
       (``acq_reg_port``, ``request_dropped``, which keeps its value through
       the reset). A request held high through the reset is performed once
       and gets no ``reg_ack``, and the master lowers ``reg_req`` before its
       next transfer (section Resets). ``test=reset_register`` holds a write
       through 14 swept reset pulses and fails on a second acknowledge.
     - A held request was taken again after the reset, because the reset
       clears ``reg_ack``. A write was then performed twice, and its
       ``reg_err`` could report a refusal for a write that had taken effect
       (design review, row V2).
   * - The register reset clears ``request_dropped`` while ``reg_req`` is
       high (``acq_reg_port``). After any register reset, power-up
       included, the port takes no request until it has seen ``reg_req``
       low. A request raised during the reset is taken only after
       ``reg_req`` has gone low and high again (section Resets).
       ``test=reset_register`` holds a write from power-up through the
       first reset and raises writes at 14 times during a reset, and fails
       on a ``reg_ack`` that rises before ``reg_req`` has been low.
     - The flop had no reset. A request held high from power-up through the
       first register reset was taken or not depending on its initial
       value, and a four-state simulation left ``reg_ack`` unknown. A
       request raised during a reset was taken after it (design review,
       row W9).

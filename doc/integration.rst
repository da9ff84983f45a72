==============================
Laudar-ACQ integration notes
==============================

Laudar-ACQ is a flat ASAP7 block, one per channelizer band, with the top
module ``laudar_acq``. These notes list what the chip must provide around it.
The ports and their behaviour are specified in the interface specification.

The block is built with ``FFT_BUTTERFLIES`` = 1, and every hand-off view is
of that build. One acquisition holds the FFT for 1,097 cycles at full load,
so one engine sustains about 1.03 million acquisitions a second at
1.125 GHz.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 889 ps (1.125 GHz)
     - enters at the south-west corner, under the package's clock bump.
       Insertion delay target 350 ps, skew 80 ps.
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - asynchronous to ``clk``, pin on the north edge

In shift mode the tester drives both clocks at 5.0 ns, in phase from one
source, because the shift constraints time the two domains together. Both
clocks must run whenever a
reset is asserted, because every flop is reset synchronously.

Resets
======

Each domain has its own active-low reset pin (``rst_n`` for ``clk``,
``reg_rst_n`` for ``reg_clk``). Either may be asserted alone and at any
phase. The block synchronizes each pin and keeps its reset asserted for
24 ``clk`` cycles or 8 ``reg_clk`` cycles after the synchronized pin rises. Hold a pin low for at least two
cycles of its clock. At power-up assert both, and hold ``reg_req`` low at
one ``reg_clk`` edge at least during the register reset, because the port's
record of a dropped request has no reset (interface specification, section
Resets).

After a compute reset the controller must:

1. treat every descriptor accepted before the reset as lost without an
   answer, and discard an output packet cut by the reset (it has no TLAST,
   and the next beat with ``m_axis_tuser`` set starts a new packet),
2. rewrite UW_LOW, UW_HIGH, PILOT, both thresholds and the layouts, which
   the reset cleared,
3. set CONTROL.enable,
4. resend the descriptors of windows that have not yet started.

A register transfer that meets a compute reset is acknowledged once, before
or after the reset. A write acknowledged before the reset, or in its first
three ``reg_clk`` cycles, was cleared by it and belongs to step 2. Repeat any
transfer that a register reset left without an acknowledge. Reads have no
side effects and writes set fixed values, so a repeat is safe.

A request that is held high through a register reset is not taken again,
and gets no acknowledge until the master lowers ``reg_req`` and starts a new
transfer (interface specification, section Resets). A master that gives
up a transfer by lowering ``reg_req`` early gets no acknowledge for it, and
its next request waits until the block has finished the abandoned one.

To change the configuration in operation, clear CONTROL.enable, wait for
STATUS.busy to read 0, then write. A descriptor whose window never arrives
keeps the engine busy until a later window of its carrier passes it over.
If none will come, a compute reset clears it.

Port timing
===========

Every port with a budget is registered at the pin, and every output comes
straight from a flop. Outside the block each interface may use the delay
below, counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Interface
     - Clock
     - Outside delay
     - Edge
   * - Samples (``s_axis_*``)
     - ``clk``
     - 355 ps
     - west
   * - Output packets (``m_axis_*``)
     - ``clk``
     - 400 ps
     - east
   * - Descriptors (``desc_*``)
     - ``clk``
     - 480 ps
     - north
   * - Register port (``reg_*``)
     - ``reg_clk``
     - 2.0 ns
     - north
   * - Scan (``scan_*``), shift mode
     - both at 5.0 ns
     - 2.0 ns
     - south

The minimum input delay is 0 on every input. The channelizer cannot be held
off, so ``s_axis_tready`` is low only during a compute reset.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - sample buffers
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - FFT banks

Both come from the ASAP7 platform and have typical-only timing. The block's
SS and FF timing models carry them with a 10% derate, so timing through the
macros is an estimate.

Power
=====

Signals route on M2 to M7 (M1 only inside the cells). The block's supply mesh is on M8 and M9, and the
chip connects to it there. The static IR drop limit of 2% per rail at SS
holds from the block's M9 mesh downwards, so the chip's grid above must keep
its own drop within the chip's share.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Use
   * - ``scan_mode``
     - 1 in test. Bypasses both reset synchronizers, so ``rst_n`` and
       ``reg_rst_n`` act directly.
   * - ``scan_en``
     - 1 during shift. Also the test enable of every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, fifteen on ``clk`` and one on ``reg_clk``

Tie ``scan_mode`` and ``scan_en`` to 0 in functional mode.

Every chain link inverts, because the ASAP7 scan flop has only a ``QN``
output. The chain order, with each flop's position, is written to
``reports/scan_chains.tsv`` by the scan stage, and written again by the
clock-tree stage once it orders each chain by leaf buffer. Capture must pulse ``clk``
and ``reg_clk`` one at a time, because the shift-mode constraints leave the
paths between the two domains without a hold check.

Hand-off views
==============

``make views`` builds every view from a clean checkout into
``build/laudar_acq/views``. Each Liberty model is written in a session with
only its own corner loaded. Run F3 built them from a clean checkout of
commit 78742fc. The supply pins are the M8 and M9 mesh of 1.8 um straps
every 6 um, and the chip's bumps must land on them (the block's drop of
1.53% at most assumes 16 um pads on a 32.4 um checkerboard).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - layout of the routed block, macros referenced
   * - LEF
     - abstract with pins, obstructions and the M8 and M9 supply
   * - Liberty
     - block timing models at SS and FF
   * - Netlist
     - Verilog of the routed block, scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the functional and shift modes

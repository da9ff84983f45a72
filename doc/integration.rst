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
     - 4.0 ns (250 MHz), at most 4.6 ns
     - asynchronous to ``clk``, pin on the north edge. The limit comes from
       the compute reset (interface specification, section Ports).

The chip balances its own clock tree against the block's insertion delay
below: the arrival at the block's flop and SRAM clock pins, counted from
its clock pin, on the final database of the release run F7 with its
extraction and sign-off's derates (``scripts/clock_latency.tcl``, one
corner a session). The compute clock's sinks include the twelve SRAM clock
pins. To clock the block's port registers with the chip's, the chip's clock
should reach the ``clk`` pin the mean late arrival earlier than it reaches
the chip's own registers that talk to the block.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest, early path
     - Mean, late path
     - Latest, late path
   * - ``clk``
     - SS
     - 11,516
     - 243.8
     - 307.0
     - 334.0
   * - ``reg_clk``
     - SS
     - 87
     - 48.6
     - 62.0
     - 66.4
   * - ``clk``
     - FF
     - 11,516
     - 166.6
     - 207.2
     - 226.8
   * - ``reg_clk``
     - FF
     - 87
     - 31.3
     - 40.5
     - 44.5

In shift mode the tester drives both clocks at 5.0 ns, in phase from one
source, because the shift constraints time the two domains together. Both
clocks must run whenever a
reset is asserted, because every flop is reset synchronously. Outside a
reset either clock may stop (interface specification, section Resets).

Resets
======

Each domain has its own active-low reset pin (``rst_n`` for ``clk``,
``reg_rst_n`` for ``reg_clk``). Either may be asserted alone and at any
phase. The block synchronizes each pin and keeps its reset asserted for
24 ``clk`` cycles or 8 ``reg_clk`` cycles after the synchronized pin rises. Hold a pin low for at least two
cycles of its clock. At power-up assert both. After a register reset,
power-up included, the port takes no request until it has seen ``reg_req``
low, so a request raised or held high during the reset must be lowered and
raised again (interface specification, section Resets).

After a compute reset the controller must:

1. treat every descriptor accepted before the reset as lost without an
   answer, and discard an output packet cut by the reset (it has no TLAST,
   and the next beat with ``m_axis_tuser`` set starts a new packet),
2. write CONTROL = 0, because a write left without an acknowledge before
   the reset can still be performed after it,
3. rewrite UW_LOW, UW_HIGH, PILOT, both thresholds and the layouts, which
   the reset cleared,
4. set CONTROL.enable,
5. resend the descriptors of windows that have not yet started.

A register transfer that meets a compute reset is acknowledged once, before
or after the reset. A write acknowledged before the reset, or in its first
three ``reg_clk`` cycles, was cleared by it and belongs to step 3. Repeat any
transfer that a register reset left without an acknowledge. Reads have no
side effects and writes set fixed values, so a repeat is safe.

A request that is held high through a register reset, or raised during
it before its last cycle, is not taken, and gets no acknowledge until the
master lowers ``reg_req`` and starts a new transfer (interface
specification, section Resets). A master that gives up a transfer by
lowering ``reg_req`` early gets no acknowledge for it, and its next request
waits until the block has finished the abandoned one.

To change the configuration in operation, clear CONTROL.enable, wait for
STATUS.busy to read 0, then write. A descriptor whose window never arrives
keeps the engine busy until a later window of its carrier passes it over.
If none will come, a compute reset clears it.

Port timing
===========

Every port with a budget is registered at the pin, and every output comes
straight from a flop. From release 1.2 ``reg_req`` also reaches the
``reg_ack`` flop through two gates, behind the pin's hold buffer, which
leaves its budget as it was. Outside the block each interface may use the delay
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

Both come from the ASAP7 platform and have typical-only timing, which
sign-off derates by 10%, so timing through the macros is an estimate. Every
port is registered at the pin, so no path of the block's timing models
passes through a macro.

Power
=====

Signals route on M2 to M7 (M1 only inside the cells). The block's supply
mesh is on M8 and M9, and the chip connects to its M9 straps: 1.8 um wide
every 6 um, VDD and VSS alternating. The block was analysed with its supply
entering at the bump sites that the specification assumes (16 um pads on a
32.4 um checkerboard of VDD and VSS: 108 VDD and 114 VSS source points on
M9, ``reports/power_sources.toml``). The chip's bumps or grid must land on
the M9 straps at least that densely.

.. list-table:: Rail currents and IR drop at SS (release run F7)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Rail
     - Mean current
     - Worst static drop
     - Share of the 2% limit
   * - VDD (0.63 V at SS)
     - 127.4 mA
     - 8.36 mV (1.33%), at FFT bank 3
     - 66%
   * - VSS
     - 127.4 mA
     - 9.73 mV (1.54%), at an SRAM clock buffer beside FFT bank 0
     - 77%

The current is the power of sign-off's workload at SS (80.3 mW, of which
the SRAM macros 55.5 mW, an estimate) over the supply voltage,
the same on both rails. The largest current in one segment of the grid is
2.54 mA on VDD and 2.96 mA on VSS, as the drop analysis reports it. The 2% limit of the specification holds from
the block's M9 mesh downwards; the chip's grid and bumps above must keep
their own drop within the chip's budget, since the block has used up to
1.54% of its 2%.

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

``make views`` builds every view from the final database into
``build/laudar_acq/views``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``laudar_acq.gds``
     - layout of the routed block, macros referenced
   * - LEF
     - ``laudar_acq.lef``
     - abstract with the signal pins, the M9 supply pins and obstructions
   * - Liberty
     - ``laudar_acq_SS.lib``, ``laudar_acq_FF.lib``
     - timing models of the functional mode, one corner a session
   * - Netlist
     - ``laudar_acq.v``
     - Verilog of the routed block, scan chains stitched
   * - SPEF
     - ``laudar_acq_SS.spef``, ``laudar_acq_FF.spef``
     - parasitics of the routed block, the same extraction in both files
   * - SDC
     - ``laudar_acq_func.sdc``, ``laudar_acq_shift.sdc``
     - constraints of each mode as sign-off reads them

Release 1.1 adds spare cells inside the block and changes nothing at its
boundary. ``make signoff`` builds its views into
``build/laudar_acq/spare/views``. In run S3 the LEF abstract was the same
as release 1.0's, byte for byte, and the Liberty arcs moved by at most
0.76 ps at SS and 0.48 ps at FF, since the extraction sees the spares' tie
nets beside released wires. The spares add 0.003 mW of leakage and draw
no other power until a fix uses them. The figures in the sections below
are release 1.0's.

Release 1.2
-----------

Release 1.2 is release 1.1 with a fix in metal (specification, section
Metal fix of release 1.2). ``make signoff`` builds its views into
``build/laudar_acq/fix/views``. It changes two behaviors of the register
port and the timing arcs of two of its pins, and nothing else that the
chip sees.

- A transfer that the master abandons never raises ``reg_ack``. Releases
  1.0 and 1.1 raise it for one ``reg_clk`` cycle, with ``reg_req`` low,
  when ``reg_req`` falls one cycle before the acknowledge would rise.
- A read of 0x07 returns REVISION, 0x102, with ``reg_err`` = 0. Releases
  1.0 and 1.1 answer 0x07 as unmapped (``reg_err`` = 1).

A driver reads 0x07 once after reset to tell the parts apart (interface
specification, section Registers). On release 1.0 or 1.1 a master that
abandons a transfer must treat a ``reg_ack`` seen while its ``reg_req`` is
low as no answer, and keep ``reg_req`` low for at least three ``reg_clk``
cycles before it raises the next request, so that the stray acknowledge
has come and gone. On release 1.2 no workaround is needed.

The fix adds no cell and moves none, and keeps the pins, their order, the
outline and every layer above M4 as released, which the sign-off's frozen
check confirms. In release run R2 the LEF abstract was release 1.1's,
byte for byte. Two ports' Liberty arcs changed, both well inside the
ports' budgets of 2.0 ns in the 4 ns ``reg_clk`` period.

- ``reg_req`` also reaches ``reg_ack`` through the fix's gates, behind the
  pin's hold buffer. Its setup constraint at SS grew from 25.1 to 152.4 ps
  (rising input) and from 25.4 to 128.2 ps (falling), and its hold
  constraint for a falling input fell from 2.0 to -17.9 ps.
- ``reg_ack``'s flop now drives some 40 um more wire, so its
  clock-to-output arc at the smallest load grew from 190.4 to 231.7 ps at
  SS and from 105.3 to 125.5 ps at FF.

Every other arc moved by at most 2.7 ps at SS and 1.2 ps at FF
(``desc_ready`` above all).

Release 1.2.1
-------------

Release 1.2.1 replaces release 1.2 for hand-off. Its function, its
REVISION value (0x102) and its boundary are release 1.2's, and its views
are built the same way, into ``build/laudar_acq/fix/views``. The fix now
maps onto 12 spares (c27: INVx4; c34: AOI21, INVx1, OAI21; c35: AOI21,
four INVx1, INVx4, NAND2, OAI21) and reroutes 25 nets, where release 1.2's
views were drawn with 11 spares and 23 nets. Its masks therefore differ
from release 1.2's in 25 nets on M1 to M4 and V1 to V3, all inside the
fix's windows, and every other layer is the same. A chip that holds
release 1.2's views should take release 1.2.1's GDS, LEF, Liberty,
netlist and SPEF together.

In release run R3 the LEF abstract was release 1.1's, byte for byte, as
for release 1.2. Against release 1.2's Liberty, ``reg_req``'s setup
constraint at SS fell from 152.4 to 132.1 ps (rising) and from 128.2 to
111.8 ps (falling), its hold constraint rose from -34.3 to -29.0 ps and
from -17.9 to -15.4 ps, and every other arc moved by at most 2.2 ps at SS
and 1.0 ps at FF. ``reg_ack``'s clock-to-output arc stays within that.

The ASAP7 platform has one set of extraction rules, that is one RC corner,
so the SS and FF files hold the same extraction. They carry both names so
that a chip flow can read one file a corner.

The SDC files are written by ``write_sdc`` from the mode constraints, with
the driving cell and loads of the boundary. Their port delays count from a
named reference register whose clock arrival is nearest the mean, chosen at
SS on the extracted tree, so they need no helper script at the chip.

Each Liberty model is written in a session that holds only its own corner,
from the functional constraints without a driving cell at the inputs
(``constraints/laudar_acq_views.sdc``). ``write_timing_model`` counts an
input's driving cell into every arc, and the chip adds its own driver. Run
F3's views were written with it: the clock-to-output arc of ``desc_ready``
at the smallest load read 425.0 ps at SS, against 401.3 ps without the
driver.

The figures below are from the final database of the release run F7.
``make view-reports`` writes them to ``build/laudar_acq/reports``
(``lef_summary.rst``, ``model_vs_flat.rst`` and ``clock_latency.rst``)
once the views are built, and the tables here are copied from those files.

Abstract
--------

The abstract measures 231.552 x 146.880 um. Its supply pins are the M9
straps of 1.8 um every 6 um, and the M8 straps below them are not pins. The
chip's bumps must land on the M9 straps (the block's drop of 1.53% at most
assumes 16 um pads on a 32.4 um checkerboard). M1 to M9 and the
threshold-voltage layers are obstructed over the whole outline, so no chip
wire crosses the block. Note that the M9 obstruction covers the supply pins
too.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Side
     - Signal pins
     - Layers
   * - west
     - 143
     - M4
   * - east
     - 132
     - M4
   * - south
     - 34
     - M5
   * - north
     - 144
     - M5
   * - total
     - 453
     -

Each bus lies in one run along its edge, counted from the south-west
corner (west and east edges upwards, north and south edges eastwards);
the pitch is the smallest distance between neighbouring pins of the bus.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 16 16 16

   * - Side
     - Bus
     - Pins
     - From (um)
     - To (um)
     - Pitch (um)
   * - west
     - ``clk``
     - 1
     - 3.036
     - 3.036
     -
   * - west
     - ``rst_n``
     - 1
     - 5.004
     - 5.004
     -
   * - west
     - ``s_axis_tdata``
     - 128
     - 12.588
     - 128.412
     - 0.912
   * - west
     - ``s_axis_tlast``
     - 1
     - 129.324
     - 129.324
     -
   * - west
     - ``s_axis_tready``
     - 1
     - 130.236
     - 130.236
     -
   * - west
     - ``s_axis_tuser``
     - 10
     - 131.148
     - 139.356
     - 0.912
   * - west
     - ``s_axis_tvalid``
     - 1
     - 140.268
     - 140.268
     -
   * - north
     - ``desc_data``
     - 64
     - 10.476
     - 70.956
     - 0.96
   * - north
     - ``desc_ready``
     - 1
     - 71.916
     - 71.916
     -
   * - north
     - ``desc_valid``
     - 1
     - 72.876
     - 72.876
     -
   * - north
     - ``reg_ack``
     - 1
     - 79.260
     - 79.260
     -
   * - north
     - ``reg_addr``
     - 8
     - 80.028
     - 85.404
     - 0.768
   * - north
     - ``reg_clk``
     - 1
     - 86.172
     - 86.172
     -
   * - north
     - ``reg_err``
     - 1
     - 86.940
     - 86.940
     -
   * - north
     - ``reg_rdata``
     - 32
     - 87.708
     - 111.516
     - 0.768
   * - north
     - ``reg_req``
     - 1
     - 112.284
     - 112.284
     -
   * - north
     - ``reg_rst_n``
     - 1
     - 113.052
     - 113.052
     -
   * - north
     - ``reg_wdata``
     - 32
     - 113.820
     - 137.628
     - 0.768
   * - north
     - ``reg_we``
     - 1
     - 138.396
     - 138.396
     -
   * - east
     - ``m_axis_tdata``
     - 128
     - 7.404
     - 135.420
     - 1.008
   * - east
     - ``m_axis_tlast``
     - 1
     - 136.428
     - 136.428
     -
   * - east
     - ``m_axis_tready``
     - 1
     - 137.436
     - 137.436
     -
   * - east
     - ``m_axis_tuser``
     - 1
     - 138.444
     - 138.444
     -
   * - east
     - ``m_axis_tvalid``
     - 1
     - 139.452
     - 139.452
     -
   * - south
     - ``scan_en``
     - 1
     - 131.628
     - 131.628
     -
   * - south
     - ``scan_in``
     - 16
     - 134.316
     - 174.636
     - 2.688
   * - south
     - ``scan_mode``
     - 1
     - 177.324
     - 177.324
     -
   * - south
     - ``scan_out``
     - 16
     - 180.012
     - 220.332
     - 2.688

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Supply pin
     - Layers
     - Shapes
   * - VSS
     - M9
     - 38
   * - VDD
     - M9
     - 38

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Obstruction layers
     - Extent
   * - LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP
     - whole outline

Timing models against flat timing
---------------------------------

``scripts/model_vs_flat.tcl`` times each port group twice at each corner.
Flat timing reads the routed database, the corner's Liberty, the SPEF and
``constraints/laudar_acq_func.sdc``, as sign-off does. The model is then
read as the only library of the block, inside a wrapper with the same
ports, under the constraints that the flat session wrote out. The flat
port delays count from a reference register, which the model lacks, so
each is moved by that register's clock arrival (the tables below). The 5%
derates stay, as a chip's constraints would apply them to the model too.
A positive difference means that the model reads better than the block.
The script stops with an error when a group has no path or a session's
table cannot be read.

.. list-table:: Worst slack at SS (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports
     - Setup, model
     - Setup, flat
     - Difference
     - Hold, model
     - Hold, flat
     - Difference
   * - ``s_axis_*`` in
     - 307.9
     - 281.0
     - +26.9
     - 70.3
     - 55.6
     - +14.7
   * - ``s_axis_*`` out
     - 324.5
     - 324.7
     - -0.2
     - 165.3
     - 148.6
     - +16.7
   * - ``m_axis_*`` in
     - 74.2
     - 40.2
     - +34.0
     - 68.4
     - 53.6
     - +14.8
   * - ``m_axis_*`` out
     - 217.2
     - 217.4
     - -0.2
     - 105.3
     - 89.6
     - +15.7
   * - ``desc_*`` in
     - 206.6
     - 181.8
     - +24.8
     - 54.2
     - 40.6
     - +13.6
   * - ``desc_*`` out
     - 186.4
     - 186.6
     - -0.2
     - 178.3
     - 158.2
     - +20.0
   * - ``reg_*`` in
     - 1864.7
     - 1856.9
     - +7.7
     - 30.3
     - 24.6
     - +5.7
   * - ``reg_*`` out
     - 1815.5
     - 1811.0
     - +4.5
     - 100.8
     - 95.3
     - +5.5
   * - ``scan_in*`` in
     - 270.8
     - 241.9
     - +28.9
     - 93.5
     - 77.6
     - +16.0
   * - ``rst_n`` in
     - 1056.7
     - 791.6
     - +265.2
     - none
     - none
     -
   * - ``reg_rst_n`` in
     - 869.9
     - 817.8
     - +52.0
     - none
     - none
     -

.. list-table:: Reference registers of the port delays at SS
   :header-rows: 1
   :widths: 16 54 15 15

   * - Clock
     - Clock pin
     - Late (ps)
     - Early (ps)
   * - ``clk``
     - ``u_frame.slot0_points[329]$_DFFE_PP_/CLK``
     - 306.1
     - 265.9
   * - ``reg_clk``
     - ``u_reg_port.hold_wdata[30]$_DFFE_PP_/CLK``
     - 61.8
     - 51.7

.. list-table:: Worst slack at FF (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports
     - Setup, model
     - Setup, flat
     - Difference
     - Hold, model
     - Hold, flat
     - Difference
   * - ``s_axis_*`` in
     - 414.5
     - 397.3
     - +17.2
     - 18.0
     - 9.5
     - +8.4
   * - ``s_axis_*`` out
     - 411.0
     - 413.2
     - -2.2
     - 84.4
     - 73.3
     - +11.1
   * - ``m_axis_*`` in
     - 206.3
     - 181.8
     - +24.5
     - 33.5
     - 25.1
     - +8.3
   * - ``m_axis_*`` out
     - 332.0
     - 334.2
     - -2.2
     - 52.4
     - 41.8
     - +10.6
   * - ``desc_*`` in
     - 295.0
     - 278.7
     - +16.3
     - 15.0
     - 7.7
     - +7.2
   * - ``desc_*`` out
     - 284.0
     - 286.2
     - -2.2
     - 86.2
     - 73.8
     - +12.5
   * - ``reg_*`` in
     - 1919.0
     - 1914.6
     - +4.4
     - 7.9
     - 5.4
     - +2.5
   * - ``reg_*`` out
     - 1892.9
     - 1891.4
     - +1.5
     - 47.5
     - 44.4
     - +3.1
   * - ``scan_in*`` in
     - 388.1
     - 370.1
     - +17.9
     - 43.2
     - 33.4
     - +9.8
   * - ``rst_n`` in
     - 1011.6
     - 827.7
     - +183.9
     - none
     - none
     -
   * - ``reg_rst_n`` in
     - 890.5
     - 853.7
     - +36.8
     - none
     - none
     -

.. list-table:: Reference registers of the port delays at FF
   :header-rows: 1
   :widths: 16 54 15 15

   * - Clock
     - Clock pin
     - Late (ps)
     - Early (ps)
   * - ``clk``
     - ``u_frame.slot1_points[170]$_DFFE_PP_/CLK``
     - 206.8
     - 180.6
   * - ``reg_clk``
     - ``u_reg_port.reg_rdata[29]$_DFFE_PP_/CLK``
     - 40.7
     - 34.5

The differences have four causes. The path examples in this list were read
on run F3's views; the ranges are run F7's.

- Setup and hold at the inputs (setup 24.8 to 34.0 ps and hold 13.6 to
  16.0 ps at SS, 16.3 to 24.5 ps and 7.2 to 9.8 ps at FF). The tool writes
  each setup and hold constraint from nominal delays and leaves out the
  derates. For ``desc_data[33]`` at SS the model's setup constraint was
  -79.5 ps. Flat timing of the same path without derates left exactly
  79.5 ps between the early clock on one side and the late data plus the
  setup time on the other, and 59.2 ps with them. A constraint merges the
  clock and data paths inside the block, so no derate at the chip can put
  the margin back. The register port loses less (7.7 ps of setup and 5.7 ps
  of hold at SS), because its clock tree is short.
- Hold at the outputs (15.7 to 20.0 ps at SS, 10.6 to 12.5 ps at FF). The
  model has one clock-to-output table for each output, from the late path,
  and the timer takes it for the early path too. Setup at the outputs
  agrees within 0.2 ps at SS and 2.2 ps at FF, because the chip's late
  derate applies to these arcs like any cell delay (``desc_ready`` from the
  clock pin in F3: 411.8 ps in the model, 432.7 ps on the block's late
  path, which is 1.05 times 412.1).
- The resets (265.2 ps for ``rst_n`` and 52.0 ps for ``reg_rst_n`` at SS).
  Their bound to the first synchronizer stage ignores clock latency, but
  the model's setup arc holds the latency of the synchronizer's clock,
  which no constraint outside can remove (``rst_n`` in F3: -164.8 ps at
  SS).
- The clock pin's driving cell sees one 14 fF load in the model and the
  extracted clock net in the block. At SS in F3 its delay was 21.9 ps late
  and 19.8 ps early in the model, against 29.9 and 26.0 ps in the block.

The chip must therefore time the block flat, from the netlist and SPEF, for
its sign-off. Where the models serve for planning, the chip keeps 35 ps of
setup and 16 ps of hold at the block's inputs and 20 ps of hold at its
outputs in hand (the largest differences above, at SS), and bounds the
resets to the synchronizers flat.

Hold margin for the chip
------------------------

Inside the block, hold at FF is met by 1.75 ps in run F7 (an SRAM input,
``request_ce`` into sample buffer 0's ``ce_in``), and the block's own flow
repairs hold with a margin of 3 ps on its own extraction. The block was
timed alone, with its port constraints and no chip wires over it; how
much worse its internal hold reads when timed flat inside a chip was not
measured here. The chip should therefore keep at least 5 ps of hold in
hand at the block's port registers beyond the model differences above,
and time the block flat at FF before tape-out. An internal hold miss found
there goes back to the block's ECO stage.

Derivative laudar_acq_x2
========================

``laudar_acq_x2`` is the block with two FFT butterflies a cycle
(specification, section Derivative laudar_acq_x2). Its ports, their
behaviour, its clocks, resets, modes and test ports are those of
``laudar_acq`` release 1.2.1, and its FFT holds 585 cycles an acquisition
at full load instead of 1,097. These notes describe release
``laudar_acq_x2`` 1.0. Their figures come from the views of the
development run D7 (``runs/2026-12-22-x2-closure.rst``), and the release
run XR1 (``runs/2026-12-23-release-x2.rst``) rebuilt them: its GDS, LEF, both Liberty
views, netlist and the clock latency, LEF summary and model reports are
byte-identical to D7's, its SPEF differ only in their date line and its
mode SDCs only in the order of the macros' derate lines.

``make x2-views`` builds its views into ``build/laudar_acq_x2/views``,
with the released view scripts: ``laudar_acq_x2.gds``,
``laudar_acq_x2.lef``, ``laudar_acq_x2_SS.lib`` and
``laudar_acq_x2_FF.lib`` (one corner a session, without a driving cell at
the inputs), ``laudar_acq_x2.v``, ``laudar_acq_x2_SS.spef`` and
``laudar_acq_x2_FF.spef`` (one extraction under two names), and
``laudar_acq_x2_func.sdc`` and ``laudar_acq_x2_shift.sdc``.
``make x2-view-reports`` writes the tables below to
``build/laudar_acq_x2/reports`` (``lef_summary.rst`` and
``clock_latency.rst``), from which they are copied.

What differs for a chip that holds both blocks
----------------------------------------------

- Every view, module and cell name is ``laudar_acq_x2``; its instances lie
  under ``u_acq``. Both blocks can stand in one netlist and one GDS.
- The outline is 244.944 x 153.360 um against 231.552 x 146.880 um, 10.4%
  larger, so the pin positions of every bus differ (tables below).
- Insertion delay of ``clk`` is about 3 ps lower at SS (mean 303.6 against
  307.0 ps), and it has 13,055 sinks against 11,516.
- Power on sign-off's workload at SS is 88.94 mW against 80.3 mW, and it
  takes 147 VDD and 132 VSS bump feed points on its M9 straps.
- A chip that picks one block for a band must allow for the FFT hold:
  585 cycles at two butterflies, 1,097 at one.

Clock insertion delay
---------------------

On D7's final database with its extraction and sign-off's derates, one
corner a session (``scripts/clock_latency.tcl``):

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest, early path
     - Mean, late path
     - Latest, late path
   * - ``clk``
     - SS
     - 13055
     - 243.3
     - 303.6
     - 323.1
   * - ``reg_clk``
     - SS
     - 87
     - 43.5
     - 54.5
     - 57.1
   * - ``clk``
     - FF
     - 13055
     - 163.7
     - 203.0
     - 218.0
   * - ``reg_clk``
     - FF
     - 87
     - 27.7
     - 34.6
     - 37.3

Power
-----

The grid has the released layers, widths and pitches. Sign-off's drop
analysis fed it at the bump sites of the specification on the new outline
(``reports/power_sources.toml``): 147 VDD and 132 VSS source points on
M9. On D7, VDD drops 1.46% (9.2 mV, at FFT bank 0) and VSS 1.36%
(8.57 mV, at FFT bank 1) at SS against the 2% limit, with 88.94 mW on the
workload at SS (the SRAMs' share is an estimate). The chip's bumps must
land on the M9 straps at least that densely.

Abstract
--------

The abstract (``laudar_acq_x2.lef``) measures 244.944 x 153.360 um, with
the released block's layers and obstructions. Each bus lies in one run
along its edge, counted from the south-west
corner (west and east edges upwards, north and south edges eastwards);
the pitch is the smallest distance between neighbouring pins of the bus.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Side
     - Signal pins
     - Layers
   * - west
     - 143
     - M4
   * - east
     - 132
     - M4
   * - south
     - 34
     - M5
   * - north
     - 144
     - M5
   * - total
     - 453
     -

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 16 16 16

   * - Side
     - Bus
     - Pins
     - From (um)
     - To (um)
     - Pitch (um)
   * - west
     - ``clk``
     - 1
     - 3.036
     - 3.036
     -
   * - west
     - ``rst_n``
     - 1
     - 5.004
     - 5.004
     -
   * - west
     - ``s_axis_tdata``
     - 128
     - 12.492
     - 134.412
     - 0.96
   * - west
     - ``s_axis_tlast``
     - 1
     - 135.372
     - 135.372
     -
   * - west
     - ``s_axis_tready``
     - 1
     - 136.332
     - 136.332
     -
   * - west
     - ``s_axis_tuser``
     - 10
     - 137.292
     - 145.932
     - 0.96
   * - west
     - ``s_axis_tvalid``
     - 1
     - 146.892
     - 146.892
     -
   * - north
     - ``desc_data``
     - 64
     - 11.340
     - 74.844
     - 1.008
   * - north
     - ``desc_ready``
     - 1
     - 75.852
     - 75.852
     -
   * - north
     - ``desc_valid``
     - 1
     - 76.860
     - 76.860
     -
   * - north
     - ``reg_ack``
     - 1
     - 84.972
     - 84.972
     -
   * - north
     - ``reg_addr``
     - 8
     - 85.596
     - 89.964
     - 0.624
   * - north
     - ``reg_clk``
     - 1
     - 90.588
     - 90.588
     -
   * - north
     - ``reg_err``
     - 1
     - 91.212
     - 91.212
     -
   * - north
     - ``reg_rdata``
     - 32
     - 91.836
     - 111.180
     - 0.624
   * - north
     - ``reg_req``
     - 1
     - 111.804
     - 111.804
     -
   * - north
     - ``reg_rst_n``
     - 1
     - 112.428
     - 112.428
     -
   * - north
     - ``reg_wdata``
     - 32
     - 113.052
     - 132.396
     - 0.624
   * - north
     - ``reg_we``
     - 1
     - 133.020
     - 133.020
     -
   * - east
     - ``m_axis_tdata``
     - 128
     - 7.500
     - 141.612
     - 1.056
   * - east
     - ``m_axis_tlast``
     - 1
     - 142.668
     - 142.668
     -
   * - east
     - ``m_axis_tready``
     - 1
     - 143.724
     - 143.724
     -
   * - east
     - ``m_axis_tuser``
     - 1
     - 144.780
     - 144.780
     -
   * - east
     - ``m_axis_tvalid``
     - 1
     - 145.836
     - 145.836
     -
   * - south
     - ``scan_en``
     - 1
     - 138.636
     - 138.636
     -
   * - south
     - ``scan_in``
     - 16
     - 141.516
     - 184.716
     - 2.88
   * - south
     - ``scan_mode``
     - 1
     - 187.596
     - 187.596
     -
   * - south
     - ``scan_out``
     - 16
     - 190.476
     - 233.676
     - 2.88

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Supply pin
     - Layers
     - Shapes
   * - VSS
     - M9
     - 40
   * - VDD
     - M9
     - 40

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Obstruction layers
     - Extent
   * - LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP
     - whole outline

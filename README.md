# Laudar-ACQ

Laudar-ACQ is the burst acquisition engine of a multi-carrier TDMA satellite
hub demodulator. For each return-link burst of one channelizer band (up to 64
carriers) it finds the symbol timing with a 32-tap unique-word correlator and
the carrier frequency from the periodogram of the unique word and three pilot
blocks (a zero-padded 256-point FFT and a parabolic interpolation), then sends
a header and the burst's data symbols. The block is hardened flat in ASAP7 at
1.125 GHz (889 ps), with four 256x128 sample buffers and four 128x64 FFT banks.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
notes for chip integration in `doc/integration.rst`. `runs/` holds the run
table and the records of the runs that decided something.

![Routed layout](doc/layout_routed.png)

The picture is the routed database of run F1 (below), signal wires by layer
(M2 grey, M3 blue, M4 green, M5 orange, M6 red, M7 violet): the sample
buffers in the south-west, crossed by M6, and the FFT banks on the north edge
of the eastern half. `doc/layout_placed.png` is the placed database of run P2.

## Status

The design is **not signed off**. Run F1 took it through every stage to GDS
and ran the whole sign-off in both modes at SS, TT and FF: 21 checks pass and
7 fail. A timing-only re-run on the same database with the corrected
functional SDC clears two of them (exceptions and constrained). The other
five stand with their figures in `signoff/pending`. The outline is
die 231.552 x 146.880 um, core 227.232 x 142.560 um.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, functional mode, 889 ps | no violation | +0.6 ps | F1 |
| Setup, shift mode at 5 ns | no violation | +665 ps | F1 |
| Hold at FF, both modes | no violation | -10.2 ps at one endpoint (`scan_in[0]` to chain 0) | F1 |
| Port budgets, port registers within 44 ps of the mean clock arrival | pass | pass, 37.7 ps at most | F1 |
| Clock pin slew at TT | at most 60 ps | 111.8 ps at 17 pins beside the SRAM clock pins | F1 |
| Slew, capacitance, fanout | Liberty's limits | slew 406 ps against 320 on one net (28 pins) | F1 |
| Compute clock insertion delay at SS | 350 ps | 350.6 ps (FFT bank clock pin), mean 282.5 ps | F1, `scripts/check_clock.tcl` |
| Compute clock skew at SS | 80 ps | 106.0 ps with the SRAM clock pins, 71.7 ps over the flops | F1 |
| SLVT share | at most 35% | 9.2% of 75,951 cells | F1, `scripts/check_vt.tcl` |
| Starting utilization | 52% | 52.3% (54.9% routed, fill aside) | F1 |
| Static IR drop at SS | 2% per rail | VDD 2.86%, VSS 3.90% at the FFT banks | F1 |
| Butterfly stage slacks | within 60 ps | 115.9 ps spread (107 to 223 ps) | F1, `scripts/stage_slack.tcl` |
| Outline | about 1.6:1 | 1.59:1 | F1 |
| Standard cells | about 50,000 | 69,365 synthesized, 75,951 routed | F1 |
| DRC, LVS, routing | clean | clean (0 markers outside the stock rules, 0 router markers) | F1 |
| Equivalence, crossings, structure | pass | pass | F1 |
| Constraints (sdc, constrained, exceptions) | pass | sdc passes; constrained and exceptions pass after the `scan_out` fix | F1, timing-only re-run at af78f2f |
| Netlist against RTL | pass | 3,358 of 11,685 registers not matched | F1 |
| Scan chains | 16, all flops | 16 chains, 11,743 of 11,743 flops, shift simulation passes | F1, `scripts/scan_shift.sh` |
| FFT hold at full load | 1024/B + 98 = 1,122 cycles (B = 1) | 1,097 | F1 (bench `test=workload`) |
| Header latency with the FFT free | hold + 400 = 1,497 cycles | 1,352 (hold + 255) | F1 (bench `test=latency`) |
| Line and branch coverage | 90% | 99.9% lines, 99.5% branches | F1 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | F1 |
| Butterflies per cycle | 1 to 2 (2 planned) | 1 built, 2 also passes every bench run | `scripts/bench_butterflies.sh 2` |
| Power on the workload at SS | none | 80.7 mW | F1 |

Run F1 is the flow at commit d59060e and `signoff run signoff/laudar_acq.toml`
at the same commit (`runs/2026-12-20-first-full-pass.rst`). Figures that rest
on the SRAM macros are estimates, because their timing view is typical-only
and their power is the specification's.

### Closed
- Function: bench, coverage, mutants, goals, gate-level runs on both
  netlists, equivalence of the final netlist with synthesis.
- Layout: placement, macros, grid, routing, DRC and LVS pass in sign-off.
- Setup in both modes at every corner, port budgets and port skew.
- Scan: all flops on 16 chains, stitched by location, the shift simulation
  passes on the routed database. Four-state reset check passes.
- Crossings and structure in sign-off.

### Open
Each item stands with its figure in `signoff/pending`.
- Hold: one input path from `scan_in[0]` misses by 10.2 ps at FF, and one
  placement buffer net breaks the slew limit. The ECO stage (`make eco`,
  `flow/eco.tcl`) repairs both on the routed database, but none of its
  three trials has routed clean yet (DRT-1231 twice, then 8,216 markers
  when stopped), so it is not in the chain to GDS.
- Clock tree: the SRAM clock pins share leaf buffers with flops, which puts
  the latest sink at 350.6 ps and the clock pin slew at 111.8 ps. Each SRAM
  clock pin needs a leaf buffer of its own (review finding T1), and the
  trunk of the plan is not built (T2).
- IR drop at the FFT banks (2.86% and 3.90%): the straps over the banks
  are too sparse.
- Netlist against RTL: registers in unpacked arrays are regrouped by
  synthesis, and the clone copies have no partner.
- Butterfly stage slacks spread by 115.9 ps. Keeping the butterfly as its own
  synthesis module made it worse (run H1), so the stages must be re-cut in
  the RTL.
- Cell count 52% above the planned 50,000 after routing.
- The register port performs a kept request twice after a register-port reset
  (known weakness in the interface specification).

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Verilator 5 and
Icarus Verilog 13. Only SIGNOFF PASS from `signoff run signoff/laudar_acq.toml`
is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's function checks with mutants, the four-state reset check, the bench at the other FFT width, the flow through placement, the early constraint check and the floorplan check |
| `make place` | synthesis, floorplan, pins, macros, power grid, scan flops, placement |
| `make cts`, `make route` | cloning, scan stitching and clock tree; global and detailed routing |
| `make gds` | fill, final database and GDS |
| `make eco` | hold and slew repair on the routed database (not yet working, see Open) |
| `make views` | LEF abstract, netlist, SPEF, GDS and Liberty at SS and FF |
| `make signoff` | everything from synthesis to the views, then the whole sign-off run and the own checks (run F1: 2.6 hours of stages on 8 threads, detailed routing 1.6 of them, and 29 minutes of sign-off; not run in CI) |
| `make own-checks` | floorplan and chains, SLVT share, clock tree, butterfly stages, clone table, scan shift and four-state reset on the routed database |
| `make early`, `make check-floorplan` | the early constraint check and the floorplan check on the placed database |
| `scripts/bench_butterflies.sh 2` | the whole bench with two butterflies |

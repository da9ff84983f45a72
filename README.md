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

![Placed layout](doc/layout_placed.png)

The picture is the placed database of run P2 (below): sample buffers in two
back-to-back pairs along the south of the western half, the 2x2 cluster of FFT
banks on the north edge of the eastern half, standard cells shaded.

## Status

The design is **not signed off**. The RTL, model, testbench, constraints and
the flow through detailed placement are in place. Clock tree, scan stitching,
routing, GDS and the full sign-off run come next.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| FFT hold at full load | 1024/B + 98 = 1,122 cycles (B = 1) | 1,097 | bench `test=workload`, S1 |
| Header latency with the FFT free | hold + 400 = 1,497 cycles | 1,352 (hold + 255) | bench `test=latency`, S1 |
| Butterflies per cycle | 1 to 2 (2 planned) | 1 built, 2 also passes every bench run | `scripts/bench_butterflies.sh 2` |
| Butterfly depth, read to write | at most 9 cycles | 7 | specification |
| Standard cells | about 50,000 | 69,373 at synthesis, 67,799 placed (+36%) | P2 |
| Starting utilization | 52% | 51.8% at the floorplan, 51.9% placed | P2 |
| Outline | about 1.6:1 | 227.2 x 142.6 um core (1.59:1) | P2 |
| Worst setup slack at SS, placed, ideal clock | no worse than -45 ps | +1.6 ps, TNS 0 | P2 |
| Line and branch coverage | 90% | 99.9% lines, 99.5% branches | S1 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | S2 |
| Clock insertion delay, skew | 350 ps, 80 ps | not yet built | - |
| SLVT share | at most 35% | not yet measured | - |
| Static IR drop at SS | 2% per rail | not yet run | - |
| Butterfly stage slacks | within 60 ps | 133.6 ps spread (placed) | P2, `make stage-slack` |
| Setup and hold, every mode and corner | no violation | not yet run | - |

Runs: S1 is `signoff run signoff/laudar_acq.toml --only lock,design,bench,goals,coverage,mutants`
at commit 16d2cba, S2 the bench, coverage and mutant checks at commit a1144a2
(same RTL, stronger bench); P2 is `make place` on a clean checkout of commit
16d2cba.
Figures that rest on the SRAM macros are estimates, because their timing view
is typical-only.

### Closed
- Bench: all ten runs pass under sign-off's bench check, and with the other FFT
  width. Both locked goals are computed and met.
- Coverage and mutant bars met. Three mutants survive, each judged
  unreachable at the ports (`runs/2026-12-20-function-checks.rst`).
- Four-state power-up check (`scripts/xcheck_reset.sh`) passes.

### Open
Open items with their figures stand in `signoff/pending`.
- Cell count 35% above the planned 50,000, because the correlator's 32 taps
  and the FFT butterfly are larger than the plan assumed. One butterfly was
  chosen to come nearest the plan.
- Clock tree, cloning, scan stitching, routing, GDS, extraction and the whole
  sign-off run in both modes.
- The butterfly stage slacks spread by 133.6 ps at placement against 60 ps,
  because flat synthesis maps the short stages for area.
- The register port performs a kept request twice after a register-port reset
  (listed as a known weakness in the interface specification).

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator 5 and Icarus
Verilog 13.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's function checks with mutants, the four-state reset check, the bench at the other FFT width, the flow through placement, the early constraint check and the floorplan check |
| `make place` | synthesis, floorplan, pins, macros, power grid, scan flops, placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make stage-slack` | worst setup slack of each butterfly stage |
| `scripts/xcheck_reset.sh` | four-state power-up simulation (Icarus) |
| `scripts/bench_butterflies.sh 2` | the whole bench with two butterflies |

Only SIGNOFF PASS from `signoff run signoff/laudar_acq.toml` is a sign-off.

# Laudar-ACQ

Laudar-ACQ is the burst acquisition engine of a multi-carrier TDMA satellite
hub demodulator. For each return-link burst of one channelizer band (up to 64
carriers) it finds the symbol timing with a 32-tap unique-word correlator and
the carrier frequency from the periodogram of the unique word and three pilot
blocks (a zero-padded 256-point FFT and a parabolic interpolation), then sends
a header and the burst's data symbols. The block is hardened flat in ASAP7 at
1.125 GHz (889 ps), with four 256x128 sample buffers and four 128x64 FFT banks.

![Standard cells by unit, run F3](doc/layout_units.png)

The picture is the routed database of run F3, drawn by
`flow/layout_image_units.py` as `make image` runs it. Every standard cell is
coloured by the top-level unit that it belongs to, and the eight SRAM macros
are outlined: the four 256x128 sample buffers in the south-west and the four
128x64 FFT banks in the north-east. Samples enter on the west edge and egress
leaves on the east edge. Only registers, clock gates and macros keep their
unit's instance name after synthesis (15.7% of the 74,768 cells). Each
unnamed gate is given the unit that most of its netlist neighbours belong to,
working outward from the registers, and nets of more than 16 cells give no
vote. Clock tree buffers and the reset synchronizers are dark grey. The
buffers added by the flow (hold, repair, port and scan input buffers) and 16
gates that found no vote are light grey, and fill and tap cells are left out.
The two greys cover 14.5% of the cells but only 6.3% of the coloured blocks,
because each block of 0.6 um takes the colour with the most cell area in it.
The routed wiring of the same run is in `doc/layout_routed.png`, and
`doc/layout_placed.png` is the placed database of run P2.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
notes for chip integration in `doc/integration.rst`. `runs/` holds the run
table and the records of the runs that decided something.

## Status

The design is **not signed off**. Run F3 built everything from a clean
checkout of commit 78742fc with `make signoff`, synthesis to GDS and the
views, and ran the whole sign-off in both modes at SS, TT and FF. 22 checks
pass. Setup at SS misses by 8.7 ps at five endpoints, and four more checks (rtl,
ir, clocks, electrical) failed only because their pending rows from run F1
were still listed although nothing under them failed; those rows are gone.
Every miss stands with its figure in `signoff/pending`. The outline is die
231.552 x 146.880 um, core 227.232 x 142.560 um.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, functional mode, 889 ps | no violation | -8.7 ps at 5 of 24,254 endpoints (FFT power stage, scheduler) | F3 |
| Setup, shift mode at 5 ns | no violation | +652.6 ps | F3 |
| Hold at FF, both modes | no violation | +4.9 ps | F3 |
| Port budgets, port registers within 44 ps of the mean clock arrival | pass | pass, 31.8 ps at most | F3 |
| Clock pin slew at TT | at most 60 ps | 44.8 ps | F3 |
| Slew, capacitance, fanout | Liberty's limits | pass, worst slew 315.1 ps against 320 | F3 |
| Compute clock insertion delay at SS | 350 ps | 343.2 ps, SRAM clock pins included | F3, `scripts/check_clock.tcl` |
| Compute clock skew at SS | 80 ps | 71.3 ps with the SRAM clock pins, 64.1 ps in sign-off | F3 |
| SLVT share | at most 35% | 10.9% of 74,768 cells | F3, `scripts/check_vt.tcl` |
| Starting utilization | 52% | 52.2% (54.6% routed, fill aside) | F3 |
| Static IR drop at SS | 2% per rail | VDD 1.33%, VSS 1.53% (at the FFT banks) | F3 |
| Butterfly stage slacks | within 60 ps | 112.3 ps routed (F1's cut); 52.8 ps at global route with the new cut | F3; G1, `scripts/stage_slack.tcl` |
| Outline | about 1.6:1 | 1.59:1 | F3 |
| Standard cells | about 50,000 | 69,311 synthesized, 74,768 routed | F3 |
| DRC, LVS, routing | clean | clean (0 markers outside the stock rules, 0 router markers) | F3 |
| Netlist against RTL, equivalence, crossings, structure | pass | pass (one of 11,859 register next states rests on random runs) | F3 |
| Constraints (sdc, constrained, exceptions) | pass | pass | F3 |
| Scan chains | 16, all flops | 16 chains, 11,736 of 11,736 flops, shift simulation passes | F3, `scripts/scan_shift.sh` |
| FFT hold at full load | 1024/B + 98 = 1,122 cycles (B = 1) | 1,097 | F3 (bench `test=workload`) |
| Header latency with the FFT free | hold + 400 = 1,497 cycles | 1,352 (hold + 255) | F3 (bench `test=latency`) |
| Line and branch coverage | 90% | 99.9% lines, 99.5% branches | F3 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | F3 |
| Butterflies per cycle | 1 to 2 (2 planned) | 1 built, 2 also passes every bench run | `scripts/bench_butterflies.sh 2` |
| Power on the workload at SS | none | 80.6 mW | F3 |

Figures marked F3 come from the run at commit 78742fc
(`runs/2026-12-20-clean-checkout-pass.rst`). Those that rest on the SRAM
macros are estimates, because their timing view is typical-only and their
power is the specification's.

Main carries changes made after F3 started, each judged on a trial and not
yet routed: the butterfly cut by bit count (run B1, stage spread 73.7 ps at
placement against 129.9 ps), scan chains ordered by leaf buffer after the
clock tree (run O1, 1,208 fewer hold buffers), the SRAM clock buffers placed
outside the macro halo, and the bench's butterfly and age-order checks. Run
G1 took them to global routing on 4 threads.

### Closed
- Function: bench, coverage, mutants, goals, gate-level runs on both
  netlists, equivalence of the final netlist with synthesis, and the final
  netlist against the RTL.
- Layout: placement, macros, grid, routing, DRC and LVS, and static IR drop
  at SS with the bump sources.
- Hold in both modes at every corner, clock slew and port skew, slew and
  capacitance, shift-mode setup.
- Clock insertion delay and skew by the project's own check.
- Scan: all flops on 16 chains, the shift simulation passes on the routed
  database. The four-state reset check passes.

### Open
Each item stands with its figure in `signoff/pending`.
- Setup at SS misses by 8.7 ps at five endpoints in run F3 (two in the FFT's
  power stage, three in the scheduler). Global routing had left +0.16 ps.
  The ECO stage (`make eco`) is not in the chain to GDS, because none of
  its trials on run F1 routed clean.
- Butterfly stage slacks: F3 has the old cut (112.3 ps). The cut by bit
  count reaches 52.8 ps at global route (run G1) but has not been routed.
- Cell count: 74,768 routed against the planned 50,000. Ordering the chains
  by leaf buffer removes about 1,200 hold buffers (run O1), not yet routed.
- Review finding U1: the tree builder's branch buffers can stand far from
  their leaves (105 um in run G1), which sets the latest arrivals. F3 meets
  350 ps by 6.8 ps only.
- Cloning keeps every clone: at two of 22 registers the worst copy beats the
  slack before cloning (review finding T4).

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Verilator 5 and
Icarus Verilog 13. Only SIGNOFF PASS from `signoff run signoff/laudar_acq.toml`
is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command and CI's job (see below) |
| `make place` | synthesis, floorplan, pins, macros, power grid, scan flops, placement |
| `make cts`, `make route` | cloning, scan stitching and clock tree (with the chains ordered by leaf buffer); global and detailed routing |
| `make gds` | fill, final database and GDS |
| `make eco` | hold and slew repair on the routed database (not in the chain to GDS, see Open) |
| `make views` | LEF abstract, netlist, GDS, SPEF and Liberty at SS and FF, SDC of both modes |
| `make view-reports` | the abstract's size, pins and obstructions, and the Liberty models against flat timing, for the integration notes |
| `make signoff` | everything from synthesis to the views, then the whole sign-off run and the own checks (run F3: 3.6 hours of stages on 8 threads, detailed routing 2.2 of them, and 25 minutes of sign-off; not run in CI) |
| `make own-checks` | floorplan and chains, SLVT share, clock tree, butterfly stages, clone table, scan shift and four-state reset on the routed database |
| `make early`, `make check-floorplan` | the early constraint check and the floorplan check on the placed database |
| `scripts/bench_butterflies.sh 2` | the whole bench with two butterflies |

OpenROAD runs each stage on 8 threads unless `THREADS` is given
(`make place THREADS=4`).

### CI

`bash .ci/run` is the test command. It installs make and Python if they are
missing, needs no HOME, and builds everything that it checks from the
checkout. Its steps run in two lanes side by side, each on half of
`CI_THREADS` (default 4):

- sign-off's function checks (`--only lock,design,bench,coverage,mutants`),
  then the four-state reset check (`scripts/xcheck_reset.sh`) and the bench
  with two butterflies (`scripts/bench_butterflies.sh 2`);
- the flow through detailed placement, in `build/ci/laudar_acq`.

When both lanes have ended, three steps share the threads: `signoff run
--early` on the placed database, the floorplan check (`make check-floorplan`),
and the goals with the bench and the placement check on that database,
which gives the die area. The early check fails on an unconstrained
endpoint or a constraint that matches nothing, and the floorplan check on
an illegal macro or an unconnected supply pin. Each step writes its log to
`build/ci/logs`, and CI fails when any step fails or does not run. Run C5
took 996 s on 4 threads, beside a layout run on 8
(`runs/2026-12-20-ci-time.rst`).

CI places with `PLACE_EFFORT=ci`, which leaves the timing-driven mode out
of global placement: the net weights from slack, and the resizer passes
inside the placer that remove the synthesis buffers and repair slew,
capacitance and long wires. Detailed placement repairs the design and setup
as in the full flow. Its result is legal and meets the floorplan checks,
but its slack and cell count are not the full flow's, so no figure of a CI
run goes into the run table. In run C5 global placement took 88 s and
detailed placement 343 s, against 1,003 s and 96 s for the full flow on 4
threads (both in that record). Every other build uses `PLACE_EFFORT=full`, whose placed database
is the same, byte for byte, as before the setting existed.

# Laudar-ACQ

Laudar-ACQ is the burst acquisition engine of a multi-carrier TDMA satellite
hub demodulator. For each return-link burst of one channelizer band (up to 64
carriers) it finds the symbol timing with a 32-tap unique-word correlator and
the carrier frequency from the periodogram of the unique word and three pilot
blocks (a zero-padded 256-point FFT and a parabolic interpolation), then sends
a header and the burst's data symbols. The block is hardened flat in ASAP7 at
1.125 GHz (889 ps), with four 256x128 sample buffers and four 128x64 FFT banks.

![Standard cells by unit, run F4](doc/layout_units.png)

The picture is the routed database of run F4, drawn by
`flow/layout_image_units.py` as `make image` runs it. Every standard cell is
coloured by the top-level unit that it belongs to, and the eight SRAM macros
are outlined: the four 256x128 sample buffers in the south-west and the four
128x64 FFT banks in the north-east. Samples enter on the west edge and egress
leaves on the east edge. Only registers, clock gates and macros keep their
unit's instance name after synthesis (16.1% of the 72,897 cells). Each
unnamed gate is given the unit that most of its netlist neighbours belong to,
working outward from the registers, and nets of more than 16 cells give no
vote. Clock tree buffers and the reset synchronizers are dark grey. The
buffers added by the flow (hold, repair, port and scan input buffers) and 10
gates that found no vote are light grey, and fill and tap cells are left out.
The two greys cover 11.8% of the cells but only 5.4% of the coloured blocks,
because each block of 0.6 um takes the colour with the most cell area in it.
The routed wiring of the same run is in `doc/layout_routed.png`, and
`doc/layout_placed.png` is the placed database of run P2.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
notes for chip integration in `doc/integration.rst`. `runs/` holds the run
table and the records of the runs that decided something.

## Status

The design is **not signed off**. Run F4 built everything from a clean
checkout of commit 1695de4 with `make signoff` on 8 threads, through
detailed routing with no violation. Its ECO stage stopped on a pin without
access (DRT-1231), so the sign-off ran on its routed database without the
ECO (`runs/2026-12-20-f4.rst`), in both modes at SS, TT and FF:

    SIGNOFF OPEN laudar_acq (not signed off): 26 passed; open: slack

Setup at SS misses by 7.7 ps at 8 endpoints and hold at FF by 0.13 ps at one
SRAM input, both listed in `signoff/pending`. On F4's own extraction the
ECO stage's repair took setup from -7.7 to +8.5 ps with two threshold swaps
and hold from -8.5 to +3.1 ps with 27 buffers. A third attempt of its router,
started by hand with the restart fixed, routed clean and read +16.4 ps setup
and +2.5 ps hold on a new extraction, but that database has not yet been
signed off. The project's own checks pass, 7 of 7. The outline
is frozen at die 231.552 x 146.880 um, core 227.232 x 142.560 um.

| Target (specification) | Limit | Measured in run F4 |
|---|---|---|
| Setup at SS, functional mode, 889 ps | no violation | **-7.7 ps** at 8 of 24,230 endpoints (-50.7 ps in all, scheduler's descriptor queue) |
| Setup, shift mode at 5 ns | no violation | +690.2 ps |
| Hold at FF, both modes | no violation | **-0.13 ps** at one SRAM write-data input; +13.9 ps at SS |
| Port budgets, port registers within 44 ps of the mean clock arrival | pass | pass, 28.6 ps at most |
| Clock pin slew at TT | at most 60 ps | 23.0 ps |
| Slew, capacitance, fanout | Liberty's limits | pass, worst slew 283.4 ps against 320 |
| Compute clock insertion delay at SS | 350 ps | 316.0 ps (F3: 343.2), `scripts/check_clock.tcl` |
| Compute clock skew at SS | 80 ps | 52.0 ps (F3: 71.3) |
| SLVT share | at most 35% | 9.1% of 72,897 cells, `scripts/check_vt.tcl` |
| Starting utilization | 52% | 52.3% (54.2% routed, fill aside) |
| Static IR drop at SS | 2% per rail | VDD 1.33%, VSS 1.56% |
| Butterfly stage slacks | within 60 ps | 23.1 ps (170.7 to 193.9 ps), `scripts/stage_slack.tcl` |
| Outline | about 1.6:1, die at most 34,010.4 um2 | 1.594:1, 34,010.4 um2 |
| Standard cells | about 50,000 (requirements); about 67,000 placed and 75,000 routed (specification, Cell budget) | 69,648 synthesized, 72,897 routed |
| DRC, LVS, routing | clean | clean (0 markers outside the stock rules, 0 router markers) |
| Netlist against RTL, equivalence, crossings, structure | pass | pass (one of 11,831 register next states rests on 64 random runs) |
| Constraints (sdc, constrained, exceptions) | pass | pass |
| Scan chains | 16, all flops | 16 chains, 11,724 of 11,724 flops, shift simulation passes |
| FFT hold at full load | 1024/B + 98 = 1,122 cycles (B = 1) | 1,097 |
| Header latency with the FFT free | hold + 400 = 1,497 cycles | 1,352 (hold + 255) |
| Line and branch coverage | 90% | 99.9% lines, 99.5% branches |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 |
| Butterflies per cycle | 1 to 2 (2 planned) | 1 built, 2 also passes every bench run (`scripts/bench_butterflies.sh 2`) |
| Power on the workload at SS | none | 80.3 mW |

Every figure comes from run F4, which built commit 1695de4; the ECO stage's
scripts came from commit 51bec26 and did not reach the figures. Figures that
rest on the SRAM macros are estimates, because their timing view is
typical-only and their power is the specification's. `runs/signoff.csv` is
F4's record.

Main is ahead of F4 by changes judged on trials and not yet routed: the
ECO router's restart and its in-place threshold swaps (review W1 to W3, run
E3), the SRAM macros' 10% derate on their setup and hold checks (W4), SRAM
clock buffers fed one level above the flop leaves (run H2: 1,840 hold
buffers at the tree stage instead of 3,126), copies without gain removed
after cloning (run T4), and the register port's reset rule (W9). `bash
.ci/run` passed on a clean checkout of 59216d1 (run C7, 912 s).

### Closed
- Function: bench, coverage, mutants, goals, gate-level runs on both
  netlists, equivalence of the final netlist with synthesis, and the final
  netlist against the RTL. The register port takes no request after a
  register reset until it has seen `reg_req` low (review V1, W9).
- Layout: placement, macros, grid, routing, DRC and LVS, and static IR drop
  at SS with the bump sources.
- Clock: insertion delay and skew by the project's own check, with 34 ps of
  margin to 350 ps; the tree's branch points stay on their H-tree places
  (review U1, run U1). Clock slew and port skew.
- Butterfly stage slacks within 23.1 ps on the routed database.
- Cell count: the specification now plans the measured size, with tables by
  unit and by class (section Cell budget), so the row left the pending list.
- Scan: all flops on 16 chains, the shift simulation passes on the routed
  database. The four-state reset check passes.
- CI: about 15 to 17 minutes on 4 threads (runs C5 to C7).

### Open
- Setup at SS (-7.7 ps, 8 endpoints) and hold at FF (-0.13 ps, one SRAM
  input) on F4 without the ECO stage, in `signoff/pending`. The ECO stage
  is in the chain to GDS, but on F4 its router stopped with DRT-1231 in its
  third iteration, on a scan input it never touched, and its restart could
  not read the pin (review W1, since fixed). A second attempt with the fix
  was stopped by the kernel's out-of-memory killer while the sign-off ran
  beside it, and a third routed clean (0 markers, +16.4 ps setup, +2.5 ps
  hold on the flow's extraction). Its database was not signed off.
- Detailed routing takes 1.8 hours, and M2 still holds 12,248 of the first
  iteration's 19,053 markers.
- Hold buffers: 3,359 in F4 (5,892 in F3); 2,200 of them still serve SRAM
  inputs, which run H2 addresses.
- Review findings W6 (the SRAM clock buffer's feed wire), W7 and W8 (the
  clone removal and its table) are open; 15 of F4's 23 cloned registers
  have a worst copy no better than before (T4 in F4).
- The plan's clock trunk was not built (review V3): the builder's own top
  level stands in for it, for the reasons in the specification.
- The hand-off views, the integration tables and release 1.0 wait for a run
  with the ECO stage routed.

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
| `make eco` | the ECO stage: extraction of the routed database, repair of slew, setup and hold, and routing of the touched nets (in the chain to GDS) |
| `make views` | LEF abstract, netlist, GDS, SPEF and Liberty at SS and FF, SDC of both modes |
| `make view-reports` | the abstract's size, pins and obstructions, and the Liberty models against flat timing, for the integration notes |
| `make signoff` | everything from synthesis to the views, then the whole sign-off run and the own checks (run F4: about 2.8 hours of stages to detailed routing on 8 threads, detailed routing 1.8 of them, and 26 minutes of sign-off; not run in CI) |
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

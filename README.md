# Laudar-ACQ

Laudar-ACQ is the burst acquisition engine of a multi-carrier TDMA satellite
hub demodulator. For each return-link burst of one channelizer band (up to 64
carriers) it finds the symbol timing with a 32-tap unique-word correlator and
the carrier frequency from the periodogram of the unique word and three pilot
blocks (a zero-padded 256-point FFT and a parabolic interpolation), then sends
a header and the burst's data symbols. The block is hardened flat in ASAP7 at
1.125 GHz (889 ps), with four 256x128 sample buffers and four 128x64 FFT banks.

![Standard cells by unit, run F7](doc/layout_units.png)

The picture is the final database of the release run F7, drawn by
`flow/layout_image_units.py` as `make image` runs it. Every standard cell is
coloured by the top-level unit that it belongs to, and the eight SRAM macros
are outlined: the four 256x128 sample buffers in the south-west and the four
128x64 FFT banks in the north-east. Samples enter on the west edge and egress
leaves on the east edge. Only registers, clock gates and macros keep their
unit's instance name after synthesis. Each unnamed gate is given the unit
that most of its netlist neighbours belong to, working outward from the
registers, and nets of more than 16 cells give no vote. Clock tree buffers
and the reset synchronizers are dark grey, the buffers added by the flow
(hold, repair, port and scan input buffers) and gates that found no vote
light grey, and fill and tap cells are left out. Each block of 0.6 um takes
the colour with the most cell area in it. `doc/layout_routed.png` shows the
routed wiring of run F7, and `doc/layout_placed.png` the placed database of
run P2.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
notes for chip integration in `doc/integration.rst`. `runs/` holds the run
table and the records of the runs that decided something.

## Status

**Release 1.0 is signed off: tag `v1.0` on commit e7dbf07.** Its release
run is `make signoff THREADS=8 RELEASE=1` on a checkout of e7dbf07 with the
build of run F7, which applies the release bars and compares every
recorded figure with `runs/signoff.csv` (`runs/2026-12-21-f6.rst`):

    SIGNOFF PASS laudar_acq: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Run F7 is the build of run F6 (`make signoff THREADS=8` from a clean
checkout of commit 480e136 into an empty build folder, SIGNOFF PASS with 28
checks), taken on from the ECO database by the butterfly stage balance of
commit 79c94e9, and signed off once with `--record` (SIGNOFF PASS, 28
checks) to write the record that the release run compared with. The own
checks pass 7 of 7 on the final database. Commits after e7dbf07 change only
records, documents and the pin table of `scripts/lef_summary.tcl`, which
no stage or sign-off check reads.

Every figure below comes from run F7 and its build; run F6's sign-off of
the same build without the stage balance also passed (28 checks). The
figures that rest on the SRAM macros are estimates, because their timing
view is typical-only and their power is the specification's.
`runs/signoff.csv` is F7's record.

| Target (specification) | Limit | Measured in run F7 |
|---|---|---|
| Setup at SS, functional mode, 889 ps | no violation | +13.1 ps of 48,273 timed endpoints |
| Setup, shift mode at 5 ns | no violation | +649.8 ps |
| Hold at FF, both modes | no violation | +1.75 ps (an SRAM input); +19.2 ps at SS |
| Port budgets, port registers within 44.45 ps of the mean clock arrival | pass | pass, 16.8 ps at most |
| Clock pin slew at TT | at most 60 ps | 27.5 ps |
| Slew, capacitance, fanout | Liberty's limits | pass, worst slew 271.4 ps against 320, capacitance 13.6 fF against 23.0 |
| Compute clock insertion delay at SS | 350 ps | 334.0 ps (F4: 316.0, F3: 343.2), `scripts/check_clock.tcl` |
| Compute clock skew at SS | 80 ps | 50.8 ps (F4: 52.0, F3: 71.3) |
| SLVT share | at most 35% | 9.9% of 72,545 cells, `scripts/check_vt.tcl` |
| Starting utilization | 52% | 52.5% (54.1% as placed, fill aside) |
| Static IR drop at SS | 2% per rail | VDD 1.33%, VSS 1.54% |
| Butterfly stage slacks | within 60 ps | 39.2 ps (169.8 to 209.1 ps), `scripts/stage_slack.tcl` (F6 before the stage balance: 60.8 ps) |
| Outline | about 1.6:1, die at most 34,010.4 um2 | 1.594:1, 34,010.4 um2 |
| Standard cells | about 50,000 (requirements); about 67,000 placed and 75,000 routed (specification, Cell budget) | 70,098 synthesized, 68,271 placed, 72,545 routed |
| Hold buffers | none (counted by class, the largest class removed at its cause) | 2,694 (F3: 5,892; F4: 3,359), `scripts/hold_buffers.tcl` |
| DRC, LVS, routing | clean | clean (0 markers outside the 14 stock rules, 0 router markers, 0 opens and shorts) |
| Netlist against RTL, equivalence, crossings, structure | pass | pass (one of 36,256 compare points rests on 20,000 random cycles) |
| Constraints (sdc, constrained, exceptions) | pass | pass |
| Scan chains | 16, all flops | 16 chains, 11,591 of 11,591 flops, shift simulation passes |
| FFT hold at full load | 1024/B + 98 = 1,122 cycles (B = 1) | 1,097 |
| Header latency with the FFT free | hold + 400 = 1,497 cycles | 1,352 (hold + 255) |
| Line and branch coverage | 90% | 99.9% lines, 99.5% branches |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 |
| Butterflies per cycle | 1 to 2 (2 planned) | 1 built, 2 also passes every bench run (`scripts/bench_butterflies.sh 2`) |
| Power on the workload at SS | none | 80.3 mW (SRAM macros 55.5, clock 9.9, leakage 2.2) |
| Detailed routing | (run time) | 3,376 s on 8 threads, 0 violations after 6 iterations; ECO routing 2,415 s |

### Closed
- Function: bench, coverage, mutants, goals, gate-level runs on both
  netlists, equivalence of the final netlist with synthesis, and the final
  netlist against the RTL. The register port takes no request after a
  register reset until it has seen `reg_req` low (review V1, W9).
- Timing: setup and hold in both modes at SS, TT and FF, with the ECO
  stage in the chain to GDS (it routed its 23 hold buffers with no
  violation and no restart in runs F5 and F6).
- Layout: placement, macros, grid, routing, DRC and LVS, and static IR
  drop at SS with the bump sources.
- Clock: insertion delay and skew by the project's own check, clock slew
  and port skew by sign-off.
- Butterfly stage slacks within 60 ps on the final database, by the stage
  balance after the ECO stage.
- Cell count: the specification plans the measured size, with tables by
  unit and by class (section Cell budget).
- Scan: all flops on 16 chains, the shift simulation passes on the final
  database. The four-state reset check passes.
- Hand-off views: GDS, LEF, Liberty at SS and FF (one corner a session,
  without a driving cell), netlist, SPEF, SDC of both modes; the
  integration notes compare the models with flat timing.
- CI: 644 s and 762 s on 4 threads (runs C9 and C10, beside layout and
  sign-off runs), with every check that the requirements give CI.

### Open
- The plan's clock trunk was not built (review V3): the tree builder's own
  top level stands in for it, for the reasons in the specification. The
  insertion delay leaves 16.0 ps of the 350 ps.
- The SRAM clock buffers' feed wire is measured but neither capped nor
  buffered (review W6): up to 52.2 um, with 47.6 ps of slew on the branch
  net of FFT banks 0 to 2.
- Copies removed after cloning: 3 of the 17 registers without copies lie
  below their worst copy at the cloning stage (review W7), each with over
  30 ps of slack; the clone table lists them.
- The ECO router's restart after a DRT-1231 stop (review W1, W2) has not
  been exercised in a full run, since no attempt of F5 or F6 stopped.
- Detailed routing still starts from 19,568 markers after the first
  iteration (F3: 23,519), 12,658 of them on M2, and takes 56 minutes on
  this machine (run F6).
- Release 1.0 is not a single `make signoff` from an empty build folder:
  its stages up to the ECO database are run F6's, from a clean checkout of
  480e136 whose flow files equal the release commit's, and only the stage
  balance, the final database, the views and the two sign-off runs ran at
  79c94e9 and e7dbf07 on that build. Runs F5 and F6 gave the same figures
  at every stage at 8 threads, but no empty-folder run of e7dbf07 was made.
  Up to commit 480e136 `make signoff RELEASE=1` passed `--record` and
  `--release` together, which the tool refuses (run F6).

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
| `make eco` | the ECO stage: extraction of the routed database, repair of slew, setup and hold, and routing of the touched nets (in the chain to GDS); the butterfly stage balance follows it |
| `make views` | LEF abstract, netlist, GDS, SPEF and Liberty at SS and FF, SDC of both modes |
| `make view-reports` | the abstract's size, pins and obstructions, the Liberty models against flat timing, and the clock insertion delay at SS and FF, for the integration notes |
| `make signoff` | everything from synthesis to the views, then the whole sign-off run with `--record` and the own checks (run F6: about 2.3 hours of stages on 8 threads, detailed routing 56 minutes and ECO routing 40 of them, and 18 minutes of sign-off; not run in CI) |
| `make signoff RELEASE=1` | the same with the release bars (`--release`), which compare the figures with the committed record `runs/signoff.csv` |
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
(`runs/2026-12-20-ci-time.rst`); on a clean checkout of e7dbf07 it took
762 s on 4 threads, beside the release run's sign-off (run C10).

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

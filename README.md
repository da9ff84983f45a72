# Laudar-ACQ

Laudar-ACQ is the burst acquisition engine of a multi-carrier TDMA satellite
hub demodulator. For each return-link burst of one channelizer band (up to 64
carriers) it finds the symbol timing with a 32-tap unique-word correlator and
the carrier frequency from the periodogram of the unique word and three pilot
blocks (a zero-padded 256-point FFT and a parabolic interpolation), then sends
a header and the burst's data symbols. The block is hardened flat in ASAP7 at
1.125 GHz (889 ps), with four 256x128 sample buffers and four 128x64 FFT banks.

![Standard cells by unit, with the spare clusters of release 1.1, run S3](doc/layout_units.png)

The picture is the final database of run S3, release 1.1's spare stage on
release 1.0's final database, drawn by `flow/layout_image_units.py` as
`make spare-image` runs it. Every standard cell is coloured by the
top-level unit that it belongs to, and the eight SRAM macros are outlined:
the four 256x128 sample buffers in the south-west and the four 128x64 FFT
banks in the north-east. The 42 black squares are the spare clusters.
Samples enter on the west edge and egress leaves on the east edge. Only
registers, clock gates and macros keep their unit's instance name after
synthesis. Each unnamed gate is given the unit that most of its netlist
neighbours belong to, working outward from the registers, and nets of more
than 16 cells give no vote. Clock tree buffers and the reset synchronizers
are dark grey, the buffers added by the flow (hold, repair, port and scan
input buffers) and gates that found no vote light grey, and fill and tap
cells are left out. Each block of 0.6 um takes the colour with the most
cell area in it. `doc/layout_routed.png` shows the routed wiring of run F7
(release 1.0), and `doc/layout_placed.png` the placed database of run P2.

![The window of release 1.2.1's metal fix, run R3](doc/layout_fix.png)

The second picture is the window of release 1.2.1's metal fix in the final
database of its release run R3, drawn by `flow/layout_image_fix.py` as
`make fix-image` runs it. The 12 spares that the fix uses are red (drawn
0.6 um larger so that they show), the four registers whose inputs it
rewired are blue, the other spares pink, and the new and extended wires of
the changed nets are drawn by layer (M2 teal, M3 blue, M4 green).

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
notes for chip integration in `doc/integration.rst`. `runs/` holds the run
table and the records of the runs that decided something.

## Status

Releases, their commits, runs and verdicts are listed in
`runs/releases.rst`. Tags do not travel with the repository, so that table
is the record of what was released.

**Release 1.2.1 is signed off on commit 41b231d** (run R3, `make signoff
THREADS=8 RELEASE=1` on a clean clone into an empty build folder,
2 h 41 min on 8 threads, `runs/2026-12-22-release-1.2.1.rst`):

    SIGNOFF PASS laudar_acq_eco: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Release 1.2.1 replaces release 1.2 for hand-off. Its function is release
1.2's, and REVISION still reads 0x102. Release 1.2's commit could build
either of two layouts, because the fix's mapping took the first of several
equal released nets in the order of a Python set. Release 1.2.1 makes every
such choice in a defined order and writes its GDS with zero dates, and run
K1 repeated the fix stage under three hash seeds and the spare stage under
two with every edit list, DEF, netlist and GDS byte-identical
(`runs/2026-12-22-seeds.rst`). R3's fix stage wrote the same final DEF as
the development run X2, byte for byte, and R3 rebuilt releases 1.0 and
1.1 byte-identical to run R2's (the GDS with its dates set to zero). The
fix uses 12 spares and reroutes 25 nets, so its masks differ from release
1.2's views (11 spares, 23 nets) in those nets on M1 to M4 and V1 to V3.
The figures of release 1.2.1 below come from run R3 on commit 41b231d.

**Release `laudar_acq_x2` 1.0, the derivative with two butterflies, is
signed off on commit d2208b0** (run XR1, `make x2-signoff THREADS=12
RELEASE=1` on a clean clone into an empty build folder, 5 h 8 min on 12
threads, `runs/2026-12-23-release-x2.rst`; section Derivative
laudar_acq_x2 below):

    SIGNOFF PASS laudar_acq_x2: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

**Release 1.0 is signed off on commit e7dbf07** (run F7R, `make signoff
THREADS=8 RELEASE=1` with the build of run F7):

    SIGNOFF PASS laudar_acq: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

**Release 1.1 is signed off on commit 03a695e** (run R1, `make signoff
THREADS=8 RELEASE=1` on a clean clone into an empty build folder, 3 h 26
min on 8 threads, `runs/2026-12-21-release-1.1.rst`):

    SIGNOFF PASS laudar_acq: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

**Release 1.2 is signed off on commit 6163b67** (run R2, `make signoff
THREADS=8 RELEASE=1` on a clean clone into an empty build folder, 2 h 33
min on 8 threads, `runs/2026-12-21-release-1.2.rst`):

    SIGNOFF PASS laudar_acq_eco: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Release 1.2 is release 1.1 with a fix in metal: the register port no
longer raises `reg_ack` for a transfer that the master abandons one cycle
before the acknowledge, a fault that a directed probe of release 1.1 found
(`runs/2026-12-21-probe.rst`), and a read-only REVISION register at 0x07
reads 0x102 (specification, section Metal fix of release 1.2). Run R2
rebuilt releases 1.0 and 1.1, whose start checks found their recorded
figures equal to their records, then ran the fix stage on release 1.1's
final database. The fix uses 11 spare cells, reroutes 23 nets and changes
seven masks, M1 to M4 and V1 to V3. The `[frozen]` check passed against
release 1.1's final database (0 cells added, moved, removed or resized),
the record check compared 20 items with the development run X1's record
(`runs/2026-12-21-fix.rst`), and the own checks passed 10 of 10. The
figures of release 1.2 below come from run R2 on commit 6163b67.

Release 1.1 is release 1.0 with 1,008 spare cells in 42 clusters, placed
and tied by a scripted stage on release 1.0's final database, for
metal-only fixes (specification, section Spare cells). Run R1 rebuilt
release 1.0's database from committed files, found its 18 recorded
figures equal to release 1.0's record (`runs/signoff-1.0.csv`), ran the
spare stage, and passed the `[frozen]` check against release 1.0's final
database and the record check against `runs/signoff.csv`, which run S3
wrote on commit 7be2904. Its own checks passed 8 of 8. Its final DEF is
byte-identical to run S3's, so the figures below, which come from run S3
unless they name another run, are also R1's. The figures that rest on the
SRAM macros are estimates, because their timing view is typical-only and
their power is the specification's.

| Target (specification) | Limit | Measured in run S3 (release 1.0, run F7) |
|---|---|---|
| Setup at SS, functional mode, 889 ps | no violation | +13.1 ps of 48,273 timed endpoints (+13.1) |
| Setup, shift mode at 5 ns | no violation | +649.8 ps (+649.8) |
| Hold at FF, both modes | no violation | +1.75 ps, an SRAM input (+1.75); +19.2 ps at SS |
| Port budgets, port registers within 44.45 ps of the mean clock arrival | pass | pass, 16.8 ps at most |
| Clock pin slew at TT | at most 60 ps | 27.5 ps |
| Compute clock insertion delay at SS | 350 ps | 334.1 ps (334.0), `scripts/check_clock.tcl` |
| Compute clock skew at SS | 80 ps | 50.8 ps (50.8) |
| SLVT share | at most 35% | 9.7% of 73,553 cells with the spares (9.9% of 72,545), `scripts/check_vt.tcl` |
| Starting utilization | 52% | 52.5% (54.4% as placed with the spares, fill aside) |
| Static IR drop at SS | 2% per rail | 1.54% at most (1.54%) |
| Butterfly stage slacks | within 60 ps | 39.2 ps, `scripts/stage_slack.tcl` |
| Outline | about 1.6:1, die at most 34,010.4 um2 | 1.594:1, 34,010.4 um2 |
| Standard cells | about 50,000 (requirements); about 67,000 placed and 75,000 routed (specification, Cell budget) | 70,098 synthesized, 72,545 routed, and 1,008 spare cells counted apart (84 flops, 924 gates and ties), `scripts/cell_classes.tcl` |
| Spare spread | 25 um from any design cell to a cluster centre (specification, Spare figures) | 21.9 um |
| Frozen against release 1.0 | placement, pins, pin order, outline, ports, netlist, logic and clock tree kept, spares excepted | pass: 966 cells added, 0 moved, removed or resized, 42 nets routed (the tie nets) |
| DRC, LVS, routing | clean | clean (0 markers outside the stock rules, 0 router markers, 0 opens and shorts) |
| Netlist against RTL, equivalence, crossings, structure | pass | pass |
| Scan chains | 16, all flops | 16 chains, 11,591 of 11,591 flops; the 84 spare flops stay off the chains with their scan pins tied |
| FFT hold at full load | 1024/B + 98 = 1,122 cycles (B = 1) | 1,097 |
| Header latency with the FFT free | hold + 400 = 1,497 cycles | 1,352 (hold + 255) |
| Line and branch coverage | 90% | 99.9% lines, 99.5% branches |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 |
| Power on the workload at SS | none | 80.27 mW (80.26), of which 0.003 mW is the spares' leakage |
| Spare stage routing | (run time) | 760 s for the 42 tie nets on 8 threads, 635 s in run R1 (release 1.0's ECO routing: 2,415 s for 68 nets in run F6) |
| Release 1.2 fix: masks (specification, Metal fix of release 1.2) | 7: M1 to M4, V1 to V3; every other layer kept | run R2: 7, frozen check pass on V0 and V4 to Pad |
| Release 1.2 fix: frozen against release 1.1 | ports, clock tree, placement, base layers, pins, pin order, outline kept; no cell added, moved, resized or removed | run R2: pass, 0 cells added, moved, removed or resized, 23 nets rerouted, 11 spares used |
| Release 1.2 fix: new paths | no violation at SS and FF | run R2: setup +120.0 ps at SS, hold +56.8 ps at FF, `scripts/fix_paths.tcl` |
| Release 1.2 fix: routing stage | (run time) | run R2: 130 s for 23 nets on 8 threads, one scratch die of 48.1 x 31.3 um |
| Release 1.2: whole design | as above | run R2: setup +13.138 ps, hold +1.754 ps (the paths of release 1.1), power 80.267 mW, wire 431,082 um; LEF equal to release 1.1's |
| Release 1.2.1 fix: frozen against release 1.1 | as for release 1.2 | run R3: pass, 0 cells added, moved, removed or resized, 25 nets rerouted, 12 spares used, 7 masks |
| Release 1.2.1 fix: new paths | no violation at SS and FF | run R3: setup +123.3 ps at SS, hold +46.7 ps at FF, `scripts/fix_paths.tcl` |
| Release 1.2.1: whole design | as above | run R3: setup +13.138 ps, hold +1.754 ps, power 80.267 mW, wire 431,103 um, record 20 of 20; LEF equal to release 1.1's; Liberty within 2.2 ps of release 1.2's but for `reg_req`'s setup (132.1 and 111.8 ps at SS) |
| Release 1.2.1: repeats | one layout from the commit | fix stage byte-identical under hash seeds 0 to 3 and in R3; spare stage under seeds 0 to 2 (runs K1, X2, R3) |

### Closed
- Release 1.2.1, as above, with its release run from an empty build
  folder. Its commit builds one layout: every choice of the Python stages
  that reaches a database is made in a defined order, the GDS has zero
  dates, and the seed repeats of run K1 gave byte-identical outputs.
- Release 1.2, as above, with its release run from an empty build folder:
  the probe of release 1.1 and its one fault, the RTL and bench patches in
  `eco/`, the scripted mapping onto spares, the netlist edit and window
  routing, the ECO configuration `signoff/laudar_acq_eco.toml` and the
  review of the fix plan (R1 to R8 in `doc/design_review.rst`). The views
  are in `build/laudar_acq/fix/views`. The LEF abstract is release 1.1's,
  and only `reg_req`'s and `reg_ack`'s Liberty arcs moved by more than
  2.7 ps (integration notes, section Release 1.2).
- Releases 1.0 and 1.1 rebuild exactly: run R2's final DEFs of both equal
  run R1's, byte for byte.
- The spare router's full-die sweep, at its cause: the first two
  iterations visit every region of the global routing grid, which covers
  the die, and the router has no option to limit its area. The fix stage's
  scratch copies cut the die down to the windows, and those iterations
  took 27 s and about 20 s in run X1 (4:04 and 4:37 in the spare stage of
  run R1).
- Release 1.1, as above, with its release run from an empty build folder.
- Release 1.0, as above. Run R1 rebuilt it from an empty build folder at
  03a695e, whose release 1.0 stage files equal e7dbf07's: the final DEF
  and netlist are byte-identical to run F7's, the GDS differs only in its
  date fields, and the 18 recorded figures equal its record.
- Spare cells: plan, review (S1 to S9 in `doc/design_review.rst`), stage,
  the `[frozen]` check and SIGNOFF PASS on run F7's build (run S3).
- ECO routing time, at its cause: the spare stage routes only the new nets
  in a scratch copy of the database, with the released routing read from
  the GDS and held as obstructions (760 s against 2,415 s).
- The plan's clock trunk (review V3): the plan is changed, since the tree
  builder's top level serves and a trunk shortens only the part before the
  first clock gate (specification, Clock tree).
- Function, timing, layout, clock, scan and hand-off views as for release
  1.0. The 1.1 views are in `build/laudar_acq/spare/views`; the LEF
  abstract equals release 1.0's and the Liberty models differ by at most
  0.76 ps.

### Open
- The register port still takes a request from `request_in`, one
  `reg_clk` cycle behind the pin, so a master must hold its pins for one
  cycle after it lowers `reg_req` (review R5). This is a documented
  obligation, not a fix, and stays open until a functional change gates
  the take with the pin.
- Release 1.2.1's spares lie up to 27 um from their planned places, and the
  `reg_ack` output arc is about 40 ps slower at SS than release 1.1's,
  within the 2.0 ns budget.
- The fix's difference terms take their don't-care rows and their choice
  of OR or AND-NOT from 16 random backgrounds, with sign-off's
  equivalence check as the proof. The fix stage has no hold repair of its
  own, and maps no new register onto a spare flop (it stops if the patched
  netlist has one); this fix needed neither.
- The probe bench describes release 1.1 (its `lock_edge` case expects 0x07
  unmapped), and the bench's older register tasks space back-to-back
  accesses one `reg_clk` cycle further apart than intended, because this
  Verilator reads `$realtime` in an expression as whole nanoseconds.
- Spare flops: two lie beyond 10 um of any clock leaf (10.6 and 11.5 um),
  and 18 in the gated correlator, pilot and FFT areas are 10 to 48 um from
  the free tree, which can't gain a leaf in a metal fix. One cluster (c27)
  spreads over 29.8 um, because its flops found room only 20 um out.
- Release 1.1's spare stage still sweeps the whole die in its first two
  iterations (about 5 minutes each) and holds 22 GB of obstructions. Its
  scripts stay as released, and the fix stage's router does not.
- The spares add markers to DRC rules that stock blocks break too and that
  sign-off does not judge (79,519 in 16 rules, against 79,418 in 14 for
  release 1.0).
- The SRAM clock buffers' feed wire is measured but neither capped nor
  buffered (review W6): up to 52.2 um, with 47.6 ps of slew.
- Copies removed after cloning: 3 of the 17 registers without copies lie
  below their worst copy at the cloning stage (review W7).
- The ECO router's restart after a DRT-1231 stop (review W1, W2) has not
  been exercised in a full run.
- Detailed routing of release 1.0 starts from 19,568 markers after the
  first iteration, 12,658 of them on M2, and takes 56 minutes (run F6;
  66 in run R1).

## Derivative laudar_acq_x2

`laudar_acq_x2` is the block with two FFT butterflies a cycle, the width
that the requirements plan, laid out as a block of its own on an outline
of 244.944 x 153.360 um (specification, section Derivative laudar_acq_x2).
A wrapper (`rtl/laudar_acq_x2.sv`) sets the width on the released RTL with
release 1.2.1's patches, so its function is release 1.2.1's and its FFT
holds 585 cycles an acquisition instead of 1,097. The flow runs the
released stage scripts with the derivative's settings
(`flow/laudar_acq_x2.tcl`), and its limits are
`signoff/laudar_acq_x2.limits.toml`. **Release `laudar_acq_x2` 1.0 is
signed off on commit d2208b0** (run XR1, `make x2-signoff THREADS=12
RELEASE=1` on a clean clone into an empty build folder, 5 h 8 min on 12
threads, `runs/2026-12-23-release-x2.rst`):

    SIGNOFF PASS laudar_acq_x2: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

XR1 rebuilt the development run D7's final DEF, netlist and GDS byte for
byte, so D7's figures, pictures and views below are the release's.

![laudar_acq_x2 routed, by unit, with its spare clusters, run D7](doc/layout_x2_units.png)

The picture is the final database of run D7, byte-identical to XR1's
and drawn again from it, as for the released
block, with the 42 spare clusters as black squares. The FFT cluster is
centred at 0.70 of the core width with a channel of 63.5 um between the
banks' pin edges, because every bank is read and written by both
butterflies in every cycle. `doc/layout_x2_placed.png` shows D7's placed
database and `doc/layout_x2_routed.png` its routed wiring.

Its sign-off on run D7's final database (commit bcf8b42, `make THREADS=12
x2-signoff`, `runs/2026-12-22-x2-closure.rst`), which wrote the
`laudar_acq_x2` rows of `runs/signoff.csv`:

    SIGNOFF PASS laudar_acq_x2: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

| Figure | Limit or target | Measured (run D7, equal in the release run XR1) |
|---|---|---|
| Cells | at most 176,000 | 85,473 synthesized, 83,286 placed (taps aside), 88,371 in the final database with 1,008 spares (78,997 with buffers and ties aside) |
| Starting utilization | 52% | 53.3% (own check); 54.8% as placed in the final database |
| Die area | at most 37,564.7 um2 (goal) | 37,564.6 um2, core 240.624 x 149.040 um, 1.614:1 |
| Setup, functional mode | no violation | +17.6 ps at SS, +138.4 ps at TT, +194.4 ps at FF; shift mode +676.3 ps at SS |
| Hold, both modes | no violation | +19.3 ps at SS, +8.9 ps at TT, +3.0 ps at FF |
| Electrical | Liberty limits | worst slew 269.6 ps at FF (limit 320), capacitance 13.09 fF (limit 23.04) |
| Global routing overflow | 0 | 0 (631,594 um) |
| Clock insertion delay and skew at SS, extracted | 350 ps and 80 ps | 323.1 ps and 44.4 ps (own check) |
| SLVT share | at most 35% | 14.5% of 88,371 cells (own check) |
| Static IR drop at SS | 2% per rail (sign-off) | VDD 1.46%, VSS 1.36% |
| Power on the workload at SS | none | 88.94 mW (SRAMs estimated) |
| Butterfly stages (own check) | within 60 ps, each butterfly and both | butterfly 0 47.6 ps (stage 2 253.2 to stage 3 300.8), butterfly 1 49.8 ps (315.7 to 365.5), both 47.6 ps over stages 1 to 6 |
| FFT hold at full load | at most 610 cycles (goal) | 585 |
| Header latency | hold + 400 (goal) | 840 (hold + 255) |
| Scan enable | tree, at most 10 buffers deep | 626 buffers in 4 levels, 7 deep after repair (own check) |
| Spare flops | within 10 um of a leaf | all 84 (0 beyond); spread 23.9 um (limit 25) |
| DRC, LVS, routing | clean | clean |
| Coverage, mutants at two butterflies | 90%; 26 of 30 and 14 of 20 | 99.9% lines, 99.5% branches; 27 of 30 and 17 of 20 |

### Closed for the derivative
- Its RTL top, design JSON, sources, bench width, sign-off configuration
  and function checks in CI; its floorplan, reviewed before placement (X1
  to X9 in `doc/design_review.rst`).
- Butterfly stage balance, at its cause: the stock ABC speed script
  relaxed stage 5's carry into a ripple; the butterflies get an ABC run of
  their own, and the balance stage swaps thresholds on extracted wires.
- Hold at FF: the ECO stage repairs it (D7: +3.0 ps at FF in sign-off).
- Slew after the ECO: the ECO stage's `repair_design` runs with a slew
  margin of 20% (`flow/eco_x2.tcl`, which reads the released
  `flow/eco.tcl` unchanged); D6's buffer on the correlator's sample
  broadcast reached 329.7 ps at FF, and D7's five buffers leave 269.6 ps.
- Setup after the ECO: the balance stage's setup recovery by SLVT swaps
  (D7: -9.36 to +17.64 ps in 8 swaps in the flow, +17.6 ps in sign-off).
- Scan enable as a planned tree, SRAM feeds beyond 60 um repeated, spare
  flops within 10 um of a leaf.
- The record: D7 wrote the 18 `laudar_acq_x2` figures of
  `runs/signoff.csv`; the release run XR1 found them equal (record, 20
  of 20 items).
- The release: run XR1 printed SIGNOFF PASS laudar_acq_x2 with the lock,
  the goals and the record among 29 passed checks, and rebuilt D7's
  final DEF, netlist, GDS, LEF and Liberty views byte for byte; release
  table row `laudar_acq_x2` 1.0 in `runs/releases.rst`.
- The shared scripts changed for the derivative build the released blocks
  as before: run R4 (`make signoff THREADS=8 RELEASE=1` on a clean clone
  of 3f649d5) rebuilt releases 1.1 and 1.2.1 byte for byte, with release
  1.0's `FINAL_START` at its default, and printed SIGNOFF PASS
  laudar_acq_eco (`runs/2026-12-22-release-rebuild.rst`). No shared
  script changed after 3f649d5: the derivative's balance stage and
  `flow/eco_x2.tcl` are its own.

### Open for the derivative
- Nothing of its release: run XR1 closed the release run, the review rows
  X1, X3 and X4, and the integration notes' figures, which XR1's views
  repeat (`doc/integration.rst`, section Derivative laudar_acq_x2).
- The released builds of `laudar_acq` were not rebuilt in this part after
  3f649d5 (run R4), since no shared script changed after it.

Further weaknesses, not misses of a check:
- The detailed router holds about 33 GB, so the derivative can't route
  beside another routing run or beside a sign-off on this machine (D6's
  first attempt was stopped by the kernel beside R4's sign-off).
- The ECO's detailed routing can stop on a pin without access point on a
  net that the repair did not touch (D7, `scan_enable_0_94_net`), and the
  stage then routes again: 5,196 s of ECO routing in D7, and 5,772 s in
  the release run XR1, which stopped on the same pin.
- Mutants 8, 19 and 25 (all draw) and 96, 102 and 110 (control draw)
  are shown by runs to change nothing at the ports
  (`scripts/mutant_ports.sh`, `runs/2026-12-22-x2-bench.rst`) and are
  listed as survivors; the control draw is 17 of 20 at two butterflies.
- The outline is frozen as the die-area goal in the derivative's limits.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Verilator 5 and
Icarus Verilog 13. Only SIGNOFF PASS from `signoff run signoff/laudar_acq.toml`
(releases 1.0 and 1.1), `signoff run signoff/laudar_acq_eco.toml`
(releases 1.2 and 1.2.1) or `signoff run signoff/laudar_acq_x2.toml` (the
derivative, release `laudar_acq_x2` 1.0) is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command and CI's job (see below) |
| `make place` | synthesis, floorplan, pins, macros, power grid, scan flops, placement |
| `make cts`, `make route` | cloning, scan stitching and clock tree (with the chains ordered by leaf buffer); global and detailed routing |
| `make gds` | fill, final database and GDS |
| `make eco` | the ECO stage: extraction of the routed database, repair of slew, setup and hold, and routing of the touched nets (in the chain to GDS); the butterfly stage balance follows it |
| `make views` | LEF abstract, netlist, GDS, SPEF and Liberty at SS and FF, SDC of both modes |
| `make view-reports` | the abstract's size, pins and obstructions, the Liberty models against flat timing, and the clock insertion delay at SS and FF, for the integration notes |
| `make start-record` | the sign-off checks that give release 1.0's recorded figures, run on release 1.0's final database, against `runs/signoff-1.0.csv` (`scripts/start_record.py`) |
| `make spare` | release 1.1's spare stage on release 1.0's final database, into `build/laudar_acq/spare` |
| `make spare-views`, `make spare-image` | release 1.1's hand-off views, and its unit picture with the spare clusters |
| `make fix-source`, `make fix-synth` | release 1.2's patched copy of the sources in `build/laudar_acq/fix/src` (`flow/fix_source.py` with `eco/*.patch`), and its synthesis by the released script |
| `make fix` | release 1.2's fix stage on release 1.1's final database: mapping onto spares, netlist edit, window routing and final database, into `build/laudar_acq/fix` |
| `make fix-views`, `make fix-image` | release 1.2's hand-off views, and the picture of the fix's window |
| `make signoff` | everything from synthesis to release 1.0's final database and its start check, the spare stage and release 1.1's start check against `runs/signoff-1.1.csv`, the fix stage and release 1.2's views, then the whole sign-off run of release 1.2 with `--record` and the own checks (2 h 33 min on 8 threads in run R2, and 3 h 26 min for release 1.1's run R1, whose detailed routing took 24 minutes longer; not run in CI) |
| `make signoff RELEASE=1` | the same with the release bars (`--release`), which compare the figures with the committed record `runs/signoff.csv` |
| `make own-checks` | floorplan and chains, SLVT share, clock tree, butterfly stages, clone table, spare cells (with the fix's used spares checked as joined), the fix's rewired inputs at SS and FF (`scripts/fix_paths.tcl`), scan shift and four-state reset of the patched RTL, on release 1.2's routed database |
| `make early`, `make check-floorplan` | the early constraint check and the floorplan check on the placed database |
| `make x2-synth`, `make x2-floorplan`, `make x2-place` | the derivative `laudar_acq_x2`: its patched sources (`flow/x2_source.py`), synthesis, floorplan and placement, into `build/laudar_acq_x2` |
| `make x2-cts`, `make x2-route`, `make x2-gds`, `make x2-image` | the derivative's spares, cloning, scan and clock tree, routing, final database and GDS, and its pictures |
| `make x2-signoff` | the derivative from synthesis to its final database, its views, `signoff run signoff/laudar_acq_x2.toml` with `--record` (or `--release` with `RELEASE=1`), its own checks and its view reports, into `build/laudar_acq_x2` |
| `make x2-views`, `make x2-view-reports`, `make x2-own-checks` | the derivative's hand-off views, its abstract, model and clock reports, and its own checks (`scripts/own_checks_x2.sh`) alone |
| `scripts/bench_extra_checks.sh SOURCES` | the bench's five extra checks (`desc_ready` every cycle, a write in a compute reset, a burst at the frame clip, the answer order, a one-beat window) at one butterfly on a patched copy of the sources, against the listed misses in `tests/cases/extra_check_misses.txt` |
| `scripts/mutant_ports.sh SOURCES OUT PATCHES` | the bench's runs on the sources with each hand-applied mutant in `tests/cases/mutants/`, every port change compared with the unmutated run |

OpenROAD runs each stage on 8 threads unless `THREADS` is given
(`make place THREADS=4`). The detailed router holds 28 to 30 GB on either
block, so two routing runs can't share this machine's 47 GB.

### CI

`bash .ci/run` is the test command. It installs make and Python if they are
missing, needs no HOME, and builds everything that it checks from the
checkout. Its steps run in three lanes side by side, on a quarter, a half
and a quarter of `CI_THREADS` (default 8):

- sign-off's function checks (`--only lock,design,bench,coverage,mutants`)
  of the released block, then the four-state reset check
  (`scripts/xcheck_reset.sh`);
- the same function checks and reset check of release 1.2's patched copy,
  with `signoff/laudar_acq_eco.toml`, the bench's extra checks at one
  butterfly on that copy (`scripts/bench_extra_checks.sh`, about 25 s),
  then the function checks of the derivative `laudar_acq_x2` at two
  butterflies, with `signoff/laudar_acq_x2.toml`;
- the flow through detailed placement, in `build/ci/laudar_acq`.

When the lanes have ended, three steps share the threads: `signoff run
--early` on the placed database, the floorplan check (`make check-floorplan`),
and the goals with the bench and the placement check on that database,
which gives the die area. The early check fails on an unconstrained
endpoint or a constraint that matches nothing, and the floorplan check on
an illegal macro or an unconnected supply pin. Each step writes its log to
`build/ci/logs`, and CI fails when any step fails or does not run. Run C5
took 996 s on 4 threads, beside a layout run on 8
(`runs/2026-12-20-ci-time.rst`); on a clean checkout of e7dbf07 it took
762 s on 4 threads, beside the release run's sign-off (run C10), and on
e710ae2 831 s, beside run S3's own checks (run C12). With the fix's
function checks it took 824 s on a clean clone of 5144aac, beside run
X1's sign-off (run C14). With the third lane and the derivative's function
checks it took 796 s on 8 threads on a clean clone of 15f7566, beside
release run R3's detailed routing (run C17), and 851 s on 026c122, beside
the derivative's detailed routing (run C18), and 758 s on 1fbce11, with the
derivative's pending rows, beside no other job (run C19).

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

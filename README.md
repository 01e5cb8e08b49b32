# Combining core

The combining core aligns, derotates and sums the antenna streams of a
deep-space carrier-arraying receiver, and tracks each antenna's carrier phase
and the common Doppler with a Kalman filter. It sits between the channelizer
(west edge) and the telemetry demodulator (east edge), with an AHB-Lite slave,
memory test and scan on the north edge. It is one flat block in IHP SG13G2,
with the compute clock `clk` at 155 MHz and the fabric clock `hclk` at 50 MHz.
`ANTENNAS` is 10 (five two-port delay SRAMs and one single-port covariance
SRAM). The requirement plans 12, but trial synthesis gave 123,315 cells at 12
against the estimated 110,000 and 106,538 at 10, and the sizing rule, which
takes the count nearest the estimate, set 10. A site with 12 antennas takes
the derivative `combining_core_a12`, the same RTL with the parameter at 12
(seven SRAMs), described below.

<img src="runs/combining_core_rev2.png" width="480" alt="layout of release 1.3, ten lanes, 2,523.15 x 1,682.10 um, with the cells of functional ECO 1 marked in red and the spare groups in cyan">

## Status

**Release 1.3** is commit `fdfb199`, released at both levels. It holds revision 2 of both levels for
the mask set: the same RTL, function, ports, pins, pin order, outline, LEF and
`ID` as release 1.2, built again from release 1.1's routed database by the
rev2 stage (`flow/rev2.mk`). ECO 1's cells are placed, clocked, repaired and
routed as a flow would, release 1.1's cells and clock tree stay where they
were, and groups of spare cells in the free rows serve later metal-only fixes
(`doc/integration.rst`, Spare cells). Each level was signed off from a clean
checkout of that commit by `make signoff SIGNOFF_ARGS=--release` with nothing
pending (run 54 at ten antennas, run 57 at twelve): **SIGNOFF PASS** in 31
checks, with the views, every own check with the spare check, the hand-off
folder with the spare table and, after it, the tracking test (ten
antennas) or the survivor proofs (twelve) passing. The derivative's first release run (run 55) was killed by
the machine's out-of-memory killer with a CI run beside it; run 57 repeated
it one level at a time, and its figures equal those of its record run
(run 52) in every item but one simulation time.

| level | antennas | release run | checks passed | setup | hold | power | IR drop | synthesized cells | placed cells, utilization | spare groups, cells |
|---|---|---|---|---|---|---|---|---|---|---|
| `combining_core` | 10 | run 54 | 31 | +0.266 ns | +0.120 ns | 223.2 mW | 0.120% | 106,961 | 124,218, 60.03% | 132, 3,361 |
| `combining_core_a12` | 12 | run 57 | 31 | +0.321 ns | +0.122 ns | 261.5 mW | 0.128% | 123,744 | 144,642, 60.30% | 169, 4,311 |

The rev2 stage and its runs are described in `runs/15_rev2.rst`. Against
release 1.2 it cut the wire and repair buffers on the ECO's nets from 1,579
and 1,318 to 740 and 683 and the clock slew at the ECO's flops from 155 and
129 ps to 63 and 69 ps (slow corner), and it brought the worst setup
slack back from +0.173 and +0.029 ns to +0.266 and +0.321 ns. The target that no
path revision 2 touched be worse than release 1.1's worst (+0.291 and +0.337
ns) is missed by 24.9 and 16.4 ps, each on release 1.1's own worst path, as
the run record says. The timing models are renewed (`views/*_rev2_*.lib`),
and a trial metal-only change with one spare group passed sign-off's frozen
check with the base layers kept, its equivalence and its timing (run 50). CI
passed from a clean clone of the release commit (run 56, beside the release
runs), and alone in 30 min 52 s from aa7037a, which differs from it only in
the prerequisites of `make signoff` (run 53), and in 34 min 44 s from
beb680a (run 59), over the 30-minute aim both times. `make
signoff-eco1` still signs off release 1.2's layout, and `make
check-release-1-2` holds the ECO stage to release 1.2's netlists byte for
byte.

**Release 1.2** is commit `30cd0a0` (tag `v1.2`). It holds revision 2 of both levels:
functional ECO 1, which corrects how the Kalman filter predicts its lane
and Doppler measurements and steps `ID` to 0x43430200 + N. Each level was
built from release 1.1's routed database by the scripted ECO (`eco/`) and
signed off from a clean checkout of that commit by `make signoff
SIGNOFF_ARGS=--release` with nothing pending, and each ended with **SIGNOFF
PASS** (both modes at the slow, typical and fast corners, with the frozen
check of the ECO), with every own check, the hand-off folder, the
survivor proofs and the tracking test after it passing.

| level | antennas | release run | checks passed | setup | hold | power | IR drop | synthesized cells | placed cells, utilization | cells added, removed by the ECO |
|---|---|---|---|---|---|---|---|---|---|---|
| `combining_core` | 10 | run 38 | 32 | +0.173 ns | +0.120 ns | 218.0 mW | 0.120% | 106,961 | 121,529, 58.99% | 2,500, 463 |
| `combining_core_a12` | 12 | run 39 | 32 | +0.029 ns | +0.112 ns | 255.1 mW | 0.116% | 123,744 | 140,796, 59.11% | 2,237, 457 |

The ECO and its runs are described in `runs/14_eco1.rst`. Commit 038b5e5
after the release corrects the files of the memory test fault bench in the
ECO configurations, an extra bench that a release run does not run and on
which CI failed (run 40), and CI passed on it in 26 min 53 s (run 41). Run
42 repeated the ten-antenna release run from 038b5e5 with the same figures;
the derivative's repeat, run 43, was killed by the machine's out-of-memory
killer and not repeated. Pins, outline and
LEF are release 1.1's, the timing models are renewed
(`views/*_eco1_*.lib`), and `doc/integration.rst` says what changes for the
chip. The closed-loop tracking test of the filter model (`make tracking`)
gives revision 2 a Doppler bias within 0.11 of its bound, where release
1.1's model is 15 to 94 times over it. The setup margin of the derivative
fell from +0.337 ns to +0.029 ns on a path that the ECO added
(`core.filter.refused_pending`, a cone copied over about 700 um).

**Release 1.1** is commit `2c4cdaf` (tag `v1.1`), revision 1 of both levels,
signed off by runs 32 (`combining_core`) and 31 (`combining_core_a12`), and
described in `runs/13_release_1_1.rst`. Its setup and hold were +0.291 and
+0.120 ns at ten antennas and +0.337 and +0.099 ns at twelve. `make` still
builds its databases, and `make check-release` holds their synthesized and
routed netlists to release 1.1's byte for byte. `make signoff-start` signs
off that layout.

**Release 1.0** is commit `e3c43c4` (tag `v1.0`), the ten-antenna block
alone, signed off by run 21 in `runs/11_closure_and_release.rst` with every
figure of the closure run, run 20 (commit 2c7ebc3).

The hand-off views of each level come from its release run (`make signoff`,
folder `build/rev2/handoff/` or `build/combining_core_a12/rev2/handoff/`):
GDS, LEF abstract, functional Liberty models for the slow, typical and fast
corners, shift-mode models for the slow and fast corners, routed scan
netlist, SPEF for each corner, self-contained SDC for each mode and corner,
scan chains, pin order table and the spare table, with a manifest. The LEF, the pin order
table and the slow and fast models of both modes are also committed in
`views/`, and each release run's rebuilt check found them equal to the
rebuilt ones. The integration notes (`doc/integration.rst`) give what the
chip needs to place, connect and time either level.

## RTL freeze

The ten-antenna RTL is frozen at commit `c73cb1d`, with `ANTENNAS` = 10. The
derivative's RTL is frozen at commit `a13e0f4`, the same modules with a top
of its own. Each level's outline is fixed from its freeze: a 3:2 core at 56%
starting utilization, and a 3:2 die around it. The derivative's outline is
written into its settings (`CORE_AREA`, `DIE_AREA`).

| level | | origin | width | height | area |
|---|---|---|---|---|---|
| `combining_core` | core | (16.80, 11.34) um | 2,489.28 um | 1,659.42 um | 4,130,761 um2 |
| `combining_core` | die | (0, 0) | 2,523.15 um | 1,682.10 um | 4,244,190.6 um2 |
| `combining_core_a12` | core | (17.28, 11.34) um | 2,681.76 um | 1,787.94 um | 4,794,826 um2 |
| `combining_core_a12` | die | (0, 0) | 2,715.93 um | 1,810.62 um | 4,917,517.2 um2 |

The ten-antenna die adds three rows (11.34 um) on the south and north sides,
35 sites (16.80 um) on the west side and 17.07 um on the east side, and the
derivative's 36 sites (17.28 um) west and 16.89 um east. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Each figure names the run that gave it. Runs 54 and 57 are the release runs
of release 1.3 at ten and twelve antennas; the own checks, the hand-off
folder, the survivor proofs and the tracking test ran after them in the same
`make signoff`. Release 1.1's figures and the per-lane figures are in
`runs/13_release_1_1.rst`, release 1.2's in `runs/14_eco1.rst`, and the
figures before and after the rev2 stage in `runs/15_rev2.rst`.

| target | limit | `combining_core`, 10 antennas | `combining_core_a12`, 12 antennas |
|---|---|---|---|
| throughput, `workload` | 1 sample per cycle | 47,222 outputs in 47,222 cycles (run 54) | 48,142 outputs in 48,142 cycles (run 57) |
| input-to-output latency beyond the delay | 11 cycles on every lane | 11 on each of the 10 lanes (run 54) | 11 on each of the 12 lanes (run 57) |
| dump to NCO load, every update and lane | exactly 8,192 cycles | 8,192 on each lane (run 54) | 8,192 on each lane (run 57) |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule, an estimate) | 3,571 cycles (model schedule, an estimate) |
| filter tracking, closed loop on the model | mean innovations and biases within 5 sigma | worst 0.57 of its bound, Doppler bias 0.11 and 0.07 at L = 14 and 21, acquisition 0.53 (`make tracking`, run 54, an estimate on a simulated carrier) | Doppler bias 0.10 and 0.01 of its bound (same run) |
| synthesized cells | planned about 110,000 | 106,961 (run 54; 106,532 in release 1.1) | 123,744 (run 57; 123,279 in release 1.1) |
| die | 3:2, locked area goal | 4,244,190.6 um2 (run 54) | 4,917,517.2 um2 (run 57) |
| utilization | 56% at the floorplan | 56.05% at the floorplan (release 1.1's layout), 60.03% routed with the spare cells (run 54) | 55.98% at the floorplan (release 1.1's layout), 60.30% routed (run 57) |
| revision 2: frozen ports, pins, outline, placement and clock tree of release 1.1 | unchanged but the listed cells | passed; 5,189 cells added (3,361 spares), 463 removed, 0 moved, 6,635 nets rerouted (run 54) | passed; 6,083 added (4,311 spares), 457 removed, 0 moved, 6,868 nets rerouted (run 57) |
| spare cells | groups near 90 and 105, about 2% of the cells, reach 200 um | 132 groups, 3,361 cells, 2.71%, reach 186 um (run 54) | 169 groups, 4,311 cells, 2.98%, reach 192 um (run 57) |
| setup, every mode and corner | no negative slack | +0.266 ns `func` slow, +1.389 ns `shift` slow (run 54) | +0.321 ns `func` slow, +1.423 ns `shift` slow (run 57) |
| hold, every mode and corner | no negative slack | +0.120 ns, fast (run 54) | +0.122 ns, fast (run 57) |
| fanout, slew and capacitance, both modes | within the cells' limits | none over (run 54) | none over (run 57) |
| clock latency and skew, sign-off | reported | 1.798 ns, 0.261 ns (run 54) | 1.973 ns, 0.407 ns (run 57) |
| clock slew at the registers, typical corner | at most 150 ps | 65.3 ps (run 54) | 63.3 ps (run 57) |
| power, `workload` at the typical corner | reported | 223.2 mW (run 54) | 261.5 mW (run 57) |
| static IR drop | within 3% per rail | 0.120%, 1.45 mV (run 54) | 0.128%, 1.53 mV (run 57) |
| DRC (kit deck, extra rules left out), LVS, router | clean | 0, 0, 0 (run 54) | 0, 0, 0 (run 57) |
| coverage of lines and branches | at least 90% each | 100% and 100% (run 54) | 100% and 100% (run 57) |
| Doppler weight table, each item one ulp up and down | every change caught | 32 of 32 (`make weight-faults`) | 32 of 32 (`make weight-faults`) |
| mutants caught by the bench | at least 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 (run 54) | 29 of 30, 19 of 20 (run 57), the two others proved equivalent by `make prove-survivors-eco` in 20 s |
| gate-level runs of the bench | all pass | 24 of 24 (run 54) | 24 of 24 (run 57) |
| rev2 netlist equal to the synthesized patched copy | proved | 6 of 6 (run 54) | 6 of 6 (run 57) |
| rev2 netlist equal to the patched RTL | proved | 69 of 69 outputs; 13,471 of 14,631 register next states proved, the rest over 64 random runs of 20,000 cycles (run 54) | 69 of 69 outputs; 15,469 of 16,830 proved, the rest over random runs (run 57) |
| scan shift through 16 chains of the rev2 netlist, own check | every bit in order | 14,575 flops, 264 spare flops left out by name (run 54) | 16,774 flops, 338 spare flops left out (run 57) |
| no unknown output after reset, four-state, own check | none | none (run 54) | none (run 57) |
| hand-off models against the rev2 layout, own check | within 20 ps | worst -8.1 ps (`haddr[3]` setup, slow, as in release 1.2), shift arcs within 0.9 ps (run 54) | worst -3.4 ps (`haddr[3]` setup, fast), shift arcs within 2.3 ps (run 57) |
| hand-off SDC read alone by OpenSTA | slacks of the sign-off SDC | 36 of 36 equal (run 54) | 36 of 36 equal (run 57) |
| LEF and pin table against release 1.1 | byte for byte | equal (run 54) | equal (run 57) |

## Closed and open

Closed for release 1.3: the ECO's cells placed again as a flow would
(buffers, clock slew and the setup margins above), spare cells at both levels
with their own check, self-test, goals, hand-off table and a trial metal-only
change, a CI that passed from a clean clone of the release commit, the
Doppler weight table checked at every L (each of its 32 items one ulp off
fails the bench), and a survivor proof that takes 20 s in place of its time-out.
The design review's cases R1 to R5 and G1 to G4 give each with its run.
Closed for release 1.2: the three faults of the filter's predicted
measurements (lane share, Doppler prediction, dump refused with a load
pending), specified, reviewed (cases E1 to E5 and F1 to F11 in
`doc/design_review.rst`), fixed in the model and the RTL, tested by the
tracking test and the bench runs `rates` and `restart`, which fail on
release 1.1. `signoff/pending` is empty.

Open or not checked, each with its reason in the specification's open items
and the run records:

- Release 1.1's own worst path is 24.9 ps slower at ten antennas and 16.4 ps
  at twelve than in release 1.1 (and `q_cos[16]` beside it at twelve is
  below +0.337 ns too), so the target that no path revision 2 touched be
  worse than release 1.1's worst is missed there. Sign-off's own timing of
  both layouts, compared stage by stage (`make rev2-path-trace`, run 58),
  puts it on loads that revision 2 adds to release 1.1's held wires: at ten
  antennas 8.8 ps in the launch clock, whose level-3 trunk gains 7.3 fF from
  144 more crossing wires, and 9.4 ps at the NCO load strobe's inverted net,
  which ECO 1 reads; at twelve antennas 4.7 ps in the launch clock and
  11.4 ps at two data nets beside which the spare clock tree and a spare tie
  net now run (`runs/15_rev2.rst`).
- CI takes 30 min 52 s to 34 min 44 s alone (runs 53 and 59), over the aim
  of 30 minutes.
- The rev2 stage routes spare wiring with no keep-out from release 1.1's
  critical nets, which costs the derivative's worst path 11.4 ps (run 58).
- The spare cells were used once, in the trial change; no fix has yet been
  made with them, the spare flops are in no scan chain, and the spare tree
  hangs one level higher at twelve antennas than at ten.
- The lane prediction leaves out the other lanes' corrections in its
  reference (a loop gain of M/(M-1)), lanes outside the mask get no rate
  correction, a dump ignored 1 to 10 cycles after a load counts no pending
  load, and the share is exact only when every output is taken, all stated
  in the specification and unchanged from revision 1.
- The kit's extra DRC rules and density were not run, as at a release of a
  block of over 10,000 cells, and the SRAMs are black boxes in DRC and LVS.
- IR drop is static with ideal supplies at the block's pins, and power has no
  glitch component, because the workload runs without cell delays.
- 1,160 registers' next states at ten antennas (run 54) and 1,361 at twelve
  (run 57) rest on random simulation, not a proof, and equivalence holds
  only with `scan_en` at 0.
- The shift simulation has no delays and capture is not simulated. No test
  patterns have been generated.
- Two mutants survive the derivative's bench: a synchronizer flop without
  reset, and an FMA input register loaded without its valid bit. Sign-off's
  own proofs did not finish on them, and `make prove-survivors-eco` proves
  both equivalent on the patched RTL (`tb/README.rst`), the second by three
  proofs whose composition is argued rather than proved by a tool.
- The `failbits` run, which makes one SRAM fail at a time, is an extra bench
  that reaches into the SRAM models, so it counts for coverage and mutants
  but does not run on the netlists and does not bind at a release.
- The bridge synchronizer's missing-reset mutant is caught only by a reset
  pulse shorter than the specified minimum, and the `P0_RATE` check depends on
  the bench's bus latency.
- The timing models leave out the clock-crossing bounds, and the hand-off SDC
  were read only in OpenSTA.
- Simulation at 6 and 8 lanes has not run.
- The skew limits of the own clock check, the 64% utilization limit and the
  pin bit order are the project's own choices.

## The 12-antenna derivative

`combining_core_a12` is the same RTL at `ANTENNAS` = 12, for a site with
twelve antennas: six delay SRAMs in three facing pairs and the covariance
SRAM, `ch_sample[191:0]` on the west edge, and a load strobe register for
each lane (`NCO_LOAD_COPIES` = 12), which the placed timing at 12 called for.
It has its own top (`rtl/combining_core_a12.sv`), settings
(`flow/config_a12.mk`), sign-off configuration
(`signoff/combining_core_a12.toml` with its locked limits), design file
(`design_a12.json`), bench vectors (`tests/cases/bench_a12/`), build folder
(`build/combining_core_a12/`) and views (`views/combining_core_a12*`). Its
flow repairs the `scan_en` tree again with `scan_en` free after each round of
timing repair (`SCAN_ENABLE_REPAIR`), which the ten-antenna level leaves off.
Every change that it needs in a shared file is behind a setting that the
ten-antenna level does not give.

<img src="runs/combining_core_a12_routed.png" width="480" alt="routed layout, twelve lanes, 2,715.93 x 1,810.62 um">

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, tops `combining_core` and `combining_core_a12` |
| `model/` | bit-exact Python reference model and the bench's vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches (`tests/unit/`), the closed-loop tracking test (`tests/tracking/`), the survivor proofs (`tests/formal/`), the own checks' benches and fault makers, and their inputs (`tests/cases/`) |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | layout scripts from the floorplan to the GDS and the hand-off views, and the own layout checks |
| `eco/` | the patch of functional ECO 1 (revision 2), its notes, and the hashes of release 1.1's netlists |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout pictures and the sign-off record |

## Building and testing

The project needs the machine's EDA tools, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off. Only its `SIGNOFF PASS` is a sign-off. The tools and their versions
are listed in `tools/README.rst`.

The test command, which CI runs, is

    make ci

It runs one leg for each level (`make ci-leg LEVEL=...`), side by side where
the machine has at least 12 cores and 32 GB free, else one after the other.
Each leg runs the frozen flow at full size from synthesis through detailed
routing to the GDS with the check that it gives release 1.1's netlists byte
for byte, the floorplan, layout, route, pin, utilization and clock checks
and the early sign-off run on the placed layout, then the ECO stage on the
routed database with the check that it gives release 1.2's netlists byte for
byte, and the rev2 stage (ECO 1's cells placed again, spare cells, route).
On the rev2 layout it runs the sign-off checks of the patched copy (lock,
design, testbench, coverage and mutants), the equivalence of the rev2
netlist with the patched RTL, the views with the view check and sign-off's
rebuilt check, the hand-off folder with the check of its SDC, the scan-shift
and four-state reset simulations, the spare cell check, and the own checks'
self-tests on their bad inputs. The ten-antenna leg also runs the tracking
test with its self-test, the ECO stage's empty-patch check, and the
self-tests of the release hash check and of the spare cell check. It fails
on a router DRC violation, an unrouted net or negative slack in the frozen
flow, the ECO or the rev2 stage. The last lines give each leg's time and
largest process, and the machine's peak memory. The survivor proofs run in
`make signoff`.

Every target builds the level that `LEVEL` names: `combining_core`, the
default, in `build/`, or `combining_core_a12` in
`build/combining_core_a12/` (for example `make gds LEVEL=combining_core_a12`).
The paths below are those of the default level.

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.{def,v,gds}`; each stage is redone only when the content of its inputs changes |
| `make views` | LEF abstract, functional Liberty models and SPEF (slow, typical, fast), shift-mode models (slow, fast), pin order table and scan chains in `build/flow/views/` |
| `make views-commit` | copies the LEF, the slow and fast models of both modes and the pin table into `views/` |
| `make handoff` | the self-contained SDC of both modes at each corner with their check, then the hand-off folder `build/handoff/` with its manifest |
| `make signoff` | `make gds`, the ECO, the rev2 stage (`make rev2-gds`), then on the rev2 layout the views, the whole `signoff run` of `signoff/LEVEL_rev2.toml` in both modes and every corner, the own checks below with the spare cell check, and the hand-off folder with the spare table, then the tracking test (ten antennas) or the survivor proofs (twelve); runs outside CI |
| `make signoff-eco1` | the same steps on release 1.2's layout with `signoff/LEVEL_eco1.toml` |
| `make rev2-gds` | the rev2 stage: ECO 1's cells placed, clocked, repaired and routed again on release 1.2's database, the spare cells, the scripted reroute of the nets in `flow/rev2_reroute*.txt`, the frozen list, goals, spare table and GDS in `build/rev2/flow/` |
| `make rev2-views-commit`, `make rev2-equiv`, `make rev2-clock-report`, `make rev2-picture` | the rev2 layout's timing models into `views/`, its netlist against the patched RTL, the clock at ECO 1's flops in releases 1.2 and 1.3, and `runs/LEVEL_rev2.png` |
| `make rev2-path-trace` | after `make signoff`: release 1.1's layout timed by sign-off's timing group alone, its worst path compared stage by stage with the rev2 sign-off run's, and the wires beside the nets whose load grew (about 12 minutes a level) |
| `make rev2-trial`, `make rev2-trial-signoff` | the trial metal-only change with one spare group on a copy of the rev2 layout, and its sign-off run (`signoff/combining_core_rev2_trial.toml`: frozen with the base layers kept, equivalence, timing) |
| `make check-release-1-2`, `make check-release-selftest` | the ECO's synthesized and routed netlists against release 1.2's hashes, and the failure of each of the four held netlists with one character changed |
| `make signoff-start` | the same steps on release 1.1's layout with `signoff/LEVEL.toml` |
| `make eco-gds` | ECO 1 on the routed database (`eco/README.rst` lists its stages and targets) |
| `make check-release` | the synthesized and routed netlists of release 1.1 against their hashes |
| `make tracking`, `make tracking-selftest` | the closed-loop tracking test of the patched model, and its failure on release 1.1's model and on the one-weight Doppler prediction |
| `make weight-faults` | each of the 32 Doppler weight-table items (w1 and w0 for L = 14 to 21) one ulp up and one down in scratch copies of the patched RTL, each of which must fail the bench run `rates` |
| `make report-scan-enable` | the worst `shift`-mode `scan_en` paths at the slow and fast corners |
| `make picture` | the placed and routed pictures in `runs/` |
| `make prove-survivors` | the proofs that the two mutants surviving the derivative's bench are equivalent, each with a self-test that must fail (`make prove-survivors-eco` on the patched RTL) |

The own checks stand for what the sign-off command does not measure, and each
has a self-test that must see it fail on a bad input:

| check | target | script |
|---|---|---|
| scan shift through all 16 chains of a layout netlist | `scan-shift` | `tools/scan_shift.py` |
| no unknown output after reset, four-state, RTL and layout netlist | `check-reset` | `tools/reset_sim.mk`, `tests/reset/` |
| core utilization, cells and SRAMs over the core rows | `check-utilization` | `flow/check_utilization.py` |
| clock insertion delay and skew at every register and SRAM clock pin | `check-clocks` | `flow/check_clocks.tcl` |
| pin edge, layer, pitch and order | `check-pins` | `flow/check_pins.py` |
| router DRC and slack of the routed block against the pending list | `check-route` | `flow/check_route.py` |
| hand-off models of both modes and LEF against the routed block | `check-views` | `flow/check_views.py`, `flow/time_arcs.tcl` |
| hand-off SDC read alone by OpenSTA, slacks equal to the sign-off SDC's | `check-handoff-sdc` | `flow/check_handoff_sdc.py`, `flow/sdc_timing.tcl` |
| die 3:2, floorplan utilization, macros, pins and scan chains of the placed block | `check-floorplan` | `flow/check_floorplan.py` |
| spare groups and their contents, ties, reach over the rows, free sinks on the clock leaves, spare flops out of the chains | `check-spares` | `flow/check_spares.py` |

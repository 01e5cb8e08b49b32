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

<img src="runs/combining_core_eco1.png" width="480" alt="layout of release 1.2, ten lanes, 2,523.15 x 1,682.10 um, with the cells of functional ECO 1 marked">

## Status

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
folder `build/eco1/handoff/` or `build/combining_core_a12/eco1/handoff/`):
GDS, LEF abstract, functional Liberty models for the slow, typical and fast
corners, shift-mode models for the slow and fast corners, routed scan
netlist, SPEF for each corner, self-contained SDC for each mode and corner,
scan chains and pin order table, with a manifest. The LEF, the pin order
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

Each figure names the run that gave it. Runs 38 and 39 are the release runs
of revision 2 at the two levels, and the own checks, the hand-off folder,
the survivor proofs and the tracking test ran after them in the same `make
signoff`. Release 1.1's figures and the per-lane figures are in
`runs/13_release_1_1.rst`, and the figures before and after the ECO in
`runs/14_eco1.rst`.

| target | limit | `combining_core`, 10 antennas | `combining_core_a12`, 12 antennas |
|---|---|---|---|
| throughput, `workload` | 1 sample per cycle | 47,222 outputs in 47,222 cycles (run 38) | 48,142 outputs in 48,142 cycles (run 39) |
| input-to-output latency beyond the delay | 11 cycles on every lane | 11 on each of the 10 lanes (run 38) | 11 on each of the 12 lanes (run 39) |
| dump to NCO load, every update and lane | exactly 8,192 cycles | 8,192 on each lane (run 38) | 8,192 on each lane (run 39) |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule, an estimate) | 3,571 cycles (model schedule, an estimate) |
| filter tracking, closed loop on the model | mean innovations and biases within 5 sigma | worst 0.57 of its bound, Doppler bias 0.11 and 0.07 at L = 14 and 21, acquisition 0.53 (`make tracking`, run 38, an estimate on a simulated carrier) | Doppler bias 0.10 and 0.01 of its bound (same run) |
| synthesized cells | planned about 110,000 | 106,961 (run 38; 106,532 in release 1.1) | 123,744 (run 39; 123,279 in release 1.1) |
| die | 3:2, locked area goal | 4,244,190.6 um2 (run 38) | 4,917,517.2 um2 (run 39) |
| utilization | 56% at the floorplan | 56.05% at the floorplan (release 1.1's layout), 58.99% routed (run 38) | 55.98% at the floorplan (release 1.1's layout), 59.11% routed (run 39) |
| ECO: frozen ports, pins, outline, placement and clock tree | unchanged but the listed cells | passed; 2,500 cells added, 463 removed, 0 moved, 5,138 nets rerouted (run 38) | passed; 2,237 added, 457 removed, 0 moved, 4,604 nets rerouted (run 39) |
| setup, every mode and corner | no negative slack | +0.173 ns `func` slow, +1.304 ns `shift` slow (run 38) | +0.029 ns `func` slow, +1.274 ns `shift` slow (run 39) |
| hold, every mode and corner | no negative slack | +0.120 ns, fast (run 38) | +0.112 ns, `shift` fast (run 39) |
| fanout, slew and capacitance, both modes | within the cells' limits | none over (run 38) | none over (run 39) |
| clock latency and skew, sign-off | reported | 1.795 ns, 0.202 ns (run 38) | 1.954 ns, 0.242 ns (run 39) |
| clock slew at the registers, typical corner | at most 150 ps | 108 ps, at a new flop of the ECO (run 38) | 86 ps, at a new flop of the ECO (run 39) |
| power, `workload` at the typical corner | reported | 218.0 mW (run 38) | 255.1 mW (run 39) |
| static IR drop | within 3% per rail | 0.120%, 1.44 mV (run 38) | 0.116%, 1.39 mV (run 39) |
| DRC (kit deck, extra rules left out), LVS, router | clean | 0, 0, 0 (run 38) | 0, 0, 0 (run 39) |
| coverage of lines and branches | at least 90% each | 99.73% and 99.36% (run 38) | 99.73% and 99.36% (run 39) |
| mutants caught by the bench | at least 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 (run 38) | 29 of 30, 19 of 20 (run 39), the two others proved equivalent by `make prove-survivors-eco` |
| gate-level runs of the bench | all pass | 24 of 24 (run 38) | 24 of 24 (run 39) |
| ECO netlist equal to the synthesized patched copy | proved | 6 of 6 (run 38) | 6 of 6 (run 39) |
| ECO netlist equal to the patched RTL | proved | 69 of 69 outputs; 13,471 of 14,631 register next states proved, the rest over 64 random runs of 20,000 cycles (run 38) | 69 of 69 outputs; 15,469 of 16,830 proved, the rest over random runs (run 39) |
| scan shift through 16 chains of the ECO netlist, own check | every bit in order | 14,575 flops (run 38) | 16,774 flops (run 39) |
| no unknown output after reset, four-state, own check | none | none (run 38) | none (run 39) |
| hand-off models against the ECO layout, own check | within 20 ps | worst -8.1 ps (`haddr[3]` setup, slow, cause in the integration notes), shift arcs within 0.9 ps (run 38) | worst -3.4 ps (`haddr[3]` setup, fast), shift arcs within 2.3 ps (run 39) |
| hand-off SDC read alone by OpenSTA | slacks of the sign-off SDC | 36 of 36 equal (run 38) | 36 of 36 equal (run 39) |
| LEF and pin table against release 1.1 | byte for byte | equal (run 38) | equal (run 39) |

## Closed and open

Closed for release 1.2: the three faults of the filter's predicted
measurements (lane share, Doppler prediction, dump refused with a load
pending), specified, reviewed (cases E1 to E5 and F1 to F11 in
`doc/design_review.rst`), fixed in the model and the RTL, tested by the
tracking test and the bench runs `rates` and `restart`, which fail on
release 1.1, and built as an ECO on both levels' routed databases with
release 1.1 still rebuilt byte for byte. `signoff/pending` is empty.

Open or not checked, each with its reason in the specification's open items
and the run records:

- The ECO took the derivative's setup margin from +0.337 ns to +0.029 ns
  and the ten-antenna block's from +0.291 ns to +0.173 ns, on copied cones
  behind long wires. The ECO's cone tool folds a change into the old logic
  only where the difference is a signal of the release netlist, and counting
  the new registers' outputs would copy fewer cones.
- The lane prediction leaves out the other lanes' corrections in its
  reference (a loop gain of M/(M-1)), lanes outside the mask get no rate
  correction, a dump ignored 1 to 10 cycles after a load counts no pending
  load, and the share is exact only when every output is taken, all stated
  in the specification and unchanged from revision 1.
- The bench takes the Doppler weight of L = 15 to 20 from the table without
  checking it (the six uncovered lines of coverage), and a 1-ulp error of
  the L = 21 weight is not caught.
- The kit's extra DRC rules and density were not run, as at a release of a
  block of over 10,000 cells, and the SRAMs are black boxes in DRC and LVS.
- IR drop is static with ideal supplies at the block's pins, and power has no
  glitch component, because the workload runs without cell delays.
- 1,160 registers' next states at ten antennas (run 38) and 1,361 at twelve
  (run 39) rest on random simulation, not a proof, and equivalence holds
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
routed database, the sign-off checks of the patched copy (lock, design,
testbench, coverage and mutants), the equivalence of the ECO's netlist with
the patched RTL, the ECO layout's views with the view check and sign-off's
rebuilt check, the hand-off folder with the check of its SDC, the scan-shift
and four-state reset simulations of the ECO's netlist, and the own checks'
self-tests on their bad inputs. The ten-antenna leg also runs the tracking
test with its self-test and the ECO stage's empty-patch check. It fails on a
router DRC violation, an unrouted net or negative slack in either the frozen
flow or the ECO. The last lines give each leg's time and largest process,
and the machine's peak memory. The survivor proofs run in `make signoff`.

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
| `make signoff` | `make gds`, the ECO (`make eco-gds`), then on the ECO's layout the views, the whole `signoff run` of `signoff/LEVEL_eco1.toml` in both modes and every corner, the own checks below and the hand-off folder, beside the tracking test (ten antennas) or the survivor proofs (twelve); runs outside CI |
| `make signoff-start` | the same steps on release 1.1's layout with `signoff/LEVEL.toml` |
| `make eco-gds` | ECO 1 on the routed database (`eco/README.rst` lists its stages and targets) |
| `make check-release` | the synthesized and routed netlists of release 1.1 against their hashes |
| `make tracking`, `make tracking-selftest` | the closed-loop tracking test of the patched model, and its failure on release 1.1's model and on the one-weight Doppler prediction |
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

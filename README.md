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

<img src="runs/routed.png" width="480" alt="routed layout, ten lanes, 2,523.15 x 1,682.10 um">

## Status

**Release 1.1** is commit `2c4cdaf` (tag `v1.1`). It holds both levels of the
block, each signed off from that commit by `make signoff
SIGNOFF_ARGS=--release` from a clean checkout with nothing pending, and each
ended with **SIGNOFF PASS** (both modes at the slow, typical and fast
corners), with every own check and the hand-off folder after it passing.

| level | antennas | release run | checks passed | setup | hold | power | IR drop | synthesized cells | placed cells, utilization | die |
|---|---|---|---|---|---|---|---|---|---|---|
| `combining_core` | 10 | run 32 | 31 | +0.291 ns | +0.120 ns | 217.4 mW | 0.120% | 106,532 | 119,492, 58.56% | 2,523.15 x 1,682.10 um |
| `combining_core_a12` | 12 | run 31 | 31 | +0.337 ns | +0.099 ns | 254.5 mW | 0.116% | 123,279 | 139,016, 58.78% | 2,715.93 x 1,810.62 um |

The runs are described in `runs/13_release_1_1.rst`. The ten-antenna block
is release 1.0's: its synthesized and routed netlists are byte-identical to
run 21's, and run 32 repeated all 42 figures that run 20 recorded. Release
1.1 adds to it only hand-off views (shift-mode models and self-contained
SDC), bench checks and proofs. The derivative's figures are from run 31. Setup and
hold are the worst over both modes and all corners, power is from the
`workload` bench at the typical corner, and the cell counts are sign-off's.

**Release 1.0** is commit `e3c43c4` (tag `v1.0`), the ten-antenna block
alone, signed off by run 21 in `runs/11_closure_and_release.rst` with every
figure of the closure run, run 20 (commit 2c7ebc3), which recorded
`runs/signoff.csv`.

The hand-off views of each level come from its release run (`make signoff`,
folder `build/handoff/` or `build/combining_core_a12/handoff/`): GDS, LEF
abstract, functional Liberty models for the slow, typical and fast corners,
shift-mode models for the slow and fast corners, routed scan netlist, SPEF for
each corner, self-contained SDC for each mode and corner, scan chains and pin
order table, with a manifest. The LEF, the slow and fast models of both modes
and the pin order table are also committed in `views/`, and each release
run's rebuilt check found them equal to the rebuilt ones. The integration
notes (`doc/integration.rst`) give what the chip needs to place, connect and
time either level.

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

Each figure names the run that gave it. Runs 32 and 31 are the release runs
of the two levels, and the own checks ran after them in the same `make
signoff`. Per-lane figures and the figures before and after the last changes
are in `runs/13_release_1_1.rst` and, for the ten-antenna block,
`runs/11_closure_and_release.rst`.

| target | limit | `combining_core`, 10 antennas | `combining_core_a12`, 12 antennas |
|---|---|---|---|
| throughput, `workload` | 1 sample per cycle | 47,222 outputs in 47,222 cycles (run 32) | 48,142 outputs in 48,142 cycles (run 31) |
| input-to-output latency beyond the delay | 11 cycles on every lane | 11 on each of the 10 lanes (run 32) | 11 on each of the 12 lanes (run 31) |
| dump to NCO load, every update and lane | exactly 8,192 cycles | 8,192 on each lane (run 32) | 8,192 on each lane (run 31) |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule, an estimate) | 3,571 cycles (model schedule, an estimate) |
| synthesized cells | planned about 110,000 | 106,532 (run 32; 106,538 in the trial synthesis of the freeze) | 123,279 (run 31; 123,286 at the freeze) |
| die | 3:2, locked area goal | 4,244,190.6 um2 (run 32) | 4,917,517.2 um2 (run 31) |
| utilization | 56% at the floorplan | 56.05% at the floorplan (check-floorplan, run 21's layout), 58.56% routed (run 32) | 55.98% at the floorplan (check-floorplan, run 25), 58.78% routed (run 31) |
| setup, every mode and corner | no negative slack | +0.291 ns `func` slow, +1.443 ns `shift` slow (run 32) | +0.337 ns `func` slow, +1.454 ns `shift` slow (run 31) |
| hold, every mode and corner | no negative slack | +0.120 ns, fast (run 32) | +0.099 ns, `shift` fast (run 31) |
| `scan_en` in the `shift` mode | timed at 40% of 40 ns | setup +16.27 ns slow, hold +0.130 ns fast (`make report-scan-enable`, run 21's layout) | setup +14.595 ns slow, hold +0.098 ns fast (`make report-scan-enable`, run 28's layout, which run 31 rebuilt) |
| fanout, slew and capacitance, both modes | within the cells' limits | none over (run 32) | none over (run 31) |
| clock latency and skew, sign-off | reported | 1.789 ns, 0.202 ns (run 32) | 1.951 ns, 0.242 ns (run 31) |
| clock slew at the registers, typical corner | at most 150 ps | 65 ps (run 32) | 63 ps (run 31) |
| power, `workload` at the typical corner | reported | 217.4 mW (run 32) | 254.5 mW (run 31) |
| static IR drop | within 3% per rail | 0.120% (run 32) | 0.116%, 1.39 mV (run 31) |
| DRC (kit deck, extra rules left out), LVS, router | clean | 0, 0, 0 (run 32) | 0, 0, 0 (run 31) |
| coverage of lines and branches | at least 90% each | 100% and 100% (run 32) | 100% and 100% (run 31) |
| mutants caught by the bench | at least 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 (run 32) | 29 of 30, 19 of 20 (run 31), the two others proved equivalent by `make prove-survivors` |
| gate-level runs of the bench | all pass | 20 of 20 (run 32) | 20 of 20 (run 31) |
| routed netlist equal to the RTL | proved | 69 of 69 outputs; 13,436 of 14,593 register next states proved, the rest over 64 random runs of 20,000 cycles (run 32) | 69 of 69 outputs; 15,431 of 16,792 register next states proved, the rest over 64 random runs of 20,000 cycles (run 31) |
| scan shift through 16 chains of the routed netlist, own check | every bit in order | 14,537 flops (run 32) | 16,736 flops (run 31) |
| no unknown output after reset, four-state, own check | none | none (run 32) | none (run 31) |
| hand-off models against the routed block, own check | within 20 ps | worst -8.0 ps (`haddr[3]` setup, slow, cause in the integration notes), shift arcs within 0.9 ps (run 32) | worst -3.4 ps (`haddr[3]` setup, fast), shift arcs within 2.3 ps (run 31) |
| hand-off SDC read alone by OpenSTA | slacks of the sign-off SDC | 36 of 36 equal (run 32) | 36 of 36 equal (run 31) |

## Closed and open

Closed for release 1.1: the derivative's `scan_en` tree fanout, its die-area
goal in its locked limits, shift-mode timing models and self-contained SDC
for both levels, a bench run that makes one SRAM fail at a time, and every
case of the design review (`doc/design_review.rst`). `signoff/pending` is
empty.

Open or not checked, each with its reason in the specification's open items
and the run records:

- The kit's extra DRC rules and density were not run, as at a release of a
  block of over 10,000 cells, and the SRAMs are black boxes in DRC and LVS.
- IR drop is static with ideal supplies at the block's pins, and power has no
  glitch component, because the workload runs without cell delays.
- 1,157 registers' next states at ten antennas (run 32) and 1,361 at twelve
  (run 31) rest on random simulation, not a proof, and equivalence holds only with `scan_en`
  at 0.
- The shift simulation has no delays and capture is not simulated. No test
  patterns have been generated.
- Two mutants survive the derivative's bench: a synchronizer flop without
  reset, and an FMA input register loaded without its valid bit. Sign-off's
  own proofs did not finish on them, and `make prove-survivors` proves both
  equivalent (`tb/README.rst`), the second by three proofs whose composition
  is argued rather than proved by a tool.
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
| `tests/` | unit benches (`tests/unit/`), the own checks' benches and fault makers, and their inputs (`tests/cases/`) |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | layout scripts from the floorplan to the GDS and the hand-off views, and the own layout checks |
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
Each leg runs the sign-off checks on the sources, the testbench, coverage and
mutants, the flow at full size from synthesis through detailed routing to the
GDS, the floorplan, layout, route, pin, utilization and clock checks, the early
sign-off run on the placed layout, the hand-off views with the view check and
sign-off's rebuilt check, the hand-off folder with the check of its SDC,
the equivalence check of the routed netlist, the scan-shift and four-state
reset simulations of the routed netlist, and the own checks' self-tests on
their bad inputs (all of them and the proofs of the equivalent mutants in
the ten-antenna leg, the floorplan, view and SDC checks' in the
derivative's). It fails on a router
DRC violation or negative slack that `signoff/pending` does not list. The
last lines give each leg's time and largest process, and the machine's peak
memory.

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
| `make signoff` | `make gds`, the views, the whole `signoff run` of both modes and every corner, the own checks below, then the hand-off folder; runs outside CI |
| `make report-scan-enable` | the worst `shift`-mode `scan_en` paths at the slow and fast corners |
| `make picture` | the placed and routed pictures in `runs/` |
| `make prove-survivors` | the proofs that the two mutants surviving the derivative's bench are equivalent, each with a self-test that must fail |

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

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

**Release 1.0** is commit `e3c43c4` (tag `v1.0`). Its release run, run 21 in
`runs/11_closure_and_release.rst`, made by `make signoff
SIGNOFF_ARGS=--release` from a clean checkout with nothing pending, ended with
**SIGNOFF PASS** (31 checks passed, both modes at the slow, typical and fast
corners), and every own check after it passed. It repeated every figure of
the closure run, run 20 (commit 2c7ebc3), which recorded `runs/signoff.csv`.

The hand-off views (GDS, LEF abstract, Liberty models for the slow, typical
and fast corners, routed scan netlist, SPEF for each corner, both modes' SDC,
scan chains and pin order table, with a manifest) come from the same run as
the verdict (`make signoff`, folder `build/handoff/`). The LEF, the slow and
fast models and the pin order table are also committed in `views/`, and the
run's rebuilt check found them equal to the rebuilt ones. The integration
notes (`doc/integration.rst`) give what the chip needs to place, connect and
time the block.

## RTL freeze

The RTL is frozen at commit `c73cb1d`, with `ANTENNAS` = 10 and 106,538
synthesized cells. The outline is fixed from then on: a 3:2 core at 56%
starting utilization, and a 3:2 die around it.

| | width | height | area |
|---|---|---|---|
| core | 2,489.28 um | 1,659.42 um | 4,130,761 um2 |
| die | 2,523.15 um | 1,682.10 um | 4,244,190.6 um2 |

The die adds three rows (11.34 um) on the south and north sides, 35 sites
(16.80 um) on the west side and 17.07 um on the east side. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures are from run 21, the release run (commit e3c43c4), and its own
checks, whose report equals that of run 20 in every figure but a simulation
time. The floorplan utilization and the `scan_en` paths are from `make
check-floorplan` and `make report-scan-enable` on the same layout. Per-lane figures
and the figures before and after the last changes are in
`runs/11_closure_and_release.rst`.

| target | limit | measured |
|---|---|---|
| throughput, `workload` | 1 sample per cycle | 47,222 outputs in 47,222 cycles |
| input-to-output latency beyond the delay, every lane | 11 cycles on every lane | 11 on each of the 10 lanes |
| dump to NCO load, every update and lane | exactly 8,192 cycles | 8,192 on each lane, at both updates that load it |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule, `model.filter.worst_case(10)`, an estimate) |
| synthesized cells | planned about 110,000 | 106,538, the six SRAMs included |
| die | 3:2, 4,244,000 to 4,244,400 um2 | 2,523.15 x 1,682.10 um, 4,244,190.6 um2 |
| utilization | 56% at the floorplan | 56.05% at the floorplan, 58.56% routed |
| setup, every mode and corner | no negative slack | +0.291 ns (`func`, slow; 13 ps below run 19, reason in the run record), +1.443 ns (`shift`, slow) |
| hold, every mode and corner | no negative slack | +0.120 ns (fast, both modes) |
| `scan_en` in the `shift` mode | timed at 40% of 40 ns | setup +16.27 ns (slow), hold +0.130 ns (fast) |
| clock skew at the flops, own check | within 0.3 ns | 0.213 ns slow, 0.099 ns fast (`clk`); 0.004 ns (`hclk`) |
| clock slew at the registers, typical corner | at most 150 ps | 65 ps |
| power, `workload` at the typical corner | reported | 217.4 mW |
| static IR drop | within 3% per rail | 0.080% VDD, 0.120% VSS |
| DRC (kit deck, extra rules left out) and LVS | clean | 0 markers, 0 faults |
| router violations | none | 0 |
| coverage of lines and branches | at least 90% each | 100% and 100%, three listed exclusions |
| mutants caught by the bench | at least 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 |
| gate-level runs of the bench, synthesized and routed netlists | all pass | 20 of 20 |
| routed netlist equal to the RTL | proved | 69 of 69 outputs; 13,438 of 14,593 register next states proved, the rest over 64 random runs of 20,000 cycles |
| scan shift through 16 chains of the routed netlist, own check | every bit in order | 14,537 flops, 1,028 shifts |
| no unknown output after reset, four-state, own check | none | 3,504 samples, none unknown |
| hand-off timing models against the routed block, own check | within 20 ps | worst -8.0 ps (`haddr[3]` setup, slow) |

## Closed and open

Closed: the 3:2 die, `scan_en` timed in the `shift` mode, the six mutants
that had survived the bench, a figure for each lane's latencies, the hand-off
views built and checked in the sign-off run, and every case of the design
review (`doc/design_review.rst`). `signoff/pending` is empty.

Open or not checked, each with its reason in the specification's open items
and the run record:

- The kit's extra DRC rules and density were not run, as at a release of a
  block of over 10,000 cells, and the SRAMs are black boxes in DRC and LVS.
- IR drop is static with ideal supplies at the block's pins, and power has no
  glitch component, because the workload runs without cell delays.
- 1,155 registers' next states rest on random simulation, not a proof, and
  equivalence holds only with `scan_en` at 0.
- The shift simulation has no delays and capture is not simulated. No test
  patterns have been generated.
- The bridge synchronizer's missing-reset mutant is caught only by a reset
  pulse shorter than the specified minimum, and the `P0_RATE` check depends on
  the bench's bus latency.
- The timing models are of the functional mode only, and leave out the
  clock-crossing bounds.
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
(`build/combining_core_a12/`) and views (`views/combining_core_a12*`).
Release 1.0 is not changed by it: `combining_core` synthesizes to the same
netlist byte for byte, and run 27, a whole `make signoff` of `combining_core`
after the derivative's changes, passed with every one of run 20's 42 recorded
figures, the rebuilt check on the 1.0 views and netlists equal to run 21's.

It has reached its RTL freeze and its first full pass, and its closure and
release are still to come. The RTL is frozen at commit `a13e0f4`, with
123,286 synthesized cells, and the outline is fixed in its settings:

| | origin | width | height | area |
|---|---|---|---|---|
| core | (17.28, 11.34) um | 2,681.76 um | 1,787.94 um | 4,794,826 um2 |
| die | (0, 0) | 2,715.93 um | 1,810.62 um | 4,917,517.2 um2 |

Its first whole sign-off run, run 25 in `runs/12_derivative_a12.rst` (`make
signoff LEVEL=combining_core_a12` from a clean checkout of commit 3a71b18),
ended with **SIGNOFF FAIL** on one check: in the `shift` mode two buffers of
the `scan_en` tree drive 16 and 9 pins against a fanout limit of 8. That miss
stands in `signoff/pending` for the closure. Every other check passed, as did
the views, the own checks and the hand-off folder.

| figure, run 25 | measured |
|---|---|
| synthesized cells | 123,279 (sign-off's count) |
| setup, worst mode and corner | +0.294 ns (`func`, slow) |
| hold, worst mode and corner | +0.091 ns (`shift`, fast) |
| latency beyond the delay, dump to load | 11 cycles and 8,192 cycles on each of the 12 lanes |
| throughput, `workload` | 48,142 outputs in 48,142 cycles |
| power, `workload` at the typical corner | 254.3 mW |
| static IR drop | 0.117% (1.40 mV) |
| DRC, LVS, router violations | 0, 0, 0 |
| coverage, mutants, gate-level runs | 100% and 100%; 29 of 30 and 19 of 20; 20 of 20 |

Open for the derivative: the `scan_en` fanout above, its release run, the
die-area goal in its locked limits once the outline above joins them, and the
same open points as release 1.0. Two mutants survive its bench (29 of 30 and
19 of 20): a synchronizer flop without reset, and an FMA input register loaded
without its valid bit. `make prove-survivors` proves both equivalent. For the
second, one proof covers the FMA's outputs and another shows that the filter
engine reads the result only while it is valid (`tb/README.rst`). The
sign-off count still shows both as survivors, because its own proofs did not
finish. The `failbits` run, an extra bench that does not count at a release,
makes one SRAM fail at a time and checks that only its own fail bit rises. CI
runs both levels side by side in 25 min 37 s (run 26).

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
sign-off's rebuilt check, the equivalence check of the routed netlist, the
scan-shift and four-state reset simulations of the routed netlist, and the
own checks' self-tests on their bad inputs (all of them in the ten-antenna
leg, the floorplan and view checks' in the derivative's). It fails on a router
DRC violation or negative slack that `signoff/pending` does not list. The
last lines give each leg's time and largest process, and the machine's peak
memory.

Every target builds the level that `LEVEL` names: `combining_core`, the
default and release 1.0, in `build/`, or `combining_core_a12` in
`build/combining_core_a12/` (for example `make gds LEVEL=combining_core_a12`).
The paths below are those of the default level.

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.{def,v,gds}`; each stage is redone only when the content of its inputs changes |
| `make views` | LEF abstract, Liberty models and SPEF (slow, typical, fast), pin order table and scan chains in `build/flow/views/` |
| `make views-commit` | copies the LEF, the slow and fast models and the pin table into `views/` |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest |
| `make signoff` | `make gds`, the views, the whole `signoff run` of both modes and every corner, the own checks below, then the hand-off folder; runs outside CI |
| `make report-scan-enable` | the worst `shift`-mode `scan_en` paths at the slow and fast corners |
| `make picture` | the placed and routed pictures in `runs/` |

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
| hand-off models and LEF against the routed block | `check-views` | `flow/check_views.py`, `flow/time_arcs.tcl` |
| die 3:2, floorplan utilization, macros, pins and scan chains of the placed block | `check-floorplan` | `flow/check_floorplan.py` |

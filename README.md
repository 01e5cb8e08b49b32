# Combining core

The combining core aligns, derotates and sums the antenna streams of a
deep-space carrier-arraying receiver, and tracks each antenna's carrier phase
and the common Doppler with a Kalman filter. It is one flat block in IHP
SG13G2 between the channelizer (west edge) and the telemetry demodulator
(east edge), with an AHB-Lite slave, memory test and scan on the north edge,
the compute clock `clk` at 155 MHz and the fabric clock `hclk` at 50 MHz.
The same RTL is built at two levels, `combining_core` for ten antennas
(`ANTENNAS` = 10) and `combining_core_a12` for twelve.

<img src="runs/combining_core_rev3.png" width="480" alt="layout of release 1.4, ten lanes, 2,523.15 x 1,682.10 um, with the spare groups in cyan and the spare cells that revision 3 uses in magenta">

## Status

Release 1.4 is revision 3 of both levels, functional ECO 2 made in metal
only with the spare cells of release 1.3's routed layout, so every cell, fill
included, stays where release 1.3 placed it. ECO 2 makes every
initialisation mark its interval as broken with a load pending
(specification, Initialisation). Release 1.4 is commit `fd8d6ce`, which CI
passed from a clean clone in 22 min 58 s (run 66), signed off with
`--release` by run 67 at ten antennas and run 68 at twelve, one after the
other. Releases 1.0 to 1.3, with
their commits, runs, targets tables and open items, are in
[Releases](runs/releases.rst).

## Targets and results

Each figure names the run that gave it. Runs 67 and 68 are the release runs
of release 1.4 at ten and twelve antennas; the own checks, the hand-off
folder, the view self-tests, the survivor proofs and the tracking test ran
after them in the same `make signoff`. The figures of earlier releases are in
[Releases](runs/releases.rst), and the rev3 stage's own figures in the run
record "Revision 3, a metal-only ECO, and release 1.4"
([run record](runs/16_rev3.rst)).

| target | limit | `combining_core`, 10 antennas | `combining_core_a12`, 12 antennas |
|---|---|---|---|
| throughput, `workload` | 1 sample per cycle | 47,222 outputs in 47,222 cycles (run 67) | 48,142 outputs in 48,142 cycles (run 68) |
| input-to-output latency beyond the delay | 11 cycles on every lane | 11 on each of the 10 lanes (run 67) | 11 on each of the 12 lanes (run 68) |
| dump to NCO load, every update and lane | exactly 8,192 cycles | 8,192 on each lane (run 67) | 8,192 on each lane (run 68) |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule, an estimate) | 3,571 cycles (model schedule, an estimate) |
| filter tracking, closed loop on the model | mean innovations and biases within 5 sigma | worst 0.79 of its bound (after an initialisation, L = 21), Doppler bias 0.11 and 0.11 at L = 14 and 21, acquisition 0.60 (`make tracking`, run 67, an estimate on a simulated carrier) | Doppler bias 0.10 and 0.06 of its bound (same run) |
| synthesized cells | planned about 110,000 | 106,992 (run 67; 106,961 in release 1.3) | 123,575 (run 68; 123,744 in release 1.3) |
| die | 3:2, locked area goal | 4,244,190.6 um2 (run 67) | 4,917,517.2 um2 (run 68) |
| utilization | 56% at the floorplan | 56.05% at the floorplan (release 1.1's layout), 60.03% routed (run 67) | 55.98% at the floorplan (release 1.1's layout), 60.30% routed (run 68) |
| revision 3: frozen ports, pins, pin order, outline, placement, clock tree and base layers of release 1.3 | unchanged | passed; 0 cells added, removed, resized or moved, 15 nets rerouted (run 67) | passed; 0 cells added, removed, resized or moved, 13 nets rerouted (run 68) |
| spare cells | groups near 90 and 105, about 2% of the cells, reach 200 um | 132 groups, 3,361 cells, 3 used by revision 3, reach 186 um (run 67) | 169 groups, 4,311 cells, 3 used by revision 3, reach 192 um (run 68) |
| setup, every mode and corner | no negative slack, and no path worse than release 1.3's worst | +0.277 ns `func` slow (release 1.3 +0.266), +1.389 ns `shift` slow (run 67) | +0.327 ns `func` slow (release 1.3 +0.321), +1.423 ns `shift` slow (run 68) |
| hold, every mode and corner | no negative slack | +0.120 ns, fast (run 67) | +0.122 ns, fast (run 68) |
| fanout, slew and capacitance, both modes | within the cells' limits | none over (run 67) | none over (run 68) |
| clock latency and skew, sign-off | reported | 1.798 ns, 0.261 ns (run 67) | 1.973 ns, 0.407 ns (run 68) |
| clock slew at the registers, typical corner | at most 150 ps | 65.3 ps (run 67) | 63.3 ps (run 68) |
| power, `workload` at the typical corner | reported | 223.2 mW (run 67) | 261.5 mW (run 68) |
| static IR drop | within 3% per rail | 0.120%, 1.45 mV (run 67) | 0.128%, 1.53 mV (run 68) |
| DRC (kit deck, extra rules left out), LVS, router | clean | 0, 0, 0 (run 67) | 0, 0, 0 (run 68) |
| coverage of lines and branches | at least 90% each | 100% and 100% (run 67) | 100% and 100% (run 68) |
| Doppler weight table, each item one ulp up and down | every change caught | 32 of 32 (`make weight-faults`, release 1.3; revision 3 leaves the table as it is) | 32 of 32 (same) |
| mutants caught by the bench | at least 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 (run 67) | 29 of 30, 19 of 20 (run 68), the two others proved equivalent by `make prove-survivors-rev3` in 19 s |
| gate-level runs of the bench | all pass | 24 of 24 (run 67) | 24 of 24 (run 68) |
| rev3 netlist equal to the synthesized twice-patched copy | proved | 6 of 6 (run 67) | 6 of 6 (run 68) |
| rev3 netlist equal to the twice-patched RTL | proved | 69 of 69 outputs; 13,470 of 14,631 register next states proved, the rest over 64 random runs of 20,000 cycles (run 67) | 69 of 69 outputs; 15,469 of 16,830 proved, the rest over random runs (run 68) |
| scan shift through 16 chains of the rev3 netlist, own check | every bit in order | 14,575 flops, 264 spare flops left out by name (run 67) | 16,774 flops, 338 spare flops left out (run 68) |
| no unknown output after reset, four-state, own check | none | none (run 67) | none (run 68) |
| hand-off models against the rev3 layout, own check | within 20 ps | worst -8.1 ps (`haddr[3]` setup, slow, as in release 1.3) (run 67) | worst -3.4 ps (`haddr[3]` setup, fast) (run 68) |
| hand-off SDC read alone by OpenSTA | slacks of the sign-off SDC | 36 of 36 equal (run 67) | 36 of 36 equal (run 68) |
| LEF and pin table against release 1.1 | byte for byte | equal (run 67) | equal (run 68) |

## Closed and open

Closed for release 1.4 (run record "Revision 3, a metal-only ECO, and
release 1.4"):

- The design review's case F11: an initialisation cleared c[k], cd and cd'
  but did not cancel a pending load. Revision 3 marks every initialisation's
  interval as broken with a load pending. The run `restart` passes on
  revision 3 and fails on revision 2 at both lane counts (run 60), and the
  tracking test's initialisations pass on revision 3 and fail on revision 2
  at L = 14 (run 61).
- A metal-only change with spare cells: three at each level, 0 cells added,
  removed or moved, the base layers kept (runs 62, 67 and 68).
- CI took 22 min 58 s alone (run 66), within the aim of 30 minutes.

Since release 1.4, with its layouts unchanged (run record, "After the
release"):

- Release 1.4's netlists and every release's routed DEF are held to their
  hashes in CI (`make check-release-1-4`; DEF hashes of run 70).
- The ECO, rev2 and rev3 stages share one set of procedures
  (`flow/eco_lib.tcl`) and stop on a missing router or antenna report;
  rebuilt with them, they gave every held file of releases 1.2 to 1.4 byte
  for byte (run 71).
- CI checks for 20 GB of free disk before it starts and prints its summary
  first. It took 19 min 41 s alone, with the bench at 6 and 8 lanes and a
  disk peak of 14.4 GB (run 76).

`signoff/pending` is empty. Open or not checked, each with its reason in
the specification's open items and the run records:

- The aim that no setup path be worse than release 1.1's worst (+0.291 and
  +0.337 ns) is missed by 13.7 and 10.3 ps. Revision 3 is no worse than
  release 1.3 (+0.266 and +0.321 ns), and its two traced fixes gained 11.4
  and 6.1 ps (run 63). The derivative's tie net `spare_004_low_5` still runs
  0.8 um beside `_096394_` where it reaches its pin.
- Revision 2 passes the tracking test's initialisations at L = 21, where the
  correction it leaves out is within the noise, so that self-test runs at
  L = 14 alone. The bench's initialisation offsets are exact only at its
  clock periods.
- The spare flops are in no scan chain, and the spare tree hangs one level
  higher at twelve antennas than at ten.
- The filter's predictions keep the limits of revision 1 (a loop gain of
  M/(M-1) on the lane corrections, no rate correction outside the mask, no
  pending load counted 1 to 10 cycles after a load).
- The kit's extra DRC rules and density are not run, as at a release of a
  block of over 10,000 cells, and the SRAMs are black boxes in DRC and LVS.
- IR drop is static with ideal supplies, and power has no glitch component.
- Some registers' next states rest on random simulation (1,160 and 1,361 in
  runs 54 and 57), and equivalence holds only with `scan_en` at 0.
- The shift simulation has no delays and capture is not simulated. No test
  patterns have been generated.
- Two mutants survive the derivative's bench. The project's own proofs show
  both equivalent, one by a composition that is argued, not proved.
- The `failbits` run is an extra bench that does not run on the netlists and
  does not bind at a release.
- The bridge synchronizer's missing-reset mutant is caught only by a reset
  pulse below the minimum, and the `P0_RATE` check depends on bus latency.
- The timing models leave out the clock-crossing bounds, and the hand-off
  SDC were read only in OpenSTA. At 6 and 8 lanes only the RTL bench has
  run (`make bench-lanes`, run 74): bit-exact at both, with the `doppler`
  run's phase bound missed at 6 lanes (108/1024 against 80/1024).
- The own clock check's skew limits, the 64% utilization limit and the pin
  bit order are the project's own choices.

## Building and testing

The project needs the machine's EDA tools, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off. Only its `SIGNOFF PASS` is a sign-off. The tools, their versions
and the step that each runs are in `tools/` ([Tools](tools/README.rst)).
The test command, which CI runs through `.ci/run`, is

    make ci

It runs one leg for each level, side by side where the machine has at least
12 cores and 32 GB free, else one after the other. It needs 20 GB of free
disk under `build/` (both legs wrote 14 GB in run 69) and stops before the
legs with less. Each leg holds the rebuilt releases 1.1 to 1.4 to their
netlist and DEF hashes, runs the rev3 stage and checks the rev3 layout, with
sign-off's function checks beside it; the twelve-antenna leg then runs the
bench at 6 and 8 lanes (`make bench-lanes`, [tests/lanes](tests/lanes/README.rst)).
Sign-off runs outside CI:

    make signoff
    make signoff LEVEL=combining_core_a12

A release run adds `SIGNOFF_ARGS=--release` and starts from a clean
checkout. It takes up to about 26 GB of the machine (runs 67 and 68), so the
two levels' release runs go one after the other. `make signoff-rev2`, `make signoff-eco1` and
`make signoff-start` sign off the layouts of releases 1.3, 1.2 and 1.1.

The specification, interface, design review and integration notes are in
`doc/`, the ECO patches in `eco/`, the committed views in `views/`, and the
run records in `runs/`.

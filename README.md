# Combining core

The combining core aligns, derotates and sums the antenna streams of a
deep-space carrier-arraying receiver, and tracks each antenna's carrier phase
and the common Doppler with a Kalman filter. It is one flat block in IHP
SG13G2 between the channelizer (west edge) and the telemetry demodulator
(east edge), with an AHB-Lite slave, memory test and scan on the north edge,
the compute clock `clk` at 155 MHz and the fabric clock `hclk` at 50 MHz.
The same RTL is built at two levels, `combining_core` for ten antennas
(`ANTENNAS` = 10) and `combining_core_a12` for twelve.

<img src="runs/combining_core_rev4.png" width="480" alt="layout of revision 4, ten lanes, 2,523.15 x 1,682.10 um, with the cells that revision 4 added in red">

## Status

Release 1.6 is revision 4 of both levels, functional ECO 3 on release 1.4's
routed layout, signed off from clean checkouts of commit `52a9f80` by
`make signoff SIGNOFF_ARGS=--release`: SIGNOFF PASS at ten antennas (run
108) and at twelve (run 110), 31 checks each. A dump during a filter update
no longer overwrites the update's dump registers, the memory test and the
filter never meet on the covariance SRAM, and the shift mode times and
meets hold between the registers of `clk` and `hclk`, which the tester
captures on one edge (specification, Dump timing and Memory test; design
review, cases J1 to J4). ECO 3 adds cells in free sites and moves no cell of
release 1.4, and delay cells on the bridge's crossings repair the shift
mode's hold. No setup path is worse than release 1.4's worst, which each
level's sign-off configuration holds with a goal.

Release 1.5 (commit `00b3204`, runs 98 and 100) was the same revision
before the traced fixes that keep ECO 3's rerouted nets off the reset
tree's recovery path and two clock leaves (design review, case J5; run
record "Revision 4, functional ECO 3 on release 1.4's layout", section
Guarded tracks). Release 1.6 replaces it: the cells, netlist, pins and LEF
are the same, the wires and timing models are new.

Run 108's own checks, view self-tests and tracking test exit 0, and so do
run 110's own checks, view self-tests, hand-off folder and survivor proofs.
CI passed from a clean clone of `52a9f80` beside run 108 (run 109), and
from a clean clone of `aa14dd0` alone in 27 min 27 s (run 113).
Releases 1.0 to 1.5, with their commits, runs, targets tables and open
items, are in [Releases](runs/releases.rst).

## Targets and results

Each figure names the run that gave it: the release runs of commit
`52a9f80`, 108 at ten antennas and 110 at twelve, with their own checks.
The figures of release 1.5 and of earlier releases are in
[Releases](runs/releases.rst), and the rev4 stage's own figures in the run
record "Revision 4, functional ECO 3 on release 1.4's layout" ([run
record](runs/17_rev4.rst)).

| target | limit | `combining_core`, 10 antennas | `combining_core_a12`, 12 antennas |
|---|---|---|---|
| throughput, `workload` | 1 sample per cycle | 47,222 outputs in 47,222 cycles (run 108) | 48,142 outputs in 48,142 cycles (run 110) |
| input-to-output latency beyond the delay | 11 cycles on every lane | 11 on each of the 10 lanes (run 108) | 11 on each of the 12 lanes (run 110) |
| dump to NCO load, every update and lane | exactly 8,192 cycles | 8,192 on each lane (run 108) | 8,192 on each lane (run 110) |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule, an estimate) | 3,571 cycles (model schedule, an estimate) |
| an update reads its own dump, the memory test and the filter never share the SRAM | revision 3's faults caught, revision 4 passes | `restart` and `mbist` pass on revision 4 and fail on revision 3 at their fault reads (run 77, and CI run 109) | the same (run 77, CI run 109) |
| filter tracking, closed loop on the model | mean innovations and biases within 5 sigma | worst 0.79 of its bound (after an initialisation, L = 21), Doppler bias 0.11 and 0.11 at L = 14 and 21, acquisition 0.60 (`make tracking` on revision 4's model, run 108, an estimate on a simulated carrier) | Doppler bias 0.10 and 0.06 of its bound (same run) |
| synthesized cells | planned about 110,000 | 106,928 (run 108; 106,992 in release 1.4) | 123,687 (run 110; 123,575 in release 1.4) |
| die | 3:2, locked area goal | 4,244,190.6 um2 (run 108) | 4,917,517.2 um2 (run 110) |
| utilization | 56% at the floorplan | 56.05% at the floorplan (release 1.1's layout), 60.52% routed (run 108) | 55.98% at the floorplan (release 1.1's layout), 60.88% routed (run 110) |
| revision 4: frozen ports, pins, pin order, outline, placement and clock tree of release 1.4 | unchanged, no release cell moved | passed; 4,530 cells added, 1,986 removed, 0 resized or moved, 10,473 nets rerouted (run 108) | passed; 5,708 cells added, 2,342 removed, 0 resized or moved, 12,390 nets rerouted (run 110) |
| spare cells | groups near 90 and 105, about 2% of the cells, reach 200 um | 132 groups, 3,361 cells, none used (revision 3's three returned), reach 186 um (run 108) | 169 groups, 4,311 cells, none used (revision 3's three returned), reach 192 um (run 110) |
| setup, every mode and corner | no negative slack, and no `func` path at the slow corner worse than release 1.4's worst (+0.2773 and +0.3268 ns, a goal) | +0.329 ns `func` slow (release 1.4 +0.277), +1.406 ns `shift` slow (run 108) | +0.327 ns `func` slow, release 1.4's own path (release 1.4 +0.327), +1.326 ns `shift` slow (run 110) |
| hold, every mode and corner, the shift mode's paths between the clocks included | no negative slack | +0.120 ns, fast, both modes; the 78 paths between the clocks at +0.247 ns or more in the hold stage (run 108) | +0.056 ns, `shift` fast, a path between the clocks; +0.122 ns `func` fast (run 110) |
| fanout, slew and capacitance, both modes | within the cells' limits | none over (run 108) | none over (run 110) |
| clock latency and skew, sign-off | reported | 1.807 ns, 0.265 ns (run 108) | 1.977 ns, 0.440 ns (run 110) |
| clock slew at the registers, typical corner | at most 150 ps | 65.6 ps (run 108) | 63.3 ps (run 110) |
| power, `workload` at the typical corner | reported | 223.9 mW (run 108) | 262.6 mW (run 110) |
| static IR drop | within 3% per rail | 0.132%, 1.59 mV (run 108) | 0.128%, 1.53 mV (run 110) |
| DRC (kit deck, extra rules left out), LVS, router | clean | 0, 0, 0 (run 108) | 0, 0, 0 (run 110) |
| coverage of lines and branches | at least 90% each | 100% and 100% (run 108) | 100% and 100% (run 110) |
| Doppler weight table, each item one ulp up and down | every change caught | 32 of 32 (`make weight-faults`, release 1.3; revisions 3 and 4 leave the table as it is) | 32 of 32 (same) |
| mutants caught by the bench | at least 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 (run 108) | 29 of 30, 19 of 20 (run 110); both survivors proved equivalent (same run) |
| gate-level runs of the bench | all pass | 24 of 24 (run 108) | 24 of 24 (run 110) |
| rev4 netlist equal to the synthesized thrice-patched copy | proved | 6 of 6 (run 108) | 6 of 6 (run 110) |
| rev4 netlist equal to the thrice-patched RTL | proved | passed; 1,158 of 45,422 compare points rest on 20,000 random cycles, the rest proved (run 108) | passed; 1,361 of 52,325 compare points rest on 20,000 random cycles (run 110) |
| scan shift through 16 chains of the rev4 netlist, own check | every bit in order | 14,575 flops, 264 spare flops left out by name (run 108) | 16,774 flops, 338 spare flops left out (run 110) |
| no unknown output after reset, four-state, own check | none | none (run 108) | none (run 110) |
| hand-off models against the rev4 layout, own check | within 20 ps | worst -7.9 ps (`haddr[3]` setup, slow) (run 108) | worst -3.5 ps (`haddr[3]` setup, fast) (run 110) |
| hand-off SDC read alone by OpenSTA | slacks of the sign-off SDC | 36 of 36 equal (run 108) | 36 of 36 equal (run 110) |
| LEF and pin table against release 1.1 | byte for byte | equal (run 108) | equal (run 110) |

## Closed and open

Closed by revision 4, releases 1.5 and 1.6 (run record "Revision 4,
functional ECO 3 on release 1.4's layout"; design review, cases J1 to J5):

- A dump during an update no longer overwrites the update's dump registers.
  The last segment of the bench run `restart` passes on revision 4 and fails
  on revision 3 at 6, 8, 10 and 12 lanes, at the first `SUM_I_LO` read
  during the update (run 77; in CI from run 85).
- The memory test starts only with the filter idle, and while it runs the
  filter accepts no dump, starts no initialisation and grants no `COV`
  read. The last two segments of `mbist` pass on revision 4 and fail on
  revision 3 at `STATUS` and `COV[0]` (run 77).
- The shift constraints time hold on the register paths between `clk` and
  `hclk`. The 44 failing paths of release 1.4 (worst -0.393 and -0.445 ns at
  the fast corner) meet it with 130 and 137 delay cells, and sign-off's hold
  figure holds them (runs 108 and 110).
- No `func` setup path at the slow corner is worse than release 1.4's
  worst: +0.329 ns at ten antennas and +0.32687 ns at twelve, where the
  worst path is release 1.4's own, read at +0.32681 ns on release 1.4's
  layout (runs 108, 110 and 105). The first rev4 layouts were
  86 and 99 ps worse on ECO 3's own paths (runs 91 and 92), because the ECO
  stage timed its repair with the router's extraction; it now times it as
  sign-off does, and one traced fix at ten antennas takes back 1.4 ps that
  ECO 3's wires took from release 1.4's worst path.
- No other timing figure of the targets table is worse than on the first
  rev4 layouts (runs 86 and 82), as the repair above had left the `shift`
  slow setup slack (+1.268 to +1.221 ns at ten antennas) and the clock slew
  at the registers (67.6 to 67.7 ps and 64.8 to 66.4 ps) in release 1.5.
  Traced fixes guard the tracks beside the reset tree's recovery path from
  `rst_n` and beside the two clock leaves with the worst slew, and route
  again the nets that the repair had laid there: +1.406 ns (release 1.4
  +1.389 ns), 65.6 ps and 63.3 ps (runs 108 and 110).
- ECO 3 moved no cell of release 1.4, and the three spare cells that
  revision 3 took are free again at each level.

`signoff/pending` is empty. Open or not checked, each with its reason in
the specification's open items and the run records:

- Against the first rev4 layouts (runs 86 and 82), which no release
  carried, the setup repair leaves more cells: 4,530 and 5,708 added
  against 4,474 and 5,545, with the routed utilization at ten antennas at
  60.52% against 60.51% (runs 108 and 110). The cells are the repair's
  buffers; the traced fixes add none. Sign-off counts 10,473 and 12,390
  nets rerouted against release 1.5's 10,354 and 12,385, and the clock
  latency is 0.07 and 0.3 ps longer than on the first layouts (1.807 and
  1.977 ns at the table's precision).
- The hand-off models' worst difference from the layout at ten antennas
  is -7.9 ps (run 108), against -7.8 ps on release 1.5's layout, within the
  20 ps of the own check.
- At twelve antennas the worst setup path, release 1.4's own and untouched
  by ECO 3, stays 10.2 ps below release 1.1's +0.337 ns.
- The releases before 1.5 were signed off without the shift mode's hold
  check between the clocks, which their layouts miss; `make signoff-rev3`
  and the older sign-off targets now report it.
- No bench segment reads `COV` during a memory test. The model samples P0
  at the `FILTER_INIT` request where the RTL samples it at the start, which
  differs only for a P0 write while an initialisation waits.
- `design_eco3.json` declares the bench at 26 s, revision 3's figure. The
  revision 4 bench's runs took 47.8 s together in sign-off's bench group at
  ten antennas with other jobs on the machine (run 83), above the 40 s that
  the sign-off command asks for all runs together.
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
- Some compare points rest on random simulation (1,158 of 45,422 in run
  108, 1,361 of 52,325 in run 110), and equivalence holds only with
  `scan_en` at 0.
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
  run (`make bench-lanes`, runs 74 and 77): bit-exact at both, with the
  `doppler` run's phase bound missed at 6 lanes (108/1024 against 80/1024).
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
netlist and DEF hashes, runs the rev4 stage and checks the rev4 layout.
Beside that layout part, a function part runs sign-off's function checks
and then the tests that read only the patched sources: the bench segments
of revision 4's faults on revisions 3 and 4 (`make rev4-faults-check`), at
ten antennas the tracking test and its self-test, and at twelve the bench
at 6 and 8 lanes (`make bench-lanes`,
[tests/lanes](tests/lanes/README.rst)). CI from a clean clone of `aa14dd0`
alone took 27 min 27 s, with legs of 1,647 s and 1,580 s, a machine peak
of 7.1 GB and a disk peak of 18.8 GB (run 113).
Sign-off runs outside CI:

    make signoff
    make signoff LEVEL=combining_core_a12

A release run adds `SIGNOFF_ARGS=--release` and starts from a clean
checkout. It took up to about 26 GB of the machine at release 1.4 (runs 67
and 68), so the two levels' release runs go one after the other. A change
that moves the recorded figures renews them first in a run of its own with
`--record` (runs 106 and 107). Release runs 108 and 110 took 69 and 90
minutes, with largest processes of 14.0 and 15.7 GB.
`make signoff-rev3`, `make signoff-rev2`, `make signoff-eco1` and
`make signoff-start` sign off the layouts of releases 1.4, 1.3, 1.2 and 1.1;
their sign-off now also times the shift mode's hold between the clocks,
which those layouts miss (design review, case J3).

The specification, interface, design review and integration notes are in
`doc/`, the ECO patches in `eco/`, the committed views in `views/`, and the
run records in `runs/`.

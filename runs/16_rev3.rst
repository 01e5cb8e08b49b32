Revision 3, a metal-only ECO, and release 1.4
=============================================

Release 1.3 left one fault of the filter on the specification's open list
(the design review's case F11): an initialisation clears c[k], cd and cd',
but a load of words staged before it can still fall in the interval in which
it runs, so the first update after it predicts no correction over an
interval that holds part of the old one (0.50067 c[k] at L = 14), and the
update after that books the old rate correction with w0 while cd' is 0.
Revision 3 fixes it as a mask re-spin would, in the metal and via layers of
release 1.3's layout at each level, with its spare cells. Every
initialisation marks the interval in which it runs as broken with a load
pending, so ECO 1's rule makes the next accepted update measure nothing. No
load is cancelled, and ``ID`` reads 0x43430300 + N. The design review's
section "Metal-only ECO 2 (revision 3)" gives the plan's faults (H1 to H3)
with their runs.

* Run 60 is the run ``restart``, whose first segment starts initialisations
  around a load, on revision 3's and revision 2's RTL at both lane counts
  (``make rev3-inits-check``).
* Run 61 is the tracking test on revision 3's model with its self-test on
  revision 2's and release 1.1's (``make tracking tracking-selftest``).
* Run 62 is sign-off's frozen, equivalence, RTL and timing groups on the
  rev3 layouts of both levels (``make rev3-signoff-try``), after two
  layouts that this record describes and that were not kept.
* Run 63 times the layouts before the traced fixes with sign-off's timing
  group (``make rev3-fix-gain``).
* Run 64 is sign-off's function checks of revision 3 at both levels
  (``make ci-function``).
* Run 65 is sign-off's remaining groups on the same layouts (size,
  structure, crossings, placement, macros, grid, routing, antenna, power,
  IR, DRC, LVS, constrained, exceptions, rebuilt, gate-level simulation,
  goals and record), stopped in its gate-level runs so that CI could run
  alone.
* Run 66 is CI from a clean clone of fd8d6ce, timed alone.
* Runs 67 and 68 are the release runs from fd8d6ce, one after the
  other.
* Run 69 is CI from a clean clone of f9883cf (the release's documents),
  timed alone, after a CI run of that commit had stopped in synthesis.
* Run 70 is CI from a clean clone of aad8bad, which adds CI's disk check.
* Run 71 rebuilds the ECO, rev2 and rev3 stages of both levels with the
  shared ECO procedures, in run 70's build folder, against the held hashes.
* Run 72 is CI from a clean clone of e65d347, which brings the shared
  procedures, the DEF hashes and release 1.4's hash check.
* Run 73 is revision 3's bench at 6 and 8 lanes as first generated, run 74
  is ``make bench-lanes``, and run 75 is the ``doppler`` run of revision 3 at
  10 and 12 lanes for comparison.
* Run 76 is CI from a clean clone of ef924c1, which adds ``bench-lanes``
  to the twelve-antenna leg.

The patch and the bench
-----------------------

``eco/eco2.patch`` is applied after ``eco/eco1.patch`` to a copy of the
sources in ``build/eco2/src``. In the RTL, ``broken`` and ``refused_pending``
each take the start of an initialisation (``start_init``), written after the
refused dump's assignment, so that an initialisation wins over a dump
refused in its own cycle. ``start_init`` comes two cycles after the request
on an idle filter and two cycles after the correction of a running update,
and it can never share a cycle with an update's start, because an update
starts only after a dump accepted with the initialisation's busy flag low.
The model follows the RTL cycle for cycle: the flags are set at that start,
a dump refused between the request and the start leaves them set, and a
``FILTER_INIT`` write is applied after the dump of its own cycle.

Sign-off takes at most twelve bench runs, so the initialisations became the
first segment of the run ``restart``, ahead of its own segment. Eight
initialisations at L = 14 each start in the interval of the load of an
update that measured every lane: one requested during the first Doppler
update (5,783 cycles before the strobe, 4,621 at twelve lanes), four that
start in the strobe's cycle and 1, 6 and 11 cycles after it, one about 5,000
cycles after it, one after ``RUN`` was cleared and set and the new run's
first dump was refused with the timer running, and one that runs over the
next dump. ``MEAS_MASK``, the stamps, ``UPDATE_COUNT``, ``STATE`` and four
covariance words are read after the two updates that follow each of them.
The run ``extremes`` met a negative innovation variance at the update after
an initialisation, which now measures nothing, so it meets it one update
later.

.. list-table:: Run 60, the run ``restart`` on both revisions (``make rev3-inits-check``)
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - ten lanes
     - twelve lanes
   * - revision 3
     - BENCH PASS, 0 mismatches
     - BENCH PASS, 0 mismatches
   * - revision 2
     - BENCH FAIL, 63 mismatches, first on ``MEAS_MASK``: 0x3ff read where
       0 is due
     - BENCH FAIL, 63 mismatches, first on ``MEAS_MASK``: 0xfff

Sign-off's function checks of revision 3 (run 64) passed at both levels:
every bench run, lines and branches 100% (2,239 and 937 points at ten lanes,
2,244 and 939 at twelve), and mutants 30 of 30 and 20 of 20 at ten lanes, 29
of 30 and 19 of 20 at twelve, where the two survivors are those of revision 2
(``make prove-survivors-rev3``). The mutant runs took 315 s and 671 s.

Run 65 passed every group that it finished at both levels: size,
structure, crossings, placement, macros, grid, routing, antenna, power, IR,
DRC, LVS (981 s and 1,270 s), constrained, exceptions and rebuilt (the
committed models, LEF and pin tables against those written from the rev3
layouts). When it was stopped, its gate-level simulation had passed every
run that had finished and failed none: 48 and 45 on the synthesized
netlists and 40 and 40 on the routed ones (ten and twelve antennas). Goals
and record had not run; the release runs give them.

The tracking test
-----------------

The closed-loop test gains the run ``init``: an initialisation requested at
14 offsets across the interval (eight spread over it, one during the update,
1 cycle before, in and 1 and 11 cycles after the strobe, and 40 cycles
before the next dump), each with four seeds after the first lane load and
after the first Doppler load, at L = 14 and 21. It measures the lane phase
and Doppler estimate errors at the first two updates after each
initialisation against five times the filter's own standard deviation, which
the specification derives in its section Tracking test.

.. list-table:: Run 61, largest error after an initialisation over its bound
   :header-rows: 1
   :widths: 40 30 30

   * - model
     - lane phase
     - Doppler
   * - revision 3, L = 14
     - 0.62
     - 0.51
   * - revision 3, L = 21
     - 0.79
     - 0.44
   * - revision 2, L = 14 (self-test, must fail)
     - 7.31, failed
     - 2.84, failed

At L = 21 revision 2 stays inside the bound (lane 0.71, Doppler 0.58),
because the correction that it leaves out there is at most 0.0039 c[k] and
w0 cd is below 1e-6, within the noise. The self-test runs at L = 14 alone.
The whole tracking test with its self-test took 1 min 50 s.

The rev3 stage
--------------

``make rev3-gds`` starts from release 1.3's routed database, whose netlist
is held to the hash of release runs 54 and 57 (``make check-release-1-3``).

1. ``rev3-synth`` synthesizes the twice-patched copy with the frozen script.
2. ``rev3-cones`` compares the changed registers' next-state cones with the
   rev2 routed netlist (``flow/eco_cones.py --cover``). Three registers
   change at each level. ``filter.broken`` and ``filter.refused_pending``
   become their old next state OR ``filter.start_init``. For ``ID`` bit 8,
   the read register's new next state is carried by a net that the routed
   netlist already has: revision 1 read the bit as 1, ECO 1 cleared it with
   a NOR2B before the register, and revision 3's value is that gate's input.
   The register is joined to that net with no gate. The ``ID`` step costs 0
   gates.
3. ``rev3-edit`` (``flow/rev3_edit.tcl``) maps each gate onto the free spare
   of its function that adds the least wire to the endpoint's critical path,
   within the reach that the spare check measured (186 and 192 um), cuts its
   tie wires, and routes the changed nets with every cell locked. A release
   net whose taps would add more than 100 um of wire gets a spare buffer
   beside its driver, which drives the taps.
4. ``rev3-fixes`` (``flow/rev3_fixes.tcl``) makes the two traced fixes.
5. The final step compares the layout with release 1.3's DEF and fails on
   any cell added, removed or moved, writes the spare table with a column
   ``use``, and merges the GDS.

.. list-table:: Used spare cells (``build/LEVEL/rev3/flow/used_spares.txt``, run 62)
   :header-rows: 1
   :widths: 24 14 22 16 12 12

   * - cell
     - function
     - takes
     - routed length of its nets, um
     - setup slack, ns (slow)
     - hold slack, ns (fast)
   * - ``spare_066_or2_0`` (10)
     - OR2
     - ``filter.broken`` D
     - 1,061
     - +0.739
     - +0.432
   * - ``spare_086_or2_0`` (10)
     - OR2
     - ``filter.refused_pending`` D
     - 890
     - +1.142
     - +0.417
   * - ``spare_078_buf_0`` (10)
     - BUF
     - ``filter.start_init`` to both OR2
     - 935
     - +0.739
     - +0.417
   * - ``spare_068_or2_0`` (12)
     - OR2
     - ``core.filter.broken`` D
     - 553
     - +1.067
     - +0.401
   * - ``spare_077_or2_0`` (12)
     - OR2
     - ``core.filter.refused_pending`` D
     - 691
     - +1.246
     - +0.432
   * - ``spare_079_buf_0`` (12)
     - BUF
     - ``core.filter.start_init`` to both OR2
     - 579
     - +1.067
     - +0.401

The routed lengths are those of the nets on the cell's pins, the tapped
release net included, from the edit stage. The slacks are sign-off's (run
62) at the endpoints that the paths through each cell reach. ``ID`` bit 8's
register (``registers.bus_rdata[8]``) went from +0.689 to +0.858 ns at ten
antennas and from +0.586 to +0.658 ns at twelve, since the NOR2B is off its
path.

The frozen comparison found 0 cells added, removed or moved at both levels,
with 12 and 10 nets rerouted and 3 nets added. Sign-off's frozen group, with
the base layers kept, passed 7 of 7 at both levels (run 62).

Two layouts before this one
---------------------------

The first rev3 layouts mapped the edit as the cone comparison first wrote it:
each OR2 took ``filter.start_init`` straight from its one-fold flop, and the
``ID`` bit took an OR2 after ECO 1's NOR2B. Sign-off's timing (a run of
``make rev3-signoff-try`` that is not counted) gave +0.098 ns at ten
antennas and +0.057 ns at twelve. About 900 um of new wire on the flop's
output cost every path from it 1.0 ns (0.85 ns at twelve), and the OR2, 105
um from the register with its input as far, cost the ``ID`` read path 0.58
ns. The next layouts buffered the tap (step 3) and left the ``ID`` read path
at +0.108 ns; then the cone comparison found the net that carries the new
next state (step 2). At ten antennas the traced fix first read the strobe's
inverted value from a spare inverter on the eight-fold inverter's own output,
which broke the fanout limit there (9 of at most 8) and gained 2.3 ps; the
release form moves the repair buffer to the next inverter's net.

Timing
------

.. list-table:: Worst setup slack, slow corner, functional mode (sign-off timing)
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - ten antennas
     - twelve antennas
   * - release 1.1 (run 58)
     - +0.291 ns
     - +0.337 ns
   * - release 1.3 (runs 54 and 57)
     - +0.266 ns
     - +0.321 ns
   * - rev3 before the traced fixes (run 63)
     - +0.266 ns
     - +0.321 ns
   * - rev3 (run 62)
     - +0.277 ns
     - +0.327 ns

No setup path is worse than release 1.3's worst at either level, and the
aim of release 1.1's is missed by 13.7 and 10.3 ps. Hold is at least +0.120
ns (ten antennas) and +0.122 ns (twelve) at every corner of both modes (run
62). Against release 1.3, 1,159 and 942 endpoints lost more than 5 ps:

* 619 and 772 on paths from ``start_init``, by at most 0.108 and 0.124 ns,
  which keep at least +1.214 and +0.656 ns;
* the two changed registers, by 0.580 and 0.237 ns at most, which keep
  +0.739 and +1.067 ns;
* 538 and 168 others, near the rerouted nets, by at most 46 and 28 ps,
  which keep at least +0.417 and +0.847 ns.

457 and 21 endpoints gained more than 5 ps.

The traced fixes, each measured at the traced endpoint by sign-off's timing
group (run 63 against run 62):

* Ten antennas, ``lanes[1].oscillator.phase[31]``: the repair buffer
  ``rebuffer27304`` read the strobe's inverted net ``_011426_`` at the
  two-fold inverter ``_103389_``. It now reads ``net18616``, the same value
  from the eight-fold inverter after the path's own, which drives six
  other loads. Gain +11.4 ps (+0.2659 to +0.2773 ns), against the 9.4 ps
  traced.
* Twelve antennas, ``core.lanes[11].rotate.q_cos[17]``: the spare clock net
  ``clknet_5_2__f_spare_clock`` and the tie net ``spare_004_low_5`` were
  routed again with the Metal5 and Metal3 tracks beside
  ``sample_b[2]`` and ``_096394_`` kept out. The spare clock net left
  ``sample_b[2]``, and the tie net keeps 0.8 um beside ``_096394_`` on its
  way to a pin. Gain +6.1 ps (+0.3207 to +0.3268 ns), against the 11.4 ps
  traced. Rerouting the two nets without the keep-outs gave the same routes
  as before.

Equivalence
-----------

Sign-off's equivalence group proved the rev3 netlist of each level equal to
the synthesized twice-patched copy (6 of 6 items), and its RTL group to the
twice-patched RTL (7 of 7), in run 62. ``make rev3-equiv`` gave EQUIVALENT in
86 s at ten antennas.

Spare cells after revision 3
----------------------------

The spare check reads the list of used spares (``used_spares.txt``) beside
the layout. A used cell must drive a net, and every other listed cell is
checked as before. At ten antennas it counted 3 used (2 OR2 and 1 BUF) and
3,358 free, with 130 OR2 and 131 buffers left, reach 186 um. Its new
self-test fails on a used cell outside the list and on a free cell named as
used (``make check-spares-used-selftest``).

CI and release
--------------

The views, the hand-off folder with its SDC check and their self-tests moved
from CI to ``make signoff``. Each leg now runs sign-off's function checks
beside its layout part, since they read no layout, and its layout part runs
the frozen flow, the ECO, rev2 and rev3 stages with the hash checks of
releases 1.1 to 1.3, the early run, the layout checks, the equivalence of the
rev3 netlist, the shift and reset simulations, the spare checks and the
self-tests.

.. list-table:: Run 66, CI from a clean clone of fd8d6ce, nothing else on the machine
   :header-rows: 1
   :widths: 40 30 30

   * - leg
     - time
     - largest process
   * - ``combining_core``
     - 1,375 s
     - 2.9 GB
   * - ``combining_core_a12``
     - 1,104 s
     - 3.2 GB
   * - both, side by side
     - 22 min 58 s (aim 30 min)
     - machine peak 7.8 GB above the start

Against runs 53 and 59 (30 min 52 s and 34 min 44 s), the legs lost their
views and hand-off steps (about 8 minutes a leg) and their function checks
(13 to 15 minutes) now overlap the layout part, which gained the rev3 stage,
its equivalence and the release 1.3 hash check.

A CI run of f9883cf, whose changes from fd8d6ce are documents and pictures
only, stopped after 277 s: synthesis ended without its netlist at the first
leg, and the printed log was cut before the legs' summary. The disk then had
about 14 GB free, after the release runs' clean checkouts, and both legs
together write 14 GB under ``build/`` (run 69, sampled every five seconds).
Run 69, of the same commit with 43 GB free and the release folders deleted,
passed in 22 min 58 s (legs 1,378 s and 1,125 s, largest processes 2.9 and
3.2 GB, machine memory peak 7.2 GB). CI now stops before the legs with less
than 20 GB free under ``build/``, prints its summary and the end of each
failed leg's log ahead of the whole logs, and samples the disk beside the
memory. The disk check stopped a run that asked for 100,000 GB before any
leg began. The cause of the stop rests on the free space seen afterwards,
since the cut log does not show the synthesis tool's last message.

Release 1.4 is commit fd8d6ce. From a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` ran for each level, one after the other, with the
machine's memory sampled every 5 s.

.. list-table:: Release runs of fd8d6ce
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 67, ``combining_core``
     - run 68, ``combining_core_a12``
   * - verdict
     - SIGNOFF PASS, 31 passed (lock, levels and faults not applicable)
     - SIGNOFF PASS, 31 passed (lock, levels and faults not applicable)
   * - views, sign-off, own checks, hand-off; view self-tests; tracking test
       or survivor proofs
     - all exit 0; tracking and its self-test 108 s
     - all exit 0; survivor proofs 19 s
   * - manifest
     - names fd8d6ce (worktree clean) and the run
     - names fd8d6ce (worktree clean) and the run
   * - worst setup, slow corner, ``func``; hold
     - +0.277 ns; +0.120 ns
     - +0.327 ns; +0.122 ns
   * - frozen against release 1.3, base layers kept
     - 7 of 7; 0 cells added, removed, resized or moved; 15 nets rerouted
     - 7 of 7; 0 cells added, removed, resized or moved; 13 nets rerouted
   * - power, ``workload`` at the typical corner; static IR drop
     - 223.2 mW; 0.120% (1.45 mV)
     - 261.5 mW; 0.128% (1.53 mV)
   * - gate-level runs; mutants
     - 24 of 24; 30 of 30 and 20 of 20
     - 24 of 24; 29 of 30 and 19 of 20, the two others proved equivalent
   * - time; largest process; machine memory above the start
     - 1 h 3 min 41 s; 13.1 GB; 24.5 GB
     - 1 h 10 min 17 s; 14.4 GB; 26.2 GB

The LEF and both pin tables equal release 1.1's, and the timing models are
the rev3 ones committed in ``views/`` (sign-off's rebuilt check, 6 of 6).
The hand-off models stay within 8.1 ps (ten antennas) and 3.4 ps (twelve) of
the flat layout, and the hand-off SDC gave all 36 slacks of the sign-off SDC
at each level. The scan shift passed 16 chains of 14,575 and 16,774 flops,
and the spare check counted 3 used and 3,358 and 4,308 free cells, reach
186 and 192 um. The two runs went one after the other because each takes
about 25 GB of the machine (release 1.3's derivative run 55 was killed for
memory beside the other level and a CI run).

After the release: held layouts and shared ECO procedures
---------------------------------------------------------

The DEFs are rebuilt byte for byte: CI run 70's rebuild of the base, ECO,
rev2 and rev3 stages gave the same DEF hashes as the working build at both
levels. ``make check-release``, ``check-release-1-2`` and
``check-release-1-3`` now hold each release's routed DEF beside its
netlists, since a metal-only release is judged by its wires, and the new
``make check-release-1-4`` holds release 1.4's synthesized and routed
netlists and routed DEF. All DEF and release 1.4 hashes are those of run
70 (commit aad8bad, whose inputs to these stages are release 1.4's). CI runs
the release 1.4 check after the rev3 stage, and the self-test changes one
character of each of the eleven held files of a level and sees each fail.

Alone, ``check-release-1-2`` and ``check-release-1-4`` had rebuilt nothing,
since their rules named files before the makefiles that set those names
were read; within CI the stages ran first, so CI's checks were not
affected. Their prerequisites now follow the names.

The ECO, rev2 and rev3 scripts had carried their own copies of the
incremental route, the router DRC and antenna readers, the locking and
holding of cells, the ECO endpoints, the route stages' end and the failure
handling (``duplicates`` listed 11 pairs). They now source one set of
procedures, ``flow/eco_lib.tcl``: 972 lines of the scripts gave way to 199
and the library. Two stages read a missing router report as no violation;
every stage now stops on a missing router or antenna report.
``make eco-lib-selftest`` (in CI) counts the written report cases in
``tests/cases/eco_lib`` and sees a missing report stop the stage; with the
DRC reader changed to read a missing report as zero it fails.

Run 71 rebuilt the ECO place and route, rev2 place, route and reroute, and
rev3 edit and fixes stages of both levels with the shared procedures. Every
held netlist and DEF of releases 1.2 to 1.4 came out byte for byte at both
levels, and the rev2 trial (``make rev2-trial``) gave the DEF and netlist of
the working build's trial.

Run 72, CI from a clean clone of e65d347 with nothing else on the machine,
passed in 21 min 49 s: legs 1,309 s and 1,079 s, largest processes 2.9 and
3.2 GB, machine memory peak 7.5 GB and disk peak 14.4 GB above the start.
Both legs held every release's files to their hashes and ran the new
self-test. Run 70 (aad8bad) had taken 24 min 30 s, with the disk peak at
13.8 GB.

Bench at six and eight lanes
----------------------------

The specification accepts 6 to 12 antennas, and until now only 10 and 12
had been simulated. Revision 3's RTL elaborates with ``ANTENNAS`` at 6 and
8, and its model writes vectors at any count, but the bench knew only 10
and 12. ``tests/lanes/lanes.patch``, on a copy of the twice-patched sources,
adds a ``TB_ANTENNAS`` branch to the bench; ``make bench-lanes`` writes the
vectors at 6 and 8 lanes and runs the level's twelve bench runs and the
memory-test run at each.

Run 73, with the schedules as the model first wrote them, passed every run
at 8 lanes and failed two at 6: ``ahb``, whose schedule writes NCO_RATE of
lane 6 and DELAY of lane 7, which the RTL answers with ERROR below 7 and 8
lanes as the interface specifies; and ``doppler``. The memory-test run
first ran without the SRAM fault models that it needs, and passed at both
counts with them. The patch bounds the two lane indices of the ``ahb``
schedule to the last lane, which leaves 10 and 12 lanes unchanged.

Run 74 (``make bench-lanes``, 2 min 55 s) passed 25 of 26 runs. No output
sample or register read differed from the model at either count. The miss
is the ``doppler`` run at 6 lanes, whose check that lane 4's dump register
lies within atan(80/1024) of the reference fails:

.. list-table:: Lane 4's dump register after the third update of ``doppler`` (runs 74 and 75)
   :header-rows: 1
   :widths: 16 28 28 28

   * - lanes
     - I
     - Q
     - abs(Q)/I, in 1/1024
   * - 6
     - 91,004,564
     - -9,602,580
     - 108 (bound 80: missed)
   * - 8
     - 132,029,836
     - -9,602,767
     - 74
   * - 10
     - 172,975,227
     - -9,470,793
     - 56
   * - 12
     - 213,858,896
     - -9,349,180
     - 45

Q stays near -9.5e6 at every count while I grows with the lanes in the
reference, so the angle shrinks with the count and the bound, set at 10
lanes, holds from 8 up. The RTL and the model agree bit for bit at 6 lanes
too: the residual is the filter's, not an error of the implementation.
Whether it is acceptable at 6 lanes was not judged.
``tests/lanes/expected.txt`` lists this run as a miss, and the target fails if any run's
outcome changes, the miss's included (seen once with the list changed to a
pass). CI runs ``bench-lanes`` at the end of the twelve-antenna leg.

Run 75 is the ``doppler`` run of revision 3's bench at 10 and 12 lanes with
the sign-off vectors (``$(BENCH_SIM) $(REV3_RTL_FILES) $(REV3_BENCH)
+test=doppler +period_ns=6.45`` at each level); both passed. No netlist,
layout or sign-off exists at 6 or 8 lanes.

Run 76, CI from a clean clone of ef924c1 with nothing else on the machine,
passed in 19 min 41 s: legs 1,181 s and 1,119 s (the twelve-antenna leg
with ``bench-lanes``, outcomes as listed), largest processes 2.9 and 3.3 GB,
machine memory peak 7.9 GB and disk peak 14.4 GB.

What failed or was not checked
------------------------------

* The aim of release 1.1's worst setup slack is missed by 13.7 ps (ten
  antennas) and 10.3 ps (twelve).
* The tie net ``spare_004_low_5`` still runs 0.8 um beside ``_096394_`` on
  Metal2, where it reaches its pin.
* Revision 2 passes the tracking test's initialisation run at L = 21, so the
  tracking self-test runs at L = 14 alone.
* The offsets of the initialisation segment are exact only at the bench's
  clock periods (6.45 ns and 20 ns), since a ``FILTER_INIT`` write reaches
  the filter 11 to 14 cycles after its slot by the phase of ``hclk``.
* At 6 lanes the ``doppler`` run's phase bound is missed (108/1024 against
  80/1024, run 74); the bench has run at 6 and 8 lanes on the RTL only.
* The ECO stages' scripts still open alike (reading the database, the
  edits and the new cells); ``duplicates`` lists those preambles and a few
  pairs of like shape, which were left.

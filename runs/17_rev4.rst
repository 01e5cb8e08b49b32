Revision 4, functional ECO 3 on release 1.4's layout
====================================================

Release 1.4 had three faults, listed with their cases in the design review
(section "Functional ECO 3 (revision 4)", J1 to J4):

* A dump refused during an update, such as the first dump after ``RUN`` is
  cleared and set, overwrote the dump registers that the update was still
  reading, so the update measured part of its lanes and the sum from the
  refused dump.
* The memory test and the filter shared the covariance SRAM with nothing to
  keep them apart: a test started after ``FILTER_EN`` was cleared during an
  update ran against it, and an initialisation written before the end of a
  test lost its first writes.
* The shift constraints had no hold check between the registers of ``clk``
  and ``hclk``, although the tester pulses both clocks on one edge in
  capture, and 44 bridge flops missed hold at the fast corner.

Revision 4 mends all three at both levels, in one new layout of each:
functional ECO 3 on release 1.4's routed database, by the ECO stage of
release 1.2 with cells added in free sites and no release cell moved, and
then delay cells for the shift mode's hold between the clocks. ``ID`` reads
0x43430400 + N.

* Run 77 is the bench of revision 4: the new segments of ``restart`` and
  ``mbist`` on revisions 4 and 3 at 6, 8, 10 and 12 lanes (``make
  rev4-faults-check`` at 10 and 12), every run on revision 4 at 10 and 12
  lanes, and ``make bench-lanes`` on revision 4.
* Run 78 is the first pair of rev4 layouts, and run 79 sign-off's frozen,
  equivalence, RTL and timing groups (``make rev4-signoff-try``) on the
  ten-antenna one.
* Run 80 is the second pair, with every changed cone copied and the start
  cells locked, and its tries; run 81 the third, with the shift hold repair
  on the launch nets, and its tries.
* Run 82 is the pair that is released, with ECO 3's folds back except on
  two registers, its tries, and the hash checks of releases 1.1 to 1.4 after
  every change to the ECO scripts.
* Run 83 is sign-off's function groups of revision 4 at ten antennas
  (``make ci-function``).
* Run 84 is CI from a clean clone of ``36e4b70``, stopped at the function
  groups; run 85 is CI from a clean clone of ``4e05055``.
* Run 86 is the release run of ``36e4b70`` at ten antennas, run 87 the
  attempt at twelve, and runs 88 and 89 renew the recorded figures at ten
  and twelve antennas, with the own checks, view self-tests and tracking
  test of run 86 made again at ten.
* Runs 91 and 92 are sign-off's frozen, timing and goals groups on the run
  82 layouts with the new goal on the worst setup slack (below, Setup
  against release 1.4). Runs 93 and 94 are the same groups on the layouts
  whose ECO stage times its repair as sign-off does, and run 95 on the
  ten-antenna one with its traced fix: the layouts that release 1.5 carried.
* Runs 96 and 97 renew the recorded figures of those layouts at ten and
  twelve antennas.
* Run 98 is the release run of ``00b3204`` at ten antennas, run 99 CI from
  a clean clone of the same commit, run 100 the release run at twelve
  antennas, and run 101 the survivor proofs of revision 4 with their
  harness mended. Run 102 is CI from a clean clone of ``f92cfce``.
* Runs 103 and 104 are sign-off's frozen, timing and goals groups on the
  guarded layouts of ``c257d5a`` (below, Guarded tracks), and run 105 its
  timing group on release 1.4's layout at twelve antennas. Runs 106 and
  107 renew the recorded figures of the guarded layouts.
* Run 108 is the release run of ``52a9f80`` at ten antennas, run 109 CI
  from a clean clone of the same commit beside it, and run 110 the release
  run at twelve antennas. Run 111 is CI from a clean clone of
  ``e622028``.
* Runs 112, 113 and 114 are CI from clean clones of ``52f1d7f``,
  ``aa14dd0`` and ``b8283db`` alone (below, CI time).

The patch and the bench
-----------------------

``eco/eco3.patch`` is applied after ``eco/eco1.patch`` and
``eco/eco2.patch`` to a copy of the sources in ``build/eco3/src``. In the RTL:

* ``dump_load = dump & ~update_busy`` loads the dump registers of the
  correlators and of the sum. The accumulators still restart, and the
  qualified bits still latch, at every dump.
* ``mbist`` starts only with ``update_busy`` and ``init_busy`` low, and
  gives ``bist_active`` (its sequencer not idle) to the filter, which then
  accepts no dump, starts no initialisation and grants no covariance read.
  A pending initialisation starts in the first cycle in which ``bist_done``
  reads 1.
* ``ID`` is 0x43430400 + N.

The model follows the RTL bit and cycle exact. Two readback details of the
model that a directed comparison with the RTL found were fixed on the way:
``CONTROL.FILTER_INIT`` reads 1 already in its request's cycle, and
``INIT_NEEDED`` keeps every clear that an initialisation schedules. The old
runs' vectors are unchanged by the model at 6, 8, 10 and 12 lanes.

The sign-off command takes at most twelve bench runs, so the three fault
sequences are new segments of existing runs, each after both resets and
after the old segments, which keep their numbers and records:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - segment
     - sequence
     - fault read on revision 3 (N = 10)
   * - ``restart``, last
     - one carrier on every lane at ``DUMP_LOG2`` = 14. After the third
       dump c, ``RUN`` is cleared and set, and the new run's first dump
       comes at c+300, inside the update. Every ``SUM_*`` and ``CORR_*`` word
       is read, during the update where it fits, then ``STATE``, P, the
       load's stamps and ``NCO_RATE_ACTIVE``
     - ``SUM_I_LO`` at c+480 reads 0xfffc679f where 0xff89a4a6 is due
   * - ``mbist``, second to last
     - the same carrier. ``CONTROL`` = 0 right after dump c, and
       ``bist_start`` rises at c+41, while the update runs, so the edge must
       be ignored. The update and its load must complete on their own data
     - ``STATUS`` at c+120 reads 0x3 (``BIST_BUSY``) where 0x1 is due
   * - ``mbist``, last
     - ``P0_DOPPLER`` = 0x3C23D70A, a memory test, and ``FILTER_INIT``
       landing about 30 cycles before ``bist_done``. The initialisation
       must wait for the end of the test
     - ``COV[0]`` reads 0 where 0x3C23D70A is due

Run 77 (``make rev4-faults-check`` at 10 and 12 lanes, the same runs from
copies with the ``TB_ANTENNAS`` branch at 6 and 8):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - lanes
     - ``restart``, rev 4 / rev 3
     - ``mbist``, rev 4 / rev 3
     - other runs on rev 4
   * - 10
     - PASS / FAIL
     - PASS / FAIL
     - all 11 PASS
   * - 12
     - PASS / FAIL
     - PASS / FAIL
     - all 11 PASS
   * - 8
     - PASS / FAIL
     - PASS / FAIL
     - in ``make bench-lanes``
   * - 6
     - PASS / FAIL
     - PASS / FAIL
     - in ``make bench-lanes``

Revision 3 fails the ``ID`` read too, which every run makes after reset; the
target names the three fault reads above, and each appears in revision 3's
log at every lane count. Given revision 4's RTL in place of revision 3's,
the target fails, on both runs' outcomes and on all three reads. The last segment of ``mbist`` shows its fault only
when ``FILTER_INIT`` lands shortly before the end of the test, where
revision 3's initialisation overlaps the test. On revision 4 any landing
inside the test gives the same outcome. A ``COV`` read during a test (J4)
has no segment of its own; the model holds the rule.

ECO 3
-----

The ECO stage of flow/eco.mk runs in a make call of its own with release
1.4's files as the start (``flow/rev4.mk``). Its cone comparison is against
the rev3 synthesis, and the layout's netlist is rev3's routed one.

The first layouts (run 78) met three faults of the stage, each now handled
by an option that ECO 1 leaves unset:

* The transfer stopped at twelve antennas on a held cell: the new cones of
  ``filter.broken`` and ``filter.refused_pending`` leave revision 3's spare
  OR gates and buffer without loads, and the dead-gate sweep may not delete
  a spare. With ``ECO_SPARE_TIES`` such a spare goes back to the tie nets
  that release 1.3 gave it (``flow/spare_ties.py`` reads them from the
  release 1.3 netlist) and stays in place. All three spares of revision 3
  are free again at both levels.
* At twelve antennas the placement's buffering of the new nets shifted the
  correlator flop ``core.lanes[2].correlate.acc_q[24]`` one site aside,
  although it was held, and the frozen comparison stopped. With
  ``ECO_LOCK_START`` every start cell is locked during the repairs of the
  placement and route stages. Locking them in ECO 1 as well changed release
  1.2's routed netlist, so the option stays off there.
* At ten antennas sign-off's equivalence and RTL groups failed on
  ``filter.broken`` and ``filter.refused_pending`` (run 79). The cone
  comparison had kept their released cones and folded in a difference
  found on its random patterns, which does not hold on every input: the
  new term of the accept condition, ``bist_active``, matters only with the
  load timer at zero.

Run 80 copied every changed cone. Its equivalence groups passed, but the
ID bits of the read register (``bus_rdata[8]`` to ``[10]``), whose folds are
one gate each, were copied with the whole read multiplexer, and at ten
antennas ``bridge.bus_addr[9]`` to ``registers.bus_rdata[10]`` came within
16 ps of its setup (run 81). Run 82 folds again, but copies the cones of the
two registers whose folds were disproved (``eco_cones.py --copy``). Its
equivalence and RTL groups pass at both levels. With the three options, the
held netlists and DEFs of releases 1.1 to 1.4 still come out byte for byte
at both levels (run 82).

.. list-table:: ECO 3 at each level (runs 93 and 94)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - synthesized cells, thrice-patched RTL
     - 106,934
     - 123,694
   * - changed registers (dump registers among them)
     - 917 (880)
     - 1,077 (1,040)
   * - endpoints folded, gates copied, release gates removed
     - 8, 1,904, 1,986
     - 18, 2,173, 2,342
   * - new cells after placement (buffers on new nets)
     - 4,223 (2,319)
     - 5,090 (2,917)
   * - route rounds, repair cells
     - 6, 177
     - 6, 481
   * - setup at the ECO's endpoints by round, timed as sign-off times
     - -0.131, +0.303, +0.285, +0.251, +0.372, +0.336 ns
     - -1.410, +0.322, +0.318, +0.342, +0.355, +0.368 ns

The route stage keeps the last round. Its aim at the ECO's endpoints,
+0.40 ns, is not reached at either level after six rounds; the stage fails
only below zero, and sign-off's slack group reads the result (below).

Setup against release 1.4
-------------------------

Release 1.4's worst setup paths were +0.2773 ns at ten antennas and +0.3268
ns at twelve (runs 67 and 68). The first rev4 layouts (run 82) were 86 and
99 ps worse, both on ECO 3's own paths into ``filter.refused_pending``:
from ``memory_test.state[0]`` through the new term of the accept condition
at ten antennas, and from the dump strobe through the copied cone at
twelve. Next came the new dump-load term into the dump registers and the
test's start term (``filter.update_busy`` to ``lanes[2].correlate.dump_i[9]``
at +0.206 ns and to ``memory_test.wait_count[2]`` at +0.219 ns, ten
antennas). Each revision 4 configuration now holds the worst ``func``
setup slack at the slow corner to release 1.4's figure with a goal.

All of these paths run on long wires between the copied cones, the memory
test, the register file and the lanes. The ECO's route stage repairs its
endpoints in rounds, but it timed them with the router's extraction: nominal
capacitance, and the via cuts at the tenth of the technology LEF's
resistance that the platform's ``setRC.tcl`` sets for estimates. Sign-off
keeps the LEF's cuts and scales the capacitance by 1.12 at the slow corner.
On these paths the stage read about 0.3 ns more slack than sign-off
(``filter.refused_pending`` +0.51 ns against +0.19 ns), so it stopped at
+0.43 ns by its own reading, below its aim of 0.55 ns, and left the paths
as they were.

The rev4 ECO call now sets ``ECO_CAPACITANCE_SCALES``: each round extracts
with the LEF's cut resistances, writes the nominal SPEF and reads it back
per corner with the capacitance scaled as sign-off scales it
(``eco_extract`` in ``flow/eco_lib.tcl``). On the run 82 layout that
timing came within 40 ps of sign-off's on the four paths above, either
way. The stage repairs to +0.40 ns in up to six rounds. ECO 1 and the
other stages leave the option unset, and the held netlists and DEFs of
releases 1.2 to 1.4 come out byte for byte at both levels after the
change.

With that alone (runs 93 and 94) ECO 3's paths are at +0.350 ns or more at
ten antennas and +0.393 ns or more at twelve. The worst path at ten
antennas is then release 1.4's own, ``filter.nco_load`` to
``lanes[1].oscillator.phase[31]``, 1.4 ps below release 1.4: ECO 3's new
wires cross the clock trunk that launches the strobe, and its first two
buffers take 4.2 and 3.2 fF more. A traced fix of the rev4 stage
(``flow/rev4_fixes.txt``, by the rev3 stage's ``flow/rev3_fixes.tcl``)
moves the path's load ``_127841_/A`` from the one-fold buffer
``fanout20655`` to ``net18742``, which that buffer repeats (run 95). At
twelve antennas the worst path is release 1.4's own as well,
``core.pairs[5].align.sample_b[2]`` to ``core.lanes[11].rotate.q_cos[17]``.

.. list-table:: Worst ``func`` setup slack, slow corner, and the goal (sign-off's frozen, timing and goals groups)
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - ``combining_core``, goal +0.2773 ns
     - ``combining_core_a12``, goal +0.3268 ns
   * - run 82 layouts (runs 91 and 92)
     - +0.1913 ns, goal fails
     - +0.2280 ns, goal fails
   * - repair timed as sign-off (runs 93 and 94)
     - +0.2759 ns, goal fails
     - +0.3269 ns, goal passes
   * - with the traced fix (run 95)
     - +0.3293 ns, goal passes
     - (no fix)

Other timing figures of the same runs against run 82's layouts:

* ``shift`` slow setup, the recovery of the reset tree from ``rst_n``:
  +1.268 to +1.221 ns at ten antennas, +1.321 to +1.326 ns at twelve. At
  ten antennas ECO 3's rerouted dump-register nets and new repair nets now
  run beside the reset tree's buffer nets on that path (52 um of
  ``lanes[2].correlate.dump_q[14]`` beside ``net15309``, 4.6 to 5.7 fF more
  on it).
* Hold, both modes: +0.120 ns at ten antennas as before, +0.0556 to
  +0.0565 ns at twelve.
* Clock latency and skew: 1.807 and 0.265 ns at ten antennas as before;
  1.977 ns and 0.446 to 0.440 ns at twelve. Clock slew at the registers,
  typical corner: 67.6 to 67.7 ps at ten, 64.8 to 66.4 ps at twelve.

Release 1.5 carried these layouts. Section Guarded tracks takes back the
``shift`` slow setup and the clock slew in metal.

Guarded tracks
--------------

The repair of section Setup against release 1.4 took back ECO 3's own
paths, but its rounds laid many nets anew, and three figures of the targets
table moved the wrong way against the run 82 layouts: the ``shift`` slow
setup slack at ten antennas and the clock slew at the registers at both
levels (list above).

Traced stage by stage against run 91, the recovery path of the reset tree
from ``rst_n`` (``load_slew20176`` to ``rebuffer15730``, 18 nets, to the
``RESET_B`` pins of ``lanes[2].correlate.dump_q[34..38]``) lost 51.8 ps of
arrival: 41.5 ps at ``rebuffer15309`` and ``rebuffer15281``, whose net
``net15309`` took 5.7 fF more from 52.3 um of
``lanes[2].correlate.dump_q[14]`` and 23.5 um of
``lanes[6].correlate.dump_i[4]`` beside it, and 16 ps at ``net13170``,
``net14338`` and ``net14513``, beside ``net28986``, ``net29133`` and
``net29388`` (``flow/wire_neighbours.py`` on the final DEFs). The worst
clock slew at the registers is set by the leaf ``clknet_leaf_2__000419_``
at ten antennas, with ``net26817`` now 49 um beside it, and by
``clknet_leaf_88__000482_`` at twelve, which the ECO stage's router laid
anew (20 segments in place of 14) with 17 new neighbours of 3 um or more.

The traced fixes of the rev3 stage gained the kind ``guard NET``
(``flow/rev3_fixes.tcl``): while the changed nets are routed, the first
track on each side of NET's wires above Metal1 is kept out of their reach.
The boxes stop short of NET's own jogs and vias; where the router finds a
box on a wire that is already there, the box is dropped and the changed
nets are routed again, three routes at most. Releases 1.2 to 1.4, whose
fix lists have no guard, come out byte for byte as before
(``check-release-1-4`` at both levels).

* ``flow/rev4_fixes.txt`` (ten antennas) guards the 18 nets of the reset
  path and the clock leaf, and routes again the 28 nets that run 3 um or
  more beside them and did not in release 1.4, and ``net26817``. The first
  route met 18 boxes on wires already there; the second was clean (30 nets
  routed again, 0 router violations).
* ``flow/rev4_fixes_a12.txt`` (twelve antennas, a new list) guards
  ``clknet_leaf_88__000482_`` and routes again its 17 new neighbours (one
  box dropped, 0 router violations).

.. list-table:: Sign-off's frozen, timing and goals groups on the guarded layouts (runs 103 and 104) against the first released ones (runs 98 and 100) and the run 82 layouts (runs 91 and 92)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 82 layout
     - release 1.5
     - guarded
   * - ``shift`` slow setup, ten antennas
     - +1.268 ns
     - +1.221 ns
     - +1.406 ns
   * - ``shift`` slow setup, twelve antennas
     - +1.321 ns
     - +1.326 ns
     - +1.326 ns
   * - clock slew at the registers, typical, ten antennas
     - 67.6 ps
     - 67.7 ps
     - 65.6 ps
   * - clock slew at the registers, typical, twelve antennas
     - 64.8 ps
     - 66.4 ps
     - 63.3 ps
   * - ``func`` slow setup, ten and twelve antennas
     - +0.191, +0.228 ns
     - +0.3293, +0.32687 ns
     - +0.3293, +0.32687 ns
   * - hold, ten and twelve antennas
     - +0.120, +0.056 ns
     - +0.120, +0.056 ns
     - +0.120, +0.056 ns
   * - clock latency and skew, ten antennas
     - 1.807, 0.265 ns
     - 1.807, 0.265 ns
     - 1.807, 0.265 ns
   * - clock latency and skew, twelve antennas
     - 1.977, 0.446 ns
     - 1.977, 0.440 ns
     - 1.977, 0.440 ns
   * - cells added, ten and twelve antennas
     - 4,474, 5,545
     - 4,530, 5,708
     - 4,530, 5,708

The ``shift`` slow setup at ten antennas is now above release 1.4's own
+1.389 ns. The worst ``func`` path at twelve antennas,
``core.pairs[5].align.sample_b[2]`` to ``core.lanes[11].rotate.q_cos[17]``,
is release 1.4's own: sign-off's timing group on release 1.4's layout (run
105) reads it at +0.326807 ns, and the guarded layout at +0.326867 ns, so
the issue's +0.327 ns is that figure rounded. The cells that the repair of
section Setup against release 1.4 added stay (4,530 and 5,708 against 4,474
and 5,545 on the run 82 layouts), and with them 0.01 point of routed
utilization at ten antennas: they are the buffers of that repair's rounds.
The guards add, remove and move no cell.

Runs 106 and 107 renewed the recorded wire length in runs of their own
(``--only exceptions,constrained,routing,parasitics --record``): 6.75821e6
to 6.75839e6 um at ten antennas and 7.82402e6 to 7.82415e6 um at twelve;
exceptions, excepted and timed endpoints and the period bound unchanged.

Hold between the clocks
-----------------------

``constraints/shift.sdc`` no longer sets false hold paths between the
registers of ``clk`` and ``hclk``; the setup bound of one compute period
stays. ``flow/rev4_hold.tcl`` loads ECO 3's routed database under the
shift constraints, finds the 78 register endpoints between the clocks at
the fast corner and repairs hold on the output nets of the ``hclk``
registers that launch a failing path, with every other net and cell held
and locked. It then routes the nets of the delay cells.

The first form (run 80) freed the nets into the ``clk`` flops. At twelve
antennas that put up to five delay cells behind the bridge's multiplexers,
on the functional paths from the synchronized request, and sign-off read
-0.520 ns at the slow corner on ``core.bridge.request_sync.q`` to
``core.bridge.bus_wdata[26]``. With the delay in front of the multiplexers
(run 81) that path keeps its slack.

.. list-table:: Shift-mode hold between the clocks, fast corner (run 82)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - crossing endpoints, failing before
     - 78, 44
     - 78, 44
   * - worst hold before and after, stage's extraction
     - -0.393 ns, +0.247 ns
     - -0.445 ns, +0.137 ns
   * - delay cells, nets rerouted
     - 130, 174
     - 137, 181

The layout
----------

.. list-table:: Frozen comparison with release 1.4 (runs 95 and 94)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - logic cells added, removed, moved
     - 4,530, 1,986, 0
     - 5,708, 2,342, 0
   * - fillers removed or moved
     - 8,989
     - 10,216
   * - nets rerouted (stage's count; sign-off's)
     - 3,847; 10,354
     - 4,342; 12,385

.. list-table:: Sign-off's timing of the rev4 layouts (``make rev4-signoff-try``)
   :header-rows: 1
   :widths: 31 23 23 23

   * - layout
     - worst setup, ``func`` slow
     - worst hold, both modes
     - equivalence and RTL groups
   * - run 79, ten antennas
     - +0.151 ns
     - +0.120 ns
     - 2 registers differ
   * - run 80, twelve antennas
     - -0.520 ns
     - not kept
     - pass
   * - run 81, ten antennas
     - +0.016 ns
     - +0.120 ns
     - pass
   * - run 81, twelve antennas
     - +0.172 ns
     - +0.057 ns (``shift`` fast)
     - pass
   * - run 82, ten antennas
     - +0.191 ns
     - +0.120 ns
     - pass
   * - run 82, twelve antennas
     - +0.228 ns
     - +0.056 ns (``shift`` fast)
     - pass
   * - run 95, ten antennas
     - +0.329 ns
     - +0.120 ns
     - not run
   * - run 94, twelve antennas
     - +0.327 ns
     - +0.056 ns (``shift`` fast)
     - not run

No setup path of revision 4 is worse than release 1.4's worst (+0.2773 and
+0.3268 ns), nor than release 1.1's at ten antennas (+0.291 ns). At twelve
antennas the worst path, release 1.4's own, stays 10.2 ps below release
1.1's +0.337 ns. The signed-off figures are the release runs' (README).

CI and the release runs
-----------------------

Run 84 stopped at once in both legs' function part with SIGNOFF ERROR: the
rev4 configuration includes the frozen list that the rev4 stage writes, and
CI's function groups run beside the layout part from a clean build.
``make ci-function`` now reads a copy of the configuration without that
include (commit ``4e05055``).

Run 85, CI from a clean clone of ``4e05055`` alone, passed in 32 min 51 s,
legs of 1,971 s and 1,918 s side by side, largest processes 2.9 and 3.3 GB,
machine peak 7.4 GB and disk peak 18.3 GB. It is above the aim of 30
minutes; the rev4 stage, its equivalence proof (EQUIVALENT at both levels)
and the fault segments added 13 minutes to run 76. Both legs' fault checks
gave revision 4 BENCH PASS and revision 3 BENCH FAIL at the three fault
reads, and ``bench-lanes`` gave its listed outcomes.

Run 86, the release run of ``36e4b70`` at ten antennas, first stopped after
26 minutes, when run 84 was stopped: both had been started from one shell
and shared its process group. The run was made again in the same clean
checkout, whose build was complete, so it went straight to sign-off (47
minutes). Every check of the sign-off command passed but the record:

.. code-block:: text

   FAIL  record       41 of 44 items passed, 0 s
           fail excepted_endpoints: 24800, recorded as 24878 (within 0.02)
           fail exceptions: 17, recorded as 19 (within 0.02)
           fail wire_length_um: 6.7585e+06, recorded as 6.5058e+06 (within 1.3e+05)
   SIGNOFF FAIL combining_core (not signed off): 30 passed; failed: record; not applicable: lock, levels, faults

The shift constraints' two false hold paths are gone, and ECO 3's cells add
3.9% of wire. Two faults of the project's own steps showed in the same run,
and are mended in later commits: the view check still left four lines out
of the wrapper's shift SDC where two remain (``ba36411``), and the recipe of
``make signoff``, a called macro, escaped its shell variables twice, so the
status files held the shell's process id and the tracking test did not
start (``5bd6885``). Run 88 made the view check, the view self-tests and the
tracking test again on the same layout: the view check passed with its
worst difference at -7.8 ps (``haddr[3]`` setup, slow), and the tracking
test passed with its worst at 0.79 of its bound.

Run 87 asked for the release run at twelve antennas together with
``--record``, which the sign-off command refuses:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Runs 88 and 89 renewed the record in runs of their own
(``--only exceptions,constrained,routing,parasitics --record``) on those
layouts, which the layouts of section Setup against release 1.4 replaced
before any release run.

Release 1.5
-----------

Runs 96 and 97 renewed the recorded wire length of the layouts of
``9d7be98`` (6.75849e6 to 6.75821e6 um and 7.82324e6 to 7.82402e6 um) in
runs of their own. Run 99, CI from a clean clone of ``00b3204``, passed in
29 min 38 s beside release run 98, with legs of 1,775 s and 1,750 s.

Release runs 98 and 100 made ``make signoff SIGNOFF_ARGS=--release`` from
clean checkouts of ``00b3204``, one after the other, in 62 and 70 minutes
with largest processes of 12.9 and 15.9 GB. The sign-off command passed at
both levels:

.. code-block:: text

   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS combining_core: 31 passed; not applicable: lock, levels, faults

   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS combining_core_a12: 31 passed; not applicable: lock, levels, faults

Run 98's view self-tests, own checks, hand-off folder and tracking test
exit 0. Run 100's view self-tests, own checks and hand-off folder exit 0,
and its survivor proofs (``make prove-survivors-rev4``) exit 2: ECO 3 gave
``mbist`` the input ``filter_busy`` and the output ``bist_active``, but the
patch left the start synchronizer's miter as it was, so each of its two
``mbist`` instances had ``filter_busy`` undriven and free on its own, and
the proof failed at once. ``a70a4dc`` adds the shared input and compares
``bist_active`` in the revision 4 patch, which changes no RTL, model or
bench file. Run 101, the same proofs there, passes at both levels, and the
three self-tests fail as they must.

Run 102, CI from a clean clone of ``f92cfce`` alone, passed in 27 min 55 s,
with legs of 1,662 s and 1,671 s side by side, a machine peak of 7.7 GB and
a disk peak of 19.6 GB.


Release 1.6
-----------

Release 1.6 carries the guarded layouts of section Guarded tracks. Release
runs 108 and 110 made ``make signoff SIGNOFF_ARGS=--release`` from clean
checkouts of ``52a9f80``, one after the other, in 69 and 90 minutes with
largest processes of 14.0 and 15.7 GB. The sign-off command passed at both
levels:

.. code-block:: text

   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS combining_core: 31 passed; not applicable: lock, levels, faults

   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS combining_core_a12: 31 passed; not applicable: lock, levels, faults

Run 108's views, own checks, hand-off folder, view self-tests and tracking
test exit 0 (tracking worst 0.79 of its bound, on the unchanged model); run
110's views, own checks, hand-off folder, view self-tests and survivor
proofs exit 0 (``make prove-survivors-rev4``, 25 s). The view check's worst
difference is -7.9 ps (``haddr[3]`` setup, slow) at ten antennas and -3.5 ps
(``haddr[3]`` setup, fast) at twelve.

Run 109, CI from a clean clone of ``52a9f80`` beside release run 108,
passed in 30 min 28 s, with legs of 1,824 s and 1,795 s side by side; its
machine peaks, 19.3 GB and 29.9 GB of disk, include the release run.

Run 111, CI from a clean clone of ``e622028`` alone, passed in 35 min
17 s, with legs of 2,113 s and 2,070 s side by side, a machine peak of
7.2 GB and a disk peak of 19.1 GB: above the aim of 30 minutes and 7 min
22 s longer than run 102. The extra time was not traced step by step.

CI time
-------

Run 112, CI from a clean clone of ``52f1d7f`` alone, passed in 32 min
54 s, with legs of 1,947 s and 1,974 s. The times at which each leg wrote
its files show where the legs' ends went. The function part, sign-off's
function checks, ended at 660 s at ten antennas and at 1,046 s at twelve,
and stayed idle after that. The layout part wrote the rev4 layouts at
1,211 s and 1,583 s and their equivalence results at 1,334 s and 1,693 s.
It then ran its checks and self-tests, and last the tests that read only
the patched sources, mixed at ten antennas with two that read the
netlists: there the faults' bench segments, the ECO stage's empty-patch
check, the hash check's self-test, and the tracking test and its
self-test ran from about 1,700 s to 1,952 s, and at twelve the faults'
bench segments and the bench at 6 and 8 lanes, whose vectors and 26
simulations took from about 1,740 s to 1,978 s.

Commit ``aa14dd0`` moves those tests into the function part, after
sign-off's function checks. The layout part keeps the ECO stage's
empty-patch check and the hash check's self-test, which read the
netlists. Run 113, CI from a clean clone of ``aa14dd0`` alone, passed in
27 min 27 s, with legs of 1,647 s and 1,580 s side by side, largest
processes 2.9 and 3.2 GB, a machine peak of 7.1 GB and a disk peak of
18.8 GB. Its log shows the moved tests with the same outcomes as run 112:
revision 4 passes ``restart`` and ``mbist`` with no mismatch and revision
3 fails them at the three listed reads, the tracking test and its
self-test print the same 60 outcome lines and exit 0, and the bench at 6
and 8 lanes gives its listed outcomes with the one listed miss. Run 114,
CI from a clean clone of ``b8283db`` alone, which after ``aa14dd0``
changes only the README, the run record and runs.csv, passed in 26 min
25 s, with legs of 1,585 s and 1,515 s, a machine peak of 7.4 GB and a
disk peak of 19.0 GB.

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

.. list-table:: ECO 3 at each level (run 82)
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
     - 3, 121
     - 3, 318
   * - setup at the ECO's endpoints, router extraction, by round
     - +0.188, +0.379, +0.427 ns
     - -0.915, +0.484, +0.506 ns

The ECO's endpoints stay below the stage's aim of 0.55 ns at the router's
extraction at both levels after three rounds. The stage fails only below
zero, and sign-off's slack group reads them (below).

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

.. list-table:: Frozen comparison with release 1.4 (run 82)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - logic cells added, removed, moved
     - 4,474, 1,986, 0
     - 5,545, 2,342, 0
   * - fillers removed or moved
     - 8,938
     - 10,001
   * - nets rerouted (stage's count)
     - 3,701
     - 4,211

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

Revision 4 misses the aim that no path be worse than release 1.3's worst
(+0.266 and +0.321 ns) by 75 and 93 ps. The worst paths are ECO 3's own:
at ten antennas ``memory_test.state[0]`` to ``filter.refused_pending``, the
new term of the accept condition, and at twelve ``core.registers.dump`` to
``core.filter.refused_pending``. The signed-off figures are the release
runs' (README).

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
(``--only exceptions,constrained,routing,parasitics --record``). Release
runs of both levels against the renewed record have not been made, so
revision 4 has no SIGNOFF PASS yet.

=============
Design review
=============

The plan was reviewed before any design work from the requirements and the
plan alone. Every finding below comes with a failing case that was worked
through step by step, and the plan was fixed for each before the RTL was
written. A second reading of the plan gave six more cases (S1 to S6). Each
held for the plan and is settled in the specification. The result column names
what the covering test or run showed, and says "not run yet" until it has run.

The plan had twelve lanes, and the cases below were worked at that size. The
design now has ten (``ANTENNAS`` = 10). The cases do not depend on the lane
count, and their fixes apply from 6 to 12 lanes. The testbench results are
from the eight bench runs at ten lanes under the sign-off command (checks
lock, design and bench), all of which passed. Layout results are from run 07, the placement at ten lanes (run
record "Antenna count from trial synthesis").

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Registers at edges 0 to 11 + D made twelve stages, so a sample driven
       before edge 0 reached ``dm_sample`` after edge 11 and the port-to-port
       latency was 12 + D.
     - high
     - Eleven stages. The separate sum register is gone, and the final adder
       shares the last stage with the route to the east output register.
       Latency is defined port to port.
     - bench run ``workload`` (every lane at delays from 0 to 255), figures
       ``latency_max_cycles`` and ``latency_spread_cycles``
     - passed, latency 11 beyond the delay on every lane, spread 0
   * - R2
     - With both lanes of a pair packing even-aligned words, lane B's word
       was written at n+3 and readable only from n+4, so lane B took 12 + D
       or covered only delays 1 to 256.
     - high
     - Lane B packs words that start on an odd sample, written on odd edges
       and read on even ones. Both lanes then read in the window n+3 to
       n+257 and leave at n+5+D.
     - bench run ``epochs`` (delays 0, 1, 254 and 255 on both lanes of a
       pair), compared with the model
     - passed
   * - R3
     - With every delay at 100 and one invalid input, the run counter checks
       the window from the largest delay up to the newest input, which is not
       the window that the lanes use.
     - medium
     - The rule is kept and specified as what it is. It is conservative:
       ``dm_valid`` stays low for the smallest delay's extra outputs after a
       gap and is never high over a zeroed sample.
     - bench run ``gaps`` (gaps of 1 to 200 samples, smallest delay 20)
     - passed
   * - R4
     - A block read of 105 covariance words takes about 2,600 compute cycles
       (78 words and about 1,900 cycles at ten lanes). Started 1,000 cycles
       before a dump, it returns words of two different matrices.
     - medium
     - ``UPDATE_COUNT``, read before and after a block read, which is
       repeated when the count changed. The interface specification states
       the outcome.
     - bench run ``ahb`` (a block read of the covariance that spans an
       update, with ``UPDATE_COUNT`` read around it)
     - passed
   * - R5
     - The outline used the estimated SRAM area. At twelve lanes the LEF
       sizes give 0.627 mm2, not 0.53, so the planned core started at 58.9%,
       not 56%.
     - medium
     - The outline comes from the LEF areas and the synthesized cell area,
       fixed from trial synthesis.
     - utilization figure of the floorplan check in CI
     - passed in run 07, 57.4% after placement
   * - R6
     - (a) A lane disabled at an epoch stopped its clock with 107 samples in
       flight, and its frozen transport register, still marked enabled, was
       added to every later output. (b) After reset or a pair restart, reads
       of unwritten words return old data in silicon and unknowns in
       simulation. (c) A delay switched from 255 to 0 at the epoch sample
       needs one output slot for two samples.
     - high
     - Delays and enables switch at the read side for every output from one
       edge on. A fill counter per pair turns reads of unwritten words into
       zero. A lane's clock gate closes only after its first disabled sample
       has reached the transport register. The correlators take only valid
       samples.
     - bench runs ``epochs`` (enables at epochs, delays 255 to 0 and 0 to
       255, reset with every delay at 255 and an epoch right after) and
       ``mbist`` (traffic over unwritten delay lines). Gate-level simulation
       from random start states.
     - bench runs passed, also from random flop and SRAM contents in RTL.
       Gate-level simulation not run yet.
   * - R7
     - (a) ``rst_n`` after the acknowledge was seen cleared the read data while
       the AHB side captured it, giving OKAY with wrong data. (b) ``hresetn``
       cleared the held address and data while the compute side executed the
       write. (c) With a short reset the compute side saw the old request
       still high and executed a transfer that the master had been told had
       failed.
     - high
     - The held fields have no reset. The AHB side copies the read data when
       it sees the acknowledge. The compute side's request synchronizer
       resets high, so it needs to see a real low. An acknowledged transfer
       completes with OKAY. The ready flag stays low until the compute side
       has seen the request low. Each reset lasts at least 8 ``hclk``
       cycles.
     - bench run ``resets`` (each reset alone and both together at the
       minimum length, in mid-traffic, at 32 points over the handshake of a
       transfer, from random start states)
     - passed with seeds 1, 2, 3 and 17
   * - R8
     - AHB releases ``hresetn`` synchronously. A two-flop synchronizer kept
       the slave in reset for two more cycles, and a transfer in that time
       completed with OKAY without being taken.
     - high
     - ``hresetn`` is used directly in the ``hclk`` domain and timed as an
       AHB input (9 ns).
     - bench run ``resets`` (a write and a read in the first cycle after
       ``hresetn`` rises)
     - passed
   * - R9
     - ``bist_start`` during traffic broke the macro's rule of no access in
       the cycle around a ``BIST_EN`` change, sent March data into the sum
       with ``dm_valid`` high, and left NaN patterns in the covariance
       memory. In scan shift the macros took random accesses through
       ``BIST_EN`` and ``BIST_MEN``.
     - medium
     - The test starts only while ``RUN`` and ``FILTER_EN`` are low. Enables
       are low around every ``BIST_EN`` change. ``dm_valid`` is held low while
       the test is active. The counts restart and the filter must be
       initialised again afterwards. ``test_mode`` forces ``MEN``,
       ``BIST_EN`` and ``BIST_MEN`` low.
     - bench run ``mbist`` (requests refused with ``RUN`` and with
       ``FILTER_EN`` set, a test while idle, traffic resumed). The scan-shift
       simulation checks that no macro is accessed.
     - bench run passed. Scan-shift simulation not run yet.
   * - R10
     - A lane disabled after one update and enabled again before the next
       kept its staged correction, which the next load added a second time.
     - medium
     - The lane mask is latched at each dump for both the measurements and
       the load. Staged corrections are cleared after they load and when the
       lane's clock starts again.
     - bench run ``reenable`` (every lane disabled after an update's staging
       and enabled again before its load), compared with the model
     - passed
   * - R11
     - A macro with two 40 um halos is 783 um wide, over the planned 760 um.
       A 150 um channel with 40 um halos kept 70 um of rows, which two delay
       units and their hold cells fill to about 70%.
     - medium
     - A west column of about 790 um, channels of about 170 um, and a 10 to
       20 um halo on the pin side.
     - channel utilization of the placement run and the global-route
       overflow map
     - channels 56, 60 and 55% used in run 07. Global route after the
       clock tree ends with no overflow and detailed routing with no router
       violation (run 13, the flow's own checks).
   * - R12
     - DIN and ADDR need 0.76 to 0.98 ns of hold at the slow corner against
       about 0.28 ns of flop clock-to-output, a deficit of about 0.7 ns on
       about 700 pins at twelve lanes (about 580 at ten).
     - medium
     - Delay cells are budgeted in the channels and in the cell count. The
       early macro clock is kept.
     - hold slack at both corners after clock tree synthesis and at sign-off
     - -0.51 ns with ideal clocks in run 07. After the clock tree and hold
       repair with a 0.1 ns margin, the routed block holds +0.331 ns at the
       slow corner and +0.122 ns at the fast one on the flow's extraction
       (run 13). Sign-off timing not run yet.
   * - R13
     - The standard cells' fast view is at -40 C and the SRAMs' only fast view
       at -55 C, so the fast corner mixes temperatures.
     - low
     - None in the design. The kit has no other view, so the specification
       states it and the fast corner uses the -55 C view.
     - sign-off corner check, and the note in the specification (SRAM
       timing)
     - not run yet

Cases of the second reading
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - Twelve aligned lanes carry the same uncorrected Doppler. Each
       reference has the same phase as its own sample, so every product is
       real and every lane phase reads zero at 0 Hz and at 1 kHz alike. The
       filter has no measurement of the common Doppler and never estimates
       it.
     - high
     - A sum accumulator integrates the combined output over each interval.
       The change of its phase between two dumps is one more scalar
       measurement, of the common Doppler.
     - bench run ``doppler`` (a common Doppler offset on every lane over
       three updates, compared with the model, with the NCO rate checked
       against the offset)
     - passed
   * - S2
     - Software writes twelve new delays, and an epoch arrives after six of
       them. Lanes 0 to 5 take the new delays and lanes 6 to 11 keep the old
       ones, and misaligned sums leave with ``dm_valid`` high until the next
       epoch.
     - high
     - A ``COMMIT`` bit, written last. The first epoch after it applies every
       shadow together and clears it. An epoch without it changes nothing.
     - bench run ``epochs`` (an epoch in the middle of a series of delay
       writes changes nothing, the commit written last applies all)
     - passed
   * - S3
     - An epoch disables lane 3 after 8,000 samples of an interval, and its
       stopped clock keeps the partial sum. Re-enabled 1,000 cycles before a
       dump, the lane is in that dump's mask and delivers 8,000 old samples
       at an unrelated phase as a new measurement.
     - high
     - A lane's accumulators clear when its clock starts again, and the lane
       joins the measurement mask only after one whole interval enabled.
     - bench run ``reenable`` (a lane enabled again 1,000 cycles before a
       dump, ``MEAS_MASK`` checked at that dump and the next)
     - passed
   * - S4
     - Lane A changes from D = 0 to D = 100 at epoch sample 101. Output edge
       105 still needs the word read at 103, and output edge 106 needs a
       different word read at 103 as well. One port B slot cannot serve
       both, so one output is wrong with ``dm_valid`` high.
     - high
     - When any delay changes at an epoch, or the commit restarts a pair,
       ``dm_valid`` and the correlators' valid bit are low for the first two
       outputs after the switch. From the third output on, every read belongs
       to the new schedule.
     - bench run ``epochs`` (eight delay changes, the two invalid outputs and
       the outputs after them checked)
     - passed
   * - S5
     - One lane is 0.1 turn off. Dump 1 measures 0.1 and the load 8,192
       cycles later removes it. Dump 2 then averages 8,192 samples at 0.1
       and 8,192 at zero and reads 0.05, which the filter takes as a new
       residual and corrects a second time.
     - high
     - The predicted measurement is the average over the interval: the
       residual plus alpha times the correction loaded at the previous load,
       with alpha the part of the interval before that load.
     - bench run ``doppler`` (one lane starts 0.1 turn off, its dump phase is
       checked a whole interval after its correction), compared with the
       model
     - passed
   * - S6
     - An update changes state words during a block read of the state.
       Both reads of the update counter fall inside the same update and
       match, so software accepts a state vector that never existed.
     - medium
     - AHB reads of ``STATE`` wait while an update runs, as ``COV`` reads do.
       The counter check then covers block reads of the state too.
     - bench run ``ahb`` (``STATE`` and ``COV`` reads issued during an
       update complete only after it)
     - passed

Findings on the routed block
============================

A reading of the routed block after its first whole sign-off run (run 19)
gave five more cases (L1 to L5). Results are from the closure run (run 20),
and the release run (run 21) repeated them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - L1
     - The chip places the block by its die, the LEF's size, and the die was
       2,509.44 x 1,682.10 um (ratio 1.492) with equal 10.08 um margins
       around a 3:2 core. The outline fixed at RTL freeze is a 3:2 rectangle.
     - high
     - The die is drawn at 2,523.15 x 1,682.10 um (4,244,190.6 um2) around
       the unchanged core: three rows south and north, 35 sites west and
       17.07 um east, so the core stays on the site and track grid. Pins
       follow the die edges.
     - floorplan check (die 3:2 within 0.01%, long side east-west,
       utilization at the floorplan 56%), its self-test on the 1.492
       outline, and sign-off's die-area goal
     - passed
   * - L2
     - Both modes held ``scan_en`` by case analysis, so its buffer tree to
       14,537 scan-enable pins and the capture after the last shift were
       timed nowhere. A tester that drops ``scan_en`` one shift period
       before capture was covered by no check.
     - high
     - The ``shift`` mode times ``scan_en`` as a tester input with 40% of
       the period against ``clk``, and holds only ``test_mode``. The
       clock-crossing bounds of that mode start at registers. ``scan_en``
       got its own port buffer, which the port buffering had left out under
       the functional mode's case analysis.
     - sign-off slack and electrical checks in ``shift`` mode, and
       ``make report-scan-enable``
     - passed
   * - L3
     - Six mutants survived the bench: a lane clock gate held open, the
       bridge request synchronizer without reset, the correlator saturation
       compare, and control mutants 106, 110 and 111.
     - medium
     - New checks in the bench runs ``reenable``, ``epochs``, ``ahb`` and
       ``testmode``, described in the testbench notes. Design and draw are
       unchanged.
     - sign-off mutant check
     - 30 of 30 and 20 of 20 caught (27 and 17 before)
   * - L4
     - The sustained-workload run printed the latencies of every lane, but
       only their maximum and spread reached the sign-off figures.
     - medium
     - The ``workload`` run prints a figure for each lane's input-to-output
       latency and each lane's dump-to-load latency, and a line for every
       update and lane.
     - bench run ``workload``
     - 11 cycles and 8,192 cycles on every lane
   * - L5
     - The flow settings counted seven SRAMs where the block holds six, and
       the README did not say why ``ANTENNAS`` is 10.
     - low
     - Settings and README corrected.
     - reading
     - done

The 12-antenna derivative
=========================

A review of the plan for ``combining_core_a12`` gave four cases (D1 to D4).
Their results are from the release runs of release 1.1, run 31 for the
derivative and run 32 for the ten-antenna block, both from commit 2c4cdaf,
and from CI with nothing else on the machine (run 33). The first results, from
runs 25 to 27, are in the derivative's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - D1
     - The NCO load strobe, the worst path of release 1.0, reaches twelve
       lanes over a core 7.7% taller. Replicating it in the shared RTL would
       change the netlist and scan order that ``make`` builds at ten
       antennas, so run 21 and the 1.0 views would no longer describe the
       checkout.
     - high
     - The copies stand behind ``NCO_LOAD_COPIES``, whose default of one
       elaborates the frozen logic, and only the wrapper sets it (12). Every
       change the derivative needs in a shared file is behind a setting that
       the ten-antenna level does not give (the level's settings file,
       ``CORE_AREA``, the bench's ``TB_A12``).
     - the ten-antenna netlist compared byte for byte, sign-off's rebuilt
       check in CI, and run 27 with its record check against run 20
     - passed, run 32 SIGNOFF PASS with record 42 of 42 and rebuilt 6
       of 6, netlists byte-identical to run 21's
   * - D2
     - The floorplan derives the outline from each netlist, so a later RTL
       change of 1% of the cells would move the derivative's die by about
       10 x 7 um and a LEF given out after the freeze would be wrong.
     - medium
     - At the freeze the outline is written into the derivative's settings
       (``CORE_AREA``, ``DIE_AREA``) and the floorplan only checks it
       against the site and row grid. The floorplan check holds the
       utilization at the floorplan to 56% on it.
     - floorplan check and its self-test on a 1.492 die of this level, and
       sign-off's die-area goal in the derivative's locked limits
     - passed, 55.98% at the floorplan, die 4,917,517.2 um2 (run 31)
   * - D3
     - Two CI legs of about 106,500 and 123,300 synthesized cells that share
       the cores take about the sum of their times and hold both layouts in
       memory.
     - medium
     - The derivative's flow runs at four threads and its sign-off steps at
       four jobs, the ten-antenna leg at eight and six. ``make ci`` runs the
       legs side by side only with at least 12 cores and 32 GB available,
       else one after the other, and prints each leg's time and largest
       process and the machine's peak memory.
     - CI record in the derivative's run record
     - passed, run 33 with nothing else on the machine: legs side by
       in 41 min 07 s, machine memory peak 8.3 GB
   * - D4
     - ``combining_core`` elaborated at 12 through a define keeps its module
       name, so the derivative's netlist, LEF and Liberty would carry the
       ten-antenna block's name.
     - low
     - The derivative's top is ``rtl/combining_core_a12.sv``, which
       instantiates ``combining_core`` with the parameters. The bench picks
       its top and lane count through ``TB_A12``, a define of the bench
       alone.
     - the view check, which holds the LEF macro and every model's cell to
       the level's name, and its self-test on a renamed macro
     - passed, ``combining_core_a12`` in the LEF and all four models
       (run 31)

Findings on the hand-off views
==============================

A reading of both levels' hand-off folders before release 1.1 gave three more
cases (F6 to F8). Results are from the release runs 31 and 32.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F6
     - The hand-off SDC of both modes sourced the sign-off tools' helper from
       its install path to place the port budgets against the mean clock
       arrival, so a chip's timer could not read them alone.
     - high
     - ``make handoff`` writes an SDC for each mode and corner, with the
       helper's reference registers written out by name and each corner's
       mean arrival in a comment. The SDC sourced by sign-off are unchanged.
     - OpenSTA reads the routed netlist, the corner's libraries and SPEF and
       the hand-off SDC alone, with no warning allowed, and must give the
       worst setup and hold slacks of the original SDC; its self-test on a
       copy that sources the helper and on a misspelled reference pin
     - passed, 36 of 36 slacks equal at each level
   * - F7
     - The timing models were of the functional mode only, so the chip could
       not time ``scan_in``, ``scan_out`` and ``scan_en`` through the block
       at the tester's period.
     - medium
     - Shift-mode models at the slow and fast corners for each level, written
       one corner a session from the ``shift`` SDC without driving cells,
       committed in ``views/`` and held by sign-off's rebuilt check.
     - view check on ``scan_in[3]``, ``scan_out[3]``, ``scan_in[15]``,
       ``scan_out[15]`` and ``scan_en`` against the routed block, and its
       self-test on a shifted ``scan_in[3]`` arc
     - passed, within 2.3 ps at each level
   * - F8
     - The README's size row gave 106,538 cells, the trial synthesis, under
       a heading that named run 21, where sign-off counted 106,532.
     - low
     - Each figure in the README's tables names the run that gave it.
     - reading
     - done

Functional ECO 1
================

A review of the plan for functional ECO 1, revision 2 of the filter's
predicted measurements, gave five cases (E1 to E5). The chosen form of the
fix was reviewed once more before its RTL patch was written (F1 onwards
below).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - The Doppler measurement is the difference of two interval means, so
       a rate correction cd loaded at share a of the interval enters it
       with weight 1 - (1-a)\ :sup:`2`/2 and the one before with
       a\ :sup:`2`/2, while the filter predicted d + alpha cd. At L = 14
       with one correction of 0.01 turn per interval the innovation is
       0.0037467 turn where a right model gives none, and at L = 21 about
       cd/2.
     - high
     - h_d = d + w1 cd + w0 cd', with the correction cd' loaded in the
       interval before held in a register of its own (see the specification,
       Predicted measurement, and F2 below).
     - tracking test at L = 14 and 21, 10 and 12 lanes, and the bench run
       ``rates``
     - passed: d bias 0.01 to 0.11 of its bound in steady tracking and acquisition within 0.53 of its bound, against 15 to 94 times for release 1.1; ``rates`` passes on revision 2 and fails on release 1.1
   * - E2
     - ``RUN`` cleared and set again puts the new run's first dump 4,000
       cycles after an accepted dump at L = 14. It is refused, the load
       falls 4,192 cycles into the next interval, and the next accepted
       dump predicts with alpha = 0: an error of 0.2565 c[k] on every
       lane.
     - medium
     - A flag records whether a load was pending at the refused dump. If
       so, the next accepted dump takes no lane and no Doppler measurement,
       and the Doppler measurement after it is skipped too (see F6 and F7
       below).
     - bench run ``restart``
     - passed: ``restart`` passes on revision 2 at both levels and fails on release 1.1's RTL on ``MEAS_MASK``
   * - E3
     - The alpha fraction bits and the ``ID`` bits 8 and 9 get new fan-in
       cones from a fresh synthesis, whose gate names do not match, so the
       released gates of those cones are removed. The frozen placement
       check counts a removed start cell as a failure.
     - medium
     - The ECO stage writes every removed or moved start cell into the
       exception list of the frozen check, with one reason, and the ECO's
       own goals bound the cells added, removed and moved.
     - sign-off's frozen check and goals of each ECO level
     - passed: frozen 7 of 7 with 463 and 457 removed cells and 48 clock sinks listed (runs 36 and 37)
   * - E4
     - The share is exact only when every output is taken. A lane at delay
       255 with one sample of ``ch_valid`` low early in the interval takes
       7,947 of 16,128 outputs from before the correction, a share of
       0.49275 against 0.50067.
     - low
     - Stated in the specification with these figures. An exact share over
       gaps would need a division.
     - the specification
     - stated
   * - E5
     - CI took 41 min 07 s in release 1.1 against the 30-minute aim, and
       the ECO adds a synthesis, an incremental route and an equivalence
       proof to each leg.
     - low
     - The proofs of the surviving mutants move from CI to ``make
       signoff``, and each leg's ECO stage is timed.
     - CI record of release 1.2 in the ECO's run record
     - passed: CI 26 min 53 s with nothing else on the machine, legs 1,394 s and 1,614 s (run 41)

The review of the chosen form read the requirements, the specification's new
sections and the patch plan, which then used one Doppler weight, 1/2 + a, on
the last rate correction alone. It gave eleven cases (F1 to F11). F2 changed
the form to the two-term prediction that the specification now gives.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F1
     - Lane k is measured against the sum of the other lanes, so before the
       load its phase also carries the other lanes' corrections. With equal
       amplitudes, M lanes in the mask and corrections that sum to zero, the
       pre-load part carries c[k] M/(M-1), and the prediction misses
       alpha c[k]/(M-1): 0.0556 c[k] at L = 14 and M = 10. In the loop it
       acts as a gain of M/(M-1), so with two lanes and a gain near 1 the
       lanes swap the sign of their errors at every update until P shrinks.
     - medium
     - None in ECO 1. The term belongs to the measurement model, whose H is a
       unit vector in revision 1 too, and changing it changes every lane
       measurement. It biases no estimate in steady tracking, where the
       corrections are zero-mean. Stated in the specification's open items
       with its size.
     - tracking test (lane phase bias and mean lane innovation)
     - open, stated
   * - F2
     - With the one-weight form, acquisition from 0.05 turn per interval at
       L = 14 in a two-state model of the Doppler loop gives a false innovation of -0.0063 turn at the next update,
       peaks of 0.0179 turn later, a false rate of 7.5e-4 turn per interval
       squared, and 38 to 60 intervals to a residual below 10\ :sup:`-5`
       turn per interval, against one interval for the two-term form. L = 15
       needs 27 to 31 intervals and L = 16 needs 15 to 16. The tracking test
       with the block's microcode gave -0.0063 turn, 0.019 turn, 7.6e-4 and
       update 58 against update 11 at L = 14 (the two-term form also books a
       rate from the prior's correlation of d and rate at the first Doppler
       update, so it is not there at once).
     - medium
     - The two-term form h_d = d + w1 cd + w0 cd', with the register for
       cd', two weight tables and a second prediction issue in a free slot
       of the Doppler measurement.
     - tracking test at L = 14 and 21, and the bench run ``rates``
     - done: acquisition within 0.53 of the bound, the one-weight form 6.23 times at L = 14
   * - F3
     - A ``DUMP_LOG2`` change while ``RUN`` stays 1 gives one update the new
       L for an interval of the old length: from 14 to 21 an error of
       0.4968 c[k] on every lane and of about half of cd.
     - medium
     - None. The interface lets software change ``DUMP_LOG2`` only while
       ``RUN`` is 0 and says what a change while ``RUN`` is 1 does.
     - the interface specification
     - stated
   * - F4
     - Lanes outside the mask get neither correction, so a lane left out of
       the mask during a Doppler ramp comes back with another NCO rate than
       the others.
     - medium
     - None in ECO 1, because the load of every NCO keeps its revision 1
       behavior. Stated in the specification's open items.
     - the specification
     - open, stated
   * - F5
     - A load reaches the accumulators 11 edges after its strobe. A dump
       refused 1 to 10 cycles after the strobe counts no pending load, and
       the next accepted dump then predicts with alpha = 0 while 10 or fewer
       outputs carried the old correction, an error of at most 6.1e-4 c[k]
       at L = 14. An accepted first dump of a run in those cycles leaves the
       same outputs in the next interval.
     - low
     - None. Stated as a limit in the specification.
     - the specification
     - stated
   * - F6
     - With the pending flag set by any running load timer, software that
       restarts ``RUN`` after every second dump makes each accepted dump
       follow a refused one whose pending load had an empty mask, so no
       measurement is ever taken and tracking stalls.
     - low
     - The flag is set only when the pending load's mask is not empty, so
       an update after a load that carried nothing measures as before.
     - bench run ``restart``
     - passed: bench run ``restart``
   * - F7
     - The Doppler error term of the plan, w0 (cd' - cd), assumed that cd'
       was loaded in the interval before. After a broken interval the last
       load fell before it, and after an empty mask nothing was loaded.
     - low
     - cd' is booked as 0 by an update whose interval was broken, and an
       empty mask books cd = 0, so cd' is 0 one update later.
     - bench run ``restart``
     - passed: bench run ``restart``
   * - F8
     - The triangle of the Doppler measurement was described from the center
       of interval m-1 to the center of interval m, which would give w1 = 1.
       It runs from the start of interval m-1 to the end of interval m.
     - low
     - Specification corrected.
     - reading
     - done
   * - F9
     - After a dump refused with a load pending, ``MEAS_MASK`` reads 0, no
       NCO word is loaded, the state shows c[k] = 0 and cd = 0, and that
       update and the next are shorter than in revision 1.
     - low
     - These are the fix's own outcomes. The interface specification and
       the integration notes list them.
     - bench run ``restart``
     - passed: bench run ``restart``
   * - F10
     - The plan's figure of 0.0037467 turn for E1 takes alpha = a. With
       revision 1's alpha of 1/2 the innovation of a single correction of
       0.01 turn is 0.0037534 turn.
     - low
     - Figure noted. The tracking test gives revision 1's own figures.
     - reading
     - done
   * - F11
     - An initialisation clears c[k], cd and cd' but does not cancel a
       pending load, so the first update after it can predict with no
       correction while its interval holds part of the old one
       (0.50067 c[k] at L = 14).
     - low
     - None. The initialisation restarts the filter from P0, so the next
       update takes that measurement nearly as it is and corrects it at the
       update after. Stated in the specification.
     - the specification
     - stated; fixed in revision 3 (H1 below)

Revision 2 for the mask set
===========================

A reading of release 1.2 as a hand-off for a mask set gave five findings
(R1 to R5), and the review of the plan for revision 2 for the mask set gave
four cases (G1 to G4). Results are from the rev2 runs of the run record
"Revision 2 for the mask set and release 1.3".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - ECO 1's copied cones were fitted around release 1.1's cells, behind
       about 1,570 and 1,310 wire buffers, and took the worst setup slack
       from +0.291 to +0.173 ns (ten antennas) and from +0.337 to +0.029 ns
       (twelve). Its new flops saw 108 and 86 ps of clock slew, against 65 ps
       in release 1.1.
     - high
     - The rev2 stage places, clocks, repairs and routes ECO 1's cells again
       in release 1.2's database, with release 1.1's cells locked, and
       buffers weak release drivers on the paths that lost slack.
     - sign-off's timing and frozen checks of the rev2 layouts, the stage's
       endpoint comparison with release 1.1, and the clock report at ECO 1's
       flops
     - missed by 24.9 and 16.4 ps on release 1.1's own worst paths (+0.266 and +0.321 ns, runs 54 and 57), lost to load on release 1.1's held wires: new wires crossing the launch clock's trunk, ECO 1's read of the NCO strobe's net at ten antennas, and spare wiring beside two data nets at twelve (run 58); wire and repair buffers 740 and 683 (from 1,579 and 1,318), clock slew at the ECO's flops 63 and 69 ps at the slow corner (from 155 and 129)
   * - R2
     - Neither level had a spare cell, so any later fix needed every mask.
     - high
     - Spare groups in the free rows of both levels (G1, G2, G4).
     - the spare check and its self-test, the spare goals, and the trial
       metal-only change
     - passed: 132 and 169 groups, 3,361 and 4,311 spare cells, reach 186 and 192 um (runs 51 and 52); the trial passed frozen, equiv and timing (run 50)
   * - R3
     - The release commit's own CI failed (run 40) on the memory test fault
       bench of the ECO configurations, which a release run does not run.
     - medium
     - The release commit is one that a CI run from a clean clone passed.
     - CI from a clean clone of the release commit
     - passed: CI from a clean clone of the release commit fdfb199 (run 56) and alone from aa7037a in 30 min 52 s (run 53); release runs from fdfb199 at both levels (runs 54 and 57; the derivative's first, run 55, was killed for memory)
   * - R4
     - The bench read the Doppler weight table only at L = 14 and 21 (six
       uncovered lines), and a 1-ulp error of the L = 21 weight passed.
     - medium
     - The run ``rates`` ends with one short run for each L from 14 to 21,
       set up so that the weighted update shows w1 and w0 at full precision.
     - ``make weight-faults``: each of the 32 items one ulp up and down in a
       scratch copy must fail ``rates``; line and branch coverage
     - passed: 32 of 32 caught at ten lanes and 32 of 32 at twelve, against 3 and 2 before the sweep; lines and branches 100% at both levels (runs 51 and 52)
   * - R5
     - The derivative's ``make signoff`` exited 2, because the survivor proof
       ``filter_result`` reached its 1,500 s time-out in a release run beside
       the sign-off (alone it passed in 20 min 45 s).
     - medium
     - The proof checks one step of the engine with every flop cut, and the
       proofs run after the sign-off run, not beside it.
     - ``make prove-survivors-eco`` with its self-tests, in ``make signoff``
     - passed: the three proofs and their self-tests in 20 s (25 s in run 57); make signoff exit 0 at both levels (runs 54 and 57)
   * - G1
     - A spare flop with a tied clock is an unclocked register pin, and a
       metal-only fix that needs a flop at the filter finds every leaf near
       it full.
     - high
     - Spare flops clocked from the tree; every leaf that revision 2 adds or
       changes over the filter and the control block keeps at least four
       free sinks; new ECO flops take a leaf with room within 50 um or a new
       leaf buffer on a parent within 100 um; the trial uses a spare flop.
     - the timing checks of the rev2 sign-off, the spare check's count of
       free sinks, the trial metal-only change
     - passed: spare flops on a tree of their own below one new buffer; 46 and 55 changed leaves over the two blocks keep at least 4 free sinks; 16 and 17 new leaf buffers for the ECO's flops; timing passed (runs 54 and 57) and the trial's spare flop timed (run 50)
   * - G2
     - About 1% of the cells does not give a 150 um reach, and the SRAM
       column splits the grid.
     - medium
     - Reach measured as routed length within the rows that a wire can
       cross; a grid of about 200 um; each SRAM channel with groups of its
       own.
     - the spare check's reach over every open row site, and the group and
       cell counts as sign-off goals
     - passed on a 250 um grid: 132 and 169 groups within the goals of 90 to 180 and 105 to 210, 2.71% and 2.98% of the cells, reach 186 and 192 um (runs 51 and 52)
   * - G3
     - Two release runs side by side ran out of memory, and CI would pass 30
       minutes with a second layout step.
     - medium
     - The release runs go one after the other unless the machine's free
       memory covers both measured peaks; CI builds ECO 1 only as far as its
       netlist hashes and runs views, hand-off and scan checks on the rev2
       layouts alone.
     - the release runs' record with the machine's peak memory, and one CI
       run timed alone
     - missed: CI took 30 min 52 s alone (run 53, legs 1,753 s and 1,847 s, peak 6.3 GB) and 34 min 44 s alone (run 59); the release runs went side by side on their largest processes' peaks, and with a CI run beside them the machine reached 46 GB and the derivative's run was killed (run 55); repeated without the other level (run 57), its processes reached 27.9 GB together (largest 14.8 GB), so the two go one after the other
   * - G4
     - One tie cell for a group of about 43 inputs breaks the fanout limit of
       eight.
     - low
     - A tie cell drives at most eight inputs and stands beside them.
     - the spare check and sign-off's electrical check
     - passed: 6 to 10 tie cells a group, at most 8 inputs each, farthest load 19.8 and 19.9 um; electrical check passed (runs 54 and 57)

Metal-only ECO 2 (revision 3)
=============================

The review of the plan for revision 3 read the requirements, the plan with
its section on ECO 2, the specification's initialisation and load timing, the
filter engine and NCO sources with ECO 1's patch, the spare-cell notes and the
run record of revision 2. It gave three cases (H1 to H3). Results are from the
runs of the run record "Revision 3, a metal-only ECO, and release 1.4".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - H1
     - Cancelling a pending load leaves the fault for every initialisation
       that starts after the strobe. At L = 14 a dump accepted at cycle 0 has
       its strobe at 8,192, and an initialisation at 10,000 finds no load
       pending, clears c[k], cd and cd', and the next update predicts no
       correction for an interval whose outputs from edge 8,203 on carry the
       old one (0.50067 c[k]). About half of all initialisations start after
       the strobe, and a cancelled load breaks the fixed 8,192-cycle load.
     - high
     - No load is cancelled. Every initialisation sets ``broken`` and
       ``refused_pending`` at its start, so ECO 1's rule makes the next
       accepted update measure nothing at every offset, and every update
       still loads 8,192 cycles after its dump.
     - the first segment of the bench run ``restart``, on revision 3 and on
       revision 2 (``make rev3-inits-check``); the tracking test's
       initialisations across the interval at L = 14 and 21, and its
       self-test on revision 2's model
     - passed: revision 3 BENCH PASS and revision 2 BENCH FAIL at both lane counts, revision 2 with ``MEAS_MASK`` reading 0x3ff and 0xfff where 0 is due (run 60); tracking init errors at 0.62 and 0.51 of the bound on revision 3 (L = 14), and 7.31 and 2.84 times the bound on revision 2 (run 61); revision 2 stays inside the bound at L = 21, where the missed term is at most 0.0039 c[k]
   * - H2
     - A cancelled load is still counted as pending. After ``RUN`` is cleared
       and set and the new run's first dump is refused with the load timer
       running, a cancelling initialisation leaves ``refused_pending`` set,
       so two later updates lose their measurements although no load fell.
     - medium
     - Moot with H1's fix, which sets the flag on purpose and loads every
       word.
     - the same segment, with the ``restart`` sequence before one of its
       initialisations
     - passed with H1 (run 60)
   * - H3
     - The CI plan adds a stage and saves nothing. CI took 30 min 52 s and
       34 min 44 s alone at release 1.3, and the rev3 step starts from the
       rev2 routed database, so the rev2 step still runs in full.
     - medium
     - The views, the hand-off folder and its SDC check, and their
       self-tests, move to ``make signoff``. Each leg runs sign-off's
       function checks beside its layout part, since they need no layout,
       and each leg is timed alone.
     - one CI run timed alone, with each leg's time and peak memory
     - passed: CI from a clean clone of fd8d6ce alone took 22 min 58 s, legs 1,375 s and 1,104 s side by side, largest processes 2.9 and 3.2 GB, machine peak 7.8 GB (run 66)


Functional ECO 3 (revision 4)
=============================

A reading of release 1.4 against the specification's rules on accepted
dumps, the memory test and scan gave three faults (J1 to J3), and the mend
of J2 showed a fourth place where the test and the filter meet (J4). The
first layouts of revision 4 then made the worst setup path worse than
release 1.4's (J5). Results
are from the runs of the run record "Revision 4, functional ECO 3 on release
1.4's layout".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - J1
     - A refused dump overwrites the data of a running update. The lane
       jobs read the dump registers up to 2,300 cycles after the dump at
       N = 10 (3,400 at 12), and the registers load at every strobe. After
       ``RUN`` is cleared and set, the new run's first dump, refused as
       specified, comes inside the update, so the lanes converted after it
       and the sum are measured from the refused dump's data, and the words
       staged for the load are wrong.
     - high
     - The dump registers load only at a dump that comes while no update
       runs (``dump_load``). The accumulators restart and the qualified bits
       latch at every dump as before.
     - the last segment of the bench run ``restart``, on revisions 4 and 3
       (``make rev4-faults-check``)
     - passed: revision 4 BENCH PASS and revision 3 BENCH FAIL at 6, 8, 10
       and 12 lanes, revision 3 first at ``SUM_I_LO`` read during the update
       (0xfffc679f where 0xff89a4a6 is due at N = 10), then at ``STATE[1]``
       and ``NCO_RATE_ACTIVE`` (run 77)
   * - J2
     - The memory test and the filter share the covariance SRAM with
       nothing to keep them apart. A test started after ``FILTER_EN`` is
       cleared during an update runs against it, and the load then carries
       words that no update computed. An initialisation written before the
       end of a test runs partly inside it and loses its first writes,
       while ``INIT_NEEDED`` reads 0.
     - high
     - The test starts only with ``UPDATE_BUSY`` and ``INIT_BUSY`` low, and
       while its sequencer is not idle the filter accepts no dump and starts
       no initialisation. An initialisation requested during a test starts
       when the test has ended.
     - the last two segments of the bench run ``mbist``, on revisions 4 and
       3 (``make rev4-faults-check``)
     - passed: revision 4 BENCH PASS and revision 3 BENCH FAIL at 6, 8, 10
       and 12 lanes, revision 3 at ``STATUS`` (``BIST_BUSY`` set during the
       update) and at ``COV[0]`` (0 where 0x3C23D70A is due) (run 77)
   * - J3
     - The shift constraints set false hold paths between the registers of
       ``clk`` and ``hclk``, but the tester pulses both clocks on one edge in
       capture. On release 1.4's layouts 44 ``clk`` flops of the bridge miss
       hold at the fast corner, by up to 0.396 ns (N = 10) and 0.442 ns
       (N = 12), and no report measured them.
     - high
     - The false hold paths are removed. The rev4 stage puts delay cells on
       the output nets of the ``hclk`` registers that launch the failing
       paths, so the functional paths from the synchronized request into
       the same flops keep their slack.
     - sign-off's timing of the ``shift`` mode at the fast corner, and the
       hold stage's own report of the 78 crossing endpoints
     - passed: worst hold +0.120 ns (N = 10) and +0.056 ns (N = 12, on a
       path between the clocks) in the release runs 108 and 110
   * - J4
     - A ``COV`` read during a memory test is granted by the filter and
       returns the test's data, since the test holds the SRAM.
     - low
     - The covariance read waits for the end of the test, as for an update.
     - the model, which matches the RTL on this rule, and the interface
       specification's wait table
     - not covered by a bench segment of its own
   * - J5
     - The worst ``func`` setup path at the slow corner of the first rev4
       layouts is ECO 3's own, into ``filter.refused_pending``, 86 ps
       (N = 10) and 99 ps (N = 12) below release 1.4's worst. The ECO's
       route stage timed its repair with the router's extraction, which
       read these long paths about 0.3 ns faster than sign-off.
     - medium
     - The rev4 ECO stage times its repair rounds as sign-off times the
       layout (the technology LEF's via resistance, capacitance scaled by
       corner) and repairs to +0.40 ns in up to six rounds; at N = 10 one
       traced metal fix takes back 1.4 ps that ECO 3's wires took from
       release 1.4's own worst path. The nets that the repair lays anew
       beside the reset tree's recovery path from ``rst_n`` (N = 10) and
       beside the clock leaves with the worst slew (both levels) are routed
       again with those tracks guarded, so that no other timing figure is
       worse than on the first layouts.
     - a goal of each level's revision 4 sign-off configuration: the worst
       ``func`` setup slack at the slow corner at least release 1.4's,
       +0.2773 and +0.3268 ns
     - passed: the goal fails on the first layouts (+0.1913 and +0.2280 ns,
       runs 91 and 92) and passes on the released ones (+0.3293 and
       +0.32687 ns, runs 108 and 110); ``shift`` slow setup +1.406 ns
       (N = 10, +1.268 ns on the first layout) and clock slew 65.6 and
       63.3 ps (67.6 and 64.8 ps), runs 108 and 110

The 12-antenna derivative, first full pass
==========================================

``combining_core_a12`` is the frozen RTL at ``ANTENNAS`` = 12 behind a wrapper
of its own, with six delay SRAMs in three facing pairs and the covariance
SRAM. It is built by the same scripts with ``LEVEL=combining_core_a12``
(settings ``flow/config_a12.mk``, build folder ``build/combining_core_a12/``,
sign-off configuration ``signoff/combining_core_a12.toml``). Its flow runs at
four threads, so that CI can run it beside the ten-antenna level at eight.

Runs 22 to 24 took it from the first netlist to a routed layout, run 25 is
its first whole sign-off run, run 26 is CI with both levels, and run 27 is
the whole sign-off of the ten-antenna block that shows release 1.0
unchanged.

Trial netlist and placement (runs 22 and 23)
--------------------------------------------

Run 22 synthesized the wrapper at 12 with the release 1.0 script and
constraints and placed it on the outline that the floorplan derives at 56%.
The cell count equals that of the trial synthesis before the release 1.0
freeze, 123,315. Placed at the slow corner with scan flops, clock gates, 5%
OCV and the setup uncertainty, one path missed the 5% bound of the period:

.. code-block:: text

   setup worst slack -0.580 ns, total negative slack -0.8 ns
   Startpoint: core.filter.nco_load$_DFF_PP0_
   Endpoint: core.lanes[9].oscillator.phase[23]$_DFF_PP0_
      7    0.031    0.140    0.416    0.416 ^ core.filter.nco_load$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
      5    0.042    0.275    0.344    1.417 ^ rebuffer17646/X (sg13g2_buf_1)
      1    0.124    0.674    0.773    6.196 v _211203_/Y (sg13g2_inv_1)
                                    -0.580   slack (VIOLATED)

This is the NCO load strobe, one register that reaches the load and clear
inputs of all twelve lanes' phase and rate adders. The strobe alone took
1.4 ns to reach lane 9 in the south-west channel, and the adder's output
then drove a long wire to the phase register beside the sine table. The next
path, -0.088 ns, was the same strobe into lane 9's phase[31].

The fix is a parameter of ``combining_core``, ``NCO_LOAD_COPIES``. With more
than one copy, the filter engine sets a register for each lane group from the
same compare of its load timer and on the same edge as ``nco_load``, so the
load cycle is exactly as before. Synthesis keeps every register, so the copies
stay apart. The derivative takes one copy per lane. With the default of one
copy nothing is added, and ``combining_core`` synthesizes to a netlist that is
byte-identical to release 1.0's (compared with ``cmp``).

Run 23 placed the netlist with the copies, on the same derived outline:

.. list-table::
   :header-rows: 1

   * - figure
     - run 22, one strobe register
     - run 23, one per lane
   * - synthesized cells, SRAMs included
     - 123,315
     - 123,286
   * - placed cells, utilization
     - 134,894, 57.5%
     - 134,644, 57.4%
   * - worst setup slack, slow corner, ideal clocks
     - -0.580 ns
     - -0.024 ns
   * - total negative slack
     - -0.8 ns
     - -0.1 ns
   * - worst endpoint
     - ``core.lanes[9].oscillator.phase[23]``
     - ``core.pairs[0].align.memory.difference[23]``
   * - worst hold slack, ideal clocks (repaired after the tree)
     - -0.521 ns
     - -0.515 ns

The remaining misses, down to -0.024 ns, are in the delay lines' write
address difference next to each SRAM and are repaired after the clock tree.
No stage called for a further RTL change.

Outline
-------

The floorplan derives a 3:2 core of 2,681.76 x 1,787.94 um from the netlist
at 56%. With the 35 west sites of the ten-antenna block, the 3:2 die left
17.37 um east of the core, more than the west margin, so the derivative takes
36 sites (17.28 um) west and 16.89 um east. Three rows (11.34 um) stay south
and north. The outline was then written into the settings as fixed figures
(``CORE_AREA``, ``DIE_AREA``). The floorplan database made from them was
identical to the derived one, so no later stage was redone.

.. list-table::
   :header-rows: 1

   * - outline
     - origin
     - width
     - height
     - area
   * - core
     - (17.28, 11.34) um
     - 2,681.76 um
     - 1,787.94 um
     - 4,794,826 um2
   * - die
     - (0, 0)
     - 2,715.93 um
     - 1,810.62 um
     - 4,917,517.2 um2

``make check-floorplan LEVEL=combining_core_a12`` passed every item: die
ratio 1.50000, margins 17.28, 16.89, 11.34 and 11.34 um, 55.98% at the
floorplan, three channels of 169.2 um between facing pin edges, pairs 0 to 5
stacked north to south, 194 west pins with each lane inside its channel in
order, 16,736 scan flops in 16 chains (1,111 or 1,110 on ``clk``, 85 on
``hclk``). Its self-test fails on a die narrowed to 2,701.44 um (ratio
1.492) around the same core.

Routed layout (run 24)
----------------------

``make gds LEVEL=combining_core_a12`` from the placed database took 3 minutes
at four threads. Global routing ended with 2 tracks of overflow on 2 gcell
edges of the adjusted capacity, all with free tracks, and detailed routing
with none.

.. list-table::
   :header-rows: 1

   * - stage, flow's own timing
     - cells
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - clock tree and repair
     - 136,861
     - +0.304 ns
     - +0.181 ns
     - +1.921 ns
     - +0.100 ns
   * - global route
     - 136,929
     - +0.351 ns
     - +0.203 ns
     - +2.399 ns
     - +0.100 ns
   * - detailed route (fill included)
     - 307,414
     - +0.352 ns
     - +0.298 ns
     - +2.237 ns
     - +0.125 ns

On that layout every own check passed: pins (354 signal pins, 194 west, 33
east, 127 north, 12 lanes in order), utilization 58.72%, clock skew within
0.3 ns at the flops and 0.4 ns at the SRAMs, scan shift through 16 chains of
the routed netlist (16,736 flops, 1,175 shifts), four-state reset on the RTL
and the routed netlist (3,504 output samples, none unknown), and the view
check (354 pins, macro and cells named ``combining_core_a12``, model arcs
within 3.4 ps of the flat block). The early sign-off run on the placed DEF
passed lock 2 of 2, sdc 23 of 23, constrained 19 of 19 and exceptions 3 of 3.
The views of this layout are committed in ``views/``.

Function at 12 lanes
--------------------

``signoff run signoff/combining_core_a12.toml --only
lock,design,bench,coverage,mutants`` passed with coverage of 100% of lines
(2,209) and branches (918), and mutants caught 29 of 30 and 19 of 20. Before
three checks were added to the 12-lane vectors (a ``Q_PHASE`` write inside an
update after its noise terms are sampled, an update that adds infinity to
infinity, and two memory tests cut by a short reset in test mode), it caught
27 of 30 and 18 of 20. Two survivors remain, within the bars:

* 18, ``core.start_sync.q`` without reset. ``clk`` runs through every reset,
  so the flop reloads the synchronized level before it is used, and no port
  test was found.
* 110, ``core.filter.fma.s0_a`` loaded without ``in_valid``. The extra loads
  seem unused, but the proof did not finish, so whether the mutant is
  equivalent is not known.

The ``workload`` run at 12 gave 48,142 outputs in 48,142 cycles, a latency of
11 cycles beyond the delay on each of the 12 lanes, and 8,192 cycles from dump
to load on each lane at every update that loads it. The memory test covers
all seven SRAMs (STATUS bits 16 to 22), but the bench sets and clears the
seven fail bits only together, so a swap of two bits would not be seen.

First whole sign-off run (run 25)
---------------------------------

``make signoff LEVEL=combining_core_a12 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 3a71b18, both modes at the slow, typical and fast corners,
took 70 minutes (CI ran beside it for its first 26). The views, own checks and
hand-off folder passed, and the sign-off command failed one check:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 441 s
   FAIL  electrical   16 of 19 items passed, 680 s
           fail fanout/shift/slow_1p08V_125C: 2 pins over; worst rebuffer18158/Y 16 (at most 8), rebuffer2515/Y 9 (at most 8)
           fail fanout/shift/typ_1p20V_25C: 2 pins over; worst rebuffer18158/Y 16 (at most 8), rebuffer2515/Y 9 (at most 8)
           fail fanout/shift/fast_1p32V_m40C: 2 pins over; worst rebuffer18158/Y 16 (at most 8), rebuffer2515/Y 9 (at most 8)
   PASS  slack        42 of 42 items passed, 708 s
   PASS  crossings    11 of 11 items passed, 823 s
   PASS  clocks       16 of 16 items passed, 1309 s
   PASS  power        4 of 4 items passed, 1622 s
   PASS  lvs          11 of 11 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 2773 s
   PASS  routing      6 of 6 items passed, 2856 s
   PASS  gatesim      20 of 20 items passed, 2983 s
   PASS  ir           2 of 2 items passed, 3056 s
   PASS  mutants      2 of 2 items passed, 3306 s
   PASS  rtl          7 of 7 items passed, 3690 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL combining_core_a12 (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record
   views exit 0, signoff exit 1, own checks exit 0, hand-off exit 0

The misses by class:

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - setup
     - none, +0.294 ns (``func``, slow), +1.486 ns (``shift``, slow)
   * - hold
     - none, +0.091 ns (``shift``, fast), +0.121 ns (``func``, fast)
   * - slew and capacitance
     - none
   * - fanout
     - two outputs in the ``shift`` mode at every corner: ``rebuffer18158/Y``
       drives 16 pins and ``rebuffer2515/Y`` 9, both in the ``scan_en`` tree
       (scan-enable pins of scan flops), against a limit of 8
   * - DRC, LVS, router
     - none (0 markers, 0 faults, 0 violations)
   * - antenna
     - none
   * - IR
     - none, 0.117% (1.40 mV)

The fanout misses come from the layout's electrical repair, which runs under
the functional mode's case analysis. There ``scan_en`` is held at 0, so its
buffer tree is not repaired, and at ten antennas its buffers happened to stay
within the limit. They stand in ``signoff/pending`` for the derivative's
closure. No miss calls for an RTL change, so the RTL freeze stands.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 21, ten antennas)
     - run 25 (twelve antennas)
   * - synthesized cells (sign-off's count)
     - 106,532
     - 123,279
   * - placed cells, utilization
     - 119,492, 58.56%
     - 138,863, 58.72%
   * - die
     - 2,523.15 x 1,682.10 um, 4,244,190.6 um2
     - 2,715.93 x 1,810.62 um, 4,917,517.2 um2
   * - setup, hold, worst mode and corner
     - +0.291 ns, +0.120 ns
     - +0.294 ns, +0.091 ns
   * - clock latency, skew, slew
     - 1.789 ns, 0.202 ns, 65 ps
     - 1.945 ns, 0.231 ns, 64 ps
   * - port register skew to the mean
     - 0.124 ns
     - 0.121 ns
   * - power, ``workload``, typical corner
     - 217.4 mW
     - 254.3 mW
   * - static IR drop, worst rail
     - 0.120%
     - 0.117%
   * - mutants, coverage, gate-level runs
     - 30/30, 20/20; 100%, 100%; 20/20
     - 29/30, 19/20; 100%, 100%; 20/20
   * - throughput, ``workload``
     - 47,222 in 47,222 cycles
     - 48,142 in 48,142 cycles

The run wrote the derivative's 44 figures into ``runs/signoff.csv`` beside the
ten-antenna block's 40, which it left unchanged. The lock check passed (2 of
2), and the die-area goal is not yet in the derivative's limits, so the goals
check judged five goals.

CI with both levels (run 26)
----------------------------

``bash .ci/run`` from a clean clone of commit 3a71b18 with an empty ``HOME``
passed (exit 0). The machine had 15 cores and 45 GB free, so the legs ran side
by side, beside the first 26 minutes of run 25:

.. code-block:: text

   CI leg combining_core: exit 0, 1270.37 s, largest process 2.2 GB
   CI leg combining_core_a12: exit 0, 1532.14 s, largest process 2.4 GB
   CI legs side by side: 25 min 32 s in all (aim 30 min), machine memory peak 20.2 GB

The whole of ``.ci/run`` took 25 min 37 s, within the 30-minute aim. The
memory peak is the machine's used memory above its start, sampled every five
seconds, and it includes run 25's share, so it is an upper bound for CI
alone. The legs were not timed in sequence here. The sum of the two legs' times,
about 47 minutes, is an estimate of a run in sequence, and would be over the
aim.

Release 1.0 unchanged (run 27)
------------------------------

Every file that the ten-antenna build reads and that the derivative changed
(the Makefile and its includes, the settings, the floorplan script, the RTL
of the top and the filter engine, the bench) keeps its ten-antenna behaviour
behind a setting or parameter. Run 27 is ``make signoff`` of
``combining_core`` from a clean checkout of commit 3a71b18, with the record
check against run 20's figures (no ``--record``), 48 minutes with the views, own checks and hand-off (all exit 0):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        14 of 14 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 2353 s
   PASS  rtl          7 of 7 items passed, 2592 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS combining_core: 31 passed; not applicable: frozen, levels, faults

Its figures equal run 21's: setup +0.291 ns, hold +0.120 ns, 217.4 mW,
0.120% IR drop, 119,492 placed cells at 58.56%, 106,532 synthesized cells,
clock latency 1.789 ns and skew 0.202 ns, mutants 30 of 30 and 20 of 20. The
synthesized netlist and the routed netlist of run 27 are byte-identical to
those of run 21, and the routed DEF differs only in its date line.

Fail bits and survivors of the bench
------------------------------------

The memory test's bench runs set all SRAM fail bits together, so a swap of two
bits passed. The new ``failbits`` run gives one SRAM at a time a stuck bit and
expects exactly that SRAM's fail bit with ``bist_fail``. The fault is planted
in the kit model's memory, which no port reaches, so the run is an extra bench
(``TB_FAULTS``) with fault modules bound to the macro modules. A first version
named each macro by its RTL path, and the mutants check, which builds the bench
on the flattened RTL, could not build it. The bound modules take the pair
number from the instance name instead, which both forms share.

On scratch copies of the RTL, not committed, with the fail bits of pairs 1 and
2 swapped, or of pair 0 and the covariance SRAM, ``failbits`` failed at 10 and
12 lanes (``read of 008 gave 0004004c, expected 0002004c``) while ``mbist``
and ``testmode`` passed.

The two mutants that survive at 12 lanes were examined for a port test and
found equivalent, and ``make prove-survivors`` proves it (``tb/README.rst``
gives the argument). The start synchronizer's proof (PDR, ``clk``, ``rst_n``
and ``test_mode`` free between edges) passed at 10 and 12 lanes in about
5 seconds. The FMA's proof compares ``out_valid`` and ``result`` over the
six-cycle window from any state, and passed in about 4 seconds. Both self-test
mutants failed as they must. ``filter_result.sby`` proves that the filter
engine reads ``fma_result`` only under ``fma_valid``, with two copies of the
engine from one arbitrary state and the result free in each while
``fma_valid`` is low. It passed by k-induction at 12 and 10 lanes in 9 min 45 s
and 5 min 15 s, and its self-test failed as it must (1 min 13 s). The same window with
``in_valid`` free in the first cycle did not finish in 10 minutes, nor did
ABC's ``bmc3`` on the window as committed, so the committed proof fixes the
issue in the first cycle and proves ``out_valid`` equal in a second task.

``signoff run --only lock,design,bench,coverage,mutants`` before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (commit 098b187)
     - after (commits b2678c8 and 8394f5d, equal)
   * - bench runs, 12 lanes
     - 10 of 10
     - 10 of 10, ``failbits`` as an extra bench
   * - coverage, 12 lanes
     - 100% of 2,209 lines, 100% of 918 branches
     - 100% of 2,209 lines, 100% of 918 branches
   * - mutants, 12 lanes
     - 29 of 30, 19 of 20 (18 and 110 survive)
     - 29 of 30, 19 of 20 (18 and 110 survive, both proved equivalent)
   * - mutants, 10 lanes
     - 30 of 30, 20 of 20 (run 27)
     - 30 of 30, 20 of 20

Not run here: gate-level runs, which do not include the extra bench, and the
layout checks, which the bench does not touch.

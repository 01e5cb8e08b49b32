Closure of the derivative and release 1.1
=========================================

Release 1.1 is commit 2c4cdaf (tag ``v1.1``). It holds both levels of the
block: ``combining_core`` at ten antennas, unchanged since release 1.0, and
the derivative ``combining_core_a12`` at twelve. Each was signed off from a
clean checkout of that commit by ``make signoff SIGNOFF_ARGS=--release``
(``LEVEL=combining_core_a12`` for the derivative), with ``signoff/pending``
empty and the hand-off views built in the same run.

* Run 28 is a whole ``make signoff`` of the derivative after its ``scan_en``
  tree repair (commit dd19631), made to find any other miss before the
  release. It failed only on the rebuilt check, because the committed views
  were still those of run 25.
* Runs 29 and 30 were release runs from commit 402d260. Run 29 passed, but
  its manifest named no sign-off run, and run 30 was stopped for that.
* Run 31 is the derivative's release run and run 32 the ten-antenna
  block's, one after the other, from commit 2c4cdaf.
* Run 33 is CI from a clean clone of the release commit with nothing else on
  the machine.

The die-area goal of the derivative's locked limits (4,917,300 to 4,917,700
um2) was copied in first, and ``signoff lock`` passed on it before any run.

Scan enable tree (run 28)
-------------------------

Run 25 failed the electrical check in the ``shift`` mode at all three
corners on two buffers of the ``scan_en`` tree:

.. code-block:: text

   fail fanout/shift/slow_1p08V_125C: 2 pins over; worst rebuffer18158/Y 16 (at most 8), rebuffer2515/Y 9 (at most 8)
   fail fanout/shift/typ_1p20V_25C: 2 pins over; worst rebuffer18158/Y 16 (at most 8), rebuffer2515/Y 9 (at most 8)
   fail fanout/shift/fast_1p32V_m40C: 2 pins over; worst rebuffer18158/Y 16 (at most 8), rebuffer2515/Y 9 (at most 8)

We walked the tree from the port through its buffers and inverters in each
stage's database. After global placement it had 2,903 nets and none over 8
loads, since it is built there by the design repair with the case-analysis
ports included. The timing repair after the clock tree removed 2,955 buffers
and inserted 1,942 over the block, and under the functional case analysis
``scan_en`` is a constant, so nothing stopped it from merging two branches:
``rebuffer18158`` drove 2 loads after placement and 16 after the tree stage,
``rebuffer2515`` 6 and then 9. The global-route and route stages kept them.

The fix repairs the tree again with ``scan_en`` free after each round of
timing repair (tree, global route and route stages), in
``flow/scan_enable_repair.tcl``, behind the setting ``SCAN_ENABLE_REPAIR``,
which only the derivative sets. A first form ran the design repair over the
whole block with ``scan_en`` free. It split the two nets, but it also
rebuffered 127 reset and SRAM input nets that timing repair had just sized,
and the routed flow slack fell from +0.352 ns to +0.165 ns. The pass now
holds every net and cell outside the tree (dont-touch, restored after it).
It inserted 3 buffers in 2 nets after the tree and 152 buffers after the
global-route repair, and changed nothing after the route stage's hold
repair. The tree then has 3,186 nets, none over 8 loads.

The ten-antenna level leaves the setting at 0. Its flow was run again from
the tree stage with the new scripts, and its synthesized and routed netlists
are byte-identical to run 21's.

The electrical check before (on run 25's layout) and after (run 28's
layout, the same as run 31's), with ``signoff run --only electrical,slack``:

.. list-table::
   :header-rows: 1

   * - item, ``shift`` mode
     - before
     - after
   * - fanout, slow / typical / fast
     - 2 pins over, worst 16
     - 0 pins over, worst 8
   * - slew, slow / typical / fast, worst pin
     - 0.3903 / 0.2452 / 0.1594 ns
     - 0.3908 / 0.2460 / 0.1605 ns
   * - capacitance, slow / typical / fast, worst pin
     - 19.05 / 18.95 / 18.99 fF
     - 19.08 / 18.97 / 19.01 fF
   * - ``scan_en`` setup, slow (``make report-scan-enable``)
     - +14.676 ns
     - +14.595 ns
   * - ``scan_en`` hold, fast
     - +0.091 ns
     - +0.098 ns

The worst slew and capacitance pins are SRAM pins outside the tree (limits
0.5952 ns and 64 fF at the slow corner), which the pass does not touch.

Bench and mutants
-----------------

Two mutants survived the derivative's bench in run 25, and both remain
survivors in sign-off's count, because sign-off's own proofs did not finish
on them. On reading them they change no output, and ``make
prove-survivors`` now proves each equivalent, with a self-test mutant that
changes an output and must fail (``tb/README.rst`` gives the arguments):

* 18, ``core.start_sync.q`` never reset. PDR proves every output of the
  memory test equal through the reset synchronizer and two copies of
  ``mbist``, at 10 and 12 lanes, in about 5 s each.
* 110, the FMA's ``s0_a`` loaded without ``in_valid``. A bounded check of
  the six-cycle window from any state proves ``out_valid`` and ``result``
  equal whenever a result is valid, and a second task proves ``out_valid``
  equal. A third proof shows that the filter engine reads the FMA's result
  only while it is valid: two copies of the engine with the FMA, sequencer,
  CORDIC and SRAM wrapper cut out share every input and every cut output but
  the result, which is shared only while ``out_valid`` is high, and
  k-induction proves all 106 register pairs, every output and every cut
  input equal (about 10 min at 12 lanes and 5 min at 10). Its self-test, with
  the result shared only while ``out_valid`` is low, fails. The three proofs
  together give the equivalence, though that composition is argued rather
  than proved by a tool.

The memory test set the SRAM fail bits only together, so a swapped pair of
fail bits was seen by no run. The new ``failbits`` run binds a fault module
into each SRAM macro model, which holds one bit of one SRAM's memory at a
stuck value while the memory test runs, one SRAM at a time (six at ten
antennas, seven at twelve). After each test ``STATUS`` must read exactly
``BIST_DONE``, ``BIST_FAIL``, ``INIT_NEEDED`` and that SRAM's own fail bit,
with both memory test pins high, and a last test without a fault must clear
them. On scratch copies of the RTL with the fail bits of pairs 1 and 2, or of
pair 0 and the covariance SRAM, swapped, ``failbits`` failed at both levels
(for example ``read of 008 gave 0004004c, expected 0002004c``), while
``mbist`` and ``testmode`` passed. The copies were not committed. Because it
reaches into the SRAM models, ``failbits`` is an extra bench in the sign-off
configuration: it counts for coverage and mutants, but it does not run on the
netlists and does not bind at a release.

.. list-table:: Bench, coverage and mutants (``signoff --only`` runs on the bench commits, then the release runs)
   :header-rows: 1

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - bench runs
     - 10 of 10, and ``failbits``
     - 10 of 10, and ``failbits``
   * - coverage, lines and branches
     - 100% (2,204), 100% (916)
     - 100% (2,209), 100% (918)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20, the two others proved equivalent

Hand-off views
--------------

``make views`` now also writes a ``shift``-mode model for each level at the
slow and fast corners, one corner a session, from the ``shift`` SDC without
its driving cells, so that the chip can time ``scan_in``, ``scan_out`` and
``scan_en`` at the tester's period. They are committed in ``views/`` and held
by the rebuilt check (6 of 6 items in both release runs). The view check now
also times five shift ports of each model in a wrapper against the routed
block, and its self-test fails on a copy whose ``scan_in[3]`` setup arc is
moved by 100 ps.

The hand-off SDC sourced the sign-off tools' helper, which places the port
budgets against the register nearest the mean clock arrival. ``make
handoff`` now writes an SDC for each mode and corner with the helper's
reference registers written out by name and the corner's mean arrival in a
comment, and OpenSTA reads the routed netlist, the corner's libraries and
SPEF and that SDC alone. It must report no warning or error, and its worst
setup and hold slacks over all paths and over the port paths must equal those
of the sign-off SDC in the session that took the pins. The self-test fails
on a copy that sources the helper and on a misspelled reference pin.

Both ran in the release runs. The view check's largest difference on a
shift arc was 2.3 ps (``scan_out[3]`` hold, derivative, slow corner), and
every per-arc difference is in the integration notes. The hand-off SDC gave
all 36 worst slacks of each level (setup and hold, over all paths, the input
paths and the output paths, both modes, three corners) equal to those of the
sign-off SDC to the printed 1 fs, with no warning. The reference registers
differ between corners, so each corner has an SDC of its own:

.. code-block:: text

   #   clock  corner registers         mean  reference pin
   #   clk    slow       16651     1.951 ns  core.lanes[1].correlate.pair_q[9]$_DFF_PP0_/CLK
   #   hclk   slow          85     0.455 ns  core.slave.xfer_wdata[22]$_DFFE_PP_/CLK
   #   clk    fast       16651     0.854 ns  core.lanes[9].correlate.product_qq[0]$_DFF_PP0_/CLK
   #   hclk   fast          85     0.199 ns  core.slave.hrdata[16]$_DFFE_PN0P_/CLK
   PASS  combining_core_a12_func_slow: worst setup slack, all paths: 0.337052 ns, with the mode's own SDC 0.337052 ns, +0.000 ps (tolerance 0.001 ps)
   PASS  combining_core_a12_func_slow: worst hold slack, all paths: 0.360770 ns, with the mode's own SDC 0.360770 ns, +0.000 ps (tolerance 0.001 ps)

The ``haddr[3]`` setup arc of the ten-antenna model is 8 ps more pessimistic
than the block. The model writer characterizes each input with the other
inputs at the table's largest transition (2.5 ns), and the timer keeps the
worst transition over a pin's inputs, so the decode gates that ``haddr[3]``
shares with other ports are slower in the model. In the routed block with
every other input at 2.5 ns, its slack falls by 8.0 ps at the slow corner and
6.1 ps at the fast one, exactly the model's figures. The integration notes
say so.

Release runs (runs 29 to 32)
----------------------------

Run 29, the derivative's first release run from commit 402d260, ended with
**SIGNOFF PASS**, and its views, own checks and hand-off folder exited 0. Its
manifest, though, named no sign-off run. The manifest took the newest file
of the hand-off folder as the date of the views, and the self-contained SDC,
written after the run, are newer. Run 30, the ten-antenna release run from
the same commit, was stopped in its sign-off run for the same reason. The
manifest now leaves the SDC out of that date (commit 2c4cdaf), and both
release runs were made again from that commit, one after the other: run 31
for the derivative and run 32 for the ten-antenna block.

Run 31 is ``make signoff LEVEL=combining_core_a12 SIGNOFF_ARGS=--release``
from a clean checkout of commit 2c4cdaf, with ``signoff/pending`` empty. It
took 1 h 05 min in all (its sign-off run 50 min), with the survivor proofs
beside its first quarter and run 32's flow beside its own checks, and its
largest process held 12.4 GB. Its layout is run 28's, since
no layout input changed between the two commits, and every sign-off figure
equals run 29's.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  electrical   19 of 19 items passed, 505 s
   PASS  slack        42 of 42 items passed, 512 s
   PASS  lvs          11 of 11 items passed, 1859 s
   PASS  power        4 of 4 items passed, 1890 s
   PASS  ir           2 of 2 items passed, 2220 s
   PASS  gatesim      20 of 20 items passed, 2393 s
   PASS  mutants      2 of 2 items passed, 2716 s
   PASS  drc          3 of 3 items passed, 2988 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS combining_core_a12: 31 passed; not applicable: frozen, levels, faults

The own checks and the hand-off folder after it:

.. code-block:: text

   SCAN SHIFT PASS 16 chains 16736 flops 1175 shifts
   RESET OUTPUTS PASS: 3504 output samples in 438 clk cycles, none unknown
   PASS: core utilization 58.78% (limit 64%)
   PASS: skew within 0.3 ns at the flops and 0.4 ns at the SRAMs
   PASS: 0 of the pin checks failed
   PASS: 0 of the view checks failed
   PASS: 0 of the hand-off SDC checks failed (six times, one a mode and corner)
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0

.. list-table:: ``combining_core_a12``, first full pass against release run
   :header-rows: 1

   * - figure, by class
     - run 25
     - run 31
   * - verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS, release bars
   * - setup, worst (``func`` slow / ``shift`` slow)
     - +0.294 / +1.486 ns
     - +0.337 / +1.454 ns
   * - hold, worst (``shift`` fast)
     - +0.091 ns
     - +0.099 ns
   * - fanout, ``shift``, three corners
     - 2 pins over (16, 9)
     - none over (worst 8)
   * - slew and capacitance, both modes
     - none over
     - none over
   * - DRC, LVS, router violations, antenna
     - 0, 0, 0, passed
     - 0, 0, 0, passed
   * - static IR drop
     - 0.117% (1.40 mV)
     - 0.116% (1.39 mV)
   * - power, ``workload``, typical
     - 254.3 mW
     - 254.5 mW
   * - clock latency, skew, slew
     - 1.945 ns, 0.231 ns, 64 ps
     - 1.951 ns, 0.242 ns, 63 ps
   * - placed cells, utilization
     - 138,863, 58.72%
     - 139,016, 58.78%
   * - die area (goal 4,917,300 to 4,917,700 um2)
     - 4,917,517.2 um2, no goal
     - 4,917,517.2 um2, goal passed
   * - mutants, coverage, gate-level runs
     - 29 of 30, 19 of 20; 100%, 100%; 20 of 20
     - 29 of 30, 19 of 20; 100%, 100%; 20 of 20
   * - rebuilt views
     - 4 of 4
     - 6 of 6

The tree repair added 155 buffers (3 after the tree, 152 after global
route), and the timing repairs around it settled differently: 153 more
placed cells in all, and 43 ps more setup slack at the slow corner.

The hand-off folder holds 19 files and the manifest, which names the run:

.. code-block:: text

   Hand-off views of combining_core_a12
   commit: 2c4cdafd2e9ed7caab095117ed2357de3fecffd5, worktree clean
   sign-off run: build/combining_core_a12/signoff/combining_core_a12
   verdict: SIGNOFF PASS combining_core_a12: 31 passed; not applicable: frozen, levels, faults
   sign-off exit: 0
   own checks exit: 0

The routed picture of run 31's layout is ``runs/combining_core_a12_routed.png``.

Run 32 is ``make signoff SIGNOFF_ARGS=--release`` of ``combining_core`` from
a clean checkout of the same commit, after run 31's sign-off run had ended.
It took 54 min in all, and its largest process held 10.9 GB.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  antenna      1 of 1 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  electrical   19 of 19 items passed, 565 s
   PASS  slack        42 of 42 items passed, 580 s
   PASS  lvs          11 of 11 items passed, 1822 s
   PASS  power        4 of 4 items passed, 1948 s
   PASS  drc          3 of 3 items passed, 2088 s
   PASS  gatesim      20 of 20 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2370 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS combining_core: 31 passed; not applicable: frozen, levels, faults

Its synthesized and routed netlists are byte-identical to run 21's (compared
with ``cmp``), and the record check found every one of the 42 figures that
run 20 recorded. Setup and hold, power, IR drop, cells and utilization are
release 1.0's:

.. list-table:: ``combining_core``, release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - run 21
     - run 32
   * - verdict
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
   * - setup, worst (``func`` slow / ``shift`` slow)
     - +0.291 / +1.443 ns
     - +0.291 / +1.443 ns
   * - hold, worst (fast)
     - +0.120 ns
     - +0.120 ns
   * - power, ``workload``, typical
     - 217.4 mW
     - 217.4 mW
   * - static IR drop
     - 0.120% (1.44 mV)
     - 0.120% (1.44 mV)
   * - synthesized cells, placed cells, utilization
     - 106,532, 119,492, 58.56%
     - 106,532, 119,492, 58.56%
   * - die area
     - 4,244,190.6 um2
     - 4,244,190.6 um2
   * - clock latency, skew, slew
     - 1.789 ns, 0.202 ns, 65 ps
     - 1.789 ns, 0.202 ns, 65 ps
   * - mutants, coverage, gate-level runs
     - 30 of 30, 20 of 20; 100%, 100%; 20 of 20
     - 30 of 30, 20 of 20; 100%, 100%; 20 of 20
   * - register next states proved in the RTL check
     - 13,438 of 14,593
     - 13,436 of 14,593
   * - rebuilt views
     - 4 of 4
     - 6 of 6
   * - view check, worst arc
     - -8.0 ps (``haddr[3]`` setup, slow)
     - -8.0 ps (``haddr[3]`` setup, slow)

The hand-off folder now holds the shift-mode models and the self-contained
SDC of each mode and corner in place of the two SDC that sourced the helper,
and its manifest names run 32.

The RTL check proved two register next states fewer than in run 21, on the
same netlists, and left 1,157 compare points to its random runs against
1,155. Its proofs run under a time budget, so the split can move from run to
run, and the random runs found no difference in either.



CI with nothing else on the machine (run 33)
--------------------------------------------

``bash .ci/run`` from a clean clone of commit 2c4cdaf with an empty
``HOME``, with no other process of the project running:

.. code-block:: text

   CI: 15 cores and 46 GB available, legs combining_core combining_core_a12 side by side
   CI leg combining_core: exit 0, 2466.91 s, largest process 2.2 GB
   CI leg combining_core_a12: exit 0, 1944.32 s, largest process 2.6 GB
   CI legs side by side: 41 min 07 s in all (aim 30 min), machine memory peak 8.3 GB

The whole of ``.ci/run`` took 41 min 12 s, within the 180-minute limit and
over the 30-minute aim. Against run 26 (25 min 37 s, with run 25 beside it),
each leg now also builds the hand-off folder with its SDC check, about 8 min,
and the ten-antenna leg runs the survivor proofs, about 14 min, of which the
filter engine proof at 12 lanes is most. The memory peak of 8.3 GB is the
machine's own for the two legs; run 26's 20.2 GB included run 25. The legs
in sequence were not timed.

What was not checked
--------------------

* The kit's extra DRC rules and density, left out as at a release of a block
  of over 10,000 cells. The SRAMs are black boxes in DRC and LVS.
* Dynamic IR drop and glitch power.
* Capture in the shift simulation, and test patterns.
* Register next states that rest on random simulation in the RTL check
  (1,155 at ten antennas, 1,361 at twelve), and equivalence with
  ``scan_en`` at 0 only.
* The ``failbits`` run on the netlists.
* The hand-off SDC in any timer but OpenSTA, and the models in a chip's own
  timing run.

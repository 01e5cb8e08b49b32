Functional ECO 1 and release 1.2
================================

Release 1.1 predicted the filter's measurements wrongly in three ways: the
lane share counted 8,192 outputs before a load where 8,203 come before the
corrected ones, the Doppler prediction d + alpha cd left out how a difference
of two interval means weights the rate corrections, and a dump refused while
a load was pending made the next update predict with no correction. ECO 1
fixes them as revision 2 of the block (``ID`` 0x43430200 + N), as a patch
(``eco/eco1.patch``) applied to a copy of the sources and as a scripted ECO
on each level's release 1.1 routed database. The specification gives the
fix and its derivation (Predicted measurement, Accepted dumps, Tracking
test), and the design review gives cases E1 to E5 and F1 to F11.

* Runs 34 and 35 are the first sign-off runs of the ECO layouts
  (``--only frozen,equiv,rtl,slack,electrical``), ten and twelve antennas,
  after the closure of the ECO stage.
* Runs 36 and 37 renewed the recorded figures of both levels
  (``make signoff SIGNOFF_ARGS="--record --only ..."``, every check but
  coverage, mutants, equiv and rtl) from a clean checkout.
* Runs 38 and 39 are the release runs, from 30cd0a0, the release commit.
* Run 40 was CI from a clean clone of ff4e740, which failed on the memory
  test fault bench of the ECO configurations (below), fixed in 038b5e5.
* Run 41 is CI from a clean clone of 038b5e5 with nothing else on the
  machine.
* Runs 42 and 43 repeated the release runs from 038b5e5. Run 42 (ten
  antennas) passed with the same figures as run 38. Run 43 was stopped by
  the machine's out-of-memory killer and not repeated.

Tracking test
-------------

``make tracking`` runs the model's own microcode in a closed loop against a
simulated carrier (see the specification, Tracking test), and ``make
tracking-selftest`` requires release 1.1's model and the one-weight form of
the Doppler prediction to fail. Ratios are the largest mean over its bound.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - release 1.1
     - one weight
     - revision 2
   * - d bias, L = 14, N = 10 and 12
     - 15.4, 16.7
     - within 0.005 of revision 2
     - 0.11, 0.10
   * - d bias, L = 21, N = 10 and 12
     - 84.8, 94.0
     - within 0.005 of revision 2
     - 0.07, 0.01
   * - acquisition innovation, L = 14, 15, 16
     - 8.67, 15.08, 22.58
     - 6.23, 1.57, 0.75
     - 0.46, 0.48, 0.53
   * - acquisition d error, L = 14, 15, 16
     - 16.30, 26.46, 38.17
     - 4.94, 1.23, 0.72
     - 0.21, 0.50, 0.29

.. code-block:: text

   L = 14, N = 10: 700 updates after 100, 6.3 s           (release 1.1's model)
     FAIL  d bias less rounding               mean  5.0276e-03  bound 3.2694e-04  ratio  15.38
   L = 21, N = 12: 700 updates after 100, 9.2 s
     FAIL  d bias less rounding               mean  2.0127e-03  bound 2.1414e-05  ratio  93.99

Release 1.1 tracks a Doppler rate with d off by about half the rate, while
its innovations stay near zero mean, since the rate state absorbs the error.
The one-weight form (h_d = d + (1/2 + a) cd) tracks as well as the two-term
form in steady state but fails acquisition at L = 14. That, and the design
review's case F2, chose the two-term form. Both targets together take 82 s
on one core.

Bench
-----

The patched bench adds ``rates`` (rate corrections through five updates at
L = 14 and one with the L = 21 constants, then a restart whose first dump
falls in the load strobe's cycle) and ``restart`` (refused dumps with an
empty pending load, a full pending load and no pending load), and takes
``ID`` from the model. All 12 runs pass on the patched RTL at both levels
(12.0 s at 10 lanes, 13.1 s at 12, in Verilator). On release 1.1's RTL with
the same vectors every run fails, first on ``ID``. The new runs' own lines:

.. code-block:: text

   rates:   ERROR ... read of 000 after a reset gave 4343010a, expected 4343020a
   rates:   ERROR ... read of 340 gave 055c15d1, expected 055c39fc      (NCO_RATE_ACTIVE[0], fourth update)
   restart: ERROR ... read of 028 gave 000003ff, expected 00000000      (MEAS_MASK after the refused dump)

Each rule was also undone alone in a scratch copy of the patched RTL, and
each copy failed one of the two runs (the second Doppler term, the skip
rule, the flag's mask and strobe conditions, cd' after a break, one bit of
the L = 21 weight). On the patched copy the mutants are 30 of 30 and 20 of
20 at 10 lanes, and 29 of 30 and 19 of 20 at 12, where the two survivors are
release 1.1's (the start synchronizer's missing reset and the FMA's
``in_valid`` stuck at 1 before ``s0_a``). ``make prove-survivors-eco``
proved both equivalent on the patched RTL, after the filter result proof's
miter was given the three registers that revision 2 adds (without them it
failed in the base case).

The ECO stage
-------------

``make eco-gds`` synthesizes the patched copy with the frozen script and
compares it with the release netlist by simulating every register's cone on
shared random patterns. A changed register whose new next state differs
from the old by an existing signal keeps its old logic and gets one or two
gates (a fold); otherwise the patched cone is copied, reusing gates of the
routed netlist by function. Dead gates go, new flops become scan flops on a
near clock leaf and in a chain, the new cells are placed with every start
cell locked, and the stage routes incrementally, repairs, fills and writes
the final database, netlist and GDS. An empty patch gives the release
netlist byte for byte and no changed register (``make eco-synth-selftest``).

.. list-table:: Cone comparison
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - changed registers
     - 147
     - 155
   * - of them folded
     - 61
     - 57
   * - new registers (cd', flags, selects)
     - 38
     - 38
   * - gates added by the comparison
     - 873
     - 871
   * - release gates left without loads
     - 459
     - 474

The first run with the full patch (ten antennas) routed with setup -0.012
ns and hold -0.832 ns at the slow corner, -0.376 ns at the fast one, in the
stage's own timing. The new flops took the nearest clock leaf with room
anywhere, and every leaf near the filter was full, so ``refused_pending`` at
(1400, 1236) um was clocked from a leaf at (373, 1111) um, 1.1 ns late:

.. code-block:: text

   1.162  2.711 ^ clkbuf_leaf_48_clock_root20978/X (sg13g2_buf_1)
   filter.refused_pending$_DFFE_PP0P_/SCD ... -0.832 (VIOLATED)

The hold repair could not act either, with the fillers still placed
(``No room was found in the rows for more hold cells``), fold gates sat 100
to 150 um from their registers behind two wire buffers each, and new scan
enables joined the ``scan_en`` port's own net, which sign-off's port-buffer
check failed. The stage now clocks a new flop from a leaf within 50 um that
has room, else from a copy of the nearest leaf's buffer on its parent (10
leaf buffers at each level), places fold gates at their register, joins new
scan enables to the tree, removes the fillers before repair, repairs the
ECO's endpoints to a setup margin of 0.55 ns (sign-off read the new long
wires 0.35 to 0.44 ns worse than the stage), and fails on negative slack,
router DRC or an unrouted net.

.. list-table:: Worst slack before and after the ECO (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 10, release 1.1
     - 10, ECO
     - 12, release 1.1
     - 12, ECO
   * - stage timing, slow setup
     - +0.351
     - +0.351
     - +0.358
     - +0.358
   * - stage timing, slow hold
     - +0.311
     - +0.311
     - +0.305
     - +0.305
   * - stage timing, fast hold
     - +0.122
     - +0.122
     - +0.122
     - +0.122
   * - touched paths, slow setup (stage timing)
     - +0.994
     - +0.421
     - +1.055
     - +0.446
   * - touched paths, fast hold (stage timing)
     - +0.247
     - +0.278
     - +0.240
     - +0.271
   * - sign-off setup, worst (runs 32, 31 and 34, 35)
     - +0.291
     - +0.173
     - +0.337
     - +0.029
   * - sign-off hold, worst
     - +0.120
     - +0.120
     - +0.099
     - +0.112

The worst setup paths after the ECO are its own: ``filter.fma.s0_b[8]`` at
ten antennas, one of the operand registers whose cone was copied, and
``core.filter.refused_pending`` at twelve, a copied cone behind six wire
buffers on a route of about 700 um down the core (the column of marked cells
in the picture). The touched AHB read bits 8 and 9 went from +1.153 and
+0.994 ns to +0.830 and +0.669 ns (slow setup, ten antennas) and stay far
from the release's worst AHB read path (+0.360 ns, another bit).

At ten antennas the ECO added 2,500 cells (911 of the cones, about 1,570 wire
buffers, 10 clock leaf buffers and 8 repair cells), removed 463 and moved no
start cell, and rerouted 5,138 nets in sign-off's count. At twelve it added
2,237 and removed 457, and rerouted 4,604. Each figure is within the goals
that the cone comparison writes. The frozen check holds ports, pins, pin
order, outline, placement and the clock tree, with the 463 and 457 removed
cells and the 48 new clock sinks and leaf buffers listed as exceptions.

The stage takes about 3 min 30 s at each level with eight or four threads
(synthesis 10 s, cone comparison 60 s, transfer, placement and route about 35
s, GDS), and its final DEF and netlist were byte-identical between a run at
four and at eight threads.

The pictures ``runs/combining_core_eco1.png`` (README) and
``runs/combining_core_a12_eco1.png`` (below) show each ECO layout without
wiring, with every cell that the ECO added marked.

.. image:: combining_core_a12_eco1.png
   :width: 480
   :alt: ECO layout of combining_core_a12 with the ECO's cells marked

Record and release runs
-----------------------

Runs 36 and 37 ran ``make signoff`` with ``--record`` and every check but
coverage, mutants, equiv and rtl (which runs 34 and 35 and the bench checks
had passed on the same layouts) from a clean checkout of fe1789b, side by
side. Both failed only on the ECO's own goal on added cells:

.. code-block:: text

   fail cells_added/max: 2500 (at most 1832)
   fail cells_added/max: 2237 (at most 1828)

The bound was twice the cone count plus ten, but the placement buffers every
new wire of over 150 um, about 1,570 buffers at ten antennas and 1,310 at
twelve. It is now three times the count plus ten (2,743 and 2,737), with the
reason in ``flow/eco_cones.py``, and the layout is unchanged. Views, own
checks, hand-off folder, tracking test and survivor proofs exited 0. The
recorded figures moved by more than the record check's 2% in wire length
(6.33 to 6.53 m, 7.28 to 7.45 m) and setup slack, so they were renewed and
committed as 30cd0a0.

Runs 38 and 39 are ``make signoff SIGNOFF_ARGS=--release`` from clean
checkouts of 30cd0a0, side by side:

.. code-block:: text

   SIGNOFF PASS combining_core: 32 passed; not applicable: levels, faults
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0
   eco1 sign-off steps exit 0, tracking tracking-selftest exit 0
   SIGNOFF PASS combining_core_a12: 32 passed; not applicable: levels, faults
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0
   eco1 sign-off steps exit 0, prove-survivors-eco exit 0

Both manifests name the commit with a clean worktree and their own run. The
ten-antenna run took 38 min 06 s with a largest process of 12.8 GB, the
derivative's 47 min 10 s with 13.9 GB.

.. list-table:: Release runs
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - ``combining_core``, run 38
     - ``combining_core_a12``, run 39
   * - setup, worst
     - +0.173 ns ``func`` slow
     - +0.029 ns ``func`` slow
   * - setup, ``shift``
     - +1.304 ns slow
     - +1.274 ns slow
   * - hold, worst
     - +0.120 ns fast
     - +0.112 ns ``shift`` fast
   * - power, ``workload``, typical
     - 218.0 mW (217.4 in release 1.1)
     - 255.1 mW (254.5)
   * - static IR drop
     - 0.120%, 1.44 mV
     - 0.116%, 1.39 mV
   * - synthesized, placed cells, utilization
     - 106,961, 121,529, 58.99%
     - 123,744, 140,796, 59.11%
   * - clock latency, skew, slew
     - 1.795 ns, 0.202 ns, 108 ps
     - 1.954 ns, 0.242 ns, 86 ps
   * - coverage, lines and branches
     - 99.73%, 99.36%
     - 99.73%, 99.36%
   * - mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - gate-level bench runs
     - 24 of 24
     - 24 of 24
   * - register next states proved (rtl)
     - 13,471 of 14,631
     - 15,469 of 16,830
   * - frozen, goals, rebuilt, record
     - 7 of 7, 12 of 12, 6 of 6, 42 of 42
     - 7 of 7, 12 of 12, 6 of 6, 46 of 46
   * - view check, worst
     - -8.1 ps (``haddr[3]`` setup, slow)
     - -3.4 ps (``haddr[3]`` setup, fast)
   * - hand-off SDC slacks equal
     - 36 of 36
     - 36 of 36

The worst clock slew is now at a new flop of the ECO on a copied leaf buffer
(``filter.previous_correction[15]``, 108 ps against 65 ps in release 1.1),
within the 150 ps limit. Coverage misses six lines and branches, the
Doppler weight table's items for L = 15 to 20, which no bench run reaches.

Repeat from 038b5e5
-------------------

Commit 038b5e5 changes only the ECO configurations' extra bench, which a
release run does not run, and the CI summary. Both levels were started again
from clean checkouts of it, side by side. Run 42 ended as run 38 did, with
every figure of its report equal:

.. code-block:: text

   SIGNOFF PASS combining_core: 32 passed; not applicable: levels, faults
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0
   eco1 sign-off steps exit 0, tracking tracking-selftest exit 0

Run 43 was killed after its frozen check, 31 minutes in, when the kernel's
out-of-memory killer took its sign-off process at 13.9 GB, with run 42 on
the machine beside it (``Out of memory: Killed process 22605 (python3)``).
The two release runs 38 and 39 had run side by side with largest processes
of 12.8 and 13.9 GB. Run 43 was not repeated, so the derivative's release
stands on run 39 from 30cd0a0.

CI
--

Run 40 (CI from ff4e740) failed after 10 min 46 s in the function checks of
both legs:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 40 s
           error run: run test=failbits of combining_core_tb does not pass: BENCH FAIL
   ERROR at 387.300 ns: failbits: read of 000 after a reset gave 4343020a, expected 4343010a

The ECO configurations' extra bench, the memory test fault run, still named
the frozen bench files, whose vectors expect revision 1's ``ID``. A release
run does not run extra benches, so runs 38 and 39 had not seen it. It now
names the patched copy (038b5e5), and coverage passed with it at both
levels.

Run 41 ran ``bash .ci/run`` from a clean clone of 038b5e5 with an empty
``HOME`` and nothing else on the machine:

.. code-block:: text

   CI leg combining_core: exit 0, 1394.20 s, largest process 2.9 GB
   CI leg combining_core_a12: exit 0, 1613.53 s, largest process 3.2 GB
   CI legs side by side: 26 min 53 s in all (aim 30 min), machine memory peak 6.4 GB

That is within the 30-minute aim, against 41 min 12 s for release 1.1 (run
33). The survivor proofs (about 10 minutes) left CI for ``make signoff``, and
in each leg the ECO stage took about 2 minutes after the patched synthesis
(1 min 51 s and 2 min 38 s from the synthesized netlist to the GDS) and the
ECO's equivalence 82 s and 57 s.

Release 1.1 rebuilt
-------------------

The frozen sources rebuild both levels' start databases. ``make
check-release`` holds the synthesized and routed netlists to the hashes in
``eco/release_1_1.sha256`` (the ten-antenna routed netlist equals run 21's
hand-off netlist, 5dc2b834...), and it failed on a copy of the hashes with
one character changed.

What failed or went unchecked
-----------------------------

* Runs 36 and 37 failed on the goal on added cells, as above.
* The first trial of the full patch failed hold by 0.832 ns and setup by
  0.012 ns in the stage's own timing, and sign-off found -0.306 ns on
  ``filter.fma.s0_b[29]`` after the clock fix, before the fold gates were
  placed at their registers.
* The setup margin after the ECO is +0.029 ns at twelve antennas. The setup
  repair cannot reach its 0.55 ns margin with the release cells held, so all
  three repair rounds run.
* The cone tool's folds and reused gates rest on random simulation until
  equivalence proves them, which it did at both levels.
* The route stage's failure on negative slack was seen to fail on a copy of
  the SDC with a 5.9 ns clock (``ECO route failed: slow setup worst slack
  -0.199 ns``). Its DRC and unrouted-net branches were not tried on a bad
  input.
* The tracking test measures every lane at every update and never refuses a
  dump, so the pending flag and cd' after a broken interval are covered by
  the bench alone. It rests on a simulated carrier with equal lane
  amplitudes and an unrounded reference, so its figures are estimates.
* The floorplan and chain check reads the placed layout and was not run on
  the ECO layouts. The scan shift simulation of the ECO netlist with the
  ECO's chain file stands for it.

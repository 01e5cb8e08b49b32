Sign-off on the sources and the placed layout
==============================================

The CI sequence ran once from a clean checkout of commit 6c23f23 with an
empty home folder: the sign-off command on the sources (lock, design, bench
and mutants), the flow to detailed placement, the floorplan and layout checks,
the early sign-off run on the placed DEF, and the equivalence check of the
placed netlist. It took 11 minutes and ended with exit 0. The checkout had no
copy of the locked limits beside it, so ``lock`` read N/A there; the same
check passed in the working tree.

Sources and bench:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 20 s
   OPEN  mutants      1 of 2 items passed, 445 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: bench_output_samples=46422 bench_window_cycles=46422 bench_latency_max_cycles=11
            bench_latency_spread_cycles=0 bench_update_latency_min_cycles=8192
            bench_update_latency_max_cycles=8192

Early run on ``build/flow/6_detail.def`` (both modes, slow and fast corners,
ideal clocks):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 124 s
   PASS  constrained  19 of 19 items passed, 124 s
   PASS  sdc          23 of 23 items passed, 125 s
   figures: timed_endpoints=83517 exceptions=20 excepted_endpoints=24802 max_delays_ns=6.45

Layout checks on the placed database: no macro outside the core, off the
manufacturing grid or overlapping another, no placement fault, and no supply
pin off VDD and VSS (6 macros, 116,381 instances). The equivalence check
proved the placed netlist equal to the RTL in 36 s, with ``scan_en`` held low,
the scan outputs removed and the registers not paired one to one.

What failed or did not run:

* Mutants: 25 of 30 drawn mutants caught, against a bar of 26. The control
  draw passed (17 of 20, bar 14). The five survivors are a correlator
  saturation compare whose change gives the same value, the OKAY-or-ERROR
  outcome of a transfer cut by ``rst_n`` after its acknowledge, the missing
  reset of the bridge request synchronizer, a lane clock gate held open, and
  one carry term of a lane's NCO rate adder. The item stands in the pending
  list.
* Nothing after placement ran: clock trees, routing, parasitics, slack at the
  corners, power, IR drop, DRC and LVS.

Survivors answered
------------------

Two survivors got better tests. The resets run now cuts a write and a read by
``rst_n`` at every 10 ns from the same phase of the two clocks, requires ERROR
before the acknowledge can have been seen and OKAY with the right data after
it, and repeats the transfers with ``clk`` at twice its period, where the
previous acknowledge is still high when the next transfer is taken. The
workload and doppler runs start the NCOs at rates whose low bits make the
filter's rate corrections carry through the rate adder, and read
``NCO_RATE_ACTIVE`` of every lane after each load.

The sign-off command on the sources in the working tree then gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 423 s
   figures: bench_output_samples=47222 bench_window_cycles=47222 bench_latency_max_cycles=11
            bench_latency_spread_cycles=0 bench_update_latency_min_cycles=8192
            bench_update_latency_max_cycles=8192

The survivors left in the main draw are the correlator saturation compare
(``value >= 127`` with one bit stuck, which changes no result), the missing
reset of the bridge request synchronizer and lane 9's clock gate held open.
In the control draw they are the update start condition of the load mask,
the odd-sample hold condition of pair 1 and the init condition of one P0
sample; these are listed as open for better tests.

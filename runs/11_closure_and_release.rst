Closure on the 3:2 outline and release 1.0
==========================================

Run 21 is release 1.0: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit e3c43c4 (tag ``v1.0``), with nothing on the pending list,
and the hand-off views built in the same run. It is described at the end,
after the closure run that it repeats.

Run 20 is the whole sign-off of the block after five changes that a reading
of run 19 called for (design review, findings on the routed block):

* the die drawn at 2,523.15 x 1,682.10 um, exactly 3:2, around the unchanged
  core (L1),
* ``scan_en`` timed in the ``shift`` mode as a tester input with 40% of the
  period, and given its own port buffer (L2),
* six more bench checks, which catch the six mutants that had survived (L3),
* a figure for each lane's latencies in the ``workload`` run (L4),
* corrected size statements (L5),

and with the hand-off views built in the same run. It was made by ``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2c7ebc3 in
63 minutes, the sign-off command 52 of them. Its figures are in
``runs/signoff.csv``.

Run 20
------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        14 of 14 items passed, 66 s
   PASS  crossings    11 of 11 items passed, 317 s
   PASS  electrical   19 of 19 items passed, 794 s
   PASS  slack        42 of 42 items passed, 818 s
   PASS  clocks       16 of 16 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 2086 s
   PASS  routing      6 of 6 items passed, 2453 s
   PASS  ir           2 of 2 items passed, 2497 s
   PASS  gatesim      20 of 20 items passed, 2608 s
   PASS  mutants      2 of 2 items passed, 2827 s
   PASS  rtl          7 of 7 items passed, 3130 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS combining_core: 29 passed; not applicable: lock, frozen, levels, faults, record

   SCAN SHIFT PASS 16 chains 14537 flops 1028 shifts
   RESET OUTPUTS PASS: 3504 output samples in 438 clk cycles, none unknown
   RESET STATE PASS: 577 samples of the state registers, none unknown
   PASS: core utilization 58.56% (limit 64%)
   PASS: skew within 0.3 ns at the flops and 0.4 ns at the SRAMs
   PASS: 0 of the pin checks failed
   PASS: 0 of the view checks failed
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0

The lock check read N/A, because the checkout stood where the locked files
could not be found. CI compares the lock on every commit, and the release run
below was made from a checkout where they are found. The record check reads
N/A in a run that writes the record.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (4f32795)
     - run 20 (2c7ebc3)
   * - die
     - 2,509.44 x 1,682.10 um, 4,221,129 um2
     - 2,523.15 x 1,682.10 um, 4,244,190.6 um2
   * - setup slack, ``func``, slow corner
     - +0.304 ns
     - +0.291 ns (``filter.nco_load`` to ``lanes[1].oscillator.phase[31]``)
   * - setup slack, ``shift``, slow corner
     - +1.318 ns
     - +1.443 ns (``rst_n`` bound, to ``lanes[6].rotate.i_cos[7]``)
   * - hold slack, both modes, fast corner
     - +0.121 ns
     - +0.120 ns (``scan_in[15]`` to ``slave.xfer_addr[9]``)
   * - worst ``scan_en`` path, ``shift``
     - not timed
     - setup +16.27 ns at the slow corner, hold +0.130 ns at the fast corner
   * - clock latency, skew, slew
     - 1.881 ns, 0.179 ns, 65 ps
     - 1.789 ns, 0.202 ns, 65 ps
   * - port register skew to the mean
     - 0.089 ns
     - 0.124 ns (``shift``, 14,452 registers on ``scan_en``)
   * - power, ``workload``, typical corner
     - 217.5 mW
     - 217.4 mW
   * - static IR drop, VDD and VSS
     - 0.071%, 0.085%
     - 0.080%, 0.120% (1.44 mV)
   * - cells placed (no fill), utilization
     - 120,055, 58.67%
     - 119,492, 58.56%
   * - router violations, DRC markers, LVS faults
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught
     - 27 of 30, 17 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The setup slack of the ``func`` mode is 13 ps below run 19's. The global
placement runs again once the port buffer of ``scan_en`` is inserted after
it, so the cells land elsewhere, and the worst path is now the NCO load
strobe, one flop that reaches the phase adders of all ten lanes, into the
carry chain of lane 1's phase. Before the port buffer, the same outline gave
+0.423 ns at sign-off. The difference is 0.2% of the period, within the
spread that a new placement gives, so it was accepted.

``scan_en``
-----------

``make report-scan-enable`` on the routed block, from the sign-off run's
parasitics at each corner:

.. code-block:: text

   scan_en slow setup slack 16.274 ns, arrival 23.783 ns, to filter.fma.s3_magnitude[6]$_DFF_PP0_/SCE
   scan_en slow hold slack 0.429 ns, arrival 2.157 ns, to lanes[6].oscillator.phase[4]$_DFF_PP0_/SCE
   scan_en fast setup slack 20.264 ns, arrival 19.119 ns, to lanes[0].correlate.product_qi[12]$_DFF_PP0_/SCE
   scan_en fast hold slack 0.130 ns, arrival 0.931 ns, to lanes[6].oscillator.phase[4]$_DFF_PP0_/SCE

The arrival counts the tester's 16 ns and the mean clock arrival (1.79 ns at
the slow corner), so the port buffer and tree take about 6 ns. The first
attempt also gave ``scan_en`` a budget against ``hclk``. That made a port path
from ``hclk`` to the ``clk`` flops, and the mode failed hold by up to
-1.180 ns at the slow corner (``scan_en`` to ``start_sync.q``), so the budget
is against ``clk`` alone. With ``scan_en`` switching in the mode, the
electrical check then failed on the missing port buffer:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 317 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Mutants
-------

Run 19 caught 27 of 30 mutants and 17 of 20 in control logic. With the new
checks, ``signoff run --only design,bench,coverage,mutants`` caught 30 of 30
and 20 of 20 with the same draw, and run 20 repeated that. Each survivor and the check that
catches it:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - lane 9 clock gate held open
     - ``reenable``: with every lane stopped, a dump goes by that the filter
       ignores, and the dump registers and the NCO rates read over the bus
       must not change
   * - bridge request synchronizer without reset
     - ``testmode``: ``rst_n`` pulses between two ``clk`` edges with
       ``test_mode`` high, in each of 24 cycles of a write
   * - correlator saturation compare
     - ``epochs``: ``REF_SHIFT`` = 1, where a difference of exactly 255
       rounds to 128 and must saturate to 127
   * - 106, load mask taken continuously
     - ``reenable``: the load after the ignored dump stamps every lane of the
       accepted dump's mask
   * - 110, ``hold_good_a`` loaded on every edge
     - ``epochs``: lane 2 runs with delay 1 while its partner sits at 255
   * - 111, ``P0_RATE`` sampled every cycle
     - ``ahb``: a ``P0_RATE`` write lands 9 cycles into an initialisation
       requested during an update

The synchronizer mutant changes no port with any reset of legal length. In
functional mode the synchronizer is held through two or more ``clk`` edges,
so its second flop always takes the first flop's reset value. Only a pulse
shorter than a ``clk`` period in test mode, far below the 160 ns minimum,
leaves a request behind. The ``P0_RATE`` check lands in a window of 2 to 14
cycles that depends on the bench's bus latency. Both are listed in the
specification's open items.

Sustained workload
------------------

The ``workload`` run, 47,222 output samples in 47,222 cycles (1.0 sample per
cycle). Every lane's marked sample came out 11 cycles after its programmed
delay, and every lane's NCO was loaded 8,192 cycles after the dump at both
updates that loaded it. The first update loads no lane, because a lane joins
the measurement only after one whole interval.

.. list-table::
   :header-rows: 1

   * - lane
     - delay
     - input to output beyond the delay (cycles)
     - dump to load, updates 1 and 2 (cycles)
   * - 0
     - 0
     - 11
     - 8,192, 8,192
   * - 1
     - 1
     - 11
     - 8,192, 8,192
   * - 2
     - 5
     - 11
     - 8,192, 8,192
   * - 3
     - 17
     - 11
     - 8,192, 8,192
   * - 4
     - 64
     - 11
     - 8,192, 8,192
   * - 5
     - 100
     - 11
     - 8,192, 8,192
   * - 6
     - 127
     - 11
     - 8,192, 8,192
   * - 7
     - 128
     - 11
     - 8,192, 8,192
   * - 8
     - 254
     - 11
     - 8,192, 8,192
   * - 9
     - 255
     - 11
     - 8,192, 8,192

The specification asks 11 cycles beyond the delay on every lane, 8,192 cycles
from dump to load and one sample per cycle.

Hand-off views
--------------

The views were built before the sign-off command and equal the committed ones
(rebuilt check). The own view check compared eight boundary arcs of the slow
and fast models with the routed block, worst -8.0 ps (``haddr[3]`` setup, slow
corner) against 20 ps allowed. The hand-off folder's manifest names commit
2c7ebc3 and this run's verdict.

What was not checked
--------------------

* The kit's extra DRC rules and density (``decks.extra_rules = false``), as at
  a release of a block of over 10,000 cells. The SRAMs are black boxes in DRC
  and LVS.
* IR drop is static, with ideal supplies on the 33 TopMetal1 straps of each
  rail. Power has no glitch component.
* The ``rtl`` check rests 1,155 of 14,593 registers' next states on 64 random
  runs of 20,000 cycles rather than a proof. Equivalence compares with
  ``scan_en`` at 0, without the scan outputs.
* The shift simulation runs without delays and does not simulate capture, and
  no test patterns have been generated.
* The timing models are of the functional mode only.

Run 21, release 1.0
-------------------

Run 21 took 55 minutes from a clean checkout of commit e3c43c4, which differs
from run 20's commit only in documents and records. The release bars leave
out the kit's extra DRC rules at this size, as every run here did. The lock
was compared this time, and the record check found all 42 recorded figures
of run 20 again. Every figure of the report equals run 20's but the RTL
simulation time, so the tables above hold for the release too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  slack        42 of 42 items passed, 636 s
   PASS  clocks       16 of 16 items passed, 1321 s
   PASS  lvs          11 of 11 items passed, 1832 s
   PASS  routing      6 of 6 items passed, 1932 s
   PASS  gatesim      20 of 20 items passed, 2451 s
   PASS  ir           2 of 2 items passed, 2572 s
   PASS  mutants      2 of 2 items passed, 2683 s
   PASS  drc          3 of 3 items passed, 2844 s
   PASS  rtl          7 of 7 items passed, 2937 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS combining_core: 31 passed; not applicable: frozen, levels, faults

   SCAN SHIFT PASS 16 chains 14537 flops 1028 shifts
   RESET OUTPUTS PASS: 3504 output samples in 438 clk cycles, none unknown
   PASS: core utilization 58.56% (limit 64%)
   PASS: skew within 0.3 ns at the flops and 0.4 ns at the SRAMs
   PASS: 0 of the pin checks failed
   PASS: 0 of the view checks failed
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0

The ``workload`` run of the release gave the per-lane figures of the table
above again: 10 lanes at 11 cycles, and 20 lane loads at 8,192 cycles
(updates 1 and 2, every lane), 47,222 samples in 47,222 cycles.

The hand-off folder's manifest. The GDS and SPEF carry the date they were
written, so their checksums change from run to run, while the LEF, models,
netlist, pin table and scan chains are equal to run 20's.

.. code-block:: text

   Hand-off views of combining_core
   commit: e3c43c4cf8e8da28ad4e33e2facdb616afc39671, worktree clean
   sign-off run: build/signoff/combining_core
   verdict: SIGNOFF PASS combining_core: 31 passed; not applicable: frozen, levels, faults
   sign-off exit: 0
   own checks exit: 0

          bytes  sha256                                                            file
      140673118  106b9a383f77c0fddff55e29254cad0d252b2fcc43fec4eecd8253340d6c8eef  combining_core.gds
         171569  44868210871eb808671ba389ef5c14cf037dbcdef4a0a43d89418ca392a0487b  combining_core.lef
       20244745  5dc2b83432943e495ed5ec77e901dfdaa4424294492cf1721f62e2c6aa0a038f  combining_core.v
        1132684  1c54029fd534d9fa0edd5811706392c87c215aadc00ab5d1051bc2d7f800d0a8  combining_core_fast.lib
      128814833  f42419d00aa6a5f355226f2644571ab3e37bf8b41728f434c94d5f5574fc39da  combining_core_fast.spef
          11902  011fde6975585820370121fa6e9e9cf38c3894156db46e78f51466560e5896ee  combining_core_pins.csv
         558454  73e9bb09f6ca970268fd0d7a312afe78375aebec09dcd44170b29b5e903fdff0  combining_core_scan.txt
        1113887  c6dab14643a89e5d2c72d361da94c0b76a73ccf85045a77a276743f6ac4625c9  combining_core_slow.lib
      128814833  b514ef1c5b66254315bdabf03c4afc2748e7b495e3f0bdfeca51e127d1db9cd0  combining_core_slow.spef
        1119523  36c67dc22e9f7b8f3a5ad473eae9905414ae27d0e256c3ebb85068035a67bc4b  combining_core_typ.lib
      128814830  acdee477a3ff29263b9b317aaaad8df723d2f1fef76ba30c170cfa5140476f09  combining_core_typ.spef
           3869  71da91700dcb9faa0d69319f9506fe05b3b41c6325b29dae8ab47a2f7ef449a0  func.sdc
           3824  4c15ae0581778c2136a89dee509d6771629572c09d190207cc6b73b37e70df6f  shift.sdc

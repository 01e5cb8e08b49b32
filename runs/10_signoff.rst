Whole sign-off of the routed block
==================================

Three whole runs of ``signoff run signoff/combining_core.toml`` were made on
the routed block, both modes (``func``, ``shift``) at the slow, typical and
fast corners, each with ``-j 6``:

* Run 16, on the routed block before the scan chains were stitched (commit
  4499339 with the bench still being extended), to find what fails.
* Run 17, by ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  commit 1bda402, with the chains stitched: synthesis, layout, GDS, sign-off
  and the own checks in 58 minutes.
* Run 19, the same from a clean checkout of commit 4f32795, after run 17's own
  checks had found ``scan_out`` unknown after reset (run 18 below). Its
  figures are in ``runs/signoff.csv``, which that run's ``--record`` wrote.

Run 16
------

Run 16 took 48 minutes. Nothing failed under the pending rows ``slack``,
``drc`` and ``lvs``, so the rows were removed. It failed on these, each since
mended:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 152 s
           fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
           fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": htrans[0], scan_in[0], ...
   ERROR mutants      0 of 1 items passed, 486 s
           error run: with no mutant on, run test=testmode of combining_core_tb does not pass on the RTL as Yosys reads it: ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for combining_core: run once with --record, and commit it

The scan ports were unused until the chains were stitched, and ``htrans[0]``
is now listed with its reason. The ``testmode`` run was being added to the
bench while the run read it, and passed in the runs after.

Run 17
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 686 s
   PASS  clocks       16 of 16 items passed, 1360 s
   PASS  routing      6 of 6 items passed, 1773 s
   PASS  lvs          11 of 11 items passed, 1985 s
   PASS  power        4 of 4 items passed, 1998 s
   PASS  ir           2 of 2 items passed, 2305 s
   PASS  gatesim      20 of 20 items passed, 2481 s
   PASS  mutants      2 of 2 items passed, 2824 s
   PASS  rtl          7 of 7 items passed, 2852 s
   PASS  drc          3 of 3 items passed, 3225 s
   SIGNOFF PASS combining_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command passed, but the own checks that ``make signoff`` runs after it
did not:

.. code-block:: text

   RESET X  258.00 ns  scan_out = 00000000000000000xxxxx0x0000000x  (after reset)
   ERROR: tests/reset/reset_tb.sv:107: RESET OUTPUTS FAIL: 2 outputs unknown in or after reset, over 438 clk cycles

``scan_out`` follows the last flop of each chain in functional mode too, and
eight chains ended on flops without a reset (SRAM compare and filter data
registers). The sign-off command holds no output of the netlist to a known
value after reset, so only the four-state reset simulation saw it. CI failed
on the same check.

Run 18
------

The stitch now moves the flop nearest each chain's end that has a reset, and
is not part of a synchronizer, to the end. The placement and routes moved
slightly:

.. list-table::
   :header-rows: 1

   * - routed block
     - runs 15 and 17
     - run 18
   * - slow setup, flow's own extraction
     - +0.375 ns
     - +0.336 ns
   * - fast hold, flow's own extraction
     - +0.121 ns
     - +0.122 ns
   * - router violations
     - 0
     - 0
   * - reset simulation of the routed netlist
     - fails
     - passes

Run 19
------

Run 19 took 52 minutes from the clean checkout, the sign-off command 48 of
them. Every check passed, and so did the own checks after it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 528 s
   PASS  clocks       16 of 16 items passed, 1077 s
   PASS  routing      6 of 6 items passed, 1364 s
   PASS  lvs          11 of 11 items passed, 1766 s
   PASS  power        4 of 4 items passed, 2161 s
   PASS  ir           2 of 2 items passed, 2475 s
   PASS  gatesim      20 of 20 items passed, 2533 s
   PASS  drc          3 of 3 items passed, 2545 s
   PASS  mutants      2 of 2 items passed, 2873 s
   PASS  rtl          7 of 7 items passed, 2887 s
   SIGNOFF PASS combining_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   SCAN SHIFT PASS 16 chains 14537 flops 1028 shifts
   RESET OUTPUTS PASS: 3504 output samples in 438 clk cycles, none unknown
   RESET STATE PASS: 577 samples of the state registers, none unknown
   PASS: core utilization 58.67% (limit 64%)
   PASS: skew within 0.3 ns at the flops and 0.4 ns at the SRAMs
   PASS: 0 of the pin checks failed
   signoff exit 0, own checks exit 0

The record check reads N/A in a run that writes the record. The same commit
passed CI from a clean clone with an empty home folder in 17.5 minutes.

Figures
-------

.. list-table:: Run 19 (commit 4f32795)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow corner
     - +0.304 ns (``pairs[3].align.sample_a[8]`` to ``lanes[6].rotate.i_cos[16]``)
   * - setup slack, ``shift``, slow corner
     - +1.318 ns
   * - hold slack, both modes, fast corner
     - +0.121 ns (into a scan input, ``lanes[6].rotate.transport_i[7]``)
   * - ``dm_*`` output setup, slow corner
     - +1.126 ns
   * - clock latency, skew and slew
     - 1.881 ns, 0.179 ns, 65 ps at the typical corner
   * - port register skew to the mean
     - 0.089 ns (at most 0.5)
   * - power, ``workload``, typical corner
     - 217.5 mW (clock 39.1, SRAMs 43.4, leakage 0.02)
   * - static IR drop
     - 0.071% on VDD, 0.085% on VSS (1.02 mV)
   * - cells placed (no fill), utilization
     - 120,055, 58.67%
   * - signal wire, vias
     - 6.35 m, 935,677
   * - router violations, DRC markers, LVS faults
     - 0, 0, 0
   * - coverage, lines and branches
     - 100%, 100% (three listed exclusions)
   * - mutants caught
     - 27 of 30 (90%), 17 of 20 in control logic (85%)

``flow/check_clocks.tcl`` on the extracted block, derates removed:

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - slow (min / mean / max, skew)
     - fast (min / mean / max, skew)
   * - ``clk``, 14,452 flops
     - 1.658 / 1.745 / 1.836, 0.179 ns
     - 0.732 / 0.772 / 0.814, 0.083 ns
   * - ``clk``, 22 SRAM clock pins
     - 1.224 / 1.290 / 1.436, 0.212 ns
     - 0.546 / 0.587 / 0.634, 0.088 ns
   * - ``hclk``, 85 flops
     - 0.442 / 0.446 / 0.452, 0.010 ns
     - 0.192 / 0.193 / 0.194, 0.002 ns

What was not checked
--------------------

* The kit's extra DRC rules were left out (``decks.extra_rules = false``), as
  at a release of a block of over 10,000 cells, and density was not checked.
  The SRAMs are black boxes in DRC and LVS.
* IR drop is static, fed over the 33 TopMetal1 pin shapes of each rail as
  ideal supplies. The chip's grid above adds its own drop.
* Power comes from the ``workload`` run without cell delays, so glitch power
  is left out.
* The ``rtl`` check rests 1,155 of its 45,308 compare points on 20,000 random
  cycles rather than a proof. Equivalence (``equiv``) and the separate
  equivalence job compare only with ``scan_en`` at 0, without the scan
  outputs.
* ``crossings`` searched the ``func`` mode only. The ``shift`` mode only shifts
  the chains.

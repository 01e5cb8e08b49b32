=================
Integration notes
=================

The combining core is one flat hard block in the chip's data path, with the
channelizer abutting its west edge and the telemetry demodulator across a
channel on its east edge. It runs on ``clk`` (6.45 ns, 155 MHz) and on the AHB
clock ``hclk`` (20 ns, 50 MHz), serves ten antennas and contains six SRAM
macros. The ports and registers are specified in the interface specification
(Combining core interface, section Ports), and these notes give only what the
chip needs to place, connect and time the block. They describe release 1.0
(commit e3c43c4, tag ``v1.0``), which run 21 signed off with the hand-off
views of the same run.

Outline
=======

The die is a 3:2 rectangle, long side east-west, and the block is placed
unrotated (R0). Figures are from the routed layout at commit e3c43c4.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - size or position
     - area
   * - die
     - 2,523.15 x 1,682.10 um
     - 4,244,190.6 um2
   * - core
     - 2,489.28 x 1,659.42 um, lower left corner at (16.80, 11.34) um
     - 4,130,761 um2
   * - margins, die to core
     - 16.80 um west, 17.07 um east, 11.34 um south and north
     -

The margins hold no cells. The west margin is 35 sites and the south and north
margins three rows, so the core stays on the site and track grid, and the east
margin takes what is left of the 3:2 width.

Signal pins
===========

Every signal pin lies on the die edge, 0.20 um wide along the edge and 0.72 um
deep. No pin lies on the south edge. Offsets below are pin centres, measured
from the die's south-west corner (y on the west and east edges, x on the north
edge), from the routed layout at commit e3c43c4.

.. list-table:: Edges
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - edge
     - layer
     - pitch
     - pins
     - neighbour
   * - west
     - Metal3
     - 1.68 um
     - 162
     - channelizer, abutting
   * - east
     - Metal3
     - 3.36 um
     - 33
     - demodulator
   * - north
     - Metal4
     - 3.84 um
     - 127
     - AHB fabric, clocks, reset, memory test and scan

West edge
---------

Each delay channel's lanes enter at the channel's own height, so no input
wire crosses an SRAM. Within a lane the bits run from 16k+15 (I, most
significant) in the north to 16k (Q, least significant) in the south.

.. list-table::
   :header-rows: 1
   :widths: 25 45 10 20

   * - group
     - order, north to south
     - pins
     - offset (um)
   * - channel 0, lanes 0 to 3
     - ``ch_sample[15]`` to ``ch_sample[0]``, then lanes 1, 2 and 3 alike
     - 64
     - 1,446.48 to 1,340.64
   * - channel 1, lanes 4 and 5
     - ``ch_sample[79]`` to ``ch_sample[64]``, then lane 5
     - 32
     - 892.50 to 840.42
   * - channel 1, strobes
     - ``ch_valid``, ``ch_epoch``
     - 2
     - 838.74, 837.06
   * - channel 1, lanes 6 and 7
     - ``ch_sample[111]`` to ``ch_sample[96]``, then lane 7
     - 32
     - 835.38 to 783.30
   * - channel 2, lanes 8 and 9
     - ``ch_sample[143]`` to ``ch_sample[128]``, then lane 9
     - 32
     - 296.52 to 244.44

East edge
---------

.. list-table::
   :header-rows: 1
   :widths: 25 45 10 20

   * - group
     - order, north to south
     - pins
     - offset (um)
   * - output
     - ``dm_valid``, then ``dm_sample[31]`` to ``dm_sample[0]``
     - 33
     - 894.60 to 787.08

The group is centred on the edge's middle (841.05 um), and every pin is driven
by a flop at the edge.

North edge
----------

``clk`` and ``hclk`` straddle the middle of the edge (1,261.58 um). Buses run
from the most significant bit in the west, scan ports from index 0.

.. list-table::
   :header-rows: 1
   :widths: 25 45 10 20

   * - group
     - order, west to east
     - pins
     - offset (um)
   * - scan inputs
     - ``scan_in[0]`` to ``scan_in[15]``
     - 16
     - 1,175.04 to 1,232.64
   * - test and reset
     - ``scan_en``, ``test_mode``, ``bist_start``, ``bist_done``,
       ``bist_fail``, ``rst_n``
     - 6
     - 1,236.48 to 1,255.68
   * - clocks
     - ``clk``, ``hclk``
     - 2
     - 1,259.52, 1,263.36
   * - AHB control
     - ``hresetn``, ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hready``
     - 9
     - 1,267.20 to 1,297.92
   * - AHB address and data
     - ``haddr[11:0]``, ``hwdata[31:0]``, ``hrdata[31:0]``
     - 76
     - 1,301.76 to 1,589.76
   * - AHB response
     - ``hreadyout``, ``hresp``
     - 2
     - 1,593.60, 1,597.44
   * - scan outputs
     - ``scan_out[0]`` to ``scan_out[15]``
     - 16
     - 1,601.28 to 1,658.88

The full pin order table, one row per pin with its layer and centre, is
generated from the routed layout. The hand-off folder carries it, and the
committed copy is in the repository's ``views`` folder.

Supply pins and the chip grid
=============================

``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps, 4.0 um wide,
33 for each rail at a pitch of 75.6 um. Their centres lie at
x = 35.70 + 75.6 k um for ``VSS`` and x = 73.50 + 75.6 k um for ``VDD``
(k = 0 to 32), that is 18.9 um and 56.7 um east of the core's west edge, so
the rails alternate every 37.8 um. They run over the whole core height
(y = 10.71 to 1,670.98 um for ``VSS``, 11.12 to 1,671.39 um for ``VDD``,
routed layout at commit e3c43c4). Signals use Metal1 to Metal5, and the LEF
abstract obstructs Metal1 to Metal5 over the whole outline. On TopMetal1 it
has only the supply straps, as pins.

TopMetal2 belongs to the chip, and the block has no shape on it. The chip's
TopMetal2 straps cross the block east-west, over the vertical TopMetal1 straps,
and drop TopVia2 arrays onto every strap of their own net. The block's
supplies are reached only through these straps.

IR drop
-------

The block's limit is 3% static drop on each rail, and in the chip that budget
is shared with the chip grid, whose drop adds to the block's. Run 21, the
release run, gave the block's own share:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - rail
     - static drop, run 21
     - limit
     - left for the chip
   * - ``VDD``
     - 0.080% (0.96 mV)
     - 3% (36 mV)
     - 2.920% (35.0 mV)
   * - ``VSS``
     - 0.120% (1.44 mV)
     - 3% (36 mV)
     - 2.880% (34.6 mV)

These are estimates. The drop is static, at 1.20 V with the 217.4 mW of the
``workload`` bench at the typical corner, and ideal supplies are held on the 33
TopMetal1 pin shapes of each rail. They say nothing about dynamic drop or
about the chip grid above.

Clocks and port budgets
=======================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 12 22 24 24

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``func``
     - 6.45 ns (155 MHz)
     - 0.1935 ns (3%)
     - 0.05 ns
   * - ``hclk``
     - ``func``
     - 20.0 ns (50 MHz)
     - 0.6 ns (3%)
     - 0.05 ns
   * - ``clk``, ``hclk``
     - ``shift``
     - 40.0 ns (25 MHz)
     - 1.2 ns
     - 0.05 ns

``hclk`` is asynchronous to ``clk``. The only paths between them are the
block's own synchronizers and held fields, bounded inside the block to one
``clk`` period (6.45 ns) in both modes, and the chip adds no timed path between
the two clocks at the block's pins. Both modes derate cell and net delays by
0.95 early and 1.05 late.

Port delays are counted from the mean arrival of the clock at the block's own
registers, not from the clock pin, so the block's insertion delay is not part
of the chip's share. The chip balances its clock to that arrival. In run 21
the mean was 1.663 ns (slow) and 0.732 ns (fast) at the ``clk`` flops, and
0.458 ns (slow) at the ``hclk`` flops, without derates (own clock check).

Every input is driven by an ``sg13g2_buf_4`` and every output loaded with
10 fF, except ``dm_*`` with 30 fF. Minimum input and output delays are 0 in
both modes.

.. list-table:: ``func`` mode, chip's share of the period
   :header-rows: 1
   :widths: 42 14 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ch_sample``, ``ch_valid``, ``ch_epoch``
     - ``clk``
     - 2.6 ns
     -
   * - ``dm_sample``, ``dm_valid``
     - ``clk``
     -
     - 3.2 ns
   * - ``scan_in[0]`` to ``scan_in[14]``
     - ``clk``
     - 3.225 ns (50%)
     -
   * - ``bist_done``, ``bist_fail``, ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     -
     - 3.225 ns (50%)
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - 9.0 ns
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 9.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 10.0 ns (50%)
     - 10.0 ns (50%)
   * - ``rst_n``, ``bist_start``
     - none
     - at most 6.45 ns from the pin, no hold check
     -
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     -

.. list-table:: ``shift`` mode, tester's share of the period
   :header-rows: 1
   :widths: 42 14 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ch_*``, ``scan_in[0]`` to ``scan_in[14]``
     - ``clk``
     - 16.0 ns (40%)
     -
   * - ``dm_*``, ``bist_done``, ``bist_fail``, ``scan_out[0]`` to
       ``scan_out[14]``
     - ``clk``
     -
     - 16.0 ns (40%)
   * - ``scan_en``
     - ``clk``
     - 16.0 ns (40%), at the flops of both clocks
     -
   * - AHB inputs, ``hresetn``, ``scan_in[15]``
     - ``hclk``
     - 16.0 ns (40%)
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``scan_out[15]``
     - ``hclk``
     -
     - 16.0 ns (40%)
   * - ``rst_n``, ``bist_start``
     - none
     - at most 6.45 ns from the pin, no hold check
     -
   * - ``test_mode``
     - none
     - held at 1
     -

Run 21 closed timing with a worst setup slack of +0.291 ns (``func``, slow
corner) and a worst hold slack of +0.120 ns (fast corner, both modes).

Resets
======

Both resets are active low, and each must be held low for at least 8 ``hclk``
cycles (160 ns), alone or together and in any overlap. Both clocks must run
during every reset. The derivation and the behaviour of a reset of one domain
alone are in the specification (Combining core specification, section Resets
and clocks).

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - reset
     - assertion
     - release
   * - ``rst_n``
     - asynchronous, at any time
     - through two ``clk`` flops, so the first west sample is taken two edges
       after the synchronizer first sees the release. With ``test_mode`` high
       it reaches the flops directly.
   * - ``hresetn``
     - asynchronous, straight to every ``hclk`` flop
     - synchronous to ``hclk`` as AHB requires. The slave takes a transfer in
       the first cycle after the release.

While the ``clk`` side is in reset, and for a few cycles after ``rst_n``
rises, every AHB transfer gets ERROR. At power-up we hold both resets low with
both clocks running, then release ``hresetn`` on an ``hclk`` edge and
``rst_n`` at any time.

``test_mode`` must be 0 in functional operation. It is held by case analysis in
both modes, so its change is not timed, and it changes only while ``rst_n`` is
low. The reset multiplexer then switches between two low inputs and no flop
sees a release.

Memory test
===========

The memory test runs March C- over all six SRAMs on ``clk`` and is controlled
from the pins:

#. Keep ``test_mode`` at 0 and ``CONTROL.RUN`` and ``CONTROL.FILTER_EN`` at 0,
   with ``rst_n`` released.
#. Take ``bist_start`` low and then high, each level for at least two ``clk``
   cycles (12.9 ns), because it passes a two-flop synchronizer. A level held
   high through ``rst_n`` starts nothing, so the pin must fall first.
#. ``bist_done`` and ``bist_fail`` clear at the start, and ``dm_valid`` stays
   low during the test. The test takes 3,592 ``clk`` cycles (23.2 us) from
   ``STATUS.BIST_BUSY`` to ``bist_done``.
#. ``bist_done`` rises together with a valid ``bist_fail`` (1 if any compare
   failed), and both hold until the next test or ``rst_n``. ``STATUS`` shows
   a fail bit for each SRAM.
#. The test sets ``INIT_NEEDED``, so software runs ``FILTER_INIT`` before it
   enables the filter.

``rst_n`` aborts a running test at once, and a rising ``test_mode`` during a
test makes every memory report a failure. Both outputs are flops on ``clk``,
and a chip reading them on another clock synchronizes them. The register side
is in the interface specification (Combining core interface, section Memory
test).

Scan
====

The block has 16 full-scan chains, chain n running from ``scan_in[n]`` to
``scan_out[n]``. No chain crosses a clock, and each chain ends on a flop with
a reset, so ``scan_out`` is known after reset in functional mode too. Lengths
are from the routed layout at commit e3c43c4.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - chains
     - clock
     - flops
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 964 each
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 963 each
   * - 15
     - ``hclk``
     - 85
   * - total
     -
     - 14,537

The tester drives ``clk`` and ``hclk`` at 25 MHz (40 ns) and pulses both at
the same point of its cycle. A full load of the longest chain takes 964
shifts (38.56 us). A session runs as follows:

#. With ``rst_n`` low, set ``test_mode`` to 1 and hold it there for the whole
   session. It blocks every SRAM access and passes ``rst_n`` straight to the
   ``clk`` flops.
#. Release ``rst_n``, and hold it and ``hresetn`` high while the chains shift
   and capture.
#. Shift with ``scan_en`` at 1. ``scan_in`` and ``scan_out`` have 40% of the
   period each way.
#. Capture with ``scan_en`` at 0. ``scan_en`` is a tester input like the scan
   data and must reach its pin within 16 ns (40%) of the tester's clock
   cycle. Its port buffer and tree inside the block take about 6 ns at the
   slow corner. The ``shift`` constraints time both the shift paths and the
   capture after the last shift at the tester's period, so ``scan_en`` may
   change in any cycle between two clock pulses.
#. To leave, take ``rst_n`` low, set ``test_mode`` to 0 and reset the block
   as in `Resets`_.

Timing models
=============

The hand-off folder has a Liberty model of the block for the slow, typical
and fast corners, each written in a session of its own from the routed block
in functional mode (``test_mode`` and ``scan_en`` at 0). The kit gives one
set of extraction rules, at nominal. Sign-off extracts once with it and
scales the capacitance by 1.12 at the slow corner, 1.0 at the typical one and
0.88 at the fast one, with the resistance unchanged. The models and the SPEF
of the hand-off folder are written from the same scaled parasitics, so they
agree with sign-off's timing of the block.

The models' setup, hold, pulse-width and period checks already carry the
block's 5% derates (late data, early clock). Their clock-to-output and
clock-tree delays carry none. The chip therefore keeps its own 0.95 and 1.05
cell and net derates on the block's instance like any cell, and sets no
instance derate and no check derate on it, so each path is derated exactly
once. Port times in the models count from the block's clock pins, and the
clock-tree arcs give the chip's tree builder the block's insertion delay.

The models leave out the path exceptions that end on a clock, which bound
the clock crossings inside the block, so they can be tighter than the block on
those paths. The chip times the block through the models. Both modes' SDC are in the
hand-off folder as the block was signed off with them. They
source the port-budget helper of the sign-off tools (``at_mean_arrival``),
which counts the budgets from the mean clock arrival at the block's
registers.

The own view check compares eight boundary arcs of the slow and the fast
model with the routed block at the same corner, within 20 ps, and the LEF's
pins with the layout's.

What was not checked
====================

* The shift simulation runs without delays and does not simulate capture,
  and no test patterns have been generated.
* Equivalence to the RTL, proved only with ``scan_en`` at 0 and without the
  scan outputs, and 1,155 of the 14,593 registers' next states in the RTL
  check rest on 64 random runs of 20,000 cycles rather than a proof.
* Crossings along the scan chains, because the crossing search holds
  ``scan_en`` at 0 in both modes. No chain crosses a clock, which the stitch
  and the floorplan check hold.
* The kit's extra DRC rules and density, left out as for a release of a
  block of over 10,000 cells. The SRAMs are black boxes in DRC and LVS.
* Dynamic IR drop and the chip grid's drop, because the IR check is static
  with ideal supplies at the block's pins.
* Glitch power, because power comes from a bench run without cell delays.
* Hold at the SRAM pins with the SRAMs at -40 C, because the kit's only fast
  SRAM view is at -55 C and the fast corner uses it with the cells at -40 C.

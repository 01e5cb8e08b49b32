=================
Integration notes
=================

The combining core is one flat hard block in the chip's data path, with the
channelizer abutting its west edge and the telemetry demodulator across a
channel on its east edge. It runs on ``clk`` (6.45 ns, 155 MHz) and on the AHB
clock ``hclk`` (20 ns, 50 MHz), serves ten antennas and contains six SRAM
macros. The ports and registers are specified in the interface specification
(Combining core interface, section Ports), and these notes give only what the
chip needs to place, connect and time the block. The sections up to
`Twelve-antenna level`_ describe the ten-antenna block as release 1.0
(commit e3c43c4, tag ``v1.0``) signed it off in run 21. The same block at
twelve antennas is a level of its own, ``combining_core_a12``, with views of
its own, released in 1.1. Release 1.2 (commit 30cd0a0) is revision 2 of
both levels, whose changes for the chip `Revision 2`_ gives: outline, pins
and LEF are unchanged, and the timing models and some figures are new.
Release 1.3 is revision 2 of both levels for the mask set, with ECO 1's
cells placed again and spare cells for later metal-only fixes (`Release
1.3`_ and `Spare cells`_). Release 1.4 is revision 3, functional ECO 2 made in
the metal and via layers of release 1.3's layout with three spare cells at
each level (`Release 1.4`_). Releases 1.5 (commit 00b3204) and 1.6
(commit 52a9f80) are revision 4, functional ECO 3 with cells added in free
sites of release 1.4's layout, which also meets hold between the clocks in
the shift mode; release 1.6 changes only wires of release 1.5 and replaces
it (`Release 1.6`_).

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
0.458 ns (slow) at the ``hclk`` flops, without derates (own clock check). The
hand-off SDC give the sign-off helper's mean and reference register at every
corner (`Constraints`_).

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
   with ``rst_n`` released, and wait until ``STATUS.UPDATE_BUSY`` and
   ``STATUS.INIT_BUSY`` both read 0. An update that was running when
   ``FILTER_EN`` was cleared runs to its end, at most 3,571 ``clk`` cycles
   (23.0 us at N = 12).
#. Take ``bist_start`` low and then high, each level for at least two ``clk``
   cycles (12.9 ns), because it passes a two-flop synchronizer. A level held
   high through ``rst_n`` starts nothing, so the pin must fall first. An edge
   while the filter is busy is ignored, so ``STATUS.BIST_BUSY`` reading 1
   shows that the test started.
#. ``bist_done`` and ``bist_fail`` clear at the start, and ``dm_valid`` is
   low from the eighth edge after ``STATUS.BIST_BUSY`` rises (interface
   specification, Memory test). The test takes 3,592 ``clk`` cycles (23.2 us)
   from ``STATUS.BIST_BUSY`` to ``bist_done``.
#. ``bist_done`` rises together with a valid ``bist_fail`` (1 if any compare
   failed), and both hold until the next test or ``rst_n``. ``STATUS`` shows
   a fail bit for each SRAM.
#. The test sets ``INIT_NEEDED``, so software runs ``FILTER_INIT`` before it
   enables the filter. A ``FILTER_INIT`` written during the test waits for its
   end, and a ``COV`` read during the test waits too.

``rst_n`` aborts a running test at once. Both outputs are flops on ``clk``,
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
   change in any cycle between two clock pulses. Capture pulses ``clk`` and
   ``hclk`` at the same point of the cycle as well. The bridge's register
   paths between the two clocks are then same-edge paths, and the ``shift``
   constraints time their hold like any other, so the patterns may capture
   both clocks in one tester cycle.
#. To leave, take ``rst_n`` low, set ``test_mode`` to 0 and reset the block
   as in `Resets`_.

Timing models
=============

Each level has a Liberty model of each mode. The hand-off folder holds them
all, and the repository's ``views`` folder holds the slow and fast ones.

.. list-table::
   :header-rows: 1
   :widths: 36 12 22 30

   * - file
     - mode
     - corners
     - library name
   * - ``combining_core_CORNER.lib``
     - ``func``
     - slow, typical, fast
     - ``combining_core_CORNER``
   * - ``combining_core_shift_CORNER.lib``
     - ``shift``
     - slow, fast
     - ``combining_core_shift_CORNER``
   * - ``combining_core_a12_CORNER.lib``
     - ``func``
     - slow, typical, fast
     - ``combining_core_a12_CORNER``
   * - ``combining_core_a12_shift_CORNER.lib``
     - ``shift``
     - slow, fast
     - ``combining_core_a12_shift_CORNER``

The functional models hold ``test_mode`` and ``scan_en`` at 0. The shift
models hold ``test_mode`` at 1 and time the scan ports, ``scan_en`` and every
other port at the tester's 40 ns, with the budgets of the ``shift`` table
above. In both modes the cell is named after its level, so the chip loads one
mode's model of a corner at a time. Each model is written in a session of
its own from the routed block, under its mode's SDC without the driving
cells. The kit gives one set of extraction rules, at nominal. Sign-off
extracts once with it and scales the capacitance by 1.12 at the slow corner,
1.0 at the typical one and 0.88 at the fast one, with the resistance
unchanged. The models and the SPEF of the hand-off folder are written from
the same scaled parasitics, so they agree with sign-off's timing of the
block.

The models' setup, hold, pulse-width and period checks already carry the
block's 5% derates (late data, early clock). Their clock-to-output and
clock-tree delays carry none. The chip therefore keeps its own 0.95 and 1.05
cell and net derates on the block's instance like any cell, and sets no
instance derate and no check derate on it, so each path is derated exactly
once. Port times in the models count from the block's clock pins, and the
clock-tree arcs give the chip's tree builder the block's insertion delay.

The models leave out the path exceptions that end on a clock, which bound
the clock crossings inside the block, so they can be tighter than the block on
those paths. The ``shift`` mode's bounds between the registers of the two
clocks lie wholly inside the block. The chip times the block through the
models.

Constraints
-----------

The repository's SDC count the port budgets from the mean clock arrival at
the block's registers through the sign-off tools' helper
(``at_mean_arrival``), which a chip's timer does not have. ``make handoff``
therefore writes self-contained copies of both modes for each corner,
``LEVEL_func_CORNER.sdc`` and ``LEVEL_shift_CORNER.sdc`` for the slow, typical
and fast corners. In each, the helper's result on the routed block stands as a
literal ``-reference_pin``, the clocks are propagated, and a comment gives the
mean arrival of both clocks at every corner and how it was taken. Nothing is
sourced. The helper averages, over a clock's registers (SRAMs and clock
gates left out), the midpoint of the early and late arrival at the clock pin
with the SDC's derates, and takes the rising-edge register nearest that mean
as the reference. That register differs between corners, so a corner's SDC
must be used with the same corner's libraries and parasitics.

.. list-table:: Reference registers, ``combining_core`` (``make handoff`` on
   the release 1.0 layout, equal in both modes)
   :header-rows: 1
   :widths: 10 10 12 14 54

   * - clock
     - corner
     - registers
     - mean arrival
     - reference pin
   * - ``clk``
     - slow
     - 14,452
     - 1.789 ns
     - ``lanes[9].correlate.own_q[3][5]$_DFF_PP0_/CLK``
   * - ``clk``
     - typical
     - 14,452
     - 1.150 ns
     - ``lanes[9].correlate.dump_q[27]$_DFFE_PP0P_/CLK``
   * - ``clk``
     - fast
     - 14,452
     - 0.788 ns
     - ``filter.fma.s0_a[22]$_DFFE_PP0P_/CLK``
   * - ``hclk``
     - slow
     - 85
     - 0.478 ns
     - ``slave.xfer_wdata[19]$_DFFE_PP_/CLK``
   * - ``hclk``
     - typical
     - 85
     - 0.298 ns
     - ``slave.xfer_wdata[4]$_DFFE_PP_/CLK``
   * - ``hclk``
     - fast
     - 85
     - 0.199 ns
     - ``slave.hrdata[8]$_DFFE_PN0P_/CLK``

``make handoff`` checks each copy. OpenSTA reads the routed netlist, the
corner's libraries and SPEF and that file alone, and must report no error or
warning. Its worst setup and hold slack over all paths, over the paths from
the inputs and over the paths to the outputs must equal those of a session
that reads the layout and the repository's SDC as sign-off does. Both print
six digits in ns, and every figure agreed to the last one. Over all paths:

.. list-table:: Worst slack with the hand-off SDC alone (``make handoff``)
   :header-rows: 1
   :widths: 14 14 36 36

   * - mode
     - corner
     - ``combining_core``, setup and hold
     - ``combining_core_a12``, setup and hold
   * - ``func``
     - slow
     - +0.291 ns, +0.362 ns
     - +0.337 ns, +0.361 ns
   * - ``func``
     - typical
     - +1.763 ns, +0.205 ns
     - +1.865 ns, +0.203 ns
   * - ``func``
     - fast
     - +2.275 ns, +0.120 ns
     - +2.335 ns, +0.122 ns
   * - ``shift``
     - slow
     - +1.443 ns, +0.366 ns
     - +1.454 ns, +0.316 ns
   * - ``shift``
     - typical
     - +3.393 ns, +0.205 ns
     - +3.387 ns, +0.177 ns
   * - ``shift``
     - fast
     - +4.505 ns, +0.120 ns
     - +4.491 ns, +0.099 ns

The ``combining_core`` figures equal sign-off's own timing of the same layout.
The ``combining_core_a12`` figures are those of its release run, run 31.

View check
----------

The own view check (``make check-views``) compares the committed LEF's pins
with the layout's, and times each committed model in a wrapper and the routed
block at the same corner, under the mode's SDC and parasitics. It compares
the slack of four functional and five shift-mode ports, setup and hold, and
allows 20 ps. In these sessions the port delays count from the clock pins, so
their slacks are not the block's sign-off slacks, and only the difference is
judged. Differences, model less block, from ``make check-views`` on the
release 1.0 layout and in the derivative's release run, run 31:

.. list-table:: Model less block, setup / hold (ps)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - port
     - ``combining_core`` slow
     - ``combining_core`` fast
     - ``combining_core_a12`` slow
     - ``combining_core_a12`` fast
   * - ``ch_sample[20]``
     - 0.0 / +0.1
     - 0.0 / 0.0
     - -0.1 / +0.1
     - 0.0 / 0.0
   * - ``dm_sample[5]``
     - +0.1 / -0.9
     - -0.1 / -1.1
     - -0.3 / -0.3
     - -0.3 / -0.3
   * - ``haddr[3]``
     - -8.0 / 0.0
     - -6.1 / 0.0
     - -3.0 / 0.0
     - -3.4 / 0.0
   * - ``hrdata[3]``
     - -0.9 / -0.1
     - -0.5 / -0.1
     - -0.9 / -0.1
     - -0.3 / -0.1
   * - ``scan_in[3]``, shift
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``scan_out[3]``, shift
     - -0.5 / -0.6
     - -0.5 / -0.5
     - -0.4 / -2.3
     - -0.3 / -1.0
   * - ``scan_in[15]``, shift
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``scan_out[15]``, shift
     - -0.9 / -0.1
     - -0.6 / -0.1
     - -1.0 / -0.1
     - -0.1 / -0.1
   * - ``scan_en``, shift
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0

A negative difference means the model is the more pessimistic. In the
wrapper, ``all_registers`` finds the model's own instance, so the wrapper's
copy of the ``shift`` SDC leaves out the four bounds between the registers of
``clk`` and ``hclk``, which would otherwise cover every arc of the model.

The address inputs are the only ports where the functional model is
pessimistic by more than a few picoseconds. The setup path of ``haddr[3]``
at the slow corner passes its input buffer and 15 gates of the AHB slave's
decode to ``slave.xfer_req``, an ``hclk`` flop whose clock pin is reached at
0.365 ns (leaf buffer ``clkbuf_leaf_3_hclk``) and whose setup time is
0.325 ns. The wrapper looks the model's setup table up at its first index,
0 ns on both the clock and the data pin, as in the block, so table
interpolation plays no part, and the clock pin and its latency are the
block's own. The table value itself, 3.124 ns for a falling input, is 8 ps
above the block's 3.116 ns.

The cause is the transition at the other inputs while the model is written.
The timer keeps one transition per pin, the worst over all of the pin's
inputs, and the decode gates on the ``haddr[3]`` path also take other ports.
In the routed block with every other input given a 2.5 ns transition, the
table's largest index, the setup slack of ``haddr[3]`` falls from 7.2841 ns to
7.2761 ns at the slow corner and from 9.2263 ns to 9.2202 ns at the fast one,
exactly the models' figures, while transitions of 0.33 ns or less move it by
0.1 ps at most. The model writer therefore characterizes each input with the
others at that largest transition. Every address bit's setup arc is 2 to
10 ps pessimistic at the slow corner, though only bit 3 was traced to the
cause, and the other checked ports agree within 1.1 ps. The model is pessimistic there, never optimistic,
so the chip needs no margin for it.

Twelve-antenna level
====================

``combining_core_a12`` is the frozen RTL of the block at twelve antennas
behind a top of its own, which wraps the core as ``core``, so every inner
name starts with ``core.``. It contains seven SRAM macros, six delay memories
in three facing pairs and the covariance memory. Ports, clocks, modes, port
budgets, resets, memory test and the scan session are those of the sections
above, and ``ch_sample`` is 192 bits wide (lanes 0 to 11). The outline was
fixed at the RTL freeze, so the LEF keeps its size and pins through the
derivative's closure. Its figures below come from its release run, run 31,
unless a row names another source.

.. list-table:: Views
   :header-rows: 1
   :widths: 34 66

   * - view
     - file
   * - LEF abstract
     - ``views/combining_core_a12.lef``
   * - functional models
     - ``views/combining_core_a12_slow.lib``, ``views/combining_core_a12_fast.lib``,
       typical in the hand-off folder
   * - shift models
     - ``views/combining_core_a12_shift_slow.lib``,
       ``views/combining_core_a12_shift_fast.lib``
   * - pin order table
     - ``views/combining_core_a12_pins.csv``
   * - constraints
     - ``combining_core_a12_func_CORNER.sdc`` and
       ``combining_core_a12_shift_CORNER.sdc`` in the hand-off folder

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - size or position
     - area
   * - die
     - 2,715.93 x 1,810.62 um
     - 4,917,517.2 um2
   * - core
     - 2,681.76 x 1,787.94 um, lower left corner at (17.28, 11.34) um
     - 4,794,826 um2
   * - margins, die to core
     - 17.28 um west, 16.89 um east, 11.34 um south and north
     -

The west margin is 36 sites. The block has 354 signal pins, on the layers and
at the pitches of the ten-antenna block: 194 on the west edge, 33 on the east
edge and 127 on the north edge. Each delay channel's lanes enter at the
channel's own height, with bits in the same order as in `West edge`_.

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 25 45 10 20

   * - group
     - order, north to south
     - pins
     - offset (um)
   * - channel 0, lanes 0 to 3
     - ``ch_sample[15]`` to ``ch_sample[0]``, then lanes 1, 2 and 3 alike
     - 64
     - 1,552.32 to 1,446.48
   * - channel 1, lanes 4 and 5
     - ``ch_sample[79]`` to ``ch_sample[64]``, then lane 5
     - 32
     - 956.76 to 904.68
   * - channel 1, strobes
     - ``ch_valid``, ``ch_epoch``
     - 2
     - 903.00, 901.32
   * - channel 1, lanes 6 and 7
     - ``ch_sample[111]`` to ``ch_sample[96]``, then lane 7
     - 32
     - 899.64 to 847.56
   * - channel 2, lanes 8 to 11
     - ``ch_sample[143]`` to ``ch_sample[128]``, then lanes 9, 10 and 11
       alike
     - 64
     - 361.62 to 255.78

The east edge carries ``dm_valid`` and ``dm_sample[31]`` to ``dm_sample[0]``
from 959.28 to 851.76 um, centred on the edge's middle (905.31 um). The north
edge keeps the order of `North edge`_, 96.48 um further east, from
``scan_in[0]`` at 1,271.52 um to ``scan_out[15]`` at 1,755.36 um, with
``clk`` (1,356.00 um) and ``hclk`` (1,359.84 um) straddling the middle
(1,357.97 um).

The supply straps are those of `Supply pins and the chip grid`_, on the wider
core: 35 ``VDD`` straps at x = 73.98 + 75.6 k um (k = 0 to 34) and 36 ``VSS``
straps at x = 36.18 + 75.6 k um (k = 0 to 35), 18.9 um and 56.7 um east of the
core's west edge as before, from y = 10.71 to 1,799.91 um.

Power, clocks and scan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - ``combining_core``, release 1.0
     - ``combining_core_a12``
   * - power, ``workload`` bench, typical corner
     - 217.4 mW (run 21)
     - 254.5 mW (run 31)
   * - static IR drop, worst rail
     - 0.120% (run 21)
     - 0.116% (run 31)
   * - worst setup and hold slack
     - +0.291 ns, +0.120 ns (run 21)
     - +0.337 ns, +0.099 ns (run 31)
   * - clock latency and skew (sign-off)
     - 1.789 ns, 0.202 ns (run 27)
     - 1.951 ns, 0.242 ns (run 31)
   * - mean ``clk`` arrival, slow, typical, fast (hand-off SDC)
     - 1.789, 1.150, 0.788 ns
     - 1.951, 1.255, 0.854 ns (run 31)
   * - mean ``hclk`` arrival, slow, typical, fast (hand-off SDC)
     - 0.478, 0.298, 0.199 ns
     - 0.455, 0.290, 0.199 ns (run 31)
   * - scan flops
     - 14,537
     - 16,736
   * - chain lengths
     - 964 (even chains 0 to 12), 963 (odd chains 1 to 13 and 14), 85
       (chain 15, ``hclk``)
     - 1,111 (chain 0), 1,110 (chains 1 to 14), 85 (chain 15, ``hclk``)
   * - full load of the longest chain at 40 ns
     - 964 shifts, 38.56 us
     - 1,111 shifts, 44.44 us
   * - ``scan_en`` delay inside the block, slow corner
     - about 6 ns
     - about 6.8 ns (``make report-scan-enable``, run 28's layout, which
       run 31 rebuilt)

The hand-off SDC's means and reference registers were taken by ``make
handoff`` in run 31.

Revision 2
==========

Release 1.2 is revision 2 of both levels: functional ECO 1, which corrects
how the filter predicts its measurements (interface specification, the
``ID`` register and the requests that meet, and the specification's
Predicted measurement and Accepted dumps). It was built as an ECO on each
level's release 1.1 layout, so nothing changes at the chip's boundary.

* The outline, the pins, the pin order table and the LEF are those of
  release 1.1, byte for byte (``views/combining_core.lef``,
  ``views/combining_core_a12.lef`` and both pin tables).
* The timing models are renewed: ``views/LEVEL_eco1_slow.lib``,
  ``_fast.lib``, ``_shift_slow.lib`` and ``_shift_fast.lib``, with the
  typical models, the SPEF and the self-contained SDC in the ECO's hand-off
  folder (``build/eco1/handoff`` or ``build/combining_core_a12/eco1/handoff``).
  Their cells keep the level's name.
* Clocks, port budgets, resets, the memory test and the scan session are
  unchanged. The ECO adds 38 scan flops at each level, so the chains hold
  14,575 and 16,774 flops and the longest is 988 (ten antennas, chain 7) and
  1,138 (twelve antennas, chain 7), a full load of 39.52 us and 45.52 us at
  40 ns.
* Software reads ``ID`` = 0x4343020A or 0x4343020C. The NCO corrections
  differ from revision 1's whenever corrections are being loaded, which is
  the normal state of tracking. A dump that the filter ignores while a load
  with corrections is pending now makes the next update measure nothing:
  ``MEAS_MASK`` reads 0 and no NCO loads, and that update is shorter.
  Every other register and every latency is unchanged, and the worst update
  keeps 2,409 and 3,571 cycles.

.. list-table:: Figures of revision 2 (release runs 38 and 39)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - worst setup and hold slack
     - +0.173 ns, +0.120 ns
     - +0.029 ns, +0.112 ns
   * - power, ``workload`` bench, typical corner
     - 218.0 mW
     - 255.1 mW
   * - static IR drop, worst rail
     - 0.120%
     - 0.116%
   * - clock latency and skew (sign-off)
     - 1.795 ns, 0.202 ns
     - 1.954 ns, 0.242 ns
   * - hand-off models against the layout, worst
     - -8.1 ps (``haddr[3]`` setup, slow)
     - -3.4 ps (``haddr[3]`` setup, fast)

Release 1.3
===========

Release 1.3 is the same revision 2 as release 1.2, built again from release
1.1's routed database for the mask set: ECO 1's cells are placed, clocked,
repaired and routed again, release 1.1's cells and clock tree stay where
they were, and spare cells fill part of the free rows. For the chip:

* Function, ports, pins, the pin order table, the outline, the LEF and
  ``ID`` are release 1.2's. The LEF and both pin tables are still release
  1.1's, byte for byte.
* The timing models are renewed once more: ``views/LEVEL_rev2_slow.lib``,
  ``_fast.lib``, ``_shift_slow.lib`` and ``_shift_fast.lib``, with the
  typical models, the SPEF and the self-contained SDC in the rev2 hand-off
  folder (``build/rev2/handoff`` or ``build/combining_core_a12/rev2/handoff``),
  which also holds the spare table.
* The scan chains are release 1.2's, flop for flop. The spare flops are in
  no chain.
* The spare cells add leakage and clock load but no timing path.

.. list-table:: Figures of release 1.3 (release runs 54 at ten antennas and 57 at twelve)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - worst setup and hold slack
     - +0.266 ns, +0.120 ns
     - +0.321 ns, +0.122 ns
   * - power, ``workload`` bench, typical corner
     - 223.2 mW (218.0 in release 1.2; the spare cells and their tree add to it)
     - 261.5 mW (255.1)
   * - static IR drop, worst rail
     - 0.120%
     - 0.128%
   * - clock latency and skew (sign-off)
     - 1.798 ns, 0.261 ns
     - 1.973 ns, 0.407 ns
   * - clock slew at the registers, typical corner
     - 65.3 ps
     - 63.3 ps

Release 1.4
===========

Release 1.4 is revision 3 of both levels: functional ECO 2, with which every
initialisation marks the interval in which it runs as broken with a load
pending (specification, Initialisation; interface specification, the
requests that meet). It is a metal-only change of release 1.3's routed
layout. Every cell, fill included, stays where release 1.3 placed it, and
only spare cells, wires and vias change. For the chip:

* Ports, pins, the pin order table, the outline and the LEF are release
  1.1's, byte for byte, as in releases 1.2 and 1.3.
* The timing models are renewed: ``views/LEVEL_rev3_slow.lib``,
  ``_fast.lib``, ``_shift_slow.lib`` and ``_shift_fast.lib``, with the
  typical models, the SPEF and the self-contained SDC in the rev3 hand-off
  folder (``build/rev3/handoff`` or ``build/combining_core_a12/rev3/handoff``).
  Clocks, port budgets, resets, the memory test and the scan chains are
  release 1.3's.
* Software reads ``ID`` = 0x4343030A or 0x4343030C. After every
  initialisation the first accepted update measures nothing (``MEAS_MASK``
  reads 0, no NCO loads) and the second takes no Doppler measurement. Every
  load still comes 8,192 cycles after its dump.
* The spare table in the hand-off folder marks the cells that revision 3
  uses (column ``use``), and the spare check counts the rest as free.

.. list-table:: Spare cells used by revision 3
   :header-rows: 1
   :widths: 22 14 64

   * - level
     - cell
     - use
   * - ``combining_core``
     - ``spare_066_or2_0``
     - ``filter.broken`` next state, OR the start of an initialisation
   * -
     - ``spare_086_or2_0``
     - ``filter.refused_pending`` next state, OR the same
   * -
     - ``spare_078_buf_0``
     - drives both OR inputs from ``filter.start_init``, 81 um from the flop
   * - ``combining_core_a12``
     - ``spare_068_or2_0``
     - ``core.filter.broken`` next state
   * -
     - ``spare_077_or2_0``
     - ``core.filter.refused_pending`` next state
   * -
     - ``spare_079_buf_0``
     - drives both OR inputs from ``core.filter.start_init``, 59 um from the
       flop

.. list-table:: Figures of release 1.4 (release runs 67 at ten antennas and 68 at twelve)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - worst setup and hold slack
     - +0.277 ns, +0.120 ns
     - +0.327 ns, +0.122 ns
   * - power, ``workload`` bench, typical corner
     - 223.2 mW
     - 261.5 mW
   * - static IR drop, worst rail
     - 0.120%
     - 0.128%
   * - clock latency and skew (sign-off)
     - 1.798 ns, 0.261 ns
     - 1.973 ns, 0.407 ns
   * - hand-off models against the layout, worst
     - -8.1 ps (``haddr[3]`` setup, slow)
     - -3.4 ps (``haddr[3]`` setup, fast)

The ``ID`` step uses no cell. Revision 1 read bit 8 of ``ID`` as 1, and ECO 1
cleared it with a NOR2B before the read register. Revision 3 sets it again by
joining the register's input to the net before that gate, whose output now
drives nothing. Two more metal changes take back costs of release 1.3 on its
worst paths: at ten antennas a repair buffer reads the load strobe's
inverted value from an eight-fold inverter instead of the two-fold one on the
strobe's worst path, and at twelve antennas the spare clock net and one tie
net are routed away from the worst path's data nets.

Release 1.6
===========

Release 1.6 is revision 4 of both levels, functional ECO 3, with which a dump during an update leaves the update's dump registers, the
memory test and the filter never meet on the covariance SRAM, and the shift
mode's hold between ``clk`` and ``hclk`` is timed and met (specification,
Dump timing, Accepted dumps and Memory test; interface specification, the
requests that meet). ECO 3 adds cells in free sites of release 1.4's routed layout, with no
release cell moved, and delay cells on the bridge's crossings for the shift
mode. It is a new layout of every mask layer. Release 1.5 was the same
revision with the same cells, netlist and pins; release 1.6 routes again
the nets that ECO 3's repair had laid beside the reset tree's buffer nets
and beside two clock leaves, and its timing models are new. For the chip:

* Ports, pins, the pin order table, the outline and the LEF are release
  1.1's, byte for byte, as in releases 1.2 to 1.4.
* The timing models are renewed: ``views/LEVEL_rev4_slow.lib``,
  ``_fast.lib``, ``_shift_slow.lib`` and ``_shift_fast.lib``, with the
  typical models, the SPEF and the self-contained SDC in the rev4 hand-off
  folder (``build/rev4/handoff`` or ``build/combining_core_a12/rev4/handoff``).
  Clocks, port budgets, resets and the scan chains are release 1.4's.
* The memory test starts only with the filter idle: after ``RUN`` and
  ``FILTER_EN`` are cleared, software waits for ``UPDATE_BUSY`` and
  ``INIT_BUSY`` to read 0 before it raises ``bist_start`` (`Memory test`_).
* In capture, the tester may pulse ``clk`` and ``hclk`` in the same cycle, as
  in shift. The ``shift`` constraints time hold between the two clocks'
  registers, and the layout meets it.
* Software reads ``ID`` = 0x4343040A or 0x4343040C.
* The three spare cells that revision 3 used are free again, tied as release
  1.3 left them, and the spare table marks none as used.

.. list-table:: Figures of release 1.6 (release runs 108 at ten antennas and 110 at twelve)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - worst setup and hold slack
     - +0.329 ns, +0.120 ns
     - +0.327 ns, +0.056 ns (``shift`` fast, a path between the clocks)
   * - power, ``workload`` bench, typical corner
     - 223.9 mW
     - 262.6 mW
   * - static IR drop, worst rail
     - 0.132%
     - 0.128%
   * - clock latency and skew (sign-off)
     - 1.807 ns, 0.265 ns
     - 1.977 ns, 0.440 ns
   * - hand-off models against the layout, worst
     - -7.9 ps (``haddr[3]`` setup, slow)
     - -3.5 ps (``haddr[3]`` setup, fast)

No ``func`` setup path at the slow corner is worse than release 1.4's worst
(+0.277 and +0.327 ns). At ten antennas one metal change of the layout
moves a load of the load strobe's tree from a one-fold buffer to the net
that the buffer repeats; it changes no function. The reset tree's recovery
from ``rst_n`` meets the 6.45 ns bound of the ``shift`` constraints with
+1.406 ns at ten antennas and +1.326 ns at twelve, and the clock slew at the
registers is 65.6 and 63.3 ps at the typical corner.

Spare cells
===========

Both levels carry groups of spare cells over the standard-cell rows from
release 1.3, so that a later fix can be made in the metal and via layers
alone. Every input of a spare cell is tied, every output is open, and the two
flops of each group are clocked. The cells are in the netlist and in the
hand-off views.

Groups
------

A group holds 18 gates and flops and six to ten tie cells, 25 cells on
average, placed as one cluster within 30 um of its grid point. Its mix follows the cell types of ECO 1's
copied cones, in which AOI22 (191 of 873 gates), INV (93), AOI21 (88), NAND2
(77), NOR2 (74 and 71 NOR2B), OAI21 (55) and NAND4 (50) led.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - cell
     - in a group
     - inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD and SCE tied low, RESET_B tied high, CLK on the spare clock tree
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
     - 2 each
     - tied
   * - ``sg13g2_buf_2``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_dlygate4sd3_1``
     - 1 each
     - tied
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 6 to 10
     - a tie-high beside each flop, tie-lows for the rest; each drives at
       most eight inputs, all within 20 um

Groups stand on a staggered grid of 250 um over the rows, with the pitch over
the square root of two over the filter engine and the control block, and each
channel between delay SRAMs has groups of its own. Every open row site lies
within 200 um of routed length of a group, measured around the SRAMs, which
block Metal1 to Metal4.

.. list-table:: Spare cells of release 1.3 (spare check of the release layouts)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - groups, of them in SRAM channels
     - 132, 20 in 5 channels
     - 169, 28 in 7 channels
   * - spare cells, of them tie cells and flops
     - 3,361, 985 and 264
     - 4,311, 1,269 and 338
   * - share of the placed cells
     - 2.71%
     - 2.98%
   * - largest distance of an open row site to a group
     - 186 um
     - 192 um
   * - spare clock tree, hung at the level below the port
     - 134 cells, fourth level
     - 155 cells, third level
   * - free sinks on the clock leaves over the filter engine and the control
       block
     - 370 on 983 leaves
     - 588 on 1,126 leaves

Names and table
---------------

Every spare cell is named ``spare_<group>_<kind>_<index>``, for example
``spare_017_nand2_0``. Its tie cells are ``spare_<group>_tielow_<index>`` and
``spare_<group>_tiehigh_<index>``, driving the nets
``spare_<group>_low_<index>`` and ``spare_<group>_high_<index>``. The spare
flops are clocked by a tree of their own, whose root ``spare_clock_root``
hangs on a net of the block's ``clk`` tree and whose cells are named
``clkbuf_*_spare_clock``; its cells are no spares. The hand-off folder holds
the spare table (``spare_cells.csv``), one row per spare cell with its
cell type, group and the position of its placement origin in um. The spare
gates are dont_touch in the database, and the flops are not, so that the
tree could reach them.

Using a spare cell
------------------

A metal-only fix takes its cells from the group nearest the logic it
changes, and keeps to one group where it can.

* An input to be used is cut from its tie net and routed to its new driver.
  The tie cell keeps its other loads.
* An input that the fix leaves unused must hold the value that lets the used
  inputs through, high for a NAND or AND input and low for a NOR or OR input.
  Where its tie has the wrong level, the input moves to the nearest tie of
  the other level that drives fewer than eight inputs.
* The output is open, so it is routed to the new loads only.
* A spare flop used as a functional register gets its D and Q routed, and
  its RESET_B moves from the tie-high to the reset net of neighbouring flops
  of ``clk``. Its clock stays on the spare tree, which is of ``clk``; a
  register of ``hclk`` needs a change of its clock net too. Over the filter
  engine and the control block every leaf of the ``clk`` tree that revision
  2 added or changed keeps at least four free sinks, so a flop can also move
  to such a leaf in metal alone.
* A spare flop stays out of the scan chains unless the fix also stitches it
  in, which changes the chain file and the test patterns. Otherwise it is
  listed as an unscanned register with the fix.
* The delay cell serves a hold repair, and the buffer a long wire.
* After the fix, the cells that it used are named in a list of used spares
  beside the layout, which the spare check and the spare table read. The
  check fails on any other listed cell whose output is connected or whose
  input has left its tie net, and the layout is signed off again in full.

A trial of such a change on a copy of the ten-antenna layout spliced one
group's two inverters, as a buffer pair, into a functional net and joined
that group's first flop's D to the net, routed only the changed nets, and
passed sign-off's frozen check with the base layers kept, its equivalence
check and its timing checks (``make rev2-trial``, run 50).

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
* The models and the hand-off SDC in a chip's timing run. Each model is
  timed only in a wrapper of its own, and the hand-off SDC were read only in
  OpenSTA.
* Hold at the SRAM pins with the SRAMs at -40 C, because the kit's only fast
  SRAM view is at -55 C and the fast corner uses it with the cells at -40 C.

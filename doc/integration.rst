=================
Integration notes
=================

The combining core is one hard block for the chip's data path, between the
channelizer on the west and the telemetry demodulator on the east. These notes
give what the chip needs to place, connect and time it. The ports and registers
are specified in the interface specification (Combining core interface).

The block serves ten antennas (``ANTENNAS`` = 10). A chip that serves twelve
therefore needs the block built with the parameter at 12, which synthesizes
to 123,315 cells against 106,538 at ten, or two blocks. At ten lanes the
placed core is 2,489.28 x 1,659.42 um (4.131 mm2). The outline is frozen only
at RTL freeze, which has not been declared yet.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 58

   * - edge
     - layer, pitch
     - pins
     - order
   * - west
     - Metal3, 1.68 um
     - ``ch_sample``, ``ch_valid``, ``ch_epoch``
     - lanes in the channelizer's channel order, lane 0 northmost. The lanes
       enter at the height of their SRAM channel, four to a channel and lanes
       8 and 9 alone in the third, and within a lane the bits run from bit
       16k+15 (I, most significant) in the north to bit 16k (Q, least
       significant) in the south. ``ch_valid`` and ``ch_epoch`` lie between
       lanes 5 and 6, the two middle lanes of the middle channel. The
       channelizer abuts this edge.
   * - east
     - Metal3, 3.36 um
     - ``dm_valid``, ``dm_sample``
     - centred on the edge, ``dm_valid`` northmost, then ``dm_sample[31]`` to
       ``dm_sample[0]`` north to south, driven from flops at the edge
   * - north
     - Metal4, 3.84 um
     - everything else
     - west to east: ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``,
       ``test_mode``, ``bist_start``, ``bist_done``, ``bist_fail``,
       ``rst_n``, then ``clk`` and ``hclk`` at the middle of the edge, then
       ``hresetn``, the AHB inputs, ``hrdata``, ``hreadyout``, ``hresp`` and
       ``scan_out[0]`` to ``scan_out[15]``

No pin lies on the south edge. The exact coordinates are part of the hand-off
and come from the pin placement of the same run as the views. The die extends
10.08 um beyond the core on the west and east sides and 11.34 um (three rows)
on the north and south sides.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - outside the block
     - inside the block
   * - ``ch_*`` in, against ``clk``
     - 2.6 ns from the clock edge to the pin (input delay)
     - the rest of the 6.45 ns period
   * - ``dm_*`` out, against ``clk``
     - 3.2 ns from the pin to the next edge (output delay), 30 fF load
     - the rest of the period
   * - AHB and ``hresetn``, against ``hclk``
     - 9 ns in and 9 ns out
     - the rest of the 20 ns period
   * - other ports
     - 50% of the period
     - 50% of the period

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a 10 fF load
unless the table says otherwise.

Clocks
======

* ``clk``: 6.45 ns (155 MHz), setup uncertainty 3% (0.19 ns), hold
  uncertainty 50 ps.
* ``hclk``: 20 ns (50 MHz), asynchronous to ``clk``, setup uncertainty 3%
  (0.6 ns), hold uncertainty 50 ps.
* ``shift`` mode: both clocks at 40 ns (25 MHz), with ``scan_en`` and
  ``test_mode`` high.

The only paths between the two clocks pass through the block's own
synchronizers and are bounded inside it by one ``clk`` period. The chip must
not add a timed path between ``clk`` and ``hclk`` at the block's pins.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - reset
     - behaviour
     - minimum low time
   * - ``rst_n``
     - asynchronous assertion, released inside through two ``clk`` flops.
       While it is low, every AHB transfer gets ERROR.
     - 8 ``hclk`` cycles (160 ns)
   * - ``hresetn``
     - used directly in the ``hclk`` domain, released synchronously to
       ``hclk`` as AHB requires. The slave takes a transfer in the first cycle
       after the release.
     - 8 ``hclk`` cycles (160 ns)

The minimum holds for each reset alone and for both together in any overlap.
Both clocks must run while either reset is low. The first west sample after
``rst_n`` is the one on the pins two ``clk`` edges after the edge at which the
internal synchronizer first sees the release.

``bist_start`` is asynchronous and synchronized inside on ``clk``. Its
synchronizer resets high, so a level held high through ``rst_n`` starts no
memory test, and the chip must take the pin low and high again to start one.

SRAM hold and corners
=====================

Hold at the SRAM inputs is closed inside the block with delay cells inserted
after the clock tree, at both corners. The chip sees no SRAM pin. The placement
at ten lanes, with ideal clocks, shows -0.51 ns of hold at those pins before
the delay cells. Hold after the clock tree has not been run. The kit's only
fast view of the SRAMs is at -55 C, and the block's fast corner
(``fast_1p32V_m40C``) uses it with the standard cells at -40 C. The fast
Liberty model of the block carries that mix.

Power
=====

The block's supply pins ``VDD`` and ``VSS`` are vertical straps on TopMetal1,
4 um wide every 75.6 um. TopMetal2 is left free over the whole block for the
chip's grid, which connects to the TopMetal1 straps through vias. Signals use
Metal1 to Metal5. The block keeps its static IR drop within 3% per rail. In the
chip, that limit is shared with the chip grid above, whose drop adds to the
block's.

Hand-off views
==============

The make target for the hand-off builds every view from one clean sign-off
run:

* GDS of the block, the SRAM macros merged,
* LEF abstract with pins, obstructions and the TopMetal1 supply straps,
* Liberty timing models at the slow (``slow_1p08V_125C``) and fast
  (``fast_1p32V_m40C``) corners,
* the scan-inserted netlist,
* SPEF of the routed block,
* SDC of both modes (``func`` and ``shift``),
* the pin order of the west and east edges.

The README states whether that run has passed sign-off.

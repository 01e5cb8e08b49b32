Power grid and layout views
===========================

The grid has Metal1 rails, vertical TopMetal1 straps (4 um every 75.6 um) that
carry the block's supply pins, sparse horizontal Metal5 straps over the rows,
and dense Metal5 straps (2 um every 20 um) over each SRAM that cross its Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.

The first grid put 2 um Metal5 straps at half a pitch over the rows, and the
grid generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 116.9600) - (2544.4800, 132.5200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

A Metal5 strap over a rail blocks the rail's via stacks to TopMetal1. Centring
each strap on a rail of its own net and joining Metal1 to Metal5 passed, but it
drew via arrays of up to 6,541 cuts along each strap, a wall on Metal2 to
Metal4 across the whole die every 113 um. We now put each Metal5 strap in the
middle of a row. At 1.6 um it still comes too near the Metal5 pads of the other
net's stacks, and 1.4 um is the widest that passes. Both nets are then
connected (``check_power_grid``), and the largest via array left has 10 cuts.

The first early sign-off run could not read the placed DEF (``cannot find VIA
GENERATE rule viaTop1Array``), because sign-off reads the OpenROAD platform's
technology LEF and the flow had used the kit's, whose via rules are named
differently. The flow now takes the technology LEF, the cell LEF and the
standard-cell Liberty from the platform, and the SRAM views from the kit.

Not checked yet: static IR drop, which comes with the routed layout.

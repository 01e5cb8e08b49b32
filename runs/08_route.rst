Global route closure and detailed route
=======================================

Runs 11 and 12 take the clock tree database of run 09 (119,235 cells) through
a global route without overflow, timing repair on the global routes, antenna
repair, fill and detailed routing. Setup is timed at the slow corner and hold
at both corners, as in run 10. Run 11 times wires estimated from the global
routes, and run 12 times wires extracted from the detailed routes with the
platform's extraction rules.

The overflow hot spot
---------------------

Run 10 left three vertical gcell edges one track over their adjusted capacity
(capacity 7, usage 8). They lie in a band of six rows, from 1,113 to 1,137 um
in y, and reach from about 1,560 to 1,740 um in x. The band holds the register
block's read logic: a22oi select trees over the NCO shadow registers
(``registers.nco_rate_shadow[4][19]`` is one of the nets through the worst
edge) and chains of or2 and and2 gates, packed to 90 to 150% in 10 um bins,
against 63% over the surrounding 180 by 160 um. Several rebuffered nets cross
the band vertically over 100 to 330 um (``_077845_`` from 1,126 to 1,455 um,
for example).

Every overflowing gcell contains the via stack of a TopMetal1 strap (VDD at
x = 1,652.4 to 1,656.4 um, VSS at 1,614.6 to 1,618.6 um). The stack has a 4 um
wide pad on Metal2 to Metal5 over every row's rail, so it takes about half of
the vertical tracks of its gcell on Metal2 and Metal4. The global router then
applied the flat layer reductions on top of that. The hot spot is therefore a
dense logic band lying across the strap columns, which leaves one track short
exactly where the vertical capacity is already halved.

We tried four local changes before the post-tree detailed placement, with
global routes and no repair, to judge them:

==================================================  ==================  ===========
Change                                              Overflowing edges   Setup WNS,
                                                                        slow
==================================================  ==================  ===========
none (run 10)                                       3                   -0.013 ns
hard blockage over the three strap columns          6                   .
in the band
padding of one site on 266 cells in the hot spot    1 (moved to the     .
                                                    strap at 1,728 um)
the same padding on 573 and 944 cells               3 and 2             +0.052 ns,
                                                                        +0.029 ns
padding of two sites on 654 cells                   2                   -0.046 ns
Metal4 reduction 0.1, Metal5 0.15, no padding       0                   -0.028 ns
==================================================  ==================  ===========

Blocking the strap columns only pushed the cells into the neighbouring
gcells, and padding moved the overflow along the band to the next strap. The
cells have no better place to go, so we returned routing capacity instead.
Metal4 is the vertical layer above the pin access layer, carries 34% of its
capacity and needs no room for pin access, so its reduction was lowered from
0.15 to 0.1. Metal5 stays at 0.15, because two runs that also lowered Metal5 to 0.1,
together with padding, left two edges. The margin is one track, and the global
router's result moved by one or two edges between nearby placements, so this
fix should be judged again after any change to the placement.

Timing repair at global route
-----------------------------

The global-route stage now repairs setup and then hold with the 0.1 ns margin
on the global routes' parasitics, legalizes and routes the block afresh. An
incremental route of the touched nets had left two single-track overflows
beside straps, which the full route clears. The fresh routes lowered
fast-corner hold to 0.098 ns, so a second hold pass on the new routes adds
four buffers and routes only their nets.

Setup repair started from three failing endpoints (WNS -0.028 ns on the new
routes). It resized 259 cells, swapped pins on 32 and added 7 hold buffers
along the way. The two hold passes added 36 and 4 buffers. The stage takes
19 s in all. The worst setup endpoint is still the
register read multiplexer, now with slack to spare:

.. code-block:: text

   Endpoint: registers.bus_rdata[17]$_DFFE_PP0P_
                                     0.264   slack (MET)

The endpoints nearest the hold margin are again SRAM inputs, at 0.101 ns at
the fast corner.

Detailed route
--------------

The new stage ``9_route`` (``make route``) reads the global route and its
guides and runs in this order:

- antenna repair on the global routes, which added 7 ``sg13g2_antennanp``
  diodes, after which the antenna check on the global routes is clean
- filler cells (``sg13g2_fill_8`` down to ``sg13g2_fill_1``, no decap cells)
  placed before routing
- detailed routing on 8 threads
- hold repair on extracted wires, with the fillers taken out and put back, and
  a second detailed route of the touched nets
- an antenna check, extraction and the stage reports

The router's own antenna step added 168 metal jumpers and 5 diodes in the
first route, and 2 jumpers in the second. The final antenna check finds no
violation.

Extraction read fast-corner hold lower than the global routes' estimate, down
to 0.058 ns on ``pairs[3].align.input_b[15]``, and 461 hold buffers restore
the margin. Setup does not move, and its worst endpoint is now
``filter.detector.y[25]`` at +0.408 ns.

The router ends with 401 violations, all Metal5 spacing between supply shapes
(216 between VDD and VSS, 185 within VDD). Each marker is 4 um wide and
0.18 um high, where a Metal5 strap crosses the via stack of a TopMetal1 strap.
A check of the placed database from run 07 without any signal wire gives the
same 401, so they come from the power grid stage and no signal net is
involved. Every signal net routes without violation.

.. code-block:: text

   Violations left: 401 Metal Spacing on Metal5.
     1 at ( 64.79 68.35 ) - ( 68.77 68.53 ): pins or wires hemmed in by obstructions or supply wires

Figures
-------

Utilization counts cells and SRAMs without fillers. Hold is the worst slack of
each corner.

============================  ============  ============  ============
Figure                        Run 10        Run 11        Run 12
                              (global       (global       (detailed
                              route)        route)        route)
============================  ============  ============  ============
cells                         119,235       119,282       119,755
fillers                       .             .             144,993
utilization                   58.6%         58.6%         58.7%
global route overflow         3 tracks      0             .
setup WNS, slow               -0.013 ns     +0.264 ns     +0.408 ns
setup TNS, slow               -0.0 ns       0.0 ns        0.0 ns
hold WNS, slow                +0.140 ns     +0.235 ns     +0.328 ns
hold WNS, fast                +0.065 ns     +0.101 ns     +0.123 ns
router DRC violations         .             .             401 (grid)
antenna violations            .             0             0
wire length                   8.34 m        8.33 m        6.26 m
vias                          814,669       813,530       935,477
stage wall time               9 s           19 s          42 s
============================  ============  ============  ============

The global router's wire length counts gcell to gcell and is not comparable
with the detailed router's.

What did not run
----------------

- The Metal5 spacing at the strap crossings was not repaired, because it lies
  in the power grid stage, which was left unchanged here. The PDK's KLayout
  rule deck has not been run, so whether it flags these shapes is unchecked.
- No sign-off timing, LVS or GDS merge ran on the routed layout, and no
  ``ci`` run took in the new stages.
- Setup was not repaired after detailed routing. It needed none at +0.408 ns.
- The clock skew was not bounded, and the open points of run 10 on the tree
  stand.

Grid spacing fixed (run 13)
---------------------------

The 401 router markers were Metal5 spacing faults 0.18 um high, one at each
crossing of a horizontal Metal5 strap with a TopMetal1 strap's via stack, for
example:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:VSS
       bbox = (64.7900, 68.3500) - (68.7700, 68.5300) on Layer Metal5

The power grid script gave the Metal5 strap's offset as its lower edge, while
the grid builder takes the offset as the strap's centre line. Each strap
therefore sat 0.7 um below the middle of its row, 0.18 um from the Metal5 pads
of the rail's via stack. With the offset at the centre line the strap keeps
0.88 um to the pads on both sides. The whole flow was run again from the power
grid on.

============================  ===========  ===========
Figure                        Run 12       Run 13
============================  ===========  ===========
router violations             401          0
global-route overflow         0            0
setup WNS, slow               +0.408 ns    +0.362 ns
hold WNS, slow                +0.328 ns    +0.331 ns
hold WNS, fast                +0.123 ns    +0.122 ns
antenna violations            0            0
signal wire length            6.26 m       6.25 m
============================  ===========  ===========

Slack here is the flow's own report on its extracted wires; the sign-off timing
check has not run on this layout, and no GDS has been merged.

.. image:: routed.png
   :width: 600

The picture of run 13 is drawn by ``flow/picture.tcl`` from
``build/flow/9_route.def``, with the supply nets hidden.

Clock trees and global route
============================

Runs 09 and 10 take the placed ten-lane netlist of run 07 (116,375 cells,
14,474 clk sinks including the six SRAMs, 85 on hclk) through clock tree
synthesis, timing repair and global routing. Setup is timed at the slow
corner (1.08 V, 125 C) and hold at both the slow and the fast corner (1.32 V,
-40 C for the cells, -55 C for the SRAMs), with the derates and uncertainty of
the functional SDC. Wires are estimated from the placement in run 09 and from
the global routes in run 10.

Clock trees
-----------

The tree builder was run with leaf clusters of 8 sinks and a buffer distance
of 160 um, because Liberty's fanout limit of 8 applies to the clock nets too.
No clock net breaks a slew, capacitance or fanout limit afterwards. Each clock
gets its own tree from its port, which sits at the middle of the north edge.

=================================  ====================  ==============
Figure                             clk                   hclk
=================================  ====================  ==============
sinks                              14,474                85
buffers and inverters added        4,166                 22
levels                             28 to 38              6
insertion delay (builder, slow)    2.180 to 2.888 ns     0.407 to 0.409 ns
skew (builder, slow)               708 ps                2.4 ps
latency at sinks, slow corner      2.071 to 3.034 ns     0.387 to 0.430 ns
latency at sinks, fast corner      0.956 to 1.403 ns     0.183 to 0.206 ns
=================================  ====================  ==============

The clk tree is deep and its skew is large, because the builder is free to
spend skew on the data paths when no ``-max_skew`` is given. The SRAM clock
pins come out earliest of all sinks at both corners (``A_CLK`` of
``pairs[3].align.memory.macro`` at 2.071 ns against 3.034 ns for the latest
register), which is what the SRAM read paths need. The clock gates of the
pairs sit higher in the tree (1.25 ns), so the setup skew that
``report_clock_skew`` gives for clk (1.859 ns) is that of a gating check, not
of a register pair. Paths from the root to two registers differ by up to 30
cells, which a strict sign-off may charge for.

After the tree the SDC is read again with ``clock_tree_built`` set, so that
the port budgets follow the tree's latency, and the clocks are propagated.

Timing repair
-------------

Setup repair started from 29 failing endpoints (WNS -1.220 ns, TNS -18.8 ns
with the built tree) and closed them by sizing and rebuffering. It removed
2,938 buffers, inserted 1,558 and resized 5,954 cells. Hold repair with a
margin of 0.1 ns found 295 endpoints under the margin and inserted 154 hold
buffers. Afterwards the endpoints nearest the margin, at 0.100 and 0.101 ns at the
fast corner, are SRAM data and address inputs, register pairs and an input. The
stage ends with a detailed placement, and check_placement is clean.

============================  ============  ============  ===========
Figure                        Run 07        Run 09        Run 10
                              (placed)      (clock tree)  (global
                                                          route)
============================  ============  ============  ===========
cells                         116,375       119,235       119,235
cells added                   .             2,860         0
utilization (cells, SRAMs)    57.4%         58.6%         58.6%
setup WNS, slow               -0.038 ns     +0.527 ns     -0.013 ns
setup TNS, slow               -0.1 ns       0.0 ns        -0.0 ns
hold WNS, slow                -0.511 ns     +0.228 ns     +0.140 ns
                              (ideal)
hold WNS, fast                .             +0.100 ns     +0.065 ns
setup WNS, fast               .             +1.991 ns     +2.256 ns
global route overflow         .             .             3 tracks
stage wall time               .             56 s          9 s
============================  ============  ============  ===========

Global route
------------

Global routing uses Metal2 to Metal5 with capacity reductions of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, which keeps room for pin
access on the lower layers. The floorplan's tracks are already on the cells'
grid (0.48 um across, 0.42 um along the rows). The route converged to three
overflowing gcell edges, all vertical, around (1,650, 1,120) um near
``registers.nco_rate_shadow``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          310401        125813           40.53%             0 /  1 /  1
   Metal3          571722        206256           36.08%             0 /  0 /  0
   Metal4          751562        257492           34.26%             0 /  1 /  2
   Metal5         1027200        263102           25.61%             0 /  0 /  0
   Total          2660885        852663           32.04%             0 /  2 /  3

The total wire length is 8.34 m with 814,669 vias. We tried five other sets of
adjustments (Metal2 from 0.5 to 0.65, Metal3 from 0.4 to 0.5, Metal4 and
Metal5 at 0.1 or 0.15). They left one or two overflowing edges, so the hot
spot is a local one, and the adjustments above were kept.

With wires estimated from the global routes, setup at the slow corner reads
about 0.54 ns worse than after the tree. One endpoint misses, in the register
read multiplexer, and part of the loss is the tree's skew against it:

.. code-block:: text

   Startpoint: bridge.bus_addr[8]$_DFFE_PP_
   Endpoint: registers.bus_rdata[17]$_DFFE_PP0P_
                               3.084    3.084   clock network delay (propagated)
                                        8.984   data arrival time
                               2.790    9.240   clock network delay (propagated)
                              -0.355    8.971   library setup time
                                       -0.013   slack (VIOLATED)

The launching register is clocked 0.294 ns after the capturing one. The next
endpoints of the same multiplexer (``bus_rdata[11]``, ``[4]``) pass by 0.011
and 0.045 ns. Fast-corner hold fell from 0.100 to 0.065 ns on an SRAM data
input (``pairs[2].align.pack_b[15]`` to ``pairs[2].align.memory.macro``). It
still passes, but it no longer holds the 0.1 ns margin.

What did not run
----------------

- Detailed routing did not run, because global routing left overflow.
- No timing repair ran on the global routes, so the -0.013 ns endpoint and
  the hold margin into the SRAMs are still open.
- A root buffer at the centre of the core was tried. The tree builder removed
  it when it rebuilt the clk net, and building from the buffer's own net gave
  a broken tree (slews of 28 ns). Neither went into the flow, so the clk root
  is at the port.
- The skew was not bounded. A run with ``-max_skew`` and the SRAM clock pins
  hung on the tree after the build are the next things to try.
- No parasitic extraction, fill or sign-off ran on these stages.

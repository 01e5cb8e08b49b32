Clock tree from the centre, early SRAM clocks and scan chains
=============================================================

Runs 14 and 15 rebuild the clock tree as the floorplan plans it and stitch the
scan chains. Run 14 compares trees on the placed database of run 13 (before
stitching), each built and repaired by ``flow/cts.tcl`` and timed at both
corners on placement estimates. Run 15 is the whole flow with the chains
stitched, from the floorplan to the GDS (``make gds``, 3 min 8 s on 8
threads).

The tree
--------

The tree of run 09 was unbounded in skew. The builder spent skew on timing and
strung 28 to 38 cells between the port and a register, for 2.18 to 2.89 ns of
latency and 708 ps of skew, with the root at the north port. A bound on the
tree's skew (the router's own option, set in ``tools/tools.mk``) cut that to 8
to 11 cells. A kept ``sg13g2_buf_16`` at the core's centre then became the
root (``flow/clock_root.tcl``), so that every branch starts from the same
point and the port reaches it by one buffered trunk.

The bound costs setup, because the builder no longer delays capture flops of
long paths. The worst paths after the bounded tree were the SRAM reads into
the memory-test compare flops, 5.59 ns of access at the slow corner. Moving
each SRAM clock pin two buffers up its branch (``flow/sram_taps.tcl``) starts
the access earlier. The pins keep the fanout limit of 8, and a clock gate ends
the walk, so the SRAMs of a pair stay behind their gate.

=========================  ======  ===============  ======  =======  =========  =========
Tree (run 14)              Depth   Latency, slow    Skew    Buffers  Setup,     Hold,
                                                                     slow       slow
=========================  ======  ===============  ======  =======  =========  =========
run 09: no bound, port     28-38   2,180-2,888 ps   708 ps  4,166    +0.527 ns  +0.228 ns
bound 0.25 ns, port        8-11    1,545-1,817 ps   272 ps  2,444    +0.072 ns  +0.138 ns
bound 0.25 ns, centre      8-10    1,507-1,789 ps   282 ps  2,457    +0.103 ns  +0.151 ns
bound 0.15 ns, centre      9-10    1,760-1,866 ps   106 ps  2,463    +0.008 ns  +0.108 ns
bound 0.25 ns, centre,     8-10    1,507-1,789 ps   282 ps  2,447    +0.183 ns  +0.200 ns
SRAM pins two levels up
=========================  ======  ===============  ======  =======  =========  =========

Latency and skew are the builder's own figures before the SRAM taps. Fast-corner
hold was repaired to +0.100 ns in every case. The bound of 0.15 ns halved the
skew but left 8 ps of setup, so the flow keeps 0.25 ns with the SRAM taps.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs right after global placement, before the
repairs, so that the chain nets and ``scan_en`` are buffered with the rest.
It traces each scan flop's clock back to ``clk`` or ``hclk`` through gates,
buffers and inverters, splits the 14,452 ``clk`` flops into 15 vertical bands
of equal count and orders each band down its west half and back up its east
half. The 85 ``hclk`` flops form chain 15. A synchronizer's first stage always
moves with its own second stage, so no chain ends on one.

======  =====  =====  ===================  =================================================
Chain   Clock  Flops  Wire between flops   Last flop
======  =====  =====  ===================  =================================================
0       clk    964    15,777 um            ``pairs[0].align.memory.difference[8]``
7       clk    963    14,335 um            ``bridge.xfer_ack``
14      clk    963    13,245 um            ``filter.column_buffer[0][18]``
15      hclk   85     2,057 um             ``slave.hrdata[20]``
======  =====  =====  ===================  =================================================

Eight chains ended on flops without a reset, which left ``scan_out`` unknown
after reset. Run 18 in the record of the whole sign-off moves a flop with a
reset to the end of each chain. Chains 0 to 14 hold 963 or 964 flops each. The stitched placement has 1.0% more
wire than the unstitched one, and the 20 buffers and inverters that held
``scan_out`` low are gone.

The routed block (run 15)
-------------------------

::

  Clock root clock_root20075 at (1254.72, 841.05) um
  [INFO CTS-0901]  Latency 1568.0 - 1854.7 ps, skew 286.7 ps, ...
  SRAM clock taps: 43 levels up, 8 buffers removed
  slow setup worst slack 0.375 ns, total negative slack 0.0 ns
  slow hold worst slack 0.318 ns
  fast hold worst slack 0.121 ns
  router DRC violations 0

The last incremental global route left 2 tracks over on 2 gcell edges, which
the detailed router cleared. ``flow/check_clocks.tcl`` on the extracted routed
block:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Group
     - Insertion, ns (min / mean / max)
     - Skew
   * - clk
     - slow
     - 14,452 flops
     - 1.571 / 1.667 / 1.837
     - 0.267 ns
   * - clk
     - slow
     - 22 SRAM pins
     - 1.133 / 1.204 / 1.367
     - 0.233 ns
   * - clk
     - fast
     - 14,452 flops
     - 0.695 / 0.732 / 0.792
     - 0.096 ns
   * - clk
     - fast
     - 22 SRAM pins
     - 0.511 / 0.541 / 0.604
     - 0.093 ns
   * - hclk
     - slow
     - 85 flops
     - 0.446 / 0.448 / 0.452
     - 0.006 ns
   * - hclk
     - fast
     - 85 flops
     - 0.192 / 0.193 / 0.194
     - 0.002 ns

The SRAM pins lead the flops' mean by 0.464 ns at the slow corner and
0.192 ns at the fast one. Utilization of the core is 58.78% (119,662 cells
without fillers and the six SRAMs), and all 22 pin checks pass.

The scan-shift simulation of the routed netlist passed (16 chains, 14,537
flops, 1,028 shifts, 6 s), and the routed netlist was proved equal to the RTL
with ``scan_en`` held at 0 (97 s).

Open points
-----------

* ``scan_en`` reaches 14,552 pins through a buffer tree 45 levels deep, 8.1 ns
  from the port at the slow corner by the placement estimate. Both modes hold
  ``scan_en`` by case analysis, so the change from shift to capture is timed
  in neither, and the tester must allow that time before a capture edge.
* The shift simulation runs without timing, and capture is not simulated.

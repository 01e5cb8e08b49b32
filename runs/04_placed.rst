Placed design at the slow corner
================================

Run 06 is the full netlist (123,464 cells, 16,711 flops, all swapped to scan
flops, chains not yet stitched) placed on the floorplan of the specification:
a 2,681.76 x 1,787.94 um core (ratio 1.4999), sized so that the synthesized
cells, the 13.3% that the scan swap adds and the SRAMs fill 56.1% of it. The
clock gates are instances of the RTL and are counted with the cells. Timing
is at the slow corner, 1.08 V and 125 C, with 5% derates, 3% setup
uncertainty, ideal clocks and wires estimated from the placement.

.. image:: placed.png
   :width: 600

============================  ==================
Figure                        Run 06
============================  ==================
placed cells                  135,540
cell area                     2.133 mm2
core area                     4.795 mm2
utilization (cells and SRAMs) 57.6%
delay channels used           58%, 59%, 57%
worst setup slack             -0.099 ns
total negative slack          -0.4 ns
worst hold slack (ideal)      -0.519 ns
placement overflow            0.099
check_placement               clean
============================  ==================

The paths that miss:

.. code-block:: text

   -0.099 bridge.bus_addr[4]        -> registers.bus_rdata[14]          16 cells
   -0.086 pairs[3].align.memory.macro -> pairs[3].align.memory.difference[17]
   -0.068 filter.nco_load           -> lanes[4].oscillator.rate[31]     33 cells
   -0.029 pairs[1].align.memory.macro -> pairs[1].align.memory.difference[31]
   -0.003 bridge.bus_addr[11]       -> registers.bus_rdata[5]

* The SRAM's slow clock-to-output (5.55 ns with the derate) leaves 0.34 ns for
  the port select and the XOR of the memory-test compare, and the scan flop's
  setup takes 0.37 ns. The early macro clock of the clock tree is planned to
  give this back.
* The register read multiplexer decodes the address and selects among about
  200 registers spread over the die in one cycle.
* The NCO load strobe leaves the filter in the east and reaches every lane's
  32-bit rate adder in the same cycle.

An earlier netlist of run 06's series gave -0.272 ns on the reference path of
a correlator (``registers.ref_shift`` through the shift, rounding and
saturation into ``lanes[10].correlate.ref_i``, 25 cells), which newer RTL no
longer shows. The spread between netlists was 0.05 to 0.27 ns.

All of these lie within the stage's target of -0.32 ns, and no timing repair
has run yet. The hold misses are the SRAM ``DIN`` and ``ADDR`` pins (about
0.5 ns at ten pins in the report), which the delay cells behind the clock tree
are planned for.

The floorplan check passes: outline, utilization, halos (no cell inside any),
orientation of every SRAM, pin sides and lane order, routing layers, and every
flop a scan flop on ``scan_en``. It was seen to fail on a DEF with pair 1 turned
R0 and ``hclk`` moved to the east edge (3 failures).

The early sign-off run on the placed DEF passed lock, sdc, constrained and
exceptions in both modes (SIGNOFF PARTIAL). It read a draft ``design.json``
written only for the run, because the project's own does not exist yet.

Not run: clock trees, routing, hold repair, the fast corner, chain stitching
and the full sign-off.

Scan enable in the functional mode
==================================

Runs 02 to 04 took the full netlist through the floorplan, pins, scan flop
swap, power grid, global and detailed placement, and timed the placed design
at the slow corner with 5% derates and the 3% setup uncertainty.

Run 02 left ``scan_en`` free in the functional constraints, with the
half-period budget of a compute-clock input, so that shift paths would get hold
repair in the flow. It placed at -0.103 ns, all of it on the memory-test
compare paths behind the SRAMs. Run 03, on a newer netlist, failed by 2.7 ns:

.. code-block:: text

   lanes[4].wave.sin[8]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)  5.893  8.572  -2.679 (VIOLATED)
   pairs[3].align.read_good$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)  5.893  8.572  -2.678 (VIOLATED)

The path ran from ``scan_en`` through a chain of 25 buffers that timing-driven
placement had built for the 16,700 scan enables, and 3.2 ns of input budget
left 3 ns for a tree that spans the die. In the functional mode ``scan_en`` is
held low, so this path exists in no real mode. We now hold ``scan_en`` at 0 by
case analysis in the functional SDC, as ``test_mode`` already was, and the
buffer tree is built for fanout alone (``repair_design -case_ports``).

======  =========  =========  ==============
Run     WNS (ns)   TNS (ns)   worst endpoint
======  =========  =========  ==============
03      -2.679     -1823.2    scan enable pins
04      -0.056     -0.3       SRAM compare register
======  =========  =========  ==============

Not checked: shift paths now get no hold repair from the functional
constraints. The first full pass must repair hold with the shift constraints
too, because flop-to-flop shift paths are the usual hold misses.

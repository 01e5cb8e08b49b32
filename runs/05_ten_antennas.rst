Antenna count from trial synthesis
==================================

The sizing rule takes the even ``ANTENNAS`` from 6 to 12 whose synthesized
cell count comes nearest 110,000. We synthesized the same RTL at twelve and at
ten lanes with the same script and constraints.

============  =========  ======================  ================
ANTENNAS      cells      of them buffers, ties   distance to 110k
============  =========  ======================  ================
12            123,315    6,074                   +13,315
10            106,538    5,616                   -3,462
============  =========  ======================  ================

Each pair of lanes (two NCOs, tables, rotators and correlators, and one delay
SRAM with its logic) costs about 8,400 cells, so eight lanes would give about
98,000 and is further away. ``ANTENNAS`` is therefore 10, with five delay SRAMs.
The specification's planned size of twelve lanes is corrected to ten.

With an odd number of pairs the west column holds two facing pairs and one
SRAM alone above the third channel, which carries lanes 8 and 9. The floorplan
and pin scripts and the floorplan check were extended for that case.

Run 07 placed the ten-lane netlist.

============================  ===========  ===========
Figure                        Run 06 (12)  Run 07 (10)
============================  ===========  ===========
synthesized cells             123,464      106,538
placed cells                  135,540      116,375
core                          2,681.76 x   2,489.28 x
                              1,787.94 um  1,659.42 um
core area                     4.795 mm2    4.131 mm2
utilization (cells and SRAMs) 57.6%        57.4%
delay channels used           58, 59, 57%  56, 60, 55%
worst setup slack             -0.099 ns    -0.038 ns
total negative slack          -0.4 ns      -0.1 ns
worst hold slack (ideal)      -0.519 ns    -0.511 ns
placement overflow            0.099        0.099
============================  ===========  ===========

Three endpoints miss in run 07, all within the stage's target of -0.32 ns:

.. code-block:: text

   -0.038 pairs[3].align.memory.difference[4]   SRAM DOUT to the memory-test compare
   -0.030 registers.bus_rdata[1]                 register read multiplexer
   -0.014 pairs[3].align.memory.difference[6]   SRAM DOUT to the memory-test compare

The floorplan check passes. No clock tree, timing repair or routing has run.

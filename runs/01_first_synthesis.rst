First synthesis
===============

The first synthesis of the complete RTL (twelve lanes, six delay SRAMs and the
covariance SRAM) ran at the slow corner against the functional constraints,
with the registers kept under their RTL names and polarity.

.. code-block:: text

   122030 2425408.130000 cells
     6 577599.750000   RM_IHPSG13_2P_256x32_c2_bm_bist
     1  49488.500000   RM_IHPSG13_1P_256x32_c2_bm_bist
   16295 798272.496000   sg13g2_dfrbpq_1
     161   8179.315200   sg13g2_dfrbpq_2
      18    555.206400   sg13g2_slgcp_1

=====================  ===========  ===========
Figure                 Planned      Synthesized
=====================  ===========  ===========
cells                  about 110,000  122,030
flops                  about 12,000   16,456
standard-cell area     about 1.9 mm2  1.80 mm2
=====================  ===========  ===========

The count is 11% over the plan. The RTL was still changing while the flow was
built, and the later netlists at twelve lanes gave 122,735 to 123,781 cells
(123,464 and 16,711 flops in run 06). The sizing rule sets ``ANTENNAS`` to the
even value from 6 to 12 whose synthesis comes nearest 110,000 cells, which is
10 (run 07). The hold delay cells at the SRAM inputs are not in these counts,
since the layout adds them behind the clock tree.

The synthesis estimate already named the slowest path: SRAM ``B_DOUT`` into the
memory-test compare register of the SRAM wrapper, missed by 0.04 to 0.09 ns
with ideal clocks.

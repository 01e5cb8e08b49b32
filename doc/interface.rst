============================
Combining core interface
============================

This is what the combining core shows at its ports and registers. N stands for
``ANTENNAS`` (even, 6 to 12), P = N/2 and S = N + 2. N is 10 in
``combining_core`` (release 1.0) and 12 in the derivative
``combining_core_a12``, which has the same ports with a wider ``ch_sample``.
Where a figure follows N it is given for both. The behaviour behind the
registers is described in the specification (Combining core specification).
Edge and cycle numbers count ``clk`` as there: edge t is rising edge t, and
cycle t is the clock period that ends with edge t.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 10 10 57

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 6.45 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low, asserted asynchronously and
       released through two flops on ``clk`` (raw when ``test_mode`` is high)
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 20 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - reset of the ``hclk`` domain, active low, used directly
   * - ``ch_sample``
     - in
     - 16 N (160, 192)
     - ``clk``
     - lane k in bits 16k+15 .. 16k, I in 16k+15 .. 16k+8 and Q in
       16k+7 .. 16k, each 8-bit two's complement
   * - ``ch_valid``
     - in
     - 1
     - ``clk``
     - all lanes' samples of this cycle are valid
   * - ``ch_epoch``
     - in
     - 1
     - ``clk``
     - epoch strobe, marks the sample of the same cycle
   * - ``dm_sample``
     - out
     - 32
     - ``clk``
     - combined sample, I in 31:16 and Q in 15:0, 16-bit two's complement
   * - ``dm_valid``
     - out
     - 1
     - ``clk``
     - ``dm_sample`` is valid in this cycle
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type (NONSEQ and SEQ start a transfer, IDLE and BUSY do not)
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 = write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - only 3'b010 (word) is legal
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has completed
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - low while the slave extends the data phase
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 = OKAY, 1 = ERROR
   * - ``bist_start``
     - in
     - 1
     - async
     - a rising edge starts the memory test (two-flop synchronizer on
       ``clk``, reset high)
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - memory test has finished
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - memory test found a failing bit
   * - ``scan_en``
     - in
     - 1
     - ``clk`` (in test)
     - scan enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: raw ``rst_n``, every SRAM access blocked
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs (chains 0 to 14 on ``clk``, chain 15 on ``hclk``)
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, tied low in the RTL and stitched in the layout

``dm_sample``, ``dm_valid``, ``bist_done``, ``bist_fail``, ``hrdata``,
``hreadyout`` and ``hresp`` leave directly from flops. Every ``ch_*`` bit is
registered in the input register before any logic.

.. list-table:: Port timing (``func`` mode)
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input delay
     - output delay
   * - ``ch_*`` against ``clk``
     - 2.6 ns
     -
   * - ``dm_*`` against ``clk`` (30 fF load)
     -
     - 3.2 ns
   * - AHB ports and ``hresetn`` against ``hclk``
     - 9 ns
     - 9 ns
   * - other ports
     - 50% of the period
     - 50% of the period

In ``shift`` mode both clocks run at 40 ns and every port has 40% of the
period.

Antenna count
-------------

Only ``ch_sample`` changes with N. The west edge carries ``ch_sample``,
``ch_valid`` and ``ch_epoch``, the east edge ``dm_sample`` and ``dm_valid``, and
the north edge every other port.

.. list-table:: Pins at each count
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - rule
     - N = 10
     - N = 12
   * - ``ch_sample`` width, lane k in bits 16k+15 .. 16k
     - 16 N
     - 160 (lanes 0 to 9)
     - 192 (lanes 0 to 11)
   * - west pins
     - 16 N + 2
     - 162
     - 194
   * - east pins
     -
     - 33
     - 33
   * - north pins
     -
     - 127
     - 127
   * - pins in all
     - 16 N + 162
     - 322
     - 354

The west pins are grouped by delay channel, so that each lane enters at the
height of the channel that holds its input register. Within a channel the
lanes run north to south in lane order, each lane's bits from 16k+15 down to
16k. ``ch_valid`` and then ``ch_epoch`` sit in the middle channel, between
lanes 5 and 6, at both counts. ``flow/pins.py`` places the pins by this rule.
At N = 10 the pin table ``views/combining_core_pins.csv`` shows 162 west, 33
east and 127 north pins.

.. list-table:: West pins by channel, north to south
   :header-rows: 1
   :widths: 16 24 12 24 12

   * - channel
     - lanes at N = 10
     - pins
     - lanes at N = 12
     - pins
   * - 0
     - 0 to 3
     - 64
     - 0 to 3
     - 64
   * - 1
     - 4 and 5, ``ch_valid``, ``ch_epoch``, 6 and 7
     - 66
     - 4 and 5, ``ch_valid``, ``ch_epoch``, 6 and 7
     - 66
   * - 2
     - 8 and 9
     - 32
     - 8 to 11
     - 64


Data ports
==========

Input
-----

The input register takes ``ch_sample``, ``ch_valid`` and ``ch_epoch`` at every
edge. The sample on the pins in cycle n (before edge n) is sample n. A sample
with ``ch_valid`` low is stored as zero in the delay line and breaks the run of
valid samples that ``dm_valid`` depends on. ``ch_epoch`` marks sample n as an
epoch. The first sample taken after ``rst_n`` is released is the one on the
pins in cycle r+2, where edge r is the first edge at which the reset
synchronizer's first flop sees ``rst_n`` high.

Output
------

Sample n of a lane with delay D is on ``dm_sample`` in cycle n+11+D (loaded at
edge n+10+D), so the latency port to port is 11 + D cycles for every lane.
``dm_sample`` is the sum of the enabled lanes' rotated samples, each with its
own delay, and 0 after reset. For the output loaded at edge t the newest sample
is m = t-10, and ``dm_valid`` is high when all of these hold:

* some lane is enabled for the output,
* every sample from m - Dmax to m was taken with ``ch_valid`` high, where Dmax
  is the largest delay of the enabled lanes for that output,
* those samples were all taken after the last restart of a pair and after the
  last memory test,
* the output is not one of the two spoiled by a commit (see `Epoch switch`_),
* the output is not loaded at or after edge x+8 of a memory test whose
  ``BIST_BUSY`` rose at edge x (the samples after the test restart the run,
  see `Memory test`_).

``dm_sample`` is deterministic also while ``dm_valid`` is low, and the model
reproduces it, except at the two outputs spoiled by a commit that restarts a
pair, whose ``dm_sample`` is not defined.

Epoch switch
------------

Delays, enables and the NCO initial values change only at an epoch with
``CONTROL.COMMIT`` pending. ``ch_epoch`` counts whatever ``ch_valid`` is. For
the epoch sample n:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - when
     - what
   * - edge n+1
     - active delays and enables take the shadows, ``COMMIT`` clears.
       ``DELAY_ACTIVE`` and ``ENABLE_ACTIVE`` read the new values from cycle
       n+2.
   * - edge n+2
     - the NCO of every lane that the commit enables loads its
       ``NCO_PHASE[k]`` and ``NCO_RATE[k]`` shadows. Lanes that stay enabled
       keep their phase, rate and staged corrections.
   * - ``dm_sample`` edge n+10
     - first output with the new delays and enables, the lanes that the
       commit enables rotated by exactly their ``NCO_PHASE[k]``
   * - ``dm_sample`` edges n+10 and n+11
     - ``dm_valid`` low if any active delay changed or the commit restarts a
       pair. These two outputs are not accumulated.
   * - with ``RUN`` 1 and no dump yet in this run
     - first dump strobe in cycle n+2

A lane disabled at the commit stops after edge n+8 and holds zero in the sum. A
write to ``NCO_RATE[k]`` or ``NCO_PHASE[k]`` of a running lane has no effect
until the lane is disabled and then enabled again by a later commit. A pair
whose lanes were both disabled restarts, its delay line reads zero until it has
been written again, and ``dm_valid`` stays low until the run of valid samples
passes Dmax again.

Memory test
-----------

A rising edge on ``bist_start`` starts the test only while ``CONTROL.RUN`` and
``CONTROL.FILTER_EN`` are both 0, ``STATUS.UPDATE_BUSY`` and
``STATUS.INIT_BUSY`` are both 0 and no test is running. Otherwise the edge is
ignored. While the test runs the filter accepts no dump and starts no
initialisation, and a ``COV`` read waits for the end of the test.
``bist_done`` and ``bist_fail`` are registered on ``clk``.

``STATUS.BIST_BUSY`` rises at edge x, the third edge after the first edge at
which the synchronizer's first flop takes the high level of ``bist_start``,
and the start conditions are those of cycle x-1. A rising edge is ignored
while ``BIST_BUSY`` is high. While the test runs ``BIST_BUSY`` is 1, for 3,592
cycles from start to ``bist_done``, and ``dm_valid`` is low from edge x+8.
``bist_done`` rises at edge x+3,592, and the test is last active in cycle
x+3,596, the fourth cycle after that edge. So the first good words start at
sample x+3,596, and the run count starts at sample x+3,597. At its end
``bist_fail`` shows whether any compare failed, ``STATUS`` holds a fail bit for
each SRAM (six at N = 10, seven at N = 12, see `STATUS`_), and
``INIT_NEEDED`` is set. The synchronizer of ``bist_start`` resets high, so a
level held high through ``rst_n`` starts no test. The pin must fall and rise
again.


AHB access
==========

Transfers
---------

The slave takes a transfer in a cycle in which ``hsel``, ``hready`` and
``htrans[1]`` are high and its own ``hreadyout`` is high. Only single word
transfers are meant. A SEQ transfer is handled like a NONSEQ one, and IDLE and
BUSY get a zero-wait OKAY.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 50

   * - transfer
     - response
   * - ``hsize`` other than 3'b010, or ``haddr[1:0]`` not 0
     - ERROR
   * - address not in the map, or a lane index k >= N, a state index
       i >= S, or a covariance word w >= S(S+1)/2
     - ERROR
   * - write to a read-only register
     - ERROR
   * - any transfer while the ``clk`` side is in reset (ready flag low)
     - ERROR
   * - legal write
     - OKAY after the write has reached the register file
   * - legal read
     - OKAY with the data, after the ``clk`` side has answered

An ERROR response takes two cycles: the first with ``hreadyout`` low and
``hresp`` high, the second with both high. An ERROR for an illegal transfer is
given by the slave on its own and never reaches the ``clk`` side. A transfer can
be taken in the second cycle of an ERROR response.

Every legal access crosses to the ``clk`` side through the request/acknowledge
bridge, so the data phase is extended by wait states. With both clocks running
freely a read has 4 ``hclk`` wait states and a write 5. A transfer that follows
at once waits about 3 more cycles for the four-phase return of the one before.
The count depends on the phase of the two clocks, so the testbench must not
assume a fixed number. ``hrdata`` changes only when a transfer ends with OKAY:
a read loads its data and a write loads 0. ``hresetn`` sets it to 0.

.. list-table:: Slave states
   :header-rows: 1
   :widths: 18 12 10 60

   * - state
     - ``hreadyout``
     - ``hresp``
     - leaves when
   * - idle
     - 1
     - 0
     - a transfer is taken
   * - write data
     - 0
     - 0
     - next edge (``hwdata`` captured)
   * - start
     - 0
     - 0
     - the acknowledge of the previous transfer is seen low (request raised),
       or the ready flag is low (ERROR)
   * - wait
     - 0
     - 0
     - the acknowledge is seen (OKAY, read data copied), or the ready flag is
       low (ERROR)
   * - error, first cycle
     - 0
     - 1
     - next edge
   * - error, second cycle
     - 1
     - 1
     - next edge. A transfer can be taken here.

Read and write rules
--------------------

* Reads of write-only bits and of unused bits return 0.
* A read of a register returns the value of the ``clk`` side at the cycle in
  which the ``clk`` side executes the read.
* A read of ``STATE[i]`` or ``COV[w]`` waits (with ``hreadyout`` low) while an
  update or an initialisation of the filter runs, and a ``COV`` read also
  while a memory test runs, at most as long as the table below gives.
* A ``COV`` read on an idle filter returns its data four ``clk`` cycles after
  the register file has passed it on.
* A write takes effect in the ``clk`` domain at one edge, before the OKAY.

.. list-table:: Longest filter activity that holds a ``STATE`` or ``COV`` read
   :header-rows: 1
   :widths: 40 30 30

   * - activity
     - N = 10
     - N = 12
   * - update, dump to idle (full mask, model schedule)
     - 2,409 cycles, 15.5 us, about 780 ``hclk`` cycles
     - 3,571 cycles, 23.0 us, about 1,150 ``hclk`` cycles
   * - initialisation, W + 4 busy cycles
     - 82 cycles
     - 109 cycles
   * - memory test, ``COV`` reads only
     - 3,592 cycles
     - 3,592 cycles


Register map
============

Byte addresses, word access only. Reset values are those after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - address
     - name
     - access
     - content [reset]
   * - 0x000
     - ``ID``
     - RO
     - 0x43430400 + N (0x4343040A at N = 10, 0x4343040C at N = 12), 0x43430300 + N in revision 3,
       0x43430200 + N in revision 2, 0x43430100 + N in revision 1
   * - 0x004
     - ``CONTROL``
     - RW
     - run, filter enable, commit, filter initialisation [0]
   * - 0x008
     - ``STATUS``
     - RO
     - busy, memory test and initialisation flags
   * - 0x00C
     - ``DUMP_LOG2``
     - RW
     - [4:0] log2 of the dump interval, 14 to 21 [14]
   * - 0x010
     - ``REF_SHIFT``
     - RW
     - [2:0] right shift of the reference [0]
   * - 0x014
     - ``TIMEBASE``
     - RO
     - free-running cycle counter
   * - 0x018
     - ``UPDATE_COUNT``
     - RO
     - filter updates completed [0]
   * - 0x01C
     - ``DUMP_STAMP``
     - RO
     - time base at the last dump [0]
   * - 0x020
     - ``ENABLE``
     - RW
     - [N-1:0] lane enable shadow [0]
   * - 0x024
     - ``ENABLE_ACTIVE``
     - RO
     - [N-1:0] lane enables in force [0]
   * - 0x028
     - ``MEAS_MASK``
     - RO
     - [N-1:0] lanes measured at the last dump, [N] Doppler measured [0]
   * - 0x040 + 4k
     - ``DELAY[k]``
     - RW
     - [7:0] delay shadow of lane k [0]
   * - 0x080 + 4k
     - ``DELAY_ACTIVE[k]``
     - RO
     - [7:0] delay of lane k in force [0]
   * - 0x0C0 + 4k
     - ``NCO_RATE[k]``
     - RW
     - initial NCO rate of lane k, loaded when a commit enables the lane [0]
   * - 0x100 + 4k
     - ``NCO_PHASE[k]``
     - RW
     - initial NCO phase of lane k, loaded when a commit enables the lane
       [0]
   * - 0x140 + 4k
     - ``LOAD_STAMP[k]``
     - RO
     - time base at lane k's last NCO load by the filter [0]
   * - 0x180
     - ``Q_DOPPLER``
     - RW
     - FP32 process noise of the Doppler [0]
   * - 0x184
     - ``Q_RATE``
     - RW
     - FP32 process noise of the Doppler rate [0]
   * - 0x188
     - ``Q_PHASE``
     - RW
     - FP32 process noise of each lane phase [0]
   * - 0x18C
     - ``R_PHASE``
     - RW
     - FP32 noise of a lane phase measurement [0]
   * - 0x190
     - ``R_DOPPLER``
     - RW
     - FP32 noise of the Doppler measurement [0]
   * - 0x194
     - ``P0_DOPPLER``
     - RW
     - FP32 initial variance of the Doppler [0]
   * - 0x198
     - ``P0_RATE``
     - RW
     - FP32 initial variance of the Doppler rate [0]
   * - 0x19C
     - ``P0_PHASE``
     - RW
     - FP32 initial variance of each lane phase [0]
   * - 0x1C0 + 4i
     - ``STATE[i]``
     - RO
     - FP32 state i, i = 0 .. S-1 (waits during an update)
   * - 0x200 + 16k
     - ``CORR_I_LO[k]``
     - RO
     - bits 31:0 of lane k's dumped I accumulation, which a dump during an
       update leaves [0]
   * - 0x204 + 16k
     - ``CORR_I_HI[k]``
     - RO
     - bits 39:32, sign-extended to 32 bits [0]
   * - 0x208 + 16k
     - ``CORR_Q_LO[k]``
     - RO
     - bits 31:0 of lane k's dumped Q accumulation [0]
   * - 0x20C + 16k
     - ``CORR_Q_HI[k]``
     - RO
     - bits 39:32, sign-extended [0]
   * - 0x300
     - ``SUM_I_LO``
     - RO
     - bits 31:0 of the dumped I sum accumulation, which a dump during an
       update leaves [0]
   * - 0x304
     - ``SUM_I_HI``
     - RO
     - bits 39:32, sign-extended [0]
   * - 0x308
     - ``SUM_Q_LO``
     - RO
     - bits 31:0 of the dumped Q sum accumulation [0]
   * - 0x30C
     - ``SUM_Q_HI``
     - RO
     - bits 39:32, sign-extended [0]
   * - 0x340 + 4k
     - ``NCO_RATE_ACTIVE[k]``
     - RO
     - NCO rate of lane k in force [0]
   * - 0x400 + 4w
     - ``COV[w]``
     - RO
     - FP32 covariance word w = 0 .. S(S+1)/2 - 1 (waits during an update)

Every other address is unmapped and gives ERROR. Inside a lane array an
address with k >= N is unmapped, inside ``STATE`` one with i >= S and inside
``COV`` one with w >= S(S+1)/2.

Lane and state blocks
---------------------

Each lane array takes a block of 16 words (``CORR`` one of 16 groups of four
words), so its base addresses are the same at every N and only its mapped
part grows. The AHB slave answers a read or a write of an unmapped index with
ERROR on its own, and the transfer never reaches the register file. At N = 10
lane indices 10 to 15 of every lane array are unmapped, at N = 12 indices 12
to 15.

.. list-table:: Mapped and unmapped ranges of the indexed blocks
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - block
     - index
     - mapped, N = 10
     - ERROR, N = 10
     - mapped, N = 12
     - ERROR, N = 12
   * - ``DELAY[k]``
     - k < N
     - 0x040-0x064
     - 0x068-0x07C
     - 0x040-0x06C
     - 0x070-0x07C
   * - ``DELAY_ACTIVE[k]``
     - k < N
     - 0x080-0x0A4
     - 0x0A8-0x0BC
     - 0x080-0x0AC
     - 0x0B0-0x0BC
   * - ``NCO_RATE[k]``
     - k < N
     - 0x0C0-0x0E4
     - 0x0E8-0x0FC
     - 0x0C0-0x0EC
     - 0x0F0-0x0FC
   * - ``NCO_PHASE[k]``
     - k < N
     - 0x100-0x124
     - 0x128-0x13C
     - 0x100-0x12C
     - 0x130-0x13C
   * - ``LOAD_STAMP[k]``
     - k < N
     - 0x140-0x164
     - 0x168-0x17C
     - 0x140-0x16C
     - 0x170-0x17C
   * - ``STATE[i]``
     - i < S
     - 0x1C0-0x1EC
     - 0x1F0-0x1FC
     - 0x1C0-0x1F4
     - 0x1F8-0x1FC
   * - ``CORR_*[k]``, four words each
     - k < N
     - 0x200-0x29C
     - 0x2A0-0x2FC
     - 0x200-0x2BC
     - 0x2C0-0x2FC
   * - ``NCO_RATE_ACTIVE[k]``
     - k < N
     - 0x340-0x364
     - 0x368-0x37C
     - 0x340-0x36C
     - 0x370-0x37C
   * - ``COV[w]``
     - w < W
     - 0x400-0x534 (78 words)
     - 0x538-0x7FC
     - 0x400-0x5A0 (105 words)
     - 0x5A4-0x7FC

The ERROR columns list the indices at or above the count. A write to a
read-only block gives ERROR at every index.

The registers sized by N keep their addresses and grow in width. Unused bits
read 0, and ``ENABLE`` drops the bits of a write above N-1.

.. list-table:: Registers whose width follows N
   :header-rows: 1
   :widths: 26 26 24 24

   * - register
     - field
     - N = 10
     - N = 12
   * - ``ENABLE``, ``ENABLE_ACTIVE``
     - lane enables, [N-1:0]
     - bits 9:0
     - bits 11:0
   * - ``MEAS_MASK``
     - lanes [N-1:0], Doppler [N]
     - lanes 9:0, Doppler bit 10
     - lanes 11:0, Doppler bit 12

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - bit
     - name
     - function
   * - 0
     - ``RUN``
     - dumps run while 1. The first dump follows the first epoch after it is
       set.
   * - 1
     - ``FILTER_EN``
     - the filter updates at each dump while 1
   * - 2
     - ``COMMIT``
     - writing 1 arms a commit. Reads 1 while it is pending. The epoch that
       applies the shadows clears it. Writing 0 has no effect.
   * - 3
     - ``FILTER_INIT``
     - writing 1 requests an initialisation of the filter. Reads 1 from the
       write until the initialisation has started, and while it runs. Writing
       0 has no effect. The next accepted dump after the initialisation
       measures nothing.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bit
     - name
     - meaning
   * - 0
     - ``UPDATE_BUSY``
     - a filter update runs
   * - 1
     - ``BIST_BUSY``
     - the memory test runs
   * - 2
     - ``BIST_DONE``
     - the memory test has finished
   * - 3
     - ``BIST_FAIL``
     - the memory test found a failing bit
   * - 4
     - ``COMMIT_PENDING``
     - a commit waits for an epoch
   * - 5
     - ``INIT_BUSY``
     - a filter initialisation is pending or running
   * - 6
     - ``INIT_NEEDED``
     - set by reset and by the memory test, cleared by an initialisation
   * - 16+p
     - SRAM fail
     - the delay SRAM of pair p failed the memory test, p = 0 .. P-1
   * - 16+P
     - SRAM fail
     - the covariance SRAM failed the memory test

Each SRAM's wrapper sets its own fail bit, and ``BIST_FAIL`` (and the
``bist_fail`` pin) is their OR at the end of the test.

.. list-table:: SRAM fail bits
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - N = 10
     - N = 12
   * - delay SRAM of pair p (lanes 2p and 2p+1)
     - bit 16+p, bits 16 to 20
     - bit 16+p, bits 16 to 21
   * - covariance SRAM
     - bit 21
     - bit 22
   * - SRAMs in all
     - 6
     - 7

DUMP_LOG2
---------

Bits 4:0 of the write are clamped: a value below 14 stores 14, and one above 21
stores 21 (a write of 0x20 stores 14). The dump interval is
2\ :sup:`DUMP_LOG2` cycles. A new value takes effect at the next dump, and the
filter samples the register at that same dump for the interval that has just
ended. A change while ``RUN`` is 1 therefore gives one update the wrong
interval length, so software changes it only while ``RUN`` is 0.

TIMEBASE
--------

The time base resets to all ones and steps at every ``clk`` edge, so edge r+2,
where the first west sample is taken, loads 0. A stamp of a pulse in cycle t
holds the time base of that cycle, which is t - (r+3).
``DUMP_STAMP`` is the time base in the cycle of the dump strobe, and
``LOAD_STAMP[k]`` the time base in the cycle of the NCO load strobe for every
lane that loads. An update that loads on time gives
``LOAD_STAMP[k] - DUMP_STAMP`` = 8,192.

Covariance words
----------------

``COV[w]`` holds element P(i, j) of the upper triangle, j >= i, at

   w(i, j) = i S - i (i - 1) / 2 + (j - i)

so ``COV[0]`` is P(0, 0), ``COV[S]`` is P(1, 1) and ``COV[S(S+1)/2 - 1]`` is
P(S-1, S-1). State and covariance indices are 0 for the Doppler, 1 for the
Doppler rate and 2+k for the phase of lane k.

Consistent block reads
----------------------

A single read of ``STATE`` or ``COV`` never returns a half-updated word,
because it waits for a running update or initialisation to finish. A block
read can span an update. Software reads ``UPDATE_COUNT`` before and after a
block read and repeats the block if the two values differ. Equal values mean
that every word of the block came from the same filter state.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - AHB read of ``COV`` or ``STATE`` against the sequencer
     - the read waits until the update or initialisation has ended, then
       returns the new value. The sequencer never waits for AHB.
   * - shadow write (``DELAY``, ``ENABLE``, ``NCO_RATE``, ``NCO_PHASE``)
       against an epoch with a commit pending
     - a write that reaches the register file at edge n or earlier is applied
       by the epoch of sample n. A write that would land on edge n+1, the edge
       that copies the shadows, is held to edge n+2, so every write falls
       wholly before or after the copy. One after the copy waits for the next
       commit. Software must not write shadows while ``COMMIT`` reads 1,
       because it cannot tell which case it met.
   * - shadow write without a commit pending
     - never applied until a commit, whatever epochs come
   * - ``COMMIT`` written against an epoch
     - a write at edge n or earlier is applied by epoch sample n. A write
       that would land on the copy edge n+1 is held to n+2 and stays armed
       for the next epoch. Writing 1 while pending changes nothing.
   * - NCO staging against the load
     - the last staging write comes at least 5,785 cycles before the load at
       N = 10 (4,623 at N = 12). Staged corrections are cleared after the
       load.
   * - ``FILTER_INIT`` written while an update runs
     - the initialisation starts in the first cycle after the update. A
       second request while one is pending or running is merged with it,
       except in its last busy cycle, where it starts a new initialisation.
   * - initialisation against a load
     - the load still takes place at its dump plus 8,192 cycles, with the
       words staged before the initialisation. Wherever the initialisation
       starts in the interval, before, at or after the load, the next
       accepted dump measures nothing: ``MEAS_MASK`` reads 0, no NCO loads and
       every correction is booked as 0. The accepted dump after it measures
       the lanes but takes no Doppler measurement. In revision 2 (``ID``
       0x43430200 + N) the first update after an initialisation measured as
       usual, with part of the old correction in its interval.
   * - dump while ``FILTER_EN`` is 0, while an initialisation is pending or
       running, while the memory test runs, or within 8,191 cycles of the last
       accepted dump
     - ignored by the filter. If a load with a non-empty mask was pending
       (its 8,192 cycles not yet over, or its load in that cycle), the next
       accepted dump measures nothing: ``MEAS_MASK`` reads 0, no NCO loads,
       the state keeps d and books every correction as 0, and the accepted
       dump after it takes no Doppler measurement. Otherwise the next
       accepted dump predicts the lanes with alpha = 0 and takes no Doppler
       measurement. In revision 1 (``ID`` 0x43430100 + N) every case took
       the second outcome. A dump refused from the ``FILTER_INIT`` request to
       the initialisation's start leaves the initialisation's outcome. One
       refused while the initialisation runs gives its own outcome, by the
       load pending at that dump.
   * - ``FILTER_EN`` cleared during an update
     - the update and its load complete
   * - dump during an update, such as the first dump after ``RUN`` is cleared
       and set
     - refused by the filter as above. The accumulators restart, but the dump
       registers keep the data of the running update's dump, so ``CORR_*`` and
       ``SUM_*`` read during an update return that dump and the update uses it
       to its end.
   * - commit against a filter load at the same edge
     - a lane that the commit enables loads its initial values, and its staged
       correction is cleared and lost. Lanes that stay enabled take the
       filter's load as usual.
   * - staging write in the cycle of a load
     - kept for the next load. The load uses the staged values from before
       the write.
   * - commit while the filter runs
     - lanes that stay enabled keep their NCO phase, rate and corrections. A
       lane that the commit enables starts from its shadows and joins the
       measurements after one whole dump interval.
   * - ``NCO_RATE[k]`` or ``NCO_PHASE[k]`` written while lane k is enabled
     - no effect on the NCO until the lane is disabled and then enabled again
       by a later commit
   * - memory test requested during traffic (``RUN`` or ``FILTER_EN`` set)
     - the request is ignored, traffic is not disturbed
   * - memory test requested while an update runs or an initialisation is
       pending or running (``UPDATE_BUSY`` or ``INIT_BUSY`` set), also after
       ``FILTER_EN`` was cleared
     - the request is ignored, and the update or initialisation completes on
       its own data. Software waits for both flags to read 0 first.
   * - ``FILTER_INIT`` written while the memory test runs
     - ``INIT_BUSY`` reads 1, and the initialisation starts when the test has
       ended. ``INIT_NEEDED``, set by the end of the test, clears when the
       initialisation ends, and every covariance word then holds its initial
       value.
   * - ``COV`` read while the memory test runs
     - waits for the end of the test
   * - ``RUN`` or ``FILTER_EN`` written while the memory test runs
     - stored as usual. The test runs to its end.
   * - ``bist_start`` edge while a test runs, or with ``test_mode`` high
     - ignored and not remembered
   * - AHB write racing ``rst_n``
     - if the acknowledge was seen before the ready flag fell, OKAY.
       Otherwise ERROR. Either way ``rst_n`` leaves every register at its
       reset value.
   * - AHB write racing ``hresetn``
     - the transfer is abandoned on the bus. The write may or may not take
       effect (the order is free), and software must write the register
       again.
   * - AHB read racing ``hresetn``
     - the read may execute on the ``clk`` side, which has no side effect.
       No data is returned.
   * - ``STATE`` or ``COV`` read waiting for an update when ``hresetn``
       asserts
     - the read finishes in the register file without an acknowledge. A
       transfer after the release waits for it, up to the length of an
       update, and then gets its own data.
   * - transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - taken normally
   * - transfer in the first ``hclk`` cycles after ``rst_n`` rises
     - ERROR until the ready flag has reached the ``hclk`` side. The flag
       rises at edge r+4 when no request is pending and is seen within three
       ``hclk`` edges after that, so a transfer taken in the first ``hclk``
       cycle after the release always gets ERROR.
   * - request from before ``rst_n`` still high after the release
     - the ready flag stays low until the bridge has seen the request low,
       so the slave ends that transfer with ERROR whatever the reset's
       length


Resets
======

Each reset must be held low for at least 8 ``hclk`` cycles (160 ns), alone or
together with the other, and both clocks must run during it. The specification
derives the figure and states what a reset of one domain alone does.

==============================
Combining core specification
==============================

The combining core aligns, derotates and sums the antenna streams of a
deep-space arraying receiver, and tracks the carrier phase of every antenna
with a Kalman filter. It lies in the chip's data path between the channelizer
on the west edge and the telemetry demodulator on the east edge. The block is
one flat level, ``combining_core``, in IHP SG13G2.

The number of antennas is the parameter ``ANTENNAS``, which may be any even
value from 6 to 12. Release 1.0 is ``combining_core`` at 10, the parameter's
default, which the sizing rule gives (see `Size`_). The derivative
``combining_core_a12`` wraps ``combining_core`` at 12 with the same ports, only
``ch_sample`` being wider. We write N for ``ANTENNAS``, P = N/2 for the number
of antenna pairs and S = N + 2 for the number of filter states. Every figure
that follows N is given for both configurations (see `Antenna count`_).
Physical figures (cells, area, timing, clock trees, scan bands) are those of
release 1.0 and its runs, unless they are marked otherwise.

The block has four revisions, which ``ID`` tells apart. Revision 1 is the RTL
of releases 1.0 and 1.1. Revision 2 is revision 1 with functional ECO 1, which
corrects the filter's predicted measurements (see `Predicted measurement`_ and
`Accepted dumps`_) and is built as an ECO on each level's release 1.1 layout.
Revision 3 is revision 2 with functional ECO 2, which makes every
initialisation mark its interval as broken with a load pending (see
`Initialisation`_). Revision 4 is revision 3 with functional ECO 3, which
keeps an update's dump registers through the dumps that come while it runs
and keeps the memory test and the filter apart on the covariance SRAM (see
`Dump timing`_ and `Memory test`_), built as an ECO with added cells on each
level's release 1.4 layout. This document describes revision 4 and says where
the earlier revisions differ.

Two clocks run the block. The compute clock ``clk`` (6.45 ns, 155 MHz) runs
everything except the AHB slave, which runs on the fabric clock ``hclk``
(20 ns, 50 MHz). The two are asynchronous. The ports, the registers and the
outcome of every collision between requests are given in the interface
specification (Combining core interface).

Time is counted in ``clk`` cycles. Edge t is rising edge number t of ``clk``,
and cycle t is the clock period that ends with edge t. A signal in cycle t is
sampled by edge t, and a register loaded at edge t shows its new value in cycle
t+1.

.. contents::
   :local:
   :depth: 1


Data flow
=========

Every lane carries one complex sample per cycle (8-bit I and Q). The input
register takes all lanes, ``ch_valid`` and ``ch_epoch`` at the west edge. Each
antenna pair shares one two-port SRAM, which delays each of its two lanes by a
programmable 0 to 255 samples. Each lane then has its own NCO, which drives a
sin/cos table and a rotator that derotates the sample to 10-bit I and Q. The
combiner at the center adds the enabled lanes exactly, and the sum leaves on
the east edge as ``dm_sample``.

The sum also fans back to a correlator in every lane. Each correlator forms its
reference from the sum minus its own sample, and accumulates its own sample
against the conjugate reference over a dump interval. A sum accumulator
integrates the combined output itself over the same interval. At each dump the
filter engine turns these accumulations into phases, runs one Kalman update on
the FP32 FMA, and writes phase and rate corrections into the NCOs exactly
8,192 cycles after the dump.

The register file, the time base and all readback live in the ``clk`` domain.
The AHB slave passes each access to it through one request/acknowledge bridge.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 34 10 38

   * - unit
     - modules
     - count
     - function
   * - delay alignment
     - ``delay_align``
     - P
     - pair packing, one 2P 256x32 SRAM, read pointers from each lane's delay
   * - NCO
     - ``nco``
     - N
     - 32-bit phase and rate, staged correction loaded at an exact cycle
   * - sin/cos
     - ``sincos_rom``
     - N
     - 10-bit sin and cos from a 256-entry quarter-wave table
   * - rotator
     - ``rotator``
     - N
     - complex multiply, rounded half to even to 10-bit I and Q
   * - combiner
     - ``combiner``
     - 1
     - masked exact sum of the lanes, broadcast back to the correlators
   * - correlator
     - ``correlator``
     - N
     - reference, 40-bit complex accumulation, dump register
   * - filter engine
     - ``filter_engine``, ``filter_sequencer``, ``fma_fp32``, ``cordic_phase``
     - 1
     - Kalman update after every accepted dump, covariance in the 1P SRAM
   * - control
     - ``ahb_slave`` (``hclk``), ``ahb_bridge``, ``control_regs``
     - 1
     - registers, shadows, time base, stamps, readback
   * - memory test
     - ``mbist``
     - 1
     - March test of all SRAMs through their test ports
   * - wrappers
     - ``sram_2p_256x32``, ``sram_1p_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     -
     - every SRAM macro, clock gate and synchronizer sits behind one

Antenna count
-------------

``combining_core_a12`` holds one instance of ``combining_core`` with
``ANTENNAS`` = 12 and ``NCO_LOAD_COPIES`` = 12 (see `NCO staging and load`_),
named ``core``, and connects every port straight through.
Every instance path of the derivative therefore starts with ``core.``, for
example ``core.pairs[5].align.memory.macro`` for the delay SRAM of pair 5. The
sizes below follow from the RTL's parameters (``PAIRS`` = N/2,
``GROUPS`` = (N+3)/4, ``STATES`` = N+2) and from the model at each count.

.. list-table:: Sizes that follow ``ANTENNAS``
   :header-rows: 1
   :widths: 40 18 21 21

   * - item
     - rule
     - N = 10, release 1.0
     - N = 12, derivative
   * - top module
     -
     - ``combining_core``
     - ``combining_core_a12``
   * - lanes (NCO, sin/cos, rotator, correlator)
     - N
     - 10
     - 12
   * - antenna pairs, ``delay_align`` units, 2P delay SRAMs
     - P
     - 5
     - 6
   * - SRAMs in all, with the covariance SRAM
     - P + 1
     - 6
     - 7
   * - SRAM clock pins (A, B and both test clocks of a 2P macro, two of the
       1P macro)
     - 4P + 2
     - 22
     - 26
   * - lane clock gates
     - N
     - 10
     - 12
   * - pair clock gates
     - P
     - 5
     - 6
   * - clock gates in all
     - N + P
     - 15
     - 18
   * - groups of the longest-delay maximum
     - (N+3)/4
     - 3 (lanes 0-3, 4-7, 8-9)
     - 3 (lanes 0-3, 4-7, 8-11)
   * - combiner operand slots (carry-save tree)
     - 12
     - 12, slots 10 and 11 held at zero
     - 12
   * - CORDIC input sources (lane dumps and the sum dump)
     - N + 1
     - 11
     - 13
   * - FP32 registers of the filter (state, column buffer, gains, lane
       corrections, Doppler correction)
     - 3S + N + 1
     - 47
     - 55

The clocks, the register stages and the latency of 11 + D cycles, the delay
window, the length of the memory test, the load 8,192 cycles after a dump,
the base address of every register and the 16 scan chains are the same at
both counts. The ports, pins and register blocks at each count are given in
the interface specification (Combining core interface, sections Ports and
Register map). The filter's sizes and its schedule at each count are given in
`Filter`_.

Twelve is the top of the range in the RTL for two reasons. The combiner's
carry-save tree has twelve operand slots, and the covariance word address is
7 bits wide in the register file, the sequencer and the SRAM port. Seven bits
hold the 105 words at N = 12 but not the 136 that N = 14 would need.


Fixed pipeline and latency
==========================

Sample n is the sample on the ``ch_*`` pins in cycle n, and the input register
takes it at edge n. With D the delay of its lane, it passes these registers.

.. list-table:: Register stages from the west pins to ``dm_sample``
   :header-rows: 1
   :widths: 22 48 30

   * - edge
     - register
     - placed
   * - n
     - input register (every ``ch_*`` bit, before any logic)
     - west edge, in its pair's channel
   * - n+1
     - pack register (older sample of the word)
     - SRAM channel
   * - n+2
     - SRAM write of the word {n+1, n}
     - SRAM
   * - n+3+D (D even), n+2+D (D odd)
     - SRAM read
     - SRAM
   * - read + 1
     - capture register at the DOUT pins
     - SRAM channel
   * - read + 2
     - hold register of the lane
     - SRAM channel
   * - n+5+D
     - ``delay_align`` output register, and the lane's sin/cos register
     - SRAM channel, rotator band
   * - n+6+D
     - rotator products
     - rotator band
   * - n+7+D
     - sums of products, rounded half to even
     - rotator band
   * - n+8+D
     - transport register at the combiner input, enable mask applied
     - center
   * - n+9+D
     - carry-save register, N to 2
     - center
   * - n+10+D
     - final add into ``dm_sample``, ``dm_valid`` and the center sum register
     - east edge, center

At D = 0 the sample passes eleven register stages, at edges n to n+10, with the
SRAM's write and read as two of them. A delay D keeps the word D edges longer
in the SRAM. Sample n on the pins in cycle n is therefore on ``dm_sample`` in
cycle n+11+D, and the latency measured port to port is 11 + D cycles for every
lane. This meets the bound of 11 cycles beyond the programmed delay with no
stage to spare. The transport register carries the long wire from the lane to
the center. The final adder (about 1.5 ns) and the route to the east edge
(about 1.3 mm, 0.8 ns) share the last stage. If placed timing shows a stage
that cannot close, logic moves between stages and the count stays at eleven.

``dm_sample`` and ``dm_valid`` leave directly from flops at the east edge. After
reset every lane is disabled, every lane and pair clock is stopped, and
``dm_sample`` and ``dm_valid`` are 0. Every datapath register has an
asynchronous reset, data registers included.


Delay alignment
===============

Pair memory schedule
--------------------

Lanes 2p (lane A) and 2p+1 (lane B) share the 256x32 two-port SRAM of pair p.
Port A writes one word every cycle and port B reads one word every cycle. A
word holds two consecutive samples of one lane, the newer in bits 31:16. A
sample taken with ``ch_valid`` low is written as zero.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - lane A
     - lane B
   * - first sample f of a word
     - even
     - odd
   * - addresses
     - 0 to 127
     - 128 to 255
   * - address of the word of f
     - f/2 mod 128
     - 128 + ((f+1)/2 mod 128)
   * - written by port A
     - even edges, edge f+2
     - odd edges, edge f+2
   * - read by port B
     - odd edges
     - even edges

Both ports are therefore busy in every cycle, and a read never meets a write to
the same half of the memory at the same edge.

Delay window
------------

Sample f is in the input register at edge f and in the pack register at edge
f+1, when sample f+1 is in the input register. The word {f+1, f} is written at
edge f+2, which is even for lane A and odd for lane B as the write schedule
requires. The same address is written again with the word {f+257, f+256} at
edge f+258. A read therefore returns the word if the macro takes it at an edge
from f+3 to f+257. A read at f+258 would meet the rewrite, and the macro gives
no defined result for a read and a write of one address at the same edge.

For a delay D the lane reads the word at

* edge f+3+D when D is even,
* edge f+2+D when D is odd.

For lane A (f even) both edges are odd, and for lane B (f odd) both are even,
as the read schedule requires. D = 0 reads at f+3, the first edge of the
window, and D = 255 reads at f+257, the last. Every D from 0 to 255 falls
inside the window on the lane's own read parity, for both lanes, and 256
cannot be set (the delay field is 8 bits). The vector generator of the
testbench checks this for every D and both lanes.

The capture register takes the word one edge after the read, and the lane's
hold register one edge after that. When D is even, sample f leaves from the
capture register at edge f+5+D and sample f+1 from the hold register at
f+6+D. When D is odd, both leave from the hold register, which is loaded at
f+4+D and not again before f+6+D. The select of ``delay_align`` output edge o
uses the parity of the delay in force in cycle o-3.

Unwritten words
---------------

Each pair has a fill counter (8 bits, saturating at 255) and a two-step prime
counter. A fill restart in cycle r sets the fill count to 0 and the prime
counter to 1 at edge r. The prime counter reaches 2 at the following edges, and
the fill count steps at every edge at which the prime counter already was 2.
The writes at edges r and r+1 are not counted, because they still hold samples
taken before the restart, and the first counted write is at edge r+2.

A read at edge e returns zero unless the fill count in cycle e is at least
2 floor(D/2) + 1, the age of the word in edges. So after a fill restart in
cycle r a sample reads as zero unless the first sample of its word is r or
later. An old word never reaches an output with ``dm_valid`` high, and in
simulation no unknown value reaches the sum.

A pair restart (the first edge of a pair clock after it was stopped) and the
memory test give a fill restart.


Output valid
============

``dm_valid`` is high for an output when every input sample from the largest
enabled delay up to the newest input was valid. The decision for sample m is
registered at edge m+4 and reaches ``dm_valid`` at edge m+10, the output that
holds sample m-D of every lane with delay D:

   decision(m) = (some lane enabled) and run(m) > Dmax and not spoiled

* run(m) is the number of consecutive samples up to m taken with ``ch_valid``
  high, counted from the last restart of the count and saturating at 256.
  After a fill restart in cycle r it counts from sample r+1, so run(r) = 0.
  A restart of any pair restarts the count for every lane.
* Dmax is the largest active delay of the enabled lanes, with the enables and
  delays of cycle m+2, which is the set in force for the ``delay_align`` output
  at edge m+5.
* spoiled holds for samples n and n+1 of a commit with epoch sample n when any
  active delay changed or the commit restarts a pair (see
  `Configuration epochs`_), and for every decision from the cycle after the
  memory test became active until it ends.

The rule has these consequences, which the testbench checks:

* ``dm_valid`` is high only if every sample from m-Dmax to m was valid. This
  window is wider than the samples that the lanes use when the smallest
  enabled delay is above zero, so after a gap in ``ch_valid`` the output stays
  invalid for that many extra cycles.
* ``dm_valid`` is never high over a sample that the memory returned as zero,
  and never high while no lane is enabled.
* A pair restart makes ``dm_valid`` fall for Dmax+1 outputs plus the two
  spoiled ones, for every lane.

``dm_sample`` is deterministic also while ``dm_valid`` is low, and the model
reproduces it, except at the two outputs spoiled by a commit that restarts a
pair, whose ``dm_sample`` is not defined. The correlators and the sum
accumulator take only outputs with ``dm_valid`` high.


Configuration epochs
====================

Shadow and active registers
---------------------------

Delays, lane enables and the NCO initial values are written over AHB into
shadow registers. The registers in force (active) change only at an epoch, and
only when a commit is pending. Software writes the complete new set, then
writes 1 to ``CONTROL.COMMIT``. The first epoch after that applies every shadow
together and clears ``COMMIT``. The NCO initial values apply only to the lanes
that the commit enables (see `NCO initial values`_). An epoch without a pending
commit changes nothing, so a series of writes can never be applied in part.
Software must not write a shadow while ``COMMIT`` reads 1. The interface
specification gives the outcome if it does.

The epoch is ``ch_epoch``, taken in the input register together with the sample
of the same cycle, whatever ``ch_valid`` is. Let the epoch sample be sample n.

* At edge n+1 the active delays and enables take the shadows and ``COMMIT``
  clears. The new set is in force from cycle n+2, and ``cfg_apply`` is high in
  cycle n+2.
* Read addresses for edge e are formed from the delays of cycle e-1, so reads
  up to edge n+2 use the old delays and reads from edge n+3 on the new ones.
* The output select and the enable that travels with each sample use the
  values of cycle o-3 for ``delay_align`` output edge o. Every
  ``delay_align`` output from edge n+5 on therefore uses the new delays and
  enables together, which is ``dm_sample`` from edge n+10 on.

This is the read side of the delay line, so each output slot still carries
exactly one sample. Switching at the write side cannot work, because a delay
that falls from 255 to 0 at the epoch sample would need one output slot for
two samples.

Delay change
------------

The read side cannot serve the old and the new schedule in every slot. An
output at edge o with delay D uses a read at o-2 or o-3 when D is even, and at
o-3 or o-4 when D is odd. The first two outputs under the new delays, at edges
n+5 and n+6, may need reads at edges n+1 to n+4. The reads at n+1 and n+2 are
still issued from the old delays, for the old outputs up to edge n+4. From
output n+7 on, every read lies at edge n+3 or later, which no output under the
old delays uses, and every address comes from the new delays.

When any active delay changes at a commit, or the commit restarts a pair, the
``delay_align`` outputs at edges n+5 and n+6 are therefore spoiled. Their
``dm_valid`` is low (``dm_sample`` loaded at edges n+10 and n+11), and neither
the correlators nor the sum accumulator take them. A commit that changes only
enables of running pairs or NCO values loses no output.

Lane enables and clock gates
----------------------------

Each lane's enable travels down the pipeline with its samples. The transport
register takes the rotated value, or zero when the sample's enable is low, so
the combiner never looks at the current enable register.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 45 55

   * - gate
     - open in cycle t when
   * - lane k (NCO, sin/cos, rotator, transport register, correlator except
       its qualification flop)
     - the lane is enabled in cycle t, or its linger count is not 0
   * - pair p (input register, pack, SRAM, capture, hold, output register)
     - the gate of lane 2p or 2p+1 is open, or the memory test is active

The linger count loads 7 at every edge at which the lane is enabled and
otherwise counts down to 0. A lane disabled at a commit with epoch sample n
gets its last clock edge at n+8. That edge loads the transport register with
the first sample marked disabled, so a stopped lane holds zero in its transport
register and adds nothing to the sum. A lane enabled at a commit gets its first
clock edge at n+2. ``scan_en`` drives the test enable of every gate.

A restart is the first edge of a lane or pair clock after it was stopped. A
lane restart clears the lane's correlator accumulators and in-flight flags and
its NCO staging registers, and the lane joins the measurements only after it
has been enabled for one whole dump interval (see `Measurement mask`_). A pair
restart is a fill restart of that pair.

NCO initial values
------------------

A commit loads the shadows ``NCO_PHASE[k]`` and ``NCO_RATE[k]`` only into the
lanes that it enables, which are the lanes disabled before the commit and
enabled by it. The active enables are registered once more on the
free-running clock, and lane k is newly enabled in the ``cfg_apply`` cycle when
its active enable is 1 and the registered copy is still 0. At edge n+2, the end
of the ``cfg_apply`` cycle, such a lane's NCO takes phase
NCO_PHASE - 2 NCO_RATE and rate NCO_RATE, so that its phase in cycle n+5, which
rotates the ``delay_align`` output at edge n+5, is exactly ``NCO_PHASE[k]``.
The shadows are read in cycle n+2, in which no bus write can have landed since
the copy. The initial load takes precedence over a filter load at the same
edge, and the lane's restart at that edge clears its staging.

Lanes that stay enabled across a commit keep their phase, their rate and the
filter's staged corrections. A change of delays or of other lanes' enables
during tracking therefore leaves the filter's corrections in place. A write to
``NCO_RATE[k]`` or ``NCO_PHASE[k]`` of a running lane has no effect until the
lane is disabled and then enabled again by a later commit.


NCO and sin/cos table
=====================

Each lane's NCO holds a 32-bit phase p and a 32-bit rate r, in units of
2\ :sup:`-32` turn and 2\ :sup:`-32` turn per cycle. At every edge of the lane
clock p := p + r (mod 2\ :sup:`32`), whatever ``ch_valid`` is. The phase in
cycle t rotates the ``delay_align`` output loaded at edge t.

The top ten bits select the phasor, the quadrant q from bits 31:30 and the
index i from bits 29:22. The quarter-wave table has 256 entries of 9 bits:

   T[i] = round(511 sin(2 pi (i + 0.5) / 1024)),  i = 0 .. 255

No entry lies on a half. The half-step offset centres each entry in its phase
step, so the entries run from T[0] = 2 to T[255] = 511 and none is zero. Sin
and cos are 10-bit two's complement (-511 to 511):

.. list-table:: Quadrant mapping
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - sin
     - cos
   * - 0
     - T[i]
     - T[255-i]
   * - 1
     - T[255-i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[255-i]
   * - 3
     - -T[255-i]
     - T[i]

The filter's corrections reach the NCO through staging registers:

* A staging write in cycle t writes (overwrites) the staged phase and rate
  deltas of one lane at edge t.
* A load strobe in cycle L adds them at edge L for the lanes of the load mask:
  p := p + r + dphase, r := r + drate.
* At every load the staging of every running lane is cleared. A staging write
  in the load cycle is kept for the next load, and the load uses the values
  from before it.
* A lane restart also clears the staging.

A correction loaded at edge L first rotates the ``delay_align`` output at edge
L+1. That output reaches the center sum register at edge L+6 and the
accumulators at edge L+11.


Rotator
=======

The rotator multiplies the sample (I + jQ) by (cos + j sin):

   I' = rne(I cos - Q sin, 8),   Q' = rne(I sin + Q cos, 8)

The four 8x10 products are registered at n+6+D, and the sums are formed,
rounded and registered at n+7+D. rne(x, 8) is floor(x / 256), plus one when the
remainder x mod 256 is above 128, or equal to 128 with an odd quotient.

No saturation is needed. The largest value of T[i] + T[255-i] is 723, so the
magnitude of I cos - Q sin is at most 128 x 723 = 92,544 and the rounded
result at most 362, well inside 10 bits. An exhaustive check over all 65,536
samples and all 1,024 phasors gives exactly 362.


Combiner
========

The combiner adds the transport registers of all lanes, in which a disabled
lane's sample is zero. Each lane contributes at most 362 in magnitude, so the
sum is exact in 14 bits at either count and is sign-extended to 16 bits on
``dm_sample`` (I in bits 31:16, Q in bits 15:0). A carry-save register at edge
n+9+D is followed by one 16-bit parallel-prefix adder. That adder feeds the
east output register and a center copy of the sum, with its valid bit, for the
correlators and the sum accumulator.

The carry-save tree always has twelve 16-bit operand slots and reduces them to
two in five levels of full adders. Lane k fills slot k, and at N = 10 the two
slots without a lane are zero and fold away in synthesis.

.. list-table:: Combiner operands and range
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - N = 10
     - N = 12
   * - lane operands, 10-bit I and Q each
     - 10
     - 12
   * - zero slots of the carry-save tree
     - 2
     - 0
   * - largest sum magnitude, 362 N
     - 3,620
     - 4,344
   * - two's complement bits that hold the sum
     - 13
     - 14
   * - largest sum of the other lanes (the correlator's sum - own),
       362 (N-1)
     - 3,258
     - 3,982


Correlators and dumps
=====================

Reference and accumulation
--------------------------

For the output loaded at edge t (``dm_sample`` and the center sum register),
each correlator takes its own lane's transport value of that output, delayed to
match, and works through these stages.

.. list-table:: Correlator stages
   :header-rows: 1
   :widths: 12 18 70

   * - edge
     - stage
     - content
   * - t+1
     - difference
     - d = sum - own (16 bits), q = d >>> REF_SHIFT with its round and sticky
       bits, using ``REF_SHIFT`` of cycle t+1
   * - t+2
     - reference
     - q rounded half to even and saturated to -128 .. 127, for I and Q
   * - t+3
     - products
     - own_I ref_I, own_Q ref_Q, own_Q ref_I, own_I ref_Q (10x8 bits)
   * - t+4
     - pair sums
     - (own_I ref_I + own_Q ref_Q, own_Q ref_I - own_I ref_Q), 19 bits, or
       zero if not taken
   * - t+5
     - accumulator
     - 40-bit I and Q

So the reference is ref = sat8(rne(sum - own, REF_SHIFT)), and the correlator
accumulates the sample times the conjugate reference. A product is taken when
``dm_valid`` of output t is high and the lane's enable travelled with that
output. One pair sum is at most 2 x 362 x 128 = 92,672 in magnitude, so an
interval of at most 2\ :sup:`21` outputs stays below 2\ :sup:`38` and the
accumulator never wraps.

Dump timing
-----------

Dumps are counted by a timer in ``control_regs``. While ``RUN`` is 1, the first
epoch (sample n) gives the first dump strobe in cycle n+2, the ``cfg_apply``
cycle of a commit at the same epoch. Further strobes follow every
2\ :sup:`DUMP_LOG2` cycles while ``RUN`` stays 1. Clearing ``RUN`` stops the
strobes, and setting it again waits for the next epoch. A new ``DUMP_LOG2``
takes effect at the next dump. ``DUMP_LOG2`` is 14 to 21, so the interval is
16,384 to 2,097,152 cycles.

For a dump strobe in cycle c, the dump registers take the accumulators at edge
c, and the accumulators restart with the pair sum that enters at edge c, from
the output of edge c-5. The interval closed by dump c therefore holds the
outputs loaded at edges c'-5 to c-6, where c' is the previous dump, which is
2\ :sup:`DUMP_LOG2` outputs between regular dumps. The first interval of a run
starts with the output of edge n-3. The dump is a cut in time, not a marker
that travels with a sample. The sum accumulator is dumped at the same edge over
the same outputs.

The dump registers take the accumulators only at a dump edge at which no
filter update runs. A dump that comes while an update runs, from the cycle
after the update's accepted dump to its last busy cycle, restarts the
accumulators and latches the qualified bits like any other, but leaves the
dump registers, because the update reads them until it ends. The registers
of an accepted dump c therefore hold from cycle c+1 to the first dump edge
after its update, at least 16,384 cycles later between regular dumps and at
least to the end of the update when ``RUN`` is cleared and set again. AHB
reads them as ``CORR_*`` and ``SUM_*``, so a read during an update returns the
data of that update's dump. A lane whose clock is stopped at a dump keeps its
old dump register, and it is not qualified.

A correction loaded at edge c+8192 reaches the accumulators at edge c+8203
(see `NCO and sin/cos table`_). An interval that starts with dump c therefore
holds the 8,203 products that enter at edges c to c+8202 from before the
correction, and the rest after it.

Measurement mask
----------------

At each dump every lane's qualified bit is latched on the free-running clock.
Lane k is qualified when, in every cycle from the previous dump c' to c-1, its
clock gate was open, ``RUN`` was 1, and the pair sum entering its accumulator
came from an output with the lane enabled. Otherwise it is 0, also at the
first dump after reset and at the first dump of every run. A lane enabled or
restarted inside an interval (its accumulator cleared at the restart) is left
out of that dump and joins after one whole interval. When ``RUN`` and the lane
enables take effect at the same epoch, the first two dumps are unqualified,
because the first interval also holds outputs from before the commit.

The filter takes the qualified bits as the mask of its update, and the same
mask selects the lanes whose NCOs load the corrections, so a correction never
goes to a lane that was not measured. ``MEAS_MASK`` shows the mask of the last
accepted dump, with bit N set when the Doppler measurement was taken. It reads
0 after an update that measures nothing, which follows a dump refused with a
load pending and every initialisation (see `Accepted dumps`_).


Sum accumulator and Doppler measurement
=======================================

The lane phases are relative. When every lane carries the same carrier
exp(j theta(t)), each reference is the sum of the other lanes with the same
phase, and every product is real whatever theta does. The lane measurements
alone can therefore never observe the common Doppler.

The sum accumulator adds the 16-bit center sum in 40-bit I and Q over the same
outputs as the correlators, taking only outputs with ``dm_valid`` high. Over
2\ :sup:`21` outputs it stays below 2\ :sup:`33` at N = 10 (3,620 per output)
and below 2\ :sup:`34` at N = 12 (4,344 per output), so it never wraps. Its
qualified bit is 1 when ``RUN`` was 1 in every cycle of the interval, some
lane was enabled for every output of it, and it holds no first output of a
commit (``dm_sample`` edge n+10).

The filter turns each sum dump into a phase theta and uses the change between
two consecutive accepted dumps as a scalar measurement of the common Doppler,
z_d = wrap16(theta(m) - theta(m-1)) in units of 2\ :sup:`-16` turn (see
`CORDIC`_). The measurement is taken when the sum qualified, the previous sum
phase is valid, and the interval is not broken by an ignored dump.

Because theta is the mean phase of an interval, z_d is the residual common
frequency weighted by a triangle that rises from the start of interval m-1 to
1 at the dump between the two intervals and falls to the end of interval m,
with an area of one interval. For a frequency that changes linearly it is the
frequency at that dump. A rate correction that is removed at share a of an
interval (see `Predicted measurement`_) still acts before that point, so the
correction loaded in interval m adds w1 = 1 - (1-a)\ :sup:`2`/2 of itself to
z_d, and the one loaded in interval m-1 adds w0 = a\ :sup:`2`/2. A common step
of the lane phases at the loads moves theta too, by -(1-a) p(m) - a p(m-1) for
steps p(m) and p(m-1) loaded in intervals m and m-1.


Filter
======

State and units
---------------

The filter keeps its state in flops and the upper triangle of the covariance in
the single-port SRAM. We write S for the number of states and W = S(S+1)/2 for
the number of covariance words, (N+2)(N+3)/2.

.. list-table:: Filter storage
   :header-rows: 1
   :widths: 38 17 45

   * - item
     - where
     - format
   * - x[0], common Doppler residual d
     - flops
     - FP32, turns per dump interval
   * - x[1], Doppler rate
     - flops
     - FP32, turns per dump interval squared
   * - x[2+k], phase residual of lane k
     - flops
     - FP32, turns
   * - P, upper triangle
     - SRAM words 0 to W-1
     - FP32, word w(i,j) = i S - i(i-1)/2 + (j-i) for j >= i
   * - c[k], correction loaded into lane k at the previous load, and cd,
       the Doppler correction
     - flops
     - FP32
   * - cd', the Doppler correction of the load before
     - flops
     - FP32
   * - previous sum phase and its valid bit
     - flops
     - signed 16-bit, units of 2\ :sup:`-16` turn
   * - column buffer col[i], gains g[i], temporaries and the measurement z
     - flops
     - FP32

The covariance SRAM has 256 words, of which the filter uses the first W. The
functional port drives address bit 7 low, so only the memory test reaches
words 128 to 255.

.. list-table:: Filter sizes
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - N = 10
     - N = 12
   * - states S (x[0], x[1] and one phase per lane)
     - 12
     - 14
   * - covariance words W, SRAM words in use
     - 78 (words 0 to 77)
     - 105 (words 0 to 104)
   * - SRAM words unused
     - 178
     - 151
   * - lane corrections c[k]
     - 10
     - 12
   * - column buffer and gain registers, each
     - 12
     - 14

Accepted dumps
--------------

Let the dump strobe be high in cycle c. The filter accepts the dump when
``FILTER_EN`` is 1, no initialisation is pending or running, no memory test
runs, and no accepted dump lies in the 8,191 cycles before it. At the edge that ends cycle c+1 it
samples the lane mask (the correlators' qualified bits), the sum's qualified
bit, the five noise terms and L = ``DUMP_LOG2``, because the dump registers are
only promised from cycle c+1 on. The same edge sets ``MEAS_MASK`` and the load
mask.

In the filter, a dump that is not accepted changes only two flags, and the
dump registers keep the data of a running update (see `Dump timing`_). The
first flag marks the next
interval as broken. The second records whether a load with corrections was
pending at the ignored dump, that is whether the load timer of the last
accepted dump was still running or its load strobe was high in that cycle,
and the mask of that load was not empty. Both hold until the next accepted
dump, which clears the first, and a later ignored dump rewrites the second.
The start of an initialisation sets both (see `Initialisation`_).

* If no load was pending at the last ignored dump, the load fell before the
  broken interval began. The next accepted dump predicts with alpha = 0 and
  takes no Doppler measurement, since the previous sum phase is two
  intervals old.
* If a load was pending, it falls inside the broken interval at a point that
  the filter does not know. The next accepted dump then takes no lane and no
  Doppler measurement. Its mask is empty, so ``MEAS_MASK`` reads 0, nothing is
  staged or loaded, and the booking gives c[k] = 0 and cd = 0 with d kept.
  The prediction still runs. The sum phase that it converts is stored as not
  valid, so the update after it takes no Doppler measurement either, because
  that measurement would span the broken interval. Such an update is shorter
  than one with measurements, and so is the Doppler-free update after it.

This happens, for example, when ``RUN`` is cleared and set again to change
``DUMP_LOG2`` and the first dump of the new run comes before the pending load.
In revision 1 the second case predicted with alpha = 0 as well. In the design
review's case E2, a first dump 4,000 cycles after an accepted dump
at L = 14, the load fell 4,192 cycles into the broken interval, so 4,203 of
its 16,384 outputs came from before the correction, and every lane took an
error of 0.2565 c[k].

``FILTER_EN`` going low during an update stops neither the update nor its load.

The update is a prediction, then one measurement for each lane of the mask in
lane order, then the Doppler measurement, then the NCO words and the
correction. Lanes outside the mask and a skipped Doppler measurement take no
cycles.

Prediction
----------

With the transition d := d + rate and every other state unchanged, the
prediction is P := F P F\ :sup:`T` + Q. Every step is one FMA with one
rounding, in this order. A is a temporary, and every other term on the right
is the value from before the prediction:

#. A = P00 x 1 + ``Q_DOPPLER``
#. x0 = 1 x x1 + x0
#. P0j = 1 x P1j + P0j for j = 1 to S-1 (j = 1 gives P01 + P11)
#. Pjj = Pjj x 1 + ``Q_PHASE`` for j = 2 to S-1
#. A = 2 x P01 + A
#. P11 = 1 x P11 + ``Q_RATE``
#. P00 = 1 x P11 + A

so that P00 becomes P11 + (2 P01 + (P00 + Q_DOPPLER)), each bracket rounded.
Every other element is unchanged.

Measurements
------------

Each measurement is a scalar with H a unit vector, applied one after the other,
so no matrix is inverted. For the observed state m (m = 2+k for lane k with
R = ``R_PHASE``, m = 0 for the Doppler with R = ``R_DOPPLER``) the steps are:

#. col[i] = P(i,m) for every i, all read before any write of this
   measurement,
#. h = alpha x c[k] + x[2+k] for lane k, or for the Doppler h = w1 x cd + d
   and then h = w0 x cd' + h,
#. s = P(m,m) x 1 + R, and the reciprocal seed r and the stored variance s'
   from s,
#. y = h x (-1) + z,
#. twice: e = (-s') x r + 1, then r = r x e + r,
#. g_i = r x col_i + (-0) for i = 0 to S-1,
#. x_i = g_i x y + x_i for i = 0 to S-1,
#. P(i,j) = (-g_i) x col_j + P(i,j) for every i <= j, in word order.

The innovation y is not wrapped. The measurement z lies in [-0.5, 0.5) turn,
so a prediction more than half a turn away from its measurement gives an
innovation of more than half a turn.

The reciprocal starts from a table seed. The seed is used only if s is positive
with a biased exponent e from 1 to 252. Then

   seed = {0, 253 - e, G[f\ :sub:`22..17`], 15 zeros},
   G[i] = round(2\ :sup:`8` x 2 / (1 + (i + 0.5)/64)) - 2\ :sup:`8`

with 64 entries of 8 bits indexed by the top six fraction bits of s. Any other
s stores s' = 0 and r = 0, so every gain is a zero and the measurement changes
nothing, unless the column holds a NaN or an infinity. After the two Newton
steps the reciprocal is within 0.56 ulp of the exact value over 20,000 values
of s from 10\ :sup:`-35` to 10\ :sup:`35` in the model.

Predicted measurement
---------------------

A dump interval of T = 2\ :sup:`L` outputs contains the previous load. The
load happens 8,192 cycles after the interval's first dump, and its correction
reaches the accumulators 11 edges later (see `Dump timing`_), so the first
8,203 outputs of the interval still carry the correction c[k] that the load
then removes. The measured lane phase is the mean over the interval, not the
residual after the load, and the filter predicts it as that mean:

   h_k = x[2+k] + alpha c[k],   alpha = a = 8,203 x 2\ :sup:`-L`

where a is the share of the interval before the load (0.50067 at L = 14,
0.0039115 at L = 21). 8,203 has 14 significant bits, so alpha is exact in
FP32, with exponent 140 - L and fraction 0x2C00. Without this term a
correction already applied would be measured again and applied twice.

The Doppler measurement spans two intervals and holds the rate corrections of
both loads with the weights w1 and w0 of `Sum accumulator and Doppler
measurement`_. The filter predicts it with both:

   h_d = d + w1 cd + w0 cd'

where cd is the rate correction of the last update, loaded in this interval,
and cd' the one loaded in the interval before. cd' is 0 when that interval was
broken, since its load then fell before the interval began, and after an
initialisation. w1 and w0 are not exact in FP32 and are rounded to nearest.

.. list-table:: Shares and weights in FP32
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - L
     - alpha = a
     - w1
     - w0
     - values
   * - 14
     - 0x3F002C00
     - 0x3F6015FC
     - 0x3E00580F
     - a = 0.50067, w1 = 0.87534, w0 = 0.12534
   * - 15
     - 0x3E802C00
     - 0x3F38107F
     - 0x3D00580F
     - a = 0.25034, w1 = 0.71900, w0 = 0.031334
   * - 16
     - 0x3E002C00
     - 0x3F1E09A0
     - 0x3C00580F
     - a = 0.12517, w1 = 0.61733, w0 = 0.0078335
   * - 17
     - 0x3D802C00
     - 0x3F0F8528
     - 0x3B00580F
     - a = 0.062584, w1 = 0.56063, w0 = 0.0019584
   * - 18
     - 0x3D002C00
     - 0x3F07E2AA
     - 0x3A00580F
     - a = 0.031292, w1 = 0.53080, w0 = 4.8959e-4
   * - 19
     - 0x3C802C00
     - 0x3F03F95A
     - 0x3900580F
     - a = 0.015646, w1 = 0.51552, w0 = 1.2240e-4
   * - 20
     - 0x3C002C00
     - 0x3F01FEAF
     - 0x3800580F
     - a = 0.0078230, w1 = 0.50779, w0 = 3.0600e-5
   * - 21
     - 0x3B802C00
     - 0x3F00FFD8
     - 0x3700580F
     - a = 0.0039115, w1 = 0.50390, w0 = 7.6499e-6

w0 keeps the fraction 0x00580F, and its exponent is 152 - 2L. The common
phase step of the lane corrections is left out of h_d. Each lane is measured
against the sum of the other lanes, so with lanes of equal amplitude the lane
measurements, and the corrections that the filter derives from them, sum to
zero, and in steady tracking the step only adds noise. In acquisition the
first large lane corrections do move the sum phase, and the sum's amplitude
grows inside that interval as the lanes align. Together they put up to
0.0063 turn at L = 14 into the Doppler measurements of the second and third
update, which the tracking test allows for.

We chose this form from the tracking test below and from the size of the
change. A form with one weight, beta = w1 + w0 = 1/2 + a applied to cd alone,
is exact in FP32 and needs no state, but it is wrong by w0 (cd' - cd) whenever
the two corrections differ. It tracks as well as the two-term form in steady
state, where the corrections are equal. In acquisition the error is at its
largest, because cd holds the first Doppler estimate and cd' is still 0. From
a common Doppler of 0.05 turn per interval at L = 14, without noise, the
one-weight form gives a false innovation of -0.0063 turn at the third update
and a peak of 0.019 turn at the fourth, books a false rate of 7.6e-4 turn per
interval squared, and keeps a residual above 10\ :sup:`-5` turn per interval
until update 58, where the two-term form gets there by update 11 (see
`Tracking test`_). The two-term
form costs the register for cd', the weight tables and one more FMA issue in
the Doppler measurement, which fits a free issue slot, so the update's length
is unchanged (see `Microcode schedule`_).

In revision 1, alpha was 2\ :sup:`13-L` for both kinds, counting 8,192 outputs
before the correction, and h_d was d + alpha cd. At L = 21 that predicted d
where the measurement is about d + cd/2, a false innovation of about half of
each rate correction.

The share is exact only when every output of the interval is taken. A gap in
``ch_valid`` early in the interval, or a delay commit before the load, moves
it. For example, a lane at delay 255 with one sample of ``ch_valid`` low early
in an interval at L = 14 loses 256 outputs before the correction, and the
accumulator takes 7,947 of 16,128 outputs from before the load. The true share
is then 0.49275 against alpha = 0.50067, an error of 0.0079 c[k]. An exact
share over gaps would need a division in the update, and the filter does not
try it.

Tracking test
-------------

The tracking test (``make tracking``) runs the filter model's own microcode in
a closed loop. A simulated carrier gives the dumps, and the NCO words that the
model stages are loaded back into the simulated NCOs after 8,203 outputs of the
next interval, so no dump comes from the filter's own prediction. It checks
steady tracking at L = 14 and 21 with 10 and 12 lanes, acquisition at L = 14,
15 and 16 with 10 lanes, and initialisations mid-run at L = 14 and 21 with 10
lanes. ``make tracking-selftest`` runs it on release 1.1's model, on revision
2's model with one Doppler weight and on revision 2's own model, and passes
only when those fail by at least twice their bounds. The figures rest on the
simulated carrier, so they are estimates of the block's behavior, not
measurements. The block is bit-exact with the model and sets no closed-loop
bound of its own.

All lanes carry one carrier with equal amplitude (64 rotator LSBs per output)
and a phase offset each, at an SNR of -10 dB per lane and output. The signal
sums are closed forms over 64 chunks of each load piece. Noise is white and
complex per lane and output, drawn at the accumulator level as Gaussian sums
with the covariance that per-output noise gives. The reference of each lane is
the exact sum of the other lanes, without its 8-bit rounding. ``R_PHASE`` and
``R_DOPPLER`` are the phase variances that this noise gives, plus the
CORDIC's rounding. The carrier's Doppler, rate and lane offsets take random
walk steps at each interval with variances of 0.02\ :sup:`2` ``R_DOPPLER``,
0.002\ :sup:`2` ``R_DOPPLER`` and 0.05\ :sup:`2` ``R_PHASE``, which the filter
gets as its Q terms, and ``Q_DOPPLER`` also holds the rate word's rounding.

.. list-table:: Truths after update m
   :header-rows: 1
   :widths: 14 62 24

   * - state
     - truth
     - unit
   * - d
     - residual common frequency at the first output of interval m, with the
       NCO rate of the load in interval m
     - turn per interval
   * - rate
     - change of the carrier frequency per interval
     - turn per interval squared
   * - x[2+k]
     - arg of lane k against the sum of the other lanes after that load
     - turn

A steady run takes 800 updates and checks the last 700 (M). Innovations of a
consistent filter are white with the variance s = P + R that the model forms,
so the mean of M innovations has the variance sum(s)/M\ :sup:`2`. The
estimation errors are correlated in time, and the variance of their mean is
(1/M\ :sup:`2`) sum Cov(e_i, e_j), with Cov(e_i, e_j) = Phi_i ... Phi_(j+1) P_j
for i > j. Phi is the error transition of one update, (I - K H) over the
measurements in order, times F, taken from a float64 run of the same filter
equations with the same Q, R and masks. Every mean must lie within five of its
standard deviations.

The filter books the unrounded d as the rate correction, while the NCO loads
the rounded rate word. With a mean rounding error u, loaded minus booked, the
loop settles with a d bias of (1/2 + a) u and a rate bias of -u. The test
takes both out before its checks and prints them. At L = 21 the noise does not
dither the rate word (one LSB is 4.9e-4 turn per interval), and the d bias
from it is -1.4e-5 turn per interval in both the test and its prediction.

Acquisition starts 16 seeds from a common Doppler of 0.05 turn per interval.
A bound on the innovation alone does not hold there even for a correct model,
because the first lane loads move the sum phase (see `Predicted
measurement`_), and a correct model reaches 7.6 sqrt(s) at update 4 at
L = 14. The test therefore compares the model with a float64 filter of d and
the rate alone on the same carrier, which takes as its measurement error the
part of the noise-free Doppler measurement that the two-term prediction leaves
out. For a correct model the difference of the innovations, in units of
sqrt(s), and of the d errors, in units of the reference's sqrt(P00), comes from
the noise alone, so its mean over 16 seeds must stay within 5/sqrt(16) = 1.25
at every update from 3 to 40.

.. list-table:: Tracking test, ratio of the largest mean to its bound
   :header-rows: 1
   :widths: 34 22 22 22

   * - check
     - revision 2
     - one weight
     - release 1.1
   * - d bias, steady, L = 14, N = 10 and 12
     - 0.11, 0.10
     - within 0.005 of revision 2
     - 15.4, 16.7
   * - d bias, steady, L = 21, N = 10 and 12
     - 0.07, 0.01
     - within 0.005 of revision 2
     - 84.8, 94.0
   * - worst other steady check (lane bias)
     - 0.57
     -
     - 0.50
   * - acquisition innovation and d error, L = 14
     - 0.46, 0.21
     - 6.23, 4.94
     - 8.67, 16.30
   * - acquisition innovation and d error, L = 15
     - 0.48, 0.50
     - 1.57, 1.23
     - 15.08, 26.46
   * - acquisition innovation and d error, L = 16
     - 0.53, 0.29
     - 0.75, 0.72
     - 22.58, 38.17

Release 1.1 tracks with a d bias of about half the rate, 5.0e-3 turn per
interval at L = 14 and 2.0e-3 at L = 21, while its innovations stay near zero
mean, because the rate state absorbs the error. The one-weight form is caught
only at L = 14, since w0 is 0.031 at L = 15 and 0.0078 at L = 16. The steady
and acquisition runs never refuse a dump, and since revision 3 only their
first update, after the start-up initialisation, measures nothing. Their
ratios on revision 4's model stay at or below 0.60. The pending flag after a refused dump
and cd' after a broken interval are covered by the bench.

The initialisation runs start like acquisition, from a Doppler of 0.1 turn per
interval and lane offsets of up to 0.2 turn at L = 14 and 0.05 turn at L = 21.
``FILTER_INIT`` comes in the interval of the first load that corrects the
lanes, or of the first load after a Doppler measurement, so that the load
carries a large c[k] or cd. The request goes through the model's port timing at
14 offsets from the last dump: eight spread evenly over the interval, one
during the update, the strobe less 1, the strobe, 1 and 11 cycles after it, and
40 cycles before the next dump, where the initialisation runs over that dump
and the dump is refused. Each offset and load takes four seeds, so each L has
112 initialisations.

After an initialisation the filter starts from x = 0 and P = P0
(0.05\ :sup:`2`, 0.01\ :sup:`2` and 0.25\ :sup:`2` here). A prediction gives
P := F P F\ :sup:`T` + Q and moves the error e to F e plus the carrier's random
step. A measurement of state m gives g = P(:,m) / (P(m,m) + R), P := (I - g H)
P and e := (I - g H) e + g (n + b), where n is the measurement noise, of
variance R, and b is what the predicted measurement leaves out. With b = 0 and
an error at the initialisation inside P0, which a mid-run initialisation easily
meets, every error stays within the filter's own variance, and we require that
no e_i exceed 5 sqrt(P_ii) in magnitude. The test computes P in float64 from
P0, Q and R over the measurements that the model reports, and checks every lane
error and the d error at the first two accepted updates after each
initialisation. P0 is far above R, so g is near 1 and P after a measurement is
near R, and any b shows almost in full against 5 sqrt(R).

In revision 2 the first update after the initialisation measures the lanes with
c[k] = 0 while the first 8,203 outputs of its interval still carry the old
correction, so b = alpha c[k]. The update after it takes the Doppler
measurement with cd' = 0 over an interval that held the old rate correction, so
b = w0 cd. In revision 3 the first update measures nothing and keeps P near P0,
and the second measures the lanes over an interval without a load. At L = 21,
alpha c[k] is at most 2e-4 turn, about half of sqrt(R_PHASE), and w0 cd is
below 1e-6 turn per interval, so revision 2 passes there and its self-test runs
at L = 14 alone. The lane offsets are small at L = 21 because a lane is
measured against the sum of the others (see `Open items`_), so a full
correction leaves about c[k]/(N-1) of itself. After the refused dump the second
update meets that remainder with P near R, and offsets of 0.1 turn already gave
5.0 sqrt(P) there.

.. list-table:: Initialisation runs, largest error over 5 sqrt(P)
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - revisions 3 and 4
     - revision 2
   * - lane error, L = 14 and 21
     - 0.62, 0.79
     - 7.31, 0.71
   * - d error, L = 14 and 21
     - 0.51, 0.44
     - 2.84, 0.58

The figures are from ``make tracking`` on revision 4's model, which gives
revision 3's figures, and from ``tracking.py --runs init`` on revision 2's. The initialisation runs add about
9 s to the test, which took 53 s in all on this machine.

NCO words and corrections
-------------------------

After the measurements the filter converts the corrections to NCO units:

* one rate word, fixed(-d, 32 - L), which turns turns per interval into
  2\ :sup:`-32` turn per cycle,
* for every lane k of the mask a phase word, fixed(-x[2+k], 32),

where fixed(v, n) is v x 2\ :sup:`n` rounded half to even and saturated to a
signed 32-bit integer (see `FMA`_ for NaN, infinities and subnormals). Each lane
of the mask is staged with its own phase word and the common rate word. Lanes
outside the mask are not staged and get neither correction. A phase residual of
half a turn or more loads as the largest correction of its sign.

The correction is then booked in the state:

* cd' = cd from before this booking, or 0 if the update's interval was
  broken,
* for lanes of the mask, c[k] = x[2+k] and x[2+k] = 0,
* for the other lanes, c[k] = 0,
* if the mask is not empty, cd = d and d = 0, otherwise cd = 0 and d is kept.

The state therefore changes only while an update or an initialisation runs,
not at the load.

Initialisation
--------------

A ``FILTER_INIT`` request in cycle r raises the initialisation's busy flag in
cycle r+1. The initialisation starts in the first cycle g from r+1 on in which
neither an update nor a memory test runs, which is r+1 on an idle filter,
the cycle after the last busy cycle of a running update, and the first cycle
in which ``bist_done`` reads 1 after a running test. At the edge that ends cycle g+1 it
clears the state, every correction (c[k], cd and cd') and the valid bit of the
previous sum phase, and samples ``P0_DOPPLER``, ``P0_RATE`` and ``P0_PHASE``.
Word w is written in cycle g+4+w with the diagonal value or zero, and the busy
flag stays high through cycle g+3+W.

At the same edge the initialisation sets both flags of `Accepted dumps`_, so
the interval in which it runs counts as broken with a load pending. The mark
is needed because an initialisation cancels no load. A load that falls in its
interval carries words staged before it, and whether it reaches the
accumulators before or after the start, part of the interval's outputs lack
the correction and the rest carry it. After an accepted dump the first 8,203
outputs lack it, and the interval's mean phase is alpha c[k] (0.50067 c[k] at
L = 14) away from what the filter predicts with c[k] = 0. The mark does not
depend on where the load stands, so every initialisation is treated alike.
Cancelling the pending load instead would leave the error for every
initialisation that starts after the strobe, and would break the fixed load
latency.

With the mark, the first accepted dump after the initialisation measures
nothing. It takes no lane and no Doppler measurement, ``MEAS_MASK`` reads 0,
nothing is staged or loaded, and the booking gives c[k] = 0, cd = 0 and
cd' = 0. The prediction still runs, and the sum phase that it converts is
stored as not valid. The second accepted dump measures the lanes of its mask
with c[k] = 0, which is right because its interval holds no load, and takes
no Doppler measurement, because the previous sum phase is not valid. The third
can take the Doppler measurement again, with cd' = 0, which is right for the
same reason. An initialisation while ``RUN`` is 0, as at start-up, costs no
measurement, because the first dump of a run is never qualified (see
`Measurement mask`_).

In the table, c is the last accepted dump before the start, whose load strobe
comes in cycle c+8192 and whose correction reaches the accumulators at edge
c+8203 (see `Dump timing`_).

.. list-table:: Initialisation against the load
   :header-rows: 1
   :widths: 30 46 24

   * - start (cycle g+1)
     - load of dump c
     - next accepted dump
   * - before the strobe, up to c+8191
     - strobe and accumulators after the start
     - measures nothing
   * - in the strobe's cycle, c+8192
     - strobe at the edge that clears c, accumulators 11 edges later
     - measures nothing
   * - 1 to 11 cycles after the strobe, c+8193 to c+8203
     - in flight, in the accumulators from edge c+8203
     - measures nothing
   * - later in the interval, from c+8204
     - in the accumulators, after 8,203 outputs of the interval without it
     - measures nothing
   * - in an interval without a load (empty load mask, or no accepted dump
       before it)
     - none
     - measures nothing, as the mark does not look at the load

.. list-table:: Initialisation against other requests
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - request during an update, or in the cycle of a dump that is accepted
     - the update runs to its end first, and the initialisation starts in
       the cycle after its last busy cycle. The mark falls in that update's
       interval, where its load will fall.
   * - request during a memory test, or in the cycle that starts one
     - the busy flag rises and the initialisation waits for the end of the
       test. ``INIT_NEEDED``, set by the test's end, clears when the
       initialisation ends, so every covariance word then holds its initial
       value.
   * - second request in cycles r+1 to g+2+W
     - merged with the pending or running initialisation. Nothing starts
       again, P0 is not sampled again, and the first mark stands.
   * - request in cycle g+3+W, the last busy cycle
     - the busy flag stays high, and a new initialisation starts in cycle
       g+4+W with its own mark
   * - dump refused in cycles r to g+1
     - the dump writes its flags at the edge that ends its cycle, no later
       than the initialisation's set, which wins. The interval stays marked
       with a load pending.
   * - dump refused in cycles g+2 to g+3+W, while the initialisation runs
     - the dump sets the flags as any refused dump. It starts a new interval,
       which counts a load as pending only if the load was still pending at
       the dump, because a load before it falls outside that interval.
   * - update start in the cycle of the initialisation's set
     - cannot occur. An update starts in the cycle after a dump accepted with
       the busy flag low, and the initialisation's set comes in the cycle
       after one with the busy flag high. Were they to meet, the set would
       win over the update's clear of the broken flag, because it is written
       after it.

In revision 2 (``ID`` 0x43430200 + N) an initialisation left both flags as
they were. The first update after it then predicted no correction over an
interval that held part of the old one, and the update after it took its
Doppler measurement with cd' = 0 although the old rate correction had been
loaded in the interval before, where it counts with w0 (the design review's
case F11).

FMA
---

``fma_fp32`` computes a x b + c on FP32 operands with a single rounding, to
nearest with ties to even. It is fully pipelined, one operation per cycle,
without stalls. Operands presented with ``in_valid`` high in the cycle before
edge t are taken at edge t, and the result and ``out_valid`` are registered at
edge t+5. An operation that uses a result is taken at edge t+6 at the earliest,
so dependent operations are at least six edges apart. There is no forwarding.
The input register loads only with ``in_valid``, and a reset drops every
operation in flight.

Operands are read as follows. An exponent field of 0 is a zero of the
operand's sign, whatever the fraction holds. An exponent field of 255 with a
nonzero fraction is a NaN (quiet or signalling), and with a zero fraction an
infinity. The result is given by the first of these rules that applies:

#. Any operand is a NaN: 0x7FC00000.
#. An infinity times a zero (a subnormal operand counts as zero): 0x7FC00000.
#. An infinite product plus an infinity of the other sign: 0x7FC00000.
#. An infinite product: infinity with the sign of the product.
#. A finite product plus an infinite c: c.
#. A zero product plus a zero c: -0 if both are -0, else +0.
#. The exact value v = a x b + c is zero: +0.
#. Otherwise v is rounded to a 24-bit significand, to nearest with ties to
   even, with an unbounded exponent. A rounded value of 2\ :sup:`128` or more
   becomes infinity, and one below 2\ :sup:`-126` becomes zero, both with the
   sign of v.

Underflow is thus detected after rounding. An exact v of
2\ :sup:`-126` - 2\ :sup:`-151` is a tie that rounds up to 2\ :sup:`-126`
and is kept. Overflow starts at the tie above the largest finite value. No
exception flags exist, and NaN payloads are not propagated.

.. list-table:: FMA stages
   :header-rows: 1
   :widths: 12 88

   * - edge
     - logic before the register
   * - t
     - input register (a, b, c, valid)
   * - t+1
     - unpack, operand classes and special results, exponents, alignment
       shift, partial products and carry-save levels down to four rows
   * - t+2
     - last carry-save levels and the 48-bit product add, in parallel the
       addend shift, its sticky bit and its inversion for a subtraction
   * - t+3
     - the 75-bit addition, both P - C and C - P, selected by sign
   * - t+4
     - leading-zero count and normalising shift
   * - t+5
     - rounding, exponent carry, overflow and underflow, special results,
       packing

The product lies at bits 47:0 of a 74-bit window with the addend's significand
starting at bit 73, shifted right by d = Ea + Eb - Ec - 100 (biased
exponents). When d <= 0 or the product is zero, the product lies below a
quarter of the addend's last place and rounds exactly as the true value would.
Otherwise addend bits below the window go into a sticky bit, which happens only
when the addend's leading bit lies at least 24 places below the product's.

A unit synthesis of the FMA alone at the slow corner, without wires or clock
skew, needed at most 4.40 ns in any stage, against the 6.45 ns period. It gave
6,388 cells, 635 of them flops. Any flow must map the wide additions of stages
2, 3 and 5 onto parallel-prefix adders.

Conversion from FP32 to the NCO's integer units (value x 2\ :sup:`s`, rounded
half to even) saturates to -2\ :sup:`31` and 2\ :sup:`31` - 1 and does not
wrap. NaN gives 0, infinities saturate with their sign, and subnormals give 0.
A phase residual of half a turn or more therefore gives the largest correction
of its sign.

CORDIC
------

``cordic_phase`` turns a complex dump into a phase. It is iterative and serves
one job at a time.

.. list-table:: CORDIC
   :header-rows: 1
   :widths: 25 75

   * - property
     - value
   * - input
     - 40-bit two's complement I and Q
   * - output
     - signed 16-bit, units of 2\ :sup:`-16` turn, range [-0.5, 0.5) turn
   * - zero input
     - phase 0
   * - normalisation
     - shift both left by the smaller count of redundant sign bits of I and Q
       (0 to 39), keep bits 39 to 16 as 24-bit signed values (truncation)
   * - fold
     - for x < 0, x and y are negated and z starts at 0.5 turn
   * - iterations
     - 16, x and y 26 bits, z 24 bits in units of 2\ :sup:`-24` turn modulo
       one turn
   * - angles
     - a_i = round(atan(2\ :sup:`-i`) / 2 pi x 2\ :sup:`24`)
   * - step
     - y >= 0: x += y >> i, y -= x >> i, z += a_i, otherwise the opposite
       (arithmetic shifts)
   * - rounding
     - (z + 2\ :sup:`7`) >> 8 modulo 2\ :sup:`16`, half up
   * - latency
     - started in cycle t, phase valid in cycle t+37

The error against atan2 is at most 0.82 units of 2\ :sup:`-16` turn over
20,000 random inputs in the model. The lane measurement is
z = phase x 2\ :sup:`-16` and the Doppler measurement is
z = wrap16(theta(m) - theta(m-1)) x 2\ :sup:`-16`, both exact in FP32.

The CORDIC converts the first measured lane at the start of the update, each
further lane 8 cycles after the previous measurement starts, and the sum 8
cycles after the last lane measurement starts (at the start when no lane is
measured). The sum job runs for every accepted dump, so the previous sum phase
is always kept. It is valid only when the sum qualified and the update was not
one that measures nothing (see `Accepted dumps`_).

Microcode schedule
------------------

``filter_sequencer`` generates the list of operations with counters, and
``filter_engine`` holds the registers, the operand selection, the SRAM port and
the NCO staging. Every SRAM pin comes from one register, and DOUT is captured
in the cycle after the read with no logic in front of the flop.

Inside a measurement the element read in cycle t is used by the FMA in cycle
t+2 and written back in cycle t+9. Reads fall on one parity and writes on the
other, so one port serves both, and the state updates use the FMA slots between
the covariance operations. A dependent FMA operation starts 7 cycles after its
producer. The next measurement starts after the last write, because its column
reads need the whole updated matrix.

A lane measurement issues its prediction in measurement cycle 0 and its
innovation in cycle 7. The Doppler measurement issues the first term of its
prediction in cycle 0, the second term in cycle 7 and the innovation in cycle
14, which is a free issue slot between the Newton steps (cycles 9 and 16). The
innovation is first read by the state updates after cycle 45, so the Doppler
measurement keeps the length of a lane measurement.

.. list-table:: Cycles of one measurement
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - formula
     - N = 10
     - N = 12
   * - innovation, seed and two Newton steps, with the S column reads
     -
     - 37
     - 37
   * - gains, up to the first read-modify-write
     - S - 2
     - 10
     - 12
   * - read-modify-writes, one read and one write slot each
     - 2W
     - 156 (78 words)
     - 210 (105 words)
   * - last writes
     -
     - 8
     - 8
   * - one measurement
     - 2W + S + 43
     - 211
     - 267

With M measurements and Q lanes in the mask, schedule cycle 0 is cycle c+4 and
the schedule takes T0 = 5S + 8 + M(2W + S + 43) cycles before the NCO words.
The sequencer's phase counter is 9 bits and counts to 5S + 7 in the
prediction and to 2W + S + 42 in a measurement (67 and 210 at N = 10, 77 and
266 at N = 12).

.. list-table:: Port events of an update
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - update busy rises
     - c+1
   * - ``MEAS_MASK`` and the load mask take their new values
     - c+2
   * - schedule cycle 0
     - c+4
   * - staging write of the q-th lane of the mask (q from 0)
     - c+4+T0+q+5
   * - correction booked, ``UPDATE_COUNT`` steps, last busy cycle
     - c+4+T0+Q+5
   * - NCO load
     - c+8192

The worst case takes every lane and the Doppler measurement. These figures
come from the model's schedule for the full mask (``python3 -m model.filter``
prints them for N = 6 to 12). Q equals N here.

.. list-table:: Worst case of an update
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - formula
     - N = 10
     - N = 12
   * - measurements M
     - N + 1
     - 11
     - 13
   * - dump to schedule cycle 0
     -
     - 4
     - 4
   * - prediction
     - 5S + 8
     - 68
     - 78
   * - measurements
     - M (2W + S + 43)
     - 2,321
     - 3,471
   * - NCO words and correction, up to the last busy cycle
     - Q + 6
     - 16
     - 18
   * - dump to idle
     - 4 + T0 + Q + 6
     - 2,409
     - 3,571
   * - schedule length, cycle 0 to the correction
     - T0 + Q + 6
     - 2,405
     - 3,567
   * - last staging write
     - c + 4 + T0 + Q + 4
     - c+2407
     - c+3569
   * - last busy cycle
     - c + 4 + T0 + Q + 5
     - c+2408
     - c+3570
   * - margin to the load at c+8192, from the first idle cycle
     - 8,192 - (4 + T0 + Q + 6)
     - 5,783 (71%)
     - 4,621 (56%)
   * - last staging write to the load
     -
     - 5,785
     - 4,623

.. list-table:: Operations of the full-mask schedule (model)
   :header-rows: 1
   :widths: 46 18 18 18

   * - operation
     - formula
     - N = 10
     - N = 12
   * - FMA operations
     - 2S + 2 + M (W + 2S + 7)
     - 1,225
     - 1,850
   * - SRAM reads
     - 3S - 2 + M (W + S)
     - 1,024
     - 1,587
   * - CORDIC jobs
     - N + 1
     - 11
     - 13
   * - float-to-fixed conversions (NCO words)
     - N + 1
     - 11
     - 13

At N = 6 the full update takes 925 cycles from dump to idle and at N = 8
1,543, leaving 7,267 and 6,649 cycles to the load.

The model executes the same list of operations in program order, and its hazard
check proves that the timed list computes the same values. It fails when a read
comes before its producer is visible, when another write to the location
becomes visible in between, when writes to one location land out of order, when
the port takes two accesses in a cycle, when the FMA takes two operations in a
cycle, or when the CORDIC restarts while busy. It passes for the worst case and
for every mask and lane count that it was run on.

NCO staging and load
--------------------

The filter writes each lane's phase and rate words into that lane's staging
registers (one lane per write) at the cycles above. The load strobe comes from
a timer that the accepted dump starts. A dump in cycle c gives the load strobe
in cycle c+8192, and every lane in the load mask adds its staged words to its
NCO in that cycle. A staged correction is cleared after each load and when the
lane's clock starts again, so none is ever applied twice. ``LOAD_STAMP[k]``
takes the time base of the load strobe for every lane that loads, so
``LOAD_STAMP[k] - DUMP_STAMP`` is exactly 8,192. Neither a refused dump nor
an initialisation cancels a load or moves its strobe.

The strobe is registered on the edge that ends cycle c+8191. At N = 10 one
register (``nco_load``) drives the load of every lane. The derivative sets
``NCO_LOAD_COPIES`` = 12, because the strobe would have to cross a taller
core, and each lane then takes it from a copy of its own, registered on the
same edge. The load cycle is c+8192 in both. ``nco_load`` itself still stamps
``LOAD_STAMP[k]``.

.. list-table:: Load strobe registers
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - N = 10
     - N = 12
   * - ``NCO_LOAD_COPIES``
     - 1
     - 12
   * - lanes driven by one strobe register
     - 10 (``nco_load``)
     - 1 (``nco_load_copy[k]``)

The load comes before the next dump, because the shortest interval is 16,384
cycles, so at most one update is in flight.

Readback during an update
-------------------------

An AHB read of a state word waits while an update or an initialisation runs,
and then reads the flops. A covariance read is passed to the filter as a
request with its word address. It is granted in the first cycle g after the
request in which neither an update, an initialisation nor a memory test runs
(for a test, the first cycle in which ``bist_done`` reads 1), the read is on
the SRAM pins in cycle g+1, and the data returns in cycle g+3 (four cycles
after the request when the filter is idle). A request that is still waiting at
the end of an update also waits for a pending initialisation. So no single word
ever comes from a half-updated filter.

Because the state and the covariance change only while the busy flags are
high, and ``UPDATE_COUNT`` steps in the last busy cycle of every update, two
equal counts read before and after a block read mean that every word came from
the same update. Software repeats the block when the counts differ.


Control and time base
=====================

``control_regs`` holds the register file of the interface specification, the
shadow and active registers, the dump timer and the time base. A register
access is executed one cycle after the bridge's request pulse.

The time base ``TIMEBASE`` is a free-running 32-bit counter that steps at every
edge. It resets to all ones, so the edge r+2 (edge 0 of the reference model)
loads 0, and after model edge t it reads t. A stamp of a pulse in cycle t
therefore holds t-1. The time base stamps every dump (``DUMP_STAMP``, the time
base in the dump cycle) and every lane's NCO load (``LOAD_STAMP[k]``, the time
base in the load cycle, for every lane in the load mask). The testbench
measures the update latency from these stamps and the input-to-output latency
at the ports.

A new ``DUMP_LOG2`` takes effect at the next dump, when the dump timer reloads.
The filter samples ``DUMP_LOG2`` at that same dump for the interval that has
just ended, so a change while ``RUN`` is 1 gives one update the wrong interval
length. Software changes it only while ``RUN`` is 0. A value written after a
dump and restored before the next one changes neither the timer nor the update
of that dump.

``FILTER_INIT`` written as 1 gives a one-cycle request to the filter. The bit
reads 1 from the write until the filter's busy flag has been seen, and while it
is high. ``INIT_NEEDED`` is 1 after reset, is set by the end of a memory test
and clears when an initialisation ends.

The NCO initial values have no separate active copy. The datapath loads the
shadow registers themselves at ``cfg_apply``, into the lanes that the commit
enables. A bus write that would land on the edge that applies a commit is held
for one cycle, so every write falls wholly before or after the copy, and the
values loaded at ``cfg_apply`` are exactly those present at the copy.


Memory test
===========

``mbist`` tests every SRAM through the macros' test ports at ``clk`` and
compares the read data beside each macro, in its wrapper. A rising edge of
``bist_start`` (after a two-flop synchronizer on ``clk``) starts it, but only
while no test runs, ``RUN`` and ``FILTER_EN`` are both low, no filter update
runs, no initialisation is pending or running (``UPDATE_BUSY`` and
``INIT_BUSY`` low) and ``test_mode`` is low. A rising edge at any other time
is ignored and not remembered. The
synchronizer and the edge detector behind it both reset high, so a level held
high through ``rst_n`` starts no test. The pin must fall and rise again.
``RUN`` and ``FILTER_EN`` written while the test runs are stored as usual, and
the test runs to its end.

The test is March C- on port A followed by two elements that read through port
B of the two-port macros, so both read paths see both values. The data
backgrounds are solid (all zeros, all ones), so coupling between bits of one
word is not targeted.

.. list-table:: March elements
   :header-rows: 1
   :widths: 15 20 65

   * - element
     - address order
     - operations
   * - 0
     - up
     - w0 (A)
   * - 1
     - up
     - r0, w1 (A)
   * - 2
     - up
     - r1, w0 (A)
   * - 3
     - down
     - r0, w1 (A)
   * - 4
     - down
     - r1, w0 (A)
   * - 5
     - up
     - r0 (A)
   * - 6
     - up
     - r0 (B), w1 (A)
   * - 7
     - down
     - r1 (B), w0 (A)

The test makes one access per cycle, 3,584 access cycles in all, and
``bist_busy`` to ``bist_done`` takes 3,592 cycles (23.2 us). The single-port
macro ignores the port-B accesses, so it takes the writes of elements 6 and 7
without the reads. Every macro ends the test holding zeros.

The macro forbids any access in the cycle on each side of a change of
``BIST_EN``. The bundle outputs of ``mbist`` are registered, and each wrapper
adds one flop on ``BIST_EN``. With x the edge at which the bundle's
``bist_en`` rises and L the edge of the last test access:

.. list-table:: Test sequencing at the macro pins
   :header-rows: 1
   :widths: 70 30

   * - step
     - edge
   * - bundle ``bist_en`` rises, functional ``MEN`` forced low from here
     - x
   * - ``BIST_EN`` at the macro pins rises
     - x+1
   * - first test access taken by the macro
     - x+4
   * - last test access taken
     - L
   * - bundle ``bist_en`` falls
     - L+2
   * - ``BIST_EN`` at the pins falls
     - L+3
   * - functional ``MEN`` free again
     - from L+5
   * - ``bist_done``, ``bist_fail`` and the one-cycle ``bist_restart``
     - L+5

``MEN`` and ``BIST_MEN`` are therefore low at the two edges around every
``BIST_EN`` change, with one spare edge on the test side.

The test is active from ``bist_busy`` until three cycles after both
``bist_busy`` and ``bist_restart`` have fallen. While it is active every pair
clock runs, every pair is held in fill restart, the run counter is held at
zero, and every decision from the cycle after the test became active is
spoiled, so ``dm_valid`` is low from edge x+8. The test is last active in
cycle x+3,596, the fourth cycle after the edge x+3,592 at which ``bist_done``
rises, so the first good words start at sample x+3,596 and the run count
starts at sample x+3,597. ``bist_restart`` comes after the functional
enables are free, so the fill counters count only real writes.
The test and the filter never share the covariance SRAM. The test starts only
with the filter idle, and while the test's sequencer is not idle, from the
cycle after the start to the cycle before ``bist_done`` reads 1, the filter
accepts no dump and starts no initialisation. A dump in that time is refused
like any other, and an initialisation requested in it waits for the end of
the test (see `Initialisation`_). ``FILTER_EN`` going low during an update
therefore delays a test that software starts until the update has ended, and
an edge of ``bist_start`` before that is ignored. ``INIT_NEEDED`` is set at the
end of a test, because the covariance memory reads zero until an
initialisation.

For a test read that the macro takes at edge e, the wrapper registers the
compare flag, port and expected word at edge e, registers the 32 bit
differences of DOUT at edge e+1, and sets its sticky fail bit at edge e+2. DOUT
arrives about 5.6 ns after the clock at the slow corner with derate, which
leaves room for the port select and one XOR but not for the 32-bit OR into the
sticky flop. ``bist_fail`` is the OR of the wrappers' fail bits, taken at the
end of the test, and ``STATUS`` holds each wrapper's fail bit.

The test bus of ``mbist`` runs to all P + 1 wrappers at once, so every macro
sees the same accesses in the same cycles and the test has the same length at
either count. Each wrapper reports on its own line of ``sram_fail``, which
is P + 1 bits wide.

.. list-table:: Memory test at each count
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - N = 10
     - N = 12
   * - SRAMs tested
     - 6 (5 2P, 1 1P)
     - 7 (6 2P, 1 1P)
   * - ``sram_fail`` bits 0 to P-1, delay SRAM of pair p
       (``pairs[p].align.memory``)
     - bits 0 to 4
     - bits 0 to 5
   * - ``sram_fail`` bit P, covariance SRAM (``filter.covariance``)
     - bit 5
     - bit 6
   * - ``bist_fail``
     - OR of 6 bits
     - OR of 7 bits

``sram_fail`` bit b is ``STATUS`` bit 16+b (see the interface specification).

``rst_n`` during a test aborts it at once. ``BIST_EN`` then falls
asynchronously next to an access, which may corrupt a word, but after a reset
every memory counts as unwritten anyway.

``test_mode`` holds every macro's ``MEN``, ``BIST_EN`` and ``BIST_MEN`` low, so
scan shift never accesses a macro.


Resets and clocks
=================

Reset release
-------------

``rst_n`` asserts asynchronously and releases through ``reset_sync``, two flops
on ``clk``. ``test_mode`` selects the raw ``rst_n`` instead. Let edge r be the
first edge at which the first synchronizer flop takes the released level. The
second flop releases ``rst_sync_n`` at edge r+1, and every ``clk`` flop leaves
reset for edge r+2. The input register takes its first west sample at edge r+2,
which is edge 0 of the reference model.

``hresetn`` is used directly as the asynchronous reset of every ``hclk`` flop,
without a synchronizer. AHB releases it synchronously to ``hclk``, and it is
timed as an AHB input, so the slave takes a transfer in the first cycle after
the release.

Both clocks must run during every reset.

Reset of one domain alone
-------------------------

``rst_n`` alone clears the whole ``clk`` side: datapath, filter, register file
(every register returns to its reset value) and memory test. A memory test in
progress stops at once. The bridge's ready flag falls with the reset, and the
AHB slave sees it low within three ``hclk`` edges. From then on every transfer
gets ERROR. A transfer already waiting for its acknowledge ends with ERROR,
unless the acknowledge had already been seen, in which case it completes with
OKAY and the data copied before the reset.

The bridge's request synchronizer resets high, so after the reset the ``clk``
side takes a request only once it has seen the request low, and a request
raised before the reset is never executed twice. The ready flag rises only
after the bridge has seen the request low, at edge r+4 when no request is
pending, and reaches the slave within three ``hclk`` edges. Transfers before
that get ERROR. While a request from before the reset is still high the flag
stays low, so the slave always ends that request with ERROR, and even a reset
shorter than the minimum cannot lock the handshake.

``hresetn`` alone clears the AHB slave, and ``hrdata`` returns to 0. The
request falls with the reset. The ``clk`` side finishes a register access that
it has already started (a write that reached the register file stays written)
but gives no acknowledge for it, and returns to idle. A bridge that had already
acknowledged drops its acknowledge when it sees the request low. A ``STATE`` or
``COV`` read that was waiting for an update finishes in the register file, and
a transfer after the release waits for it, up to the length of an update,
before it is taken and answered with its own data. The ``clk`` side, its
registers and the data path run on.

The held address, direction and data registers of both sides have no reset, so
a reset of one side never changes a field that the other side is still
sampling. The bridge copies the held fields into its own registers when it
takes a request. The slave's acknowledge and ready synchronizers have no reset
either, so they show the ``clk`` side's true level in the first cycle after
``hresetn``.

Minimum reset length
--------------------

Each reset must clear every handshake that crosses to the other domain while it
is asserted. The longest chains are these.

.. list-table:: Reset chains
   :header-rows: 1
   :widths: 55 45

   * - step
     - worst case
   * - ``rst_n``: ready flag falls, seen through the ``hclk`` synchronizer
     - 3 ``hclk`` edges, 60 ns
   * - ``rst_n``: waiting transfer ends with the two-cycle ERROR response and
       drops its request
     - 2 ``hclk`` cycles, 40 ns
   * - ``rst_n`` total
     - 100 ns
   * - ``hresetn``: request falls, seen through the ``clk`` synchronizer
     - 3 ``clk`` edges, 19.4 ns
   * - ``hresetn``: acknowledge dropped
     - 1 ``clk`` cycle, 6.5 ns
   * - ``hresetn``: acknowledge low seen through the ``hclk`` synchronizer
     - 3 ``hclk`` edges, 60 ns
   * - ``hresetn`` total
     - 85.8 ns

The ``clk`` side itself clears at once. Every datapath register, data
registers included, has an asynchronous reset, and the registers without one
(the held fields of the bridge, the memory-test compare registers, and the
working registers of the filter engine and the CORDIC) are only read under a
flag that has. The one real hazard of a short ``hresetn`` is a low pulse of
the request shorter than about two ``clk`` cycles. The bridge
might never see it, and would then give the acknowledge of a withdrawn read to
the next transfer.

The longest chain is 100 ns, five ``hclk`` cycles. We set the minimum length of
each reset, alone or together and in any overlap, at 8 ``hclk`` cycles
(160 ns), which leaves three cycles for the reset's arrival at any phase of
``hclk`` and for the insertion delay of the reset trees. 160 ns is 24 ``clk``
cycles, far more than the request synchronizer needs. Both clocks must run
during a reset, because the synchronizers without reset need their edges.

Clock domains and crossings
---------------------------

Only these signals cross between the clocks:

* the request and acknowledge of the bridge, four-phase levels through
  two-flop synchronizers,
* the held fields: address, direction and write data from ``hclk`` to
  ``clk``, read data from ``clk`` to ``hclk``,
* the bridge's ready flag into the ``hclk`` domain,
* ``bist_start``, through a two-flop synchronizer on ``clk`` that resets
  high.

The bridge samples the held address, direction and write data at least two
``clk`` edges after the request reaches its synchronizer, and the slave copies
the read data two ``hclk`` edges after the acknowledge reaches its own. The
held fields are constrained with a maximum delay of one ``clk`` period
(6.45 ns), the bound that the sign-off limits set for every crossing, which
is tighter than the handshake needs.

With both clocks running freely a read takes 4 ``hclk`` wait states and a write
5. The four-phase return adds about 3 ``hclk`` cycles before the next transfer
can raise its request.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, long side east-west, that the synthesized cells
and the SRAMs fill to 56% at the start of placement:

   A_core = (A_cells + A_scan + A_SRAM) / 0.56,
   H = sqrt(A_core / 1.5),   W = 1.5 H

A_cells is the standard-cell area of the synthesized netlist with its clock
gates, and A_scan the growth when every flop is swapped for its scan
equivalent, which comes after the floorplan and is therefore counted from the
netlist's flops. The hold delay cells are added behind the clock tree and are
not in A_cells. H is rounded to the row height (3.78 um) and W to the site
width (0.48 um). A_SRAM comes from the LEF sizes:

.. list-table:: SRAM area
   :header-rows: 1
   :widths: 34 22 14 15 15

   * - macro
     - size (um)
     - area each (mm2)
     - N = 10
     - N = 12
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 0.0963
     - P = 5, 0.481
     - P = 6, 0.578
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 0.0495
     - 1, 0.0495
     - 1, 0.0495
   * - total
     -
     -
     - 6 macros, 0.531
     - 7 macros, 0.627

A_cells is set by trial synthesis. At N = 10 the synthesis gave 106,538 cells
(run record "Antenna count from trial synthesis"), and the scan swap adds 13.3%
to the cell area (run record "Placed design at the slow corner"). The outline
derived from that netlist is 2,489.28 x 1,659.42 um (4.131 mm2), and run 07 in
the first of these records placed it at 57.4% utilization, cells and SRAMs
together. At N = 12 the same rule gave 2,681.76 x 1,787.94 um (4.795 mm2,
run 06).

RTL freeze
----------

The RTL is frozen at commit ``c73cb1d``, the last commit that changed
``rtl/``. The clock trees, routing, sign-off and the simulations of the
layout called for no further RTL change. The frozen figures are these:

.. list-table:: Frozen RTL and outline
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - ``ANTENNAS``
     - 10
   * - synthesized cells
     - 106,538 (netlist of ``c73cb1d``)
   * - core, 3:2 at 56% starting utilization
     - 2,489.28 x 1,659.42 um, 4,130,761 um2
   * - die, 3:2
     - 2,523.15 x 1,682.10 um, 4,244,190.6 um2

The die is the outline that the chip places, so it is the 3:2 rectangle, long
side east-west. It adds three rows (11.34 um) to the core on the south and
north sides and 35 sites (16.80 um) on the west side, which keeps the core on
the site and track grid, and the east margin takes the rest (17.07 um). The
outline stays fixed from now on. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

Placement of the units
----------------------

The floorplan follows the data flow from west to east.

* West column, about 790 um wide (the macro width of 702.83 um plus two 40 um
  halos): the P delay SRAMs, stacked north to south in pair order around
  channels of about 170 um, one channel for every two pairs. Pair 2c stands R0
  above channel c and pair 2c+1 MX below it, so both pin edges face the
  channel. The column has three channels at both counts (table below). At
  N = 10 it holds two facing pairs and one SRAM alone above the third
  channel, and at N = 12 three facing pairs. A channel holds the input
  registers, packing, capture, select and hold cells of its lanes.
* Halos are 40 um on the outer sides of each macro and 15 um on its pin side.
  Each channel lies in the middle of an equal share of the core height, a
  third at both counts (553 um at N = 10). A facing pair with its outer halos
  takes 2 x 136.97 + 170 + 2 x 40 = 524 um of that, so at N = 10 adjacent
  pairs are about 109 um apart. Run 07 filled the three channels to 56, 60
  and 55%.
* West pins: each channel's lanes enter at the channel's own height, in lane
  order north to south, so no input wire crosses an SRAM.
* Rotator band, from the column to the center: the NCOs, tables and rotators
  of lanes 0 to N-1 in north-to-south bands aligned with their channels.
* Center: the combiner at the die's center.
* Correlator band, east of the center: the correlators in north-to-south bands,
  fed by the sum on a short vertical spine.
* East: the filter engine, with the covariance SRAM at the north edge (R0, pins
  facing south into it), and the output registers at the middle of the east
  edge.
* North center: the AHB slave, bridge and register file under the AHB pins,
  with ``clk`` and ``hclk`` at the middle of the north edge.

.. list-table:: Delay channels of the west column, north to south
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - channel
     - SRAMs at N = 10
     - lanes at N = 10
     - SRAMs at N = 12
     - lanes at N = 12
   * - 0
     - pair 0 (R0, above), pair 1 (MX, below)
     - 0 to 3
     - pair 0 (R0, above), pair 1 (MX, below)
     - 0 to 3
   * - 1
     - pair 2 (R0), pair 3 (MX)
     - 4 to 7
     - pair 2 (R0), pair 3 (MX)
     - 4 to 7
   * - 2
     - pair 4 (R0, above), none below
     - 8 and 9
     - pair 4 (R0), pair 5 (MX)
     - 8 to 11

Every ``ch_*`` bit is registered near its pin, because the channelizer leaves
6.45 - 2.6 - 0.19 = 3.66 ns for the wire and the flop's setup. The ``dm_*``
flops sit at the east edge, because the demodulator's 3.2 ns output delay
leaves 3.06 ns for clock-to-output and the wire.

Power grid
----------

The grid uses Metal1 followpins, vertical TopMetal1 straps (4 um every 75.6 um)
that carry the block's supply pins, and horizontal Metal5 straps that tie them
together. Over each SRAM the Metal5 straps are dense (2 um every 20 um) and
cross the macro's Metal4 supply pins (``VDD``, ``VDDARRAY``, ``VSS``). Outside
the SRAMs they are sparse, because Metal5 is also the top signal layer, and
each lies in the middle of a row at 1.4 um. A Metal5 strap placed over a Metal1
rail would block that rail's via stack to TopMetal1, and a wider strap comes
too near the Metal5 pads of the other net's stacks. TopMetal2 is left to the
chip. Static IR drop must stay within 3% on each rail. In the chip that budget
is shared with the levels above, whose drops add to the block's.


Clocking
========

The ``clk`` tree is built from a buffer at the center of the core, which the
port at the middle of the north edge reaches by one trunk. The tree's skew is
bounded at 0.25 ns, because an unbounded tree spent 708 ps of skew on timing
and needed 28 to 38 cells from port to register. After the tree each SRAM
clock pin is moved two buffers up its branch, within the fanout limit of 8 and
never past the pair's clock gate, so the SRAM clocks lead the flops. ``hclk``
has its own small tree under the AHB block. In ``shift`` mode both clocks run
at 40 ns (25 MHz) with ``test_mode`` high, and ``scan_en`` is a tester input.

.. list-table:: Clock insertion delay on the routed block (run 19)
   :header-rows: 1

   * - clock and sinks
     - slow corner (min / mean / max)
     - fast corner (min / mean / max)
   * - ``clk``, 14,452 flops
     - 1.658 / 1.745 / 1.836 ns
     - 0.732 / 0.772 / 0.814 ns
   * - ``clk``, 22 SRAM clock pins
     - 1.224 / 1.290 / 1.436 ns
     - 0.546 / 0.587 / 0.634 ns
   * - ``hclk``, 85 flops
     - 0.442 / 0.446 / 0.452 ns
     - 0.192 / 0.193 / 0.194 ns

The skew among the flops of a clock must stay within 0.3 ns and among the
SRAM clock pins within 0.4 ns at both corners, counted without the clock
gates' own pins (``flow/check_clocks.tcl``).

Clock gates are ``clock_gate`` instances of ``sg13g2_slgcp_1``, with the test
enable on ``scan_en``. There is one gate for each lane (NCO, table, rotator,
transport register, correlator) and one for each pair (delay memory and its
logic).

SRAM timing
-----------

The SRAMs' clock-to-output at the slow corner is 5.21 to 5.32 ns by the
datasheet, about 5.6 ns with the 5% derate, against 6.26 ns of period after
the setup uncertainty. The read data is therefore captured in flops within
about 100 um of the DOUT pins, and the macro's early clock adds to that margin.

At the inputs hold binds, not setup. DIN and ADDR need 0.76 to 0.98 ns of hold
at the slow corner against about 0.28 ns of flop clock-to-output, so every data
and address pin of a 2P macro driven from flops gets a delay cell (an
estimated 117 cells and 1,800 um2 for each macro, about 580 cells and
9,200 um2 at N = 10). The early macro clock removes part of that
deficit. The placement at N = 10 (run 07), with ideal clocks, shows -0.51 ns
of hold at these pins, which the delay cells inserted after the clock tree
must recover.

The kit's only fast view of the SRAMs is characterised at 1.32 V and -55 C,
while the standard cells' fast view is at 1.32 V and -40 C. The fast corner
``fast_1p32V_m40C`` uses the SRAM view as it is, so hold at the SRAM pins is
checked with a macro that is slightly faster than it would be at -40 C. The
kit offers no other view.

Scan
----

Full scan uses 16 chains. The RTL declares ``scan_in`` and ``scan_out`` and
ties ``scan_out`` low, and the layout flow swaps every flop for its scan
equivalent after the floorplan and stitches the chains after global
placement. Chains 0 to 14 run on ``clk``, in 15 vertical bands of 963 or 964
flops, and chain 15 holds the 85 ``hclk`` flops. No chain crosses a clock. A
synchronizer's first stage is always followed by its own second stage, so no
chain ends on one. Within a band a chain runs down the west half and back up
the east half, so both ends lie near the scan pins on the north edge. The
flop nearest the end that has a reset ends each chain, so ``scan_out`` is
known after reset in functional mode too.

``scan_en`` reaches every scan flop and clock gate through its own port
buffer and a buffer tree of about 6 ns at the slow corner. The ``shift`` mode
times it as a tester input against ``clk``, with 40% of the period (16 ns)
for the tester, at every flop and clock gate of both clocks, because the
tester pulses both clocks at the same point of its cycle. The shift paths and
the capture after the last shift are therefore timed at 40 ns, and
``scan_en`` may change in any tester cycle between two clock pulses. For the
same reason the bridge's register paths between ``clk`` and ``hclk`` are
same-edge paths in capture. They keep the setup bound of one compute period
and take the normal hold check, which delay cells on the output nets of the
launching ``hclk`` registers meet.

With ``test_mode`` high, ``rst_n`` reaches the ``clk`` flops without its
synchronizer, so they leave reset two edges earlier and ``TIMEBASE`` reads 2
more than with the synchronizer. ``test_mode`` also blocks the memory test:
``bist_start`` is ignored while it is high.


Size
====

The specification planned twelve lanes. The sizing rule takes the even
``ANTENNAS`` from 6 to 12 whose synthesized cell count comes nearest 110,000.
We synthesized the RTL at twelve and at ten lanes with the same script and
constraints (run record "Antenna count from trial synthesis").

.. list-table:: Synthesized cells
   :header-rows: 1
   :widths: 20 25 30 25

   * - ``ANTENNAS``
     - cells
     - of them buffers and ties
     - distance to 110,000
   * - 12
     - 123,315
     - 6,074
     - +13,315
   * - 10
     - 106,538
     - 5,616
     - -3,462

The difference puts about 8,400 cells on each pair of lanes, with everything
in the block that scales with N, and about 64,600 on the rest. Eight lanes
would give about 98,000 and lie further away. ``ANTENNAS`` is 10, with five
delay SRAMs, and the specification's planned size of twelve lanes is
corrected to ten. The RTL stays parameterised from 6 to 12. A chip that serves
twelve antennas therefore needs the parameter at 12, which synthesizes to
123,315 cells, or two blocks. The derivative ``combining_core_a12`` is the
block at 12.

Synthesis reports the whole block, so the split by unit below is the plan's
estimate, scaled to ten lanes. Only the totals and the cost of a pair are
synthesis counts.

.. list-table:: Cells at N = 10
   :header-rows: 1
   :widths: 50 20 30

   * - part
     - estimate
     - synthesis
   * - 10 lanes (NCO, sin/cos, rotator, correlator)
     - 63,000
     -
   * - 5 delay-alignment units
     - 5,000
     -
   * - combiner
     - 2,000
     -
   * - filter engine
     - 15,000
     -
   * - control, bridge, time base
     - 6,000
     -
   * - memory test, clock gates, synchronizers
     - 2,000
     -
   * - hold cells at the SRAM inputs
     - 580
     - added in layout
   * - total
     - about 94,000
     - 106,538
   * - one pair of lanes with its delay logic
     - about 13,700
     - about 8,400

The synthesized block is 13% over the estimate, and the pairs cost less than
estimated, so the parts that do not scale with N cost more. A trial synthesis
of the filter engine alone with open tools gave 27,600 cells, 8,700 of them in
the FMA, against the estimated 15,000. The hold delay cells are not in the
synthesized counts, because the layout adds them behind the clock tree.


Open items
==========

* The predicted measurements assume that every output of the interval was
  taken (see `Predicted measurement`_), and the Doppler prediction leaves out
  the common step of the lane corrections.
* A lane's prediction leaves out the other lanes' corrections in its
  reference. With M lanes of equal amplitude in the mask and corrections that
  sum to zero, the interval before the load carries c[k] M/(M-1), so the
  prediction misses alpha c[k]/(M-1), 0.0556 c[k] at L = 14 and M = 10. In
  the loop this is a gain of M/(M-1) on the lane corrections, which biases no
  estimate in steady tracking.
* Lanes outside the mask get neither correction, so a lane that stays out of
  the mask while the common Doppler changes returns with another NCO rate
  than the others.
* A load reaches the accumulators 11 edges after its strobe. A dump ignored 1
  to 10 cycles after the strobe counts no pending load, so the next accepted
  dump predicts with alpha = 0 while up to 10 outputs of its interval carried
  the old correction (at most 6.1e-4 c[k] at L = 14). An accepted first dump
  of a run in those cycles leaves the same outputs in the next interval.
* The bench catches the bridge request synchronizer's missing reset only
  with an ``rst_n`` pulse between two ``clk`` edges in test mode, far shorter
  than the minimum reset. With every reset of legal length the mutant changes
  no port. The test of ``P0_RATE`` during an initialisation depends on the
  bus latency of the bench and lands 9 cycles into a window of 2 to 14.
* The shift simulation runs without delays and does not simulate capture. No
  test patterns have been generated.
* At 6 and 8 lanes only the RTL bench has run (``make bench-lanes``, runs
  74 and 77): every output is bit-exact against the model at both counts,
  but the ``doppler`` run's phase bound on a lane's dump register (80/1024,
  set at 10 lanes) fails at 6 lanes, at 108/1024, and passes at 8
  (74/1024). No netlist, layout or sign-off exists at those counts.
* The hand-off timing models, of the functional and the shift mode, leave
  out the path exceptions that end on a clock (the bounds of the clock
  crossings), so they can be tighter than the block on those paths. The own
  view check compares eight functional and ten shift boundary arcs at each
  corner with the block, not every arc. The self-contained hand-off SDC were
  read only in OpenSTA.
* Two mutants survive the 12-antenna bench. Both are proved equivalent by
  the project's own proofs, the FMA operand mutant by three proofs whose
  composition is argued rather than proved by a tool.
* The run that makes one SRAM fail at a time reaches into the SRAM models,
  so it is an extra bench that does not run on the netlists.
* Revision 2's layouts for the mask set leave release 1.1's own worst path
  24.9 ps (ten antennas) and 16.4 ps (twelve) slower than release 1.1 did,
  against the plan that no path revision 2 touches be worse than release
  1.1's worst. The loss is load on release 1.1's held wires: new wires
  crossing the launch clock's trunk at both levels, ECO 1's read of the NCO
  load strobe's net at ten antennas, and spare wiring beside two data nets
  at twelve.
* The spare cells have been used only in one trial change; a fix that uses
  a spare flop must also move its reset and decide its scan.
* The model samples ``P0_DOPPLER``, ``P0_RATE`` and ``P0_PHASE`` at the
  ``FILTER_INIT`` request, the RTL at the initialisation's start (cycle
  g+1). The two differ only for a P0 write while an initialisation waits
  for an update or a memory test, which no bench run makes. A ``COV`` read
  already waiting when an initialisation is requested returns the
  initialisation's value in the RTL and the value at the read's slot in the
  model, as for updates.
* No bench segment reads ``COV`` during a memory test. The rule that such a
  read waits for the end of the test holds in the model and the RTL alike,
  and was compared edge by edge with the RTL only in a directed simulation
  outside the project.

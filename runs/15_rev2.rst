Revision 2 for the mask set and release 1.3
===========================================

Release 1.2 signed off revision 2 of both levels as ECO 1 fitted it around
release 1.1's cells. Read as a hand-off for a mask set, it left five things:
the ECO's copied cones were routed far behind chains of wire buffers and
took the setup margin from +0.291 to +0.173 ns (ten antennas) and from
+0.337 to +0.029 ns (twelve); neither level had a spare cell; the release
commit's own CI failed (run 40); the bench did not check the Doppler
weight-table items for L = 15 to 20, and missed a 1-ulp error at L = 21; and
the derivative's ``make signoff`` exited 2 on a survivor proof that reached
its time-out. Release 1.3 is revision 2 of both levels built again from
release 1.1's routed database: ECO 1's cells placed, clocked, repaired and
routed as a flow would, and spare cells in the free rows. Function, ports,
pins, pin order, outline, LEF and ``ID`` are release 1.2's, and the RTL is
the patched copy of ECO 1, unchanged. The design review's section
"Revision 2 for the mask set" gives the five findings (R1 to R5) and the
plan's faults (G1 to G4) with their runs.

* Runs 44 and 45 are the first sign-off runs of the rev2 layouts
  (``--only frozen,equiv,timing,parasitics,goals``), ten and twelve
  antennas.
* Run 46 is the ten-antenna run after the reroute of one spare tie net.
* Runs 47 and 48 followed the buffers on weak release drivers, at ten and
  twelve antennas; run 48 still had the spare tree on the fourth level.
* Run 49 is the derivative with the spare tree one level higher.
* Run 50 is the trial metal-only change on a copy of the ten-antenna
  layout.
* Runs 51 and 52 renewed the recorded figures of both levels (``make signoff
  SIGNOFF_ARGS=--record``) on the layouts of release 1.3, whose spare groups
  keep clear of the cells on port nets (below). Two earlier full runs, on
  the layouts of runs 47 and 49, are not counted: the ten-antenna one passed
  sign-off (31 checks) but its own spare check was handed the rev2 DEF as
  release 1.1's, a fault of the Makefile since mended, and the derivative's
  failed the rebuilt check on the LEF.
* Run 53 is CI from a clean clone of aa7037a, timed alone.
* Runs 54 and 55 are the release runs, from fdfb199, the release commit,
  and run 56 is CI from a clean clone of it, run beside them.
* Run 57 is the derivative's release run from fdfb199, repeated without
  the other level and without CI.
* Run 58 times release 1.1's layout of each level with sign-off's timing
  group alone and compares its worst path with the release layouts'
  (``make rev2-path-trace``).
* Run 59 is CI from a clean clone of beb680a, timed alone.

The rev2 stage
--------------

The stage starts from release 1.2's routed database rather than running ECO
1 again from release 1.1's: that database holds the ECO's cells, nets and
scan stitching exactly as the hashes of release 1.2 hold them
(``make check-release-1-2``), so the cone comparison, the equivalence of the
ECO's logic and the chain order carry over, and only placement, buffering,
clocking and routing are done again. Release 1.1's cells stay locked in
place from start to end; only ECO 1's own cells and the cells that the
stage adds move.

``make rev2-place`` (``flow/rev2_place.tcl``):

1. Sorts ECO 1's cells into its logic gates, new flops, repair buffers and
   clock leaf buffers, records the clock root of each new flop, takes the
   flops off their leaves, destroys the leaf buffers and removes every
   repair buffer.
2. Places the logic gates and flops again by global placement with every
   other cell locked, so that the placer, which weighs wire length, puts the
   copied cones and their registers among their fan-in and loads, then
   legalizes them. The pictures (``runs/LEVEL_rev2.png``) show them in the
   filter engine and the control block; how far each register lies from
   its fan-in and loads was not measured.
3. Clocks each new flop (``flow/clock_leaf.tcl``): a leaf of its own root
   within 50 um that keeps four free sinks; else a new leaf buffer on a
   parent with room within 100 um; else the flop moves up to 30 um toward a
   leaf. Each choice is listed.
4. Adds the spare groups (``flow/spare_cells.tcl``, below).
5. Repairs the ECO's nets for timing (``repair_design``, ``repair_timing``
   to ``REV2_SETUP_MARGIN`` = 0.8 ns) before it cuts them at
   ``REV2_MAX_WIRE_LENGTH`` = 250 um, and repairs timing once more.

``make rev2-route`` (``flow/rev2_route.tcl``) routes the new cells' nets and
every net that touched them incrementally, in up to three rounds. Each round
compares every endpoint within 0.8 ns of slack with its own slack in release
1.1 at the same extraction. On the worst path to each endpoint that lost
more than 0.01 ns, a release net whose driver slews by more than 0.4 ns is a
long wire on a weak cell, and gets a ``sg13g2_buf_4`` after its driver; the
release cells themselves stay as they are. A scripted ECO on the routed
database (``flow/rev2_reroute.tcl``) then routes again the nets that the
level's list names (``flow/rev2_reroute.txt``; none at twelve antennas),
and the last step writes the final database, the frozen check's exception
list, the goals, the spare table and the GDS. ``make rev2-gds`` runs the
whole stage.

.. list-table:: ECO 1's cells in release 1.2 and in the rev2 layouts (stage logs and runs 51, 52)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 10, release 1.2
     - 10, rev2
     - 12, release 1.2
     - 12, rev2
   * - ECO 1's logic gates, new flops
     - 873, 38
     - 873, 38
     - 871, 38
     - 871, 38
   * - wire and repair buffers on the ECO's nets
     - 1,579
     - 740 (294 of them before the cut for length)
     - 1,318
     - 683 (252)
   * - new leaf buffers for the ECO's flops
     - 10
     - 16
     - 10
     - 17
   * - buffers after weak release drivers, route stage
     - none
     - 25
     - none
     - 7
   * - cells added, sign-off's frozen figure
     - 2,500
     - 5,189, of which 3,361 spares and 134 spare tree cells
     - 2,237
     - 6,083, of which 4,311 spares and 155 spare tree cells
   * - nets rerouted, sign-off's frozen figure
     - 5,138
     - 6,635 (goal at most 6,904)
     - 4,604
     - 6,868 (goal at most 7,157)
   * - worst setup, ``func`` slow, sign-off
     - +0.173 ns, ``filter.fma.s0_b[8]``
     - +0.266 ns, ``lanes[1].oscillator.phase[31]`` from ``filter.nco_load``
     - +0.029 ns, ``core.filter.refused_pending``
     - +0.321 ns, ``core.lanes[11].rotate.q_cos[17]`` from ``core.pairs[5].align.sample_b[2]``
   * - worst hold, sign-off
     - +0.120 ns
     - +0.120 ns
     - +0.112 ns
     - +0.122 ns

Release 1.1's worst paths were +0.291 ns (``filter.nco_load`` to
``lanes[1].oscillator.phase[31]``) and +0.337 ns
(``core.pairs[5].align.sample_b[2]`` to ``core.lanes[11].rotate.q_cos[17]``),
and its hold +0.120 and +0.099 ns. In the rev2 layouts those same paths are
the worst, 24.9 ps and 16.4 ps slower than in release 1.1 (runs 51 and 52).
Beside them only ``core.lanes[11].rotate.q_cos[16]``, on the same path at
twelve antennas, is below release 1.1's worst, at +0.328 ns; the next paths
are SRAM reads, at +0.375 ns (ten antennas) and +0.367 ns (twelve), and
ECO 1's own endpoints lie above them. Hold is no worse than release 1.1's at
either level.

In the layout of run 47, at the route stage's extraction, the ten-antenna
path's delay rose by 22.8 ps from release 1.1: 4.5 ps in the launch clock
of ``filter.nco_load``,
6.3 ps at ``_103389_``, whose net ECO 1 reads through a new repair buffer
(``rebuffer27326``), and the rest spread over its 35 cells as coupling to
the new wires beside them. No cell on it drives with a slew above 0.4 ns,
so the stage adds no buffer there.

Attempts on the touched paths
-----------------------------

The target, at both levels, is that no path that revision 2 added or
touched is worse than release 1.1's worst. The sign-off runs of each
attempt give the ten-antenna figures below; the derivative followed.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - attempt
     - worst setup, ten antennas
     - limit
   * - release 1.2 (ECO 1 fitted around release 1.1's cells)
     - +0.173 ns (run 38)
     - copied cones 700 um from their loads behind wire buffers
   * - the rev2 stage without spares, first build
     - +0.158 ns, ``registers.bus_rdata[1]``
     - release nets of the bus read path with new loads and new wires beside
       them; not kept
   * - buffering the ECO's new loads on release nets apart, and a
       double-spacing rule on the new nets
     - lower than without them, not kept
     - both lost more slack than they gained; the route stage's comment
       records it
   * - the rev2 stage with spares (run 46, after the reroute of one tie net)
     - +0.097 ns, ``registers.bus_rdata[1]``
     - ``_178093_`` (``nand4_1``) drives 300 um and ``_169921_`` (``or2_1``)
       121 fF; coupling to the new wires added 7 and 8 fF
   * - release nets on the lost paths freed for the stage's timing repair
     - +0.379 ns at the stage's extraction, as without it
     - the repair added no cell on them; not kept
   * - a ``sg13g2_buf_4`` after each release driver that slews above 0.4 ns
       on a path that lost slack (run 47)
     - +0.268 ns, release 1.1's own worst path
     - 22.5 ps lost on release 1.1's worst path (24.9 ps in the release
       layout, run 51, see above); the bus read paths are above +0.38 ns

The target is missed at both levels in the release layouts, by 24.9 ps at
ten antennas and by 16.4 ps at twelve (runs 54 and 57, equal to runs 51
and 52), each on release 1.1's own worst path. The first build of the rev2
stage without spares and the two abandoned attempts were made before the
record of this release was kept, and their figures other than the sign-off
slack above were not kept.

Where the worst paths lost their slack
--------------------------------------

Run 58 (``make rev2-path-trace``) times release 1.1's layout of each level
with sign-off's own timing group, in a folder of its own (SIGNOFF PARTIAL,
8 passed; +0.291 and +0.337 ns, as release 1.1 signed off), and compares the
path to the worst endpoint stage by stage with the setup report of the
rev2 sign-off run (``flow/path_diff.py``). ``flow/wire_neighbours.py`` then
lists, in both routed DEFs, the wires that run beside each net whose load
grew (same layer, within 0.7 um) and those that cross it on the layers
above and below. Of the nets read by their sinks and wires in both
databases (the clock nets from the third level down to the launch leaf, the
launch flop's net and the nets whose load grew), all keep their driver,
sinks and routed length, except ``_011426_`` at ten antennas, which ECO 1
reads, and the launch leaf's net there, rerouted 2 um shorter; at twelve
antennas ``_096394_`` keeps its length but the router moved its shape. The
loss is load that revision 2 put on release 1.1's wires.

.. list-table:: Release 1.1's worst path, release 1.1 against the release
   layout, slow corner, sign-off's extraction (run 58)
   :header-rows: 1
   :widths: 20 40 40

   * - part
     - ten antennas, ``filter.nco_load`` to ``lanes[1].oscillator.phase[31]``
     - twelve antennas, ``core.pairs[5].align.sample_b[2]`` to
       ``core.lanes[11].rotate.q_cos[17]``
   * - launch clock
     - +8.8 ps: ``clknet_3_5_0_clock_root20978``, a 1,042 um trunk of the
       third level, gains 7.3 fF (169.0 to 176.3 fF) from 144 more crossing
       wires of 130 nets (1,191 to 1,335 crossings), +2.1 ps there and
       +2.9 ps at the next buffer by its slew; the levels below gain 1 to
       1.6 fF each
     - +4.7 ps: ``clknet_3_6__f__000497_`` (700 um) gains 3.0 fF from 12
       more crossings (279 to 291), +1.8 ps there and +1.5 ps at the leaf
   * - data
     - +17.3 ps: 9.4 ps at ``_103389_`` (inverter) and the ``inv_8`` after
       it, whose net ``_011426_`` ECO 1 reads through a new ``buf_1``
       (3.4 to 7.1 um, 21.2 to 24.0 fF); 2.8 ps at ``_158731_``; the rest
       under 1.3 ps a stage
     - +13.0 ps: 2.2 ps at the launch flop, whose net runs 11.5 um beside
       the spare flops' clock net ``clknet_5_2__f_spare_clock`` (+1.0 fF);
       6.9 ps at ``_202903_`` and 2.3 ps at the next stage, whose net
       ``_096394_`` the router moved and which now runs 4.7 um beside the
       spare tie net ``spare_004_low_5`` (+0.65 fF); the rest under 1 ps a
       stage
   * - capture clock
     - +1.1 ps (later, in the path's favour)
     - +1.8 ps (later, in the path's favour)
   * - slack
     - +0.2908 to +0.2659 ns, -24.9 ps
     - +0.3371 to +0.3207 ns, -16.4 ps

The totals of ``build/rev2/worst_path_trace.txt`` and its derivative's
twin, and the wires beside the grown nets in the release layouts (run 58):

.. code-block:: text

   ten antennas
   total launch: 1.9046 -> 1.9134 ns, change +8.8 ps
   total data: 5.4647 -> 5.4820 ns, change +17.3 ps
   total capture: 1.7003 -> 1.7014 ns, change +1.1 ps
   slack: 0.2908 -> 0.2659 ns, change -24.9 ps
   NET clknet_3_5_0_clock_root20978 routed 1042.0 um, segments 9
      crossings on adjacent layers: 1335 by 1187 nets   (release 1.1: 1191 by 1057)
   NET _011426_ routed 7.1 um, segments 4               (release 1.1: 3.4 um, 1)

   twelve antennas
   total launch: 2.1420 -> 2.1467 ns, change +4.7 ps
   total data: 5.3360 -> 5.3490 ns, change +13.0 ps
   total capture: 1.8319 -> 1.8337 ns, change +1.8 ps
   slack: 0.3371 -> 0.3207 ns, change -16.4 ps
   NET core.pairs\[5\].align.sample_b\[2\] routed 318.9 um, segments 12
      clknet_5_2__f_spare_clock 11.5 um                 (release 1.1: none)
   NET _096394_ routed 25.4 um, segments 7              (release 1.1: 5 segments)
      spare_004_low_5 4.7 um                            (release 1.1: none)

What limits the ten-antenna path is mostly not on the path: its launch
clock's trunk is held where release 1.1 routed it, and ECO 1's new nets
cross it wherever the copied cones sit on both sides of it; the load that
ECO 1 puts on the strobe's inverted net costs 9.4 ps of the 24.9. Moving
that read to the ``inv_8`` output, with an inverter of its own, would
recover at most those 9.4 ps, and the target would still be missed by about
15 ps. At twelve antennas 11.4 ps of the 16.4 ps come from spare wiring
beside two of the path's nets: the rev2 stage routes the spare tie nets and
the spare clock tree with no keep-out from release 1.1's critical nets.
Rerouting those two nets away would leave about 5 ps, from the trunk's new
crossings. Neither was tried, because a new layout needs new record and
release runs; both are listed below.

Clock at the ECO's flops
------------------------

``make rev2-clock-report`` (``flow/eco_clock_report.tcl``) extracts each
layout as the route stages do and reads the clock at the CLK pin of ECO 1's
38 flops and of every flop of the block, slow corner.

.. list-table:: Clock at ECO 1's 38 flops, slow corner, route stages' extraction
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 10, release 1.2
     - 10, rev2
     - 12, release 1.2
     - 12, rev2
   * - clock slew, worst and mean
     - 155.4 ps, 111.9 ps
     - 63.0 ps, 52.1 ps
     - 128.8 ps, 94.4 ps
     - 68.9 ps, 55.0 ps
   * - insertion delay, earliest to latest
     - 1.688 to 1.825 ns
     - 1.706 to 1.758 ns
     - 1.843 to 1.955 ns
     - 1.853 to 1.915 ns

In release 1.1 the block's flops see at most 100.6 ps (ten antennas) and
97.7 ps (twelve) of clock slew at this corner, 75.3 and 72.5 ps on average,
and its latest flop is clocked at 1.887 and 2.004 ns in the same report, so
the ECO's flops lie within release 1.1's spread of arrivals. The own clock
check of the rev2 layouts (``make check-clocks``, in runs 51 and 52) reads
the ``clk`` flops' skew as 0.208 and 0.244 ns at the slow corner
(limit 0.3 ns). Sign-off's
clock slew at the registers (typical corner, every register) is 66.2 ps at
ten antennas and 63.3 ps at twelve (runs 47 and 49), against 108 and
86 ps in release 1.2 and 65 ps in release 1.1.

Each new flop took a leaf of its own root within 50 um where one kept four
free sinks; 16 and 17 new leaf buffers took the rest, each on a parent with
room within 100 um, and no flop was moved or clocked beyond reach. The
spare check finds every leaf that revision 2 added or changed with at least
four free sinks: 46 over the filter engine and the control block and 56
elsewhere at ten antennas, 55 and 64 at twelve.

The spare flops hang on a tree of their own (134 and 155 cells) below
one new buffer, ``spare_clock_root``, on a net of release 1.1's tree: at the
fourth level below the port at ten antennas and the third at twelve. A
first build at twelve antennas on the fourth level clocked the spare flops
up to 0.24 ns after the latest functional flop, and sign-off read a clock
skew of 0.571 ns (run 48), against 0.366 ns on the third level (run 49),
where the own clock check reads a flop skew of 0.285 ns at the slow corner
(limit 0.3 ns) with a spare flop latest.
Hanging a leaf buffer for each group on release 1.1's parents instead left
hold at -0.447 ns in an earlier build, since it moved the latency of every
leaf below those parents.

Spare cells
-----------

``flow/spare_cells.tcl`` (in the place stage) puts groups on a staggered
grid of ``SPARE_PITCH`` = 250 um over the rows, at the pitch over the square
root of two over the filter engine and the control block (the 2nd to 98th
percentile box of each one's cells), lines of groups in each channel between
delay SRAMs, and fill groups wherever a sampled row point is still more than
175 um (Manhattan) from a group. A group's point moves, within 30 um, to
free sites. Each group packs two ``sg13g2_sdfrbpq_1`` with their tie-highs
first, then the tie-lows, then 16 gates: two each of INV, NAND2, NOR2 and
AOI21 and one each of BUF, AND2, OR2, XOR2, MUX2, OAI21, AOI22 and a delay
cell. That mix follows ECO 1's cones, whose 873 gates led with AOI22 (191),
INV (93), AOI21 (88), NAND2 (77), NOR2 (74, and 71 NOR2B), OAI21 (55) and
NAND4 (50). Each input joins the nearest tie of its level with room, at most
eight a tie. The gates are dont_touch; the flops are not, so that the tree
can reach them. At a 200 um pitch the two regions alone gave 167 groups at
ten antennas (3.4% of the cells); at 250 um every open row site is still
within 200 um of routed length of a group.

.. list-table:: Spare cells (``make check-spares``, runs 51 and 52)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``combining_core``
     - ``combining_core_a12``
   * - groups (base grid, filter, control, channel, fill), goal
     - 132 (40, 41, 22, 20 in 5 channels, 9), goal 90 to 180
     - 169 (39, 52, 18, 28 in 7 channels, 32), goal 105 to 210
   * - spare cells, share of placed cells, goal
     - 3,361 (985 ties, 264 flops), 2.71% of 124,218, goal 1,800 to 5,400
     - 4,311 (1,269 ties, 338 flops), 2.98% of 144,642, goal 2,100 to 6,300
   * - tie cells a group, largest fanout, farthest load
     - 6 to 10, 8, 19.8 um (limit 20 um)
     - 6 to 10, 8, 19.9 um
   * - reach, largest distance of an open row site to a group
     - 186 um over 1,808,538 sites (limit 200 um)
     - 192 um over 2,089,671 sites
   * - clock leaves over the filter engine and the control block, free sinks
     - 983 leaves, 370 free sinks; the 46 that revision 2 added or changed
       keep at least 4
     - 1,126 leaves, 588 free sinks; the 55 that revision 2 added or changed keep at least 4
   * - spare flops in a scan chain, functional scan flops in none
     - 0, 0
     - 0, 0

The check (``flow/check_spares.py``) reads the final DEF, the spare list
and the chain file, and release 1.1's DEF for the leaves that it had. Its
self-test (``make check-spares-selftest``, in CI at ten antennas, 4 min 55
s) plants 18 faults, one a copy: no groups, a full leaf, a kind missing from
a group, an untied input, nine inputs on a tie, a tie too far, RESET_B tied
low, a used output, an open clock, a flop of the wrong type, a spare flop in
a chain, a functional flop left out of the chains, an unlisted spare cell,
an unreadable list line, a region missing from the list, an unreadable
component or net line and a missing DEF. Each failed with its own message.

Sign-off's parasitics check failed on one spare tie net at ten antennas
(run 44): ``spare_024_low_0`` had partial parasitics at every corner.
Sign-off's extraction of the final DEF split it in two at a Metal2 junction
beside the pins of ``spare_024_o21ai_0``, where the route stage's own
extraction found it whole. Routing the net again in the same stage gave the
same route; ``flow/rev2_reroute.tcl`` routes it again on the routed database
with one point north of that junction kept out of Metal2 for that route
only, and run 46 passed the parasitics check. The net and its reason are
listed in ``flow/rev2_reroute.txt``.

A first full run of the derivative's rev2 layout failed sign-off's rebuilt
check on the LEF: the detailed router had moved the wires of two port nets,
``ch_sample[23]`` and ``bist_done``, to make way for the wires of spare
groups packed beside their input and output buffers, and the antenna area
of ``ch_sample[23]`` in the LEF grew from 20.528 to 20.624 um2 on Metal3.
Holding the port nets dont_touch during the route did not keep them. The
spare groups now leave ``PORT_CLEARANCE`` = 5 um of free sites round every
cell on a port net; with 10 um a group at the west edge was pushed out and
the reach rose to 218 um. With 5 um the derivative's ``bist_done`` still
has a jog 19 um north of its buffer, on Metal2, which leaves the LEF's
figures (Metal4 for that output) as they were, and the rebuilt check
passed at both levels (runs 51 and 52).

Trial metal-only change
-----------------------

``make rev2-trial`` (``flow/rev2_trial.tcl``) makes the change that the
integration notes describe on a copy of the ten-antenna rev2 layout, with
the cells of group ``spare_060`` (in the control block):

* It takes the nearest release cell within 40 um whose output net has at
  least 2 ns of setup slack: net ``_029936_`` of ``_121900_``, 32.6 um from
  the group, 5.022 ns of slack.
* It splices the group's two inverters, as a buffer pair, between that net
  and its first load, ``_121901_/A1``: their A inputs leave their tie nets,
  and two new nets join them.
* It joins ``spare_060_dff_0/D`` to the same net, off its tie-low.
* It routes only the six changed nets again (``_029936_``, three tie nets
  that lost a load, and the two new nets), with every cell, fill included,
  where it was: 0 router violations.

``make rev2-trial-signoff`` runs ``signoff/combining_core_rev2_trial.toml``
(the level's limits; files of the copy; ``[frozen]`` from the rev2 layout
with ``keep = ["ports", "pins", "pin_order", "outline", "base_layers"]``)
with ``--only frozen,equiv,timing`` into ``build/signoff/rev2_trial``. Run 50
on the final ten-antenna layout:

.. code-block:: text

   signoff 1.6d: combining_core (block, ihp-sg13g2); logs in /var/cache/combining_core/build/signoff/rev2_trial
   PASS  frozen       5 of 5 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  corners      12 of 12 items passed, 194 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 194 s
   PASS  constrained  19 of 19 items passed, 461 s
           note: timed by set_max_delay alone, with no port budget: bist_start, rst_n
   PASS  exceptions   3 of 3 items passed, 461 s
   PASS  clocks       16 of 16 items passed, 461 s
   PASS  sdc          23 of 23 items passed, 462 s
   figures: period_ns=6.45 setup_slack_ns=0.26591 hold_slack_ns=0.088388 timed_endpoints=98369 exceptions=19 excepted_endpoints=24878 max_delays_ns=6.45
   SIGNOFF PARTIAL combining_core (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement

The frozen check found no change in the base layers, 0 cells added, removed,
resized or moved, and 6 nets rerouted. The equivalence with the
synthesized netlist holds, since the spliced pair is a buffer and the spare
flop's output stays open. Hold fell to +0.088 ns (fast), on the new path from ``linger[0][1]`` into the
spare flop's D, and setup is +0.266 ns. The verdict is SIGNOFF PARTIAL, since the other
checks were left out, as the run asks. A trial with the same group on the
layout before the buffers on weak drivers passed the same checks.

Bench, proofs and release 1.2
-----------------------------

The patched generator (``model/gen_vectors.py`` in ``eco/eco1.patch``)
ends the run ``rates`` with one short run for each L from 14 to 21. Each
starts with a filter initialisation with ``P0_RATE`` and ``Q_RATE`` at 0, so
that x[1] stays 0; random lane words fill the first accepted interval and
the lanes are silent after it, so the first Doppler measurement books cd'
and every later one measures 0. The update after it books a small cd of the
other sign, chosen per L from the model's state so that h = w1 cd + w0 cd'
nearly cancels, and x[1] after the weighted update shows both weights at
full precision (``STATE(1)``, address 0x1c4). The generator replays the
filter model with each of the 32 one-ulp changes and stops if one reaches no
word that the bench reads. ``rates`` now runs 747,820 cycles at ten lanes
and 752,620 at twelve (122,700 and 123,660 before), and the design files
give the bench 26 s for its 12 runs.

``make weight-faults`` writes each item of the weight table one ulp up and
one down into a scratch copy of the patched RTL and runs ``rates`` on it in
the four-state simulator of ``tools/bench_sim.mk``; every copy must fail,
and the unchanged copy must pass. Before the sweep it caught 3 of 32 at ten
lanes and 2 of 32 at twelve. On this release's sources, at ten lanes:

.. code-block:: text

   none                         pass         15.5 s
   w1   14 +1 3F6015FC 3F6015FD caught       17.4 s  ERROR at 1289427.300 ns: rates: read of 1c4 gave 39f7d48b, expected 39f7d494
   w1   14 -1 3F6015FC 3F6015FB caught       16.0 s  ERROR at 415047.300 ns: rates: read of 1c4 gave 3d456fdd, expected 3d456fdb
   w0   14 +1 3E00580F 3E005810 caught       14.9 s  ERROR at 511368.900 ns: output: segment 0 outputs 79232 to 79247 differ from the model (signature 47
   w0   14 -1 3E00580F 3E00580E caught       19.4 s  ERROR at 1289427.300 ns: rates: read of 1c4 gave 39f7d48c, expected 39f7d494
   w1   15 +1 3F38107F 3F381080 caught       14.0 s  ERROR at 1793427.300 ns: rates: read of 1c4 gave 39022ad7, expected 39022ad9
   w1   15 -1 3F38107F 3F38107E caught       18.8 s  ERROR at 1793427.300 ns: rates: read of 1c4 gave 39022adb, expected 39022ad9
   w0   15 +1 3D00580F 3D005810 caught       13.0 s  ERROR at 1793427.300 ns: rates: read of 1c4 gave 39022adc, expected 39022ad9
   w0   15 -1 3D00580F 3D00580E caught       16.0 s  ERROR at 1793427.300 ns: rates: read of 1c4 gave 39022ad6, expected 39022ad9
   w1   16 +1 3F1E09A0 3F1E09A1 caught       15.0 s  ERROR at 2297447.300 ns: rates: read of 1c4 gave b792c426, expected b792c427
   w1   16 -1 3F1E09A0 3F1E099F caught       14.4 s  ERROR at 2297447.300 ns: rates: read of 1c4 gave b792c429, expected b792c427
   w0   16 +1 3C00580F 3C005810 caught       16.6 s  ERROR at 2297447.300 ns: rates: read of 1c4 gave b792c42a, expected b792c427
   w0   16 -1 3C00580F 3C00580E caught       17.1 s  ERROR at 2297447.300 ns: rates: read of 1c4 gave b792c424, expected b792c427
   w1   17 +1 3F0F8528 3F0F8529 caught       13.5 s  ERROR at 2801447.300 ns: rates: read of 1c4 gave 36c29f4a, expected 36c29f4e
   w1   17 -1 3F0F8528 3F0F8527 caught       12.2 s  ERROR at 2801447.300 ns: rates: read of 1c4 gave 36c29f50, expected 36c29f4e
   w0   17 +1 3B00580F 3B005810 caught       13.1 s  ERROR at 2801447.300 ns: rates: read of 1c4 gave 36c29f53, expected 36c29f4e
   w0   17 -1 3B00580F 3B00580E caught       14.2 s  ERROR at 2801447.300 ns: rates: read of 1c4 gave 36c29f49, expected 36c29f4e
   w1   18 +1 3F07E2AA 3F07E2AB caught       13.1 s  ERROR at 3305447.300 ns: rates: read of 1c4 gave 35c63d45, expected 35c63d49
   w1   18 -1 3F07E2AA 3F07E2A9 caught       13.5 s  ERROR at 3305447.300 ns: rates: read of 1c4 gave 35c63d4b, expected 35c63d49
   w0   18 +1 3A00580F 3A005810 caught       13.8 s  ERROR at 3305447.300 ns: rates: read of 1c4 gave 35c63d4e, expected 35c63d49
   w0   18 -1 3A00580F 3A00580E caught       12.2 s  ERROR at 3305447.300 ns: rates: read of 1c4 gave 35c63d44, expected 35c63d49
   w1   19 +1 3F03F95A 3F03F95B caught       17.1 s  ERROR at 3809447.300 ns: rates: read of 1c4 gave 3481e3df, expected 3481e3e1
   w1   19 -1 3F03F95A 3F03F959 caught       16.2 s  ERROR at 3809447.300 ns: rates: read of 1c4 gave 3481e3e5, expected 3481e3e1
   w0   19 +1 3900580F 39005810 caught       12.9 s  ERROR at 3809447.300 ns: rates: read of 1c4 gave 3481e3e4, expected 3481e3e1
   w0   19 -1 3900580F 3900580E caught       15.9 s  ERROR at 3809447.300 ns: rates: read of 1c4 gave 3481e3de, expected 3481e3e1
   w1   20 +1 3F01FEAF 3F01FEB0 caught       18.4 s  ERROR at 4313447.300 ns: rates: read of 1c4 gave 326ce36b, expected 326ce36f
   w1   20 -1 3F01FEAF 3F01FEAE caught       13.5 s  ERROR at 4313447.300 ns: rates: read of 1c4 gave 326ce373, expected 326ce36f
   w0   20 +1 3800580F 38005810 caught       15.4 s  ERROR at 4313447.300 ns: rates: read of 1c4 gave 326ce375, expected 326ce36f
   w0   20 -1 3800580F 3800580E caught       11.8 s  ERROR at 4313447.300 ns: rates: read of 1c4 gave 326ce369, expected 326ce36f
   w1   21 +1 3F00FFD8 3F00FFD9 caught       12.8 s  ERROR at 4817447.300 ns: rates: read of 1c4 gave 2e9ed384, expected 2e9ed388
   w1   21 -1 3F00FFD8 3F00FFD7 caught       12.8 s  ERROR at 625367.300 ns: rates: read of 1c4 gave 3d84e23a, expected 3d84e239
   w0   21 +1 3700580F 37005810 caught       15.1 s  ERROR at 4817447.300 ns: rates: read of 1c4 gave 2e9ed38c, expected 2e9ed388
   w0   21 -1 3700580F 3700580E caught       13.2 s  ERROR at 4817447.300 ns: rates: read of 1c4 gave 2e9ed384, expected 2e9ed388
   weight-faults: 32 of 32 changed copies caught by rates, 0 failures, 245 s with 2 jobs

At twelve lanes it caught 32 of 32 in 281 s, the unchanged copy passing. Coverage, mutants and the
gate-level runs with the longer ``rates`` are sign-off's own: in runs 51 and
52 lines and branches were covered 100% at both levels, the mutants caught
30 of 30 and 20 of 20 at ten antennas and 29 of 30 and 19 of 20 at twelve
(the two others proved equivalent), and 24 of 24 gate-level runs passed at
each level.

The filter result proof of the surviving mutant (``tests/formal`` of the
patched copy) now checks one step of ``filter_engine`` with every flop cut
into a state input and a next-state output, and every cut unit into ports.
Two copies of the step share the state, the block inputs and the cut
outputs; the miter compares the engine outputs, each flop's next state and
each cut unit's inputs. So it needs no list of registers, and the three that
revision 2 adds are covered without naming them. A task with the FMA's
``out_valid`` held high and one with it low run at each lane count, and the
self-test, which swaps the two cases, must fail. ``make prove-survivors-eco
LEVEL=combining_core_a12`` took 20 s in all on this machine (each task 4 to
6 s, the self-tests failing as they must), where the two-copy miter took
632 s at twelve lanes and 314 s at ten on the earlier machine, and reached
its 1,500 s time-out in the release run of release 1.2 beside the sign-off.
``make signoff`` now runs the proofs, or the tracking test at ten antennas,
after the sign-off run rather than beside it.

``make check-release-1-2`` found both levels' ECO netlists equal to release
1.2's hashes (``build/eco1/synth/combining_core.v``, ``build/eco1/flow/final.v``
and the derivative's two), and ``make check-release-selftest`` failed each
of the four held netlists, release 1.1's and 1.2's, with one character
changed.

CI
--

Run 53 ran ``bash .ci/run`` from a clean clone of commit aa7037a with an
empty ``HOME`` and nothing else running on the machine:

.. code-block:: text

   CI leg combining_core: exit 0, 1752.52 s, largest process 2.9 GB
   CI leg combining_core_a12: exit 0, 1847.06 s, largest process 3.2 GB
   CI legs side by side: 30 min 47 s in all (aim 30 min), machine memory peak 6.3 GB

The whole call, with the package step and the copy of the patched sources,
took 30 min 52 s. The legs now build ECO 1 only as far as its netlist
hashes (both held), run the rev2 stage (whose routed netlists equalled those
of runs 51 and 52 byte for byte) and run the function checks, the rev2
equivalence (EQUIVALENT at both levels), views, rebuilt check, hand-off
folder, scan shift, reset simulation, spare check and the self-tests on the
rev2 layouts. The ten-antenna leg adds the spare check's self-test, whose 18
planted faults each failed with their own message, and the release hash
self-test, which failed each of the four held netlists with one character
changed. The legs are 47 s longer than the 30-minute aim.

Run 59, CI from a clean clone of beb680a (documents and the trace target
after the release commit), with nothing else on the machine, passed in
34 min 44 s (2,084 s; legs 1,965 s and 2,079 s, 34 min 39 s side by side,
machine memory peak 6.5 GB). The same legs thus took between 30 min 47 s
and 34 min 39 s alone on this machine; the aim of 30 minutes is missed in
both.

Release runs
------------

The release runs went from a clean clone of fdfb199 with the patched
sources copied once ahead of them (``make eco-src``), each level's ``make
signoff LEVEL=... SIGNOFF_ARGS=--release`` side by side, since the 46 GB
free at the start covered both levels' measured peaks (12.8 and 13.9 GB in
release 1.2). A first pair, from aa7037a, stopped at once: the rev2 stage
names release 1.2's database by its full path, and from a clean checkout
``make signoff`` had no rule for it. fdfb199 makes the ECO's final files
prerequisites of ``make signoff``, as in release 1.2.

Run 56, CI from a clean clone of fdfb199, was started beside the two
release runs, to show the release commit's CI passing within the time left.
It passed (legs 2,077 s and 2,154 s, 35 min 54 s side by side, 35 min 57 s in all), but with it the
machine's memory rose to 45.7 GB by the CI's count and 46.4 GB above the
start by the release runs' own sampler, and the kernel's out-of-memory
killer ended the derivative's sign-off run (run 55) 20 minutes in, after
21 checks had passed (rebuilt, design, size, bench, placement, structure,
grid, antenna, coverage, equiv, parasitics, electrical, corners, slack,
crossings, macros, frozen, exceptions, constrained, clocks, sdc).

Run 57 repeated the derivative's release run from a new clean clone of
fdfb199 (``make eco-src``, then ``make signoff LEVEL=combining_core_a12
SIGNOFF_ARGS=--release``), with no other release run and no CI on the
machine. It ended with SIGNOFF PASS in 31 checks and every step exit 0, in
1 h 8 min 3 s (4,083 s) from the clone. Its routed netlist and DEF equal
run 52's byte for byte, and of the 182 figures in its report only the RTL
simulation's time differs from run 52's (40.6 s against 40.5 s). Its largest
process took 14.8 GB (``/usr/bin/time``), and its processes together 27.9 GB
at most, sampled every 5 s from 3 minutes in. The machine's sampler, which
counts all memory above the start, is no measure of this run: run 58's two
timing runs went beside it, with two scans of the routed DEFs (the first
form of ``flow/wire_neighbours.py``, which held every segment in memory),
and the kernel's out-of-memory killer ended one of those scans at 14.9 GB,
23 minutes in, and the other was stopped; no process of run 57 was ended,
and the scans were rewritten to stream the DEF. One release run thus takes
up to about 28 GB of the machine's 47 GB (summed resident memory, which
counts shared pages once for each process), so the two levels' release runs
go one after the other; the measured
peaks of 12.8 and 13.9 GB that let runs 54 and 55 go side by side were each
one process only.

Run 57, twelve antennas:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  placement    3 of 3 items passed, 77 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  macros       11 of 11 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  crossings    11 of 11 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 479 s
   PASS  electrical   19 of 19 items passed, 480 s
   PASS  corners      12 of 12 items passed, 487 s
   PASS  slack        42 of 42 items passed, 503 s
   PASS  coverage     9 of 9 items passed, 532 s
   PASS  frozen       7 of 7 items passed, 674 s
   PASS  constrained  19 of 19 items passed, 982 s
   PASS  clocks       16 of 16 items passed, 983 s
   PASS  exceptions   3 of 3 items passed, 983 s
   PASS  sdc          23 of 23 items passed, 983 s
   PASS  power        4 of 4 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1684 s
   PASS  lvs          11 of 11 items passed, 1805 s
   PASS  routing      6 of 6 items passed, 2105 s
   PASS  ir           2 of 2 items passed, 2129 s
   PASS  rtl          7 of 7 items passed, 2597 s
   PASS  gatesim      24 of 24 items passed, 2782 s
   PASS  mutants      2 of 2 items passed, 2926 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        16 of 16 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS combining_core_a12: 31 passed; not applicable: lock, levels, faults
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0
   prove-survivors-eco took 25 s
   rev2 sign-off steps exit 0, prove-survivors-eco exit 0

Its hand-off manifest names commit fdfb199 (worktree clean), the sign-off
run's folder and its verdict.

Run 54, ten antennas:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  coverage     9 of 9 items passed, 186 s
   PASS  crossings    11 of 11 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  macros       11 of 11 items passed, 416 s
   PASS  parasitics   3 of 3 items passed, 526 s
   PASS  electrical   19 of 19 items passed, 529 s
   PASS  corners      12 of 12 items passed, 540 s
   PASS  slack        42 of 42 items passed, 540 s
   PASS  frozen       7 of 7 items passed, 800 s
   PASS  exceptions   3 of 3 items passed, 985 s
   PASS  constrained  19 of 19 items passed, 986 s
   PASS  clocks       16 of 16 items passed, 986 s
   PASS  sdc          23 of 23 items passed, 986 s
   PASS  lvs          11 of 11 items passed, 1546 s
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  power        4 of 4 items passed, 1952 s
   PASS  routing      6 of 6 items passed, 2108 s
   PASS  rtl          7 of 7 items passed, 2239 s
   PASS  ir           2 of 2 items passed, 2427 s
   PASS  gatesim      24 of 24 items passed, 2460 s
   PASS  mutants      2 of 2 items passed, 2620 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        16 of 16 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS combining_core: 31 passed; not applicable: lock, levels, faults
   views exit 0, signoff exit 0, own checks exit 0, hand-off exit 0
   tracking tracking-selftest took 115 s
   rev2 sign-off steps exit 0, tracking tracking-selftest exit 0

It took 1 h 0 min 41 s from the clean checkout (largest process 12.9 GB),
and every figure equals run 51's. The lock check had nothing to compare in
the clone's folder (no locked copy beside it) and was not applicable, as
in CI.

What failed or went unchecked
-----------------------------

* The timing target is missed at both levels, by 24.9 ps and 16.4 ps, each on
  release 1.1's own worst path; the attempts and what limits the path are
  above (run 58).
* The rev2 stage routes the spare tie nets and the spare flops' clock tree
  with no keep-out from release 1.1's critical nets; at twelve antennas
  they cost its worst path 11.4 ps (run 58). ECO 1 reads the ten-antenna
  NCO load strobe's inverted net at its weak inverter, not after the
  ``inv_8``, which costs 9.4 ps. Neither was changed in release 1.3, and
  with both changed, the trace leaves the target missed by about 15 ps at
  ten antennas and 5 ps at twelve.
* Run 57 went without the other level and without CI, but run 58 and two
  DEF scans ran beside it, so the machine's memory peak during it is not
  known; its own processes' peak is.
* ``flow/path_diff.py`` and ``flow/wire_neighbours.py`` are reports, not
  checks; each was seen to stop with an error on a name that is not in its
  input, and the neighbour list counts only parallel runs within 0.7 um and
  crossings on adjacent layers, not the extracted coupling capacitance.
* The first build of the rev2 stage without spares, the buffering of the
  ECO's new loads apart and the double spacing of the new nets were tried in
  builds whose figures, other than the sign-off slack given above, were not
  kept.
* The reroute of ``spare_024_low_0`` works round a junction that sign-off's
  extraction of the DEF reads as open and the route stage's extraction reads
  as whole. Which of the two reads the DEF as written was not settled, and no
  check of the route stage looks for such junctions elsewhere; sign-off's
  parasitics check found none at either level in runs 51 and 52.
* The spare flops' tree hangs at a level chosen per level from one build
  each (fourth at ten antennas, third at twelve), not by a rule that reads
  the arrivals; the derivative's flop skew is 0.244 ns at the slow corner
  (run 52) against the own check's 0.3 ns.
* The spare cells were used once, in the trial. A fix that uses a spare flop
  must also move its RESET_B and decide its scan; the notes give the steps,
  but none was made.
* Groups number 132 and 169, about 1.5 times the plan's 90 and 105, and
  take 2.71% and 2.98% of the cells against the plan's 2%, because the grid
  is doubled over the filter engine and the control block (a third of the
  core), and channels and fill add groups. The goals allow up to twice the
  plan.
* The trial was made at ten antennas only.
* The gate-level runs of the bench with the longer ``rates`` ran only in the
  sign-off runs (``gatesim``), as before.
* The fault runs of ``make weight-faults`` use the four-state simulator of
  ``tools/bench_sim.mk``, not Verilator, and their no-verdict branch (a copy
  that does not build or crashes) was not seen on a bad input.

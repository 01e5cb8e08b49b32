ECO 1
=====

ECO 1 makes revision 2 of the block from release 1.1 without touching the
frozen sources. ``eco1.patch`` changes copies of ``rtl/``, ``model/``, ``tb/``
and ``tests/formal/``, which ``make eco-src`` makes in ``build/eco1/src``, and
the ECO stage applies the result to each level's release 1.1 routed database.
``make`` without an ECO target still builds release 1.1 of both levels, and
``make check-release`` holds its synthesized and routed netlists and its
routed DEF to the hashes in ``release_1_1.sha256``.

The ECO, rev2 and rev3 stages share one set of procedures,
``flow/eco_lib.tcl``: the incremental route of changed nets, the readers of
the router's DRC and antenna reports, the locking and holding of cells, the
ECO endpoints and the failure handling, which renames a failed stage's
outputs.

The patch changes these files.

========================================  ==================================================
File                                      Change
========================================  ==================================================
``rtl/filter_engine.sv``                  lane share 8,203 x 2^-L, Doppler prediction
                                          d + w1 cd + w0 cd' with the register for cd',
                                          the flag of a dump refused with a load pending
``rtl/filter_sequencer.sv``               the Doppler's second prediction term in
                                          measurement cycle 7, its innovation in cycle 14
``rtl/control_regs.sv``                   ``ID`` 0x43430200 + N
``model/filter.py``                       the same, bit for bit
``model/combining_core.py``               ``ID``
``model/gen_vectors.py``                  runs ``rates`` (with one update at each L from
                                          14 to 21) and ``restart``, ``ID`` from the
                                          model
``tb/combining_core_tb.sv``,              vectors of the patched model, and its name in
``tb/output_scoreboard.sv``               the mismatch hint
``tests/formal/filter_result.sby``,       the filter result proof as one step of the
``tests/formal/filter_cuts.sv``           engine with every flop cut, which needs no
                                          list of registers; the two-copy miter
                                          ``filter_result_miter.sv`` is removed
========================================  ==================================================

To change the patch, apply it in a scratch worktree, edit the files there
and write it again with ``git diff rtl model tb tests/formal``.

Targets
-------

All take ``LEVEL=combining_core_a12`` for the derivative, whose ECO folder is
``build/combining_core_a12/eco1``.

============================  ======================================================
Target                        What it does
============================  ======================================================
``eco-src``                   the patched copy of the sources
``eco-vectors``               the level's bench vectors from the patched model
``eco-synth``                 synthesis of the patched copy with the frozen script
``eco-cones``                 the changed registers, the edit list and the goals
``eco-transfer``              the edits in the routed database, new scan flops
``eco-place``                 the new cells placed with every start cell locked
``eco-route``                 incremental route, repair, fill; fails on negative
                              slack, router DRC or an unrouted net
``eco-gds``                   final database, DEF, netlist, GDS, the frozen
                              exception list and the ECO's figures
``eco-equiv``                 the ECO netlist against the patched RTL
``eco-views``                 views of the ECO layout (``eco-views-commit`` copies
                              the models to ``views/``)
``eco-scan-shift``            shift simulation of the ECO netlist's chains
``eco-picture``               ``runs/LEVEL_eco1.png`` with the ECO's cells marked
``eco-synth-selftest``        an empty patch must give the release netlist and no
                              changed register
``prove-survivors-eco``       the proofs of the two surviving mutants on the
                              patched RTL
``tracking``                  the closed-loop tracking test of the patched model
``weight-faults``             each Doppler weight one ulp up and down in scratch
                              copies of the patched RTL, each of which must fail
                              the bench run ``rates``
``check-release-1-2``         the ECO's synthesized and routed netlists and
                              routed DEF against the hashes of release 1.2
                              (``eco/release_1_2.sha256``)
``check-release-selftest``    each of the eleven held netlists and DEFs of
                              releases 1.1 to 1.4, one character changed, must
                              fail its hash
``eco-lib-selftest``          the report readers of ``flow/eco_lib.tcl`` on the
                              cases in ``tests/cases/eco_lib``, and a missing
                              report must stop the stage
``signoff-eco1``              the start database, the ECO and the sign-off of
                              ``signoff/LEVEL_eco1.toml`` with views, own checks
                              and hand-off folder (release 1.2)
============================  ======================================================

Release 1.3 is the rev2 layout, which the rev2 stage (``flow/rev2.mk``)
builds from the ECO's routed database: ECO 1's cells placed again and spare
cells added (the run record "Revision 2 for the mask set and release 1.3").
``make signoff-rev2`` signs it off, and ``make check-release-1-3`` holds its
routed netlists to the hashes of release runs 54 and 57, and its routed DEFs
to those of CI run 70 (``eco/release_1_3.sha256``).

``ECO=`` and ``ECO_PATCH=`` give another patch and folder. The patches in
``tests/cases/eco`` were used to try the stage on a new flop
(``new_flop.patch``) and a removed one (``removed_flop.patch``), with
``make eco-gds ECO=ecotest ECO_PATCH=tests/cases/eco/new_flop.patch``.

ECO 2
=====

ECO 2 makes revision 3 from release 1.3 in metal alone. ``eco2.patch`` is
applied after ``eco1.patch`` to a copy of ``rtl/``, ``model/``, ``tb/`` and
``tests/formal/`` in ``build/eco2/src`` (``make rev3-src``), which both levels
read. The frozen sources and ``eco1.patch`` stay as they are.

========================================  ==================================================
File                                      Change
========================================  ==================================================
``rtl/filter_engine.sv``                  ``broken`` and ``refused_pending`` set by the
                                          start of every initialisation
``rtl/control_regs.sv``                   ``ID`` 0x43430300 + N
``model/filter.py``,                      the same, bit for bit: the flags set at the
``model/combining_core.py``               initialisation's start, which wins over a dump
                                          refused up to that cycle, and a
                                          ``FILTER_INIT`` applied after the dump of its
                                          cycle
``model/gen_vectors.py``                  a first segment of the run ``restart`` with
                                          initialisations around a load; ``extremes``
                                          meets its negative innovation variance one
                                          update later
``tb/combining_core_tb.sv``,              vectors from ``build/eco2/src``, and the new
``tb/README.rst``                         segment
========================================  ==================================================

To change the patch, make a scratch git work tree from the copy after
``eco1.patch``, edit it and write the patch again with
``git diff rtl model tb tests/formal``.

The rev3 stage (``flow/rev3.mk``) takes release 1.3's routed database of
each level as it is. Its targets take ``LEVEL=combining_core_a12`` as
above, with the folder ``build/combining_core_a12/rev3``.

============================  ======================================================
Target                        What it does
============================  ======================================================
``rev3-synth``                synthesis of the twice-patched copy with the frozen
                              script
``rev3-cones``                the changed registers' next-state cones against the
                              rev2 routed netlist, written as gate functions on
                              named nets (``eco_cones.py --cover``)
``rev3-edit``                 each gate on the nearest free spare of its function,
                              ties cut, changed nets routed with every cell locked
                              (``flow/rev3_edit.tcl``)
``rev3-fixes``                the level's traced fixes (``flow/rev3_fixes.txt``,
                              ``flow/rev3_fixes_a12.txt``)
``rev3-gds``                  final files, the frozen comparison (no cell added,
                              removed or moved), the spare table with the used
                              cells, GDS
``rev3-equiv``                the rev3 netlist against the twice-patched RTL
``rev3-vectors``              the level's bench vectors from the twice-patched model
``rev3-inits-check``          the run ``restart`` on revision 3's RTL (must pass)
                              and on revision 2's (must fail on ``MEAS_MASK``)
``rev3-views-commit``         views of the rev3 layout, models copied to ``views/``
``rev3-picture``              ``runs/LEVEL_rev3.png`` with the used spares marked
``rev3-fix-gain``             sign-off timing of the layout before the traced fixes
                              against release 1.3's and the rev3 run's
``prove-survivors-rev3``      the proofs of the two surviving mutants on the
                              twice-patched copy
``check-release-1-3``         release 1.3's routed netlist and DEF against their
                              hashes
``check-release-1-4``         the rev3 synthesized and routed netlists and routed
                              DEF against the hashes of release 1.4
                              (``eco/release_1_4.sha256``, CI run 70)
============================  ======================================================

``make signoff-rev3`` signs off the rev3 layout (release 1.4, the run record
"Revision 3, a metal-only ECO, and release 1.4").

ECO 3
=====

ECO 3 makes revision 4 from release 1.4, with cells added in free sites of
its routed layout. ``eco3.patch`` is applied after ``eco1.patch`` and
``eco2.patch`` to a copy in ``build/eco3/src`` (``make rev4-src``), which
both levels read. The frozen sources and the two earlier patches stay as
they are.

========================================  ==================================================
File                                      Change
========================================  ==================================================
``rtl/correlator.sv``,                    dump registers loaded by ``dump_load``, a dump
``rtl/combiner.sv``                       with no update running
``rtl/combining_core.sv``                 ``dump_load``, the filter's busy flags to the
                                          memory test, ``bist_active`` to the filter
``rtl/mbist.sv``                          start only with the filter idle, and
                                          ``bist_active`` while the sequencer is not idle
``rtl/filter_engine.sv``                  no accepted dump, initialisation start or
                                          covariance grant while ``bist_active``
``rtl/control_regs.sv``                   ``ID`` 0x43430400 + N
``model/combining_core.py``,              the same, bit for bit, and two readback details
``model/filter.py``,                      (``CONTROL.FILTER_INIT`` in its request's cycle,
``model/datapath.py``                     every scheduled clear of ``INIT_NEEDED``)
``model/gen_vectors.py``                  a last segment of ``restart`` and two of
                                          ``mbist``, with the model's ``bist_start``
                                          driven inside a segment
``tb/combining_core_tb.sv``,              vectors from ``build/eco3/src``, and the new
``tb/README.rst``                         segments
========================================  ==================================================

The rev4 stage (``flow/rev4.mk``) runs the ECO stage above in a make call of
its own with release 1.4's files as the start and the rev3 synthesis as the
start netlist, then the traced fixes of each level (``flow/rev4_fixes.txt``,
``flow/rev4_fixes_a12.txt``, by ``flow/rev3_fixes.tcl``) and the shift
mode's hold repair between the clocks (``flow/rev4_hold.tcl``). The ECO call sets three options that ECO 1 leaves
unset: the spares that revision 3 used and ECO 3 leaves without loads go
back to their release 1.3 ties (``ECO_SPARE_TIES``), the start cells are
locked during the repairs (``ECO_LOCK_START``), and the cones of
``filter.broken`` and ``filter.refused_pending`` are copied rather than
folded (``eco_cones.py --copy``). Its targets take
``LEVEL=combining_core_a12``, with the folders
``build/combining_core_a12/eco3`` and ``build/combining_core_a12/rev4``.

============================  ======================================================
Target                        What it does
============================  ======================================================
``rev4-eco``                  the ECO stage on release 1.4's layout, up to its
                              incremental route (``build/eco3``)
``rev4-fixes``                the level's traced fixes: a moved load, and guarded
                              tracks beside the reset tree and two clock leaves
``rev4-hold``                 delay cells on the launch nets of the failing
                              crossing paths, under the shift constraints
``rev4-gds``                  final files, the frozen comparison with release 1.4,
                              the spare table, GDS
``rev4-equiv``                the rev4 netlist against the thrice-patched RTL
``rev4-vectors``              the level's bench vectors from the thrice-patched model
``rev4-faults-check``         the runs ``restart`` and ``mbist`` on revision 4's RTL
                              (must pass) and on revision 3's (must fail at the
                              reads of ``SUM_I_LO``, ``STATUS`` and ``COV[0]``)
``rev4-views-commit``         views of the rev4 layout, models copied to ``views/``
``rev4-picture``              ``runs/LEVEL_rev4.png`` with the added cells marked
``rev4-signoff-try``          sign-off's frozen, equivalence, RTL and timing groups
``prove-survivors-rev4``      the proofs of the two surviving mutants on the
                              thrice-patched copy
============================  ======================================================

``make signoff`` signs off the rev4 layout, release 1.6 (the run record
"Revision 4, functional ECO 3 on release 1.4's layout"). Release 1.5, the
same revision without the guarded tracks, builds at commit ``00b3204``. The rev4 layout is
built on release 1.4's, so every earlier stage and patch is still in the
build and in CI. Of the rev3 targets only ``rev3-equiv`` left CI, and it
still runs by hand, as ``make signoff-rev3`` does.

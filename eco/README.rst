==========
Timing ECO
==========

Revision B runs the netlist of revision A at 893 ps (1.12 GHz), and
revision C runs it at 870 ps (1.15 GHz). Each is made from the routed
databases of the revision before by ECO rounds, with no new synthesis,
floorplan, placement or clock tree. The partitions go first and the top
follows on the partitions' views of the same revision. Sections 1 to 3 give
revision B, and section 4 what revision C does differently.

1 Rounds
========

A round is a script ``eco/roundN.tcl`` on the layout tool. It reads the
previous database with the previous parasitics, one SPEF for each corner,
and times ``func`` at 893 ps with setup at SS and hold at FF. The first
round of a level starts from revision A's ``6_final.odb`` and the sign-off
command's ``parasitics/SS.spef`` and ``FF.spef`` of that level.

A round then makes its changes with the clock nets and their drivers held
(``dont_touch``): sizing and threshold swaps, buffers, and hold buffers where
a swap broke hold. Every cell that it did not touch is locked while the new
and resized cells are legalized, so they alone move. The wires of every net
on a touched cell are destroyed and routed again, the fill is laid again,
and the round writes its database, DEF, netlist and extracted SPEF. A round
stops with an error when it touches more than its share of the level's
cells.

The files of a round are written in ``$(OUT)/revb/LEVEL/``.

=========================== ===================================================
File                        Contents
=========================== ===================================================
``roundN.odb``, ``.def``    database and DEF after the round
``roundN.v``                netlist, for the proofs and the threshold count
``roundN.spef``             extracted parasitics, read for both corners
``roundN_slack.txt``        WNS and TNS at SS (setup) and FF (hold), and the
                            setup ends under 40 ps, before and after, in ps
``roundN_cells.txt``        cells added, resized, moved and removed, by name
``roundN_before_setup.txt`` worst paths that the round starts from
=========================== ===================================================

The slack after a round is read on the round's own extraction, which reads a
few ps apart from the sign-off command's. Only the sign-off run judges.

2 Running the campaign
======================

The Makefile includes ``eco/eco.mk``. Every target takes ``BUILD`` as the
rest of the flow does.

=========================== ===================================================
Target                      Does
=========================== ===================================================
``make eco-LEVEL``          runs the level's rounds in order, then writes its
                            final DEF, netlist and GDS, and checks the clock
                            window and the SLVT share (at most 28%)
``make views-b-LEVEL``      LEF and timing views of an ECO'd partition, one
                            corner a session
``make equiv-b-LEVEL``      proves every round's netlist equal to revision A's
``make signoff-b-LEVEL``    the sign-off command on ``signoff/revb/LEVEL.toml``
``make check-vt-b``         SLVT share of every level and of the whole
``make flat-b``             flat timing on revision B's netlists
=========================== ===================================================

The order is the partitions' sign-off runs first, then the top::

   make eco-gde_slice eco-gde_cal
   make equiv-b-gde_slice equiv-b-gde_cal
   make signoff-b-gde_slice signoff-b-gde_cal
   make eco-gde_top equiv-b-gde_top signoff-b-gde_top
   make check-vt-b flat-b

``eco-gde_top`` builds the partitions' views itself. ``SIGNOFF_ARGS`` passes
options to the sign-off command, such as ``--only timing,frozen,goals`` while
working. A round is redone only when the content of one of its inputs
changes: the previous database and SPEF, its script, the constraints, the
level's settings and, at the top, the partitions' views. A new revision A
therefore redoes every round.

The rounds of each level are listed in ``ECO_ROUNDS_LEVEL`` (``round1`` for
every level now). A new round is a new script, added to the list.

3 Limits
========

The limits that revision B holds are these.

============================== =================================================
Limit                          Checked by
============================== =================================================
setup at SS and hold at FF,    ``signoff-b-LEVEL`` (slack), with the SDCs of
893 ps, every mode             ``constraints/revb/``
cells added, resized or moved  ``[frozen]`` and the goal ``touched_pct`` of
at most 4% of revision A's     ``signoff/revb/LEVEL.toml``, over all rounds
logic, ports, pins, outline    ``[frozen]``
and clock tree unchanged
insertion window and skew      ``flow/check_clock.tcl`` in ``eco-LEVEL``, and
                               the goals on ``clock_latency_ns`` and
                               ``clock_skew_ns``
SLVT at most 28%               ``scripts/check_vt.py --bar 28``
equal to revision A            ``equiv-b-LEVEL``, strict, registers paired by
                               name, ``scan_en`` held at 0
============================== =================================================

Revision A's own proof to the RTL, chained with ``equiv-b-LEVEL``, proves
revision B to the RTL. Resizing a leaf clock buffer is allowed by the rules
but no round does it; a round that does must list the buffer under
``except`` in the level's ``[frozen]`` table, with its reason.

4 Revision C
============

Revision C starts from revision B's final databases. Its rounds stand in
``eco/revc/``, its SDCs in ``constraints/revc/`` (``dfe_period`` 870) and
its sign-off configurations in ``signoff/revc/``, whose ``[frozen]`` start is
still revision A's final layout, so that ``touched_pct`` counts revisions B
and C together against the 4% limit.

``eco/revc/eco.tcl`` takes the steps of ``eco/eco.tcl`` and changes two. The
round reads the SDC of its revision, and it writes its parasitics by OpenRCX
from its DEF (``flow/extract_rcx.tcl``) in place of the layout tool's own
extractor, which reads 3 to 24% more capacitance a micron than the sign-off
parasitics (``runs/r11_correlation.rst``). A round's "after" figure and the
start of the next round are then the sign-off command's parasitics in all
but name. The partitions' views are written on the same SPEF.

The partitions' first rounds read revision B's sign-off parasitics. The
top's first round reads OpenRCX's extraction of revision B's final top
(``$(OUT)/revc/gde_top/start/``), which equals them, so that it can run
beside revision B's top sign-off run.

=========================== ===================================================
Target                      Does
=========================== ===================================================
``make eco-c-LEVEL``        revision C's rounds of a level, its final DEF,
                            netlist and GDS, the clock window and SLVT share
``make views-c-LEVEL``      LEF and timing views of a partition
``make equiv-c-LEVEL``      proves every round equal to revision B's netlist
``make signoff-c-LEVEL``    the sign-off command on ``signoff/revc/LEVEL.toml``
``make check-vt-c``         SLVT share of every level and of the whole
``make flat-c``             flat timing, judged at 870 ps
``make correlate-LEVEL``    revision B's final layout of the slice or the top
                            on three extractions (``runs/r11_correlation.rst``)
=========================== ===================================================

Each round is proved equal to revision B's final netlist of its level.
Chained with revision B's proofs and revision A's proof to the RTL, that
proves revision C to the RTL.

5 Revision D
============

Revision D adds a field of spare cells to revision C at every level, in one
step of its own (``eco/revd/spares.tcl``), with no timing repair. The
specification's section 16 derives the field. The step reads revision C's
final database and OpenRCX parasitics of a level, places one group of 20
spares in each cell of a grid over the level's control registers
(``eco/revd/control.txt``), legalizes the spares alone with every cell of
revision C locked, ties the gate inputs, clocks each spare flip-flop from the
nearest ungated leaf of its group's clock and stitches it into the chain on
that leaf, and routes the changed nets. Besides the files of a round it
writes ``spares_field.txt``, which names each spare flip-flop's leaf net, the
distance to that leaf's buffer and its place in the chain.

=========================== ===================================================
Target                      Does
=========================== ===================================================
``make eco-d-LEVEL``        revision D's field of a level, its final DEF,
                            netlist and GDS, the clock window and SLVT share
``make views-d-LEVEL``      LEF and timing views of a partition
``make equiv-d-LEVEL``      proves the level equal to revision C's netlist
``make signoff-d-LEVEL``    the sign-off command on ``signoff/revd/LEVEL.toml``
``make check-scan-d``       scan shift through every chain, spares included
``make check-floorplan-d``  the floorplan and scan targets on D's layouts
``make spare-field``        spares by kind, share, reach and utilization
``make flat-d``             flat timing, judged at 870 ps
=========================== ===================================================

The spare flip-flops have no partner in revision C and the chain flops after
them see a new SI, so ``equiv-d-LEVEL`` matches registers freely
(``tools/eqcheck_spares.yaml``, mode settled) with ``scan_en`` held at 0.
The sign-off command's own equiv and rtl checks prove each level to its
synthesis netlist and to the RTL.

6 Revision D1
=============

Revision D1 changes the top's own logic in metal alone (specification,
section 17). The RTL and bench changes are patches (``eco/revd1/rtl.patch``,
``tb.patch``) that ``make revd1-sources`` applies to copies, and
``make synth-revd1`` synthesizes the patched top as the reference netlist.
No tool computes the patch, so ``eco/revd1/map.tcl`` builds it by hand on
revision D's top:

1. It finds the nets it reuses by query: each reused net must be exactly a
   conjunction of register outputs through AND gates, buffers and
   inverters (for example the address decode of ``COMMIT``), and among equal
   nets it takes one wired no higher than M4, nearest the change.
2. It maps only the difference at the changed registers' D pins onto free
   spares, each taken nearest the mean of the pins it will be wired to, and
   writes its choice and reason to ``metal_spares.txt``.
3. It writes the DEF with the changed nets' old wires removed. A second
   session (``eco/revd1/route.tcl``) reads that DEF, turns every other net
   into a special net so that the router must keep clear of it, and routes
   the changed nets on M2 to M4. Their wires are spliced back into the DEF,
   and a third session (``eco/revd1/finish.tcl``) reads it, writes the
   database and netlist, extracts and times the result.

=========================== ===================================================
Target                      Does
=========================== ===================================================
``make eco-d1-gde_top``     the metal change, final DEF, netlist and GDS
``make gds-xor``            per-layer XOR of revision D's and D1's top GDS,
                            failing on any held mask that changed
``make signoff-d1-gde_top`` the sign-off command on ``signoff/revd1/gde_top.toml``
``make check-scan-d1``      scan shift through every chain of the top
``make flat-d1``            flat timing of D1's top on revision D's partitions
=========================== ===================================================

D1's netlist is proved equal to the patched RTL by the sign-off command's
equiv check (against ``synth-revd1``'s netlist) and rtl check (against the
patched copies).

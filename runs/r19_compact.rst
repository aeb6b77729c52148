=================================
r19 The compact derivative
=================================

1 What was run
==============

Run r19 built the compact derivative from the RTL with ``make compact
THREADS=4`` on the flow of commit 8bb17f4, on revision D's slices of the
build that runs r16 and r17 made: the engine in its wide outline
(``gde_cal_wide``) and the top in the compact outline (``gde_top_compact``),
each synthesized at 850 ps, placed, clocked, repaired and routed at 850 ps,
then given a spare field by revision D's step. Both levels were then signed
off at 870 ps in whole runs with ``--record`` (``make signoff-gde_cal_wide``
and ``make signoff-gde_top_compact``), and the project's checks ran on the
derivative with the targets of its own entry in ``flow/designs.toml``
(commit 2bbf4e8).

Three builds of the derivative came before the final one, each judged at
placement or after routing and discarded:

- The engine's first floorplan stopped after global placement: the tone
  table fills all but 1.7 um of the core's height, the tap step cuts every
  row in its column, and the M5 straps over it met no rail::

     [ERROR PSM-0069] Check connectivity failed on VSS.
     check_gp: grid VSS: PSM-0069

  M4 stripes in the gaps above and below the table broke the grid's own
  channel repair (PDN-0179), and M2 stripes were trimmed away. The rows west
  of the first row segments are now restored where no macro and halo stand
  (``flow/gde_cal_wide/rows.tcl``), and the macros keep one row of halo above
  and below.
- The engine's first routed tree came out at 268.2 to 301.8 ps against the
  270 to 330 ps window: four BUFx4 root pads (24.3 ps a step) left the
  estimated mean at 303.1 ps, 12 ps under the aim, and the routed tree is
  12 ps faster than the estimate. Pads of BUFx2 (17.7 ps a step) put it at
  279.5 to 322.3 ps.
- The top with the base's aim of 262 ps put the partition pins at 253.2 to
  262.6 ps routed, and with an aim of 252 ps at 229.4 to 237.5 ps, each
  within 5 ps of an edge of the 225 to 265 ps window, again from the BUFx4
  step. With BUFx2 pads and the aim of 252 ps they lie at 235.9 to
  247.6 ps.

The first build's engine ran at 8 threads and went through a whole sign-off
run (SIGNOFF PASS, +37.2 ps); the final build at 4 threads gave the same
stage and sign-off figures.

2 Stages
========

The table gives each level's worst setup slack at 870 and 850 ps at SS and
its worst hold at FF, by stage, from the layout tool's stage reports
(``report_STAGE_CORNER.txt`` in each level's folder). Placement is timed with
ideal clocks, later stages with the tree.

================ =============== =============== ========= ============
Level, stage     Setup at 870    Setup at 850    Hold      Utilization
================ =============== =============== ========= ============
engine, placed   +55.3           +35.3           -7.2      49.0%
engine, tree     +21.4           +11.4           +15.0     53.3%
engine, GRT      +22.2           +10.2           +15.0     53.6%
engine, routed   +34.9           +14.9           +9.6      53.6%
top, placed      +77.2           +65.1           +0.5      n/a
top, tree        +49.7           +39.7           +7.0      n/a
top, GRT         +15.5           +5.5            +14.7     n/a
top, routed      +35.1           +17.7           +9.4      n/a
================ =============== =============== ========= ============

The floorplan was judged at global placement and global route on the
top's long paths, which the table gives at 870 ps (``make groups-compact``,
``flow/report_groups.tcl``): placement with ideal clocks and estimated
wires, global route with the tree and the router's estimate, at the top on
the partitions' views. The base's top is revision A's layout, which
revisions B to D1 keep; it was built at 893 ps and is timed here at
870 ps, so it starts 23 ps behind.

======================== ============ ============ ============ ============
Path group               Compact, GP  Base, GP     Compact, GRT Base, GRT
======================== ============ ============ ============ ============
broadcast into slice 0   +445.5       +326.1       +261.5       +21.3
broadcast into slice 1   +464.0       +382.4       +346.7       +151.1
broadcast into slice 2   +517.7       +411.5       +463.6       +216.6
broadcast into slice 3   +499.8       +375.1       +377.8       +142.6
estimates into the store +223.1       +179.8       +71.3        +13.5
fronthaul lane, slice 3  +91.7        +56.2        +71.2        +27.4
CFR lane, slice 0        +127.9       +72.7        +86.8        +14.4
======================== ============ ============ ============ ============

Every group stood ahead of the base's at both stages, so the arrangement
went on to routing unchanged. For that table the base's partitions and top
were built again by this commit's flow through global route, and their
final layouts, views and the top's global route came out byte-identical to
release run r18's build, so the flow's shared scripts left the base as it
was.

Synthesis at 850 ps gave the engine 15,454 cells (the base's 15,359 at
893 ps) and the D1-patched top 7,288 cells with +22.8 ps by ideal clocks.
Global routing left no overflow at either level, and detailed routing no
violation. The top's own cells grew from 10,279 placed to 17,077 routed,
mostly in repair at global route, as the base top's did.

3 Spare field and checks
========================

Revision D's step added its groups of 20 cells over each level's control
registers, with no cell moved or resized and no change of slack on OpenRCX
parasitics (engine +39.2 ps setup, +9.9 ps hold; top +37.4 and +9.1 ps).
The table gives the field (``make spare-field-compact``).

=========== ======= ===== ========= ========= ============= ==========
Level       Groups  Cells Share     Reach     Utilization   Pitch
=========== ======= ===== ========= ========= ============= ==========
engine      14      280   1.42%     11.6 um   54.2%         18 um
top         7       140   0.81%     20.8 um   n/a           30 um
=========== ======= ===== ========= ========= ============= ==========

The wide engine's control registers spread over a longer core than the
base's, so the 18 um grid finds 14 cells where the base engine found 11.
The compact top's lie mostly under slice 2, so its 30 um grid finds 7, near
the share's floor of 0.8%.

Every project check passed on the derivative:

- floorplan and channels on both levels (``make check-floorplan-compact``):
  aspect 1.49, channels 8.11 to 8.12 um after the blocks' 48 nm grid, 86.6%
  of the top's cell area under slices 2 and 3, engine pins on their edges,
  no macro against its east edge;
- clock windows (``make check-clock-compact``): partition pins 235.9 to
  247.6 ps, the top's registers 516.6 to 560.3 ps, every sink through the
  partitions 515.0 to 568.3 ps (skew 53.3 ps); the engine 279.5 to
  322.3 ps;
- landings (``make supply-points-compact``): 456 of 456 of the engine and
  780 of 780 of the slices met by a via stack;
- SLVT (``make check-vt-compact``): slice 14.9%, engine 14.6%, top 11.3%,
  whole 14.4%, against 28%;
- scan shift through every chain (``make check-scan-compact``): 4 in the
  engine, 24 at the top;
- exception cover of the engine and the top
  (``make exception-cover-compact``);
- every check that holds a floorplan fails on the derivative's layout held
  to the base's table (``make checks-compact-bad``): aspect 1.49 outside
  2.2 to 2.8, slices 0 and 1 overlapping the base engine's outline, and the
  outlines.

4 Sign-off
==========

Both whole runs at 870 ps, both modes and both corners, pass::

   SIGNOFF PASS gde_cal_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gde_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's levels check found the wide engine's run and revision D's slice
run PASS. The equiv and rtl checks of each run prove the engine's netlist
equal to its synthesis and to the frozen RTL, and the top's to its
synthesis and to revision D1's patched RTL. The bench passes on the RTL
and in gatesim on both netlists of each level, the top's with D1's patched
cases. The
project's multiplier proof (``make equiv-gde_cal_wide``) proves the
engine's routed netlist equal to the RTL, and each level's final netlist
with its spares equals its routed one (``make
equiv-spares-gde_cal_wide``, ``make equiv-spares-gde_top_compact``).

============================ ================= =================
Figure                       gde_cal_wide      gde_top_compact
============================ ================= =================
setup at SS, ``func``        +37.2 ps          +37.1 ps
hold at FF                   +9.5 ps           +9.1 ps
insertion mean, skew         296 ps, 25.9 ps   537 ps, 18.8 ps
static drop                  0.38% (2.64 mV)   1.32% (9.22 mV)
power                        13.2 mW           122.9 mW, whole
die area                     6,610.4 um2       68,775.3 um2
============================ ================= =================

Flat timing of the derivative (``make flat-compact``), each instance on its
own level's netlist and sign-off parasitics, passes at 870 ps: +12.4 ps
setup with 929 endpoints under 40 ps, +10.5 ps hold at FF, ``dfe_clk`` at
every register 517.3 to 571.0 ps, 98.7% of drivers annotated (the rest are
the spares' open outputs and unread pins).

5 Against revision D1
=====================

The table compares the derivative with revision D1 at 870 ps. The path
groups are the worst setup slack, flat at SS on the sign-off parasitics, of
the endpoints whose worst path starts and ends in the group (``make
compare-compact``, ``groups.txt``); a group with every endpoint above
400 ps of slack reads "over 400". D1's figures come from its build of runs
r16 and r17.

======================================= =================== ===================
Figure                                  Revision D1         Compact
======================================= =================== ===================
broadcast into slice 0                  +94.5 ps            +318.8 ps
broadcast into slice 1                  +200.0 ps           +386.0 ps
broadcast into slice 2                  +260.1 ps           over 400
broadcast into slice 3                  +181.0 ps           +396.4 ps
engine's estimates into the store       +32.8 ps            +79.5 ps
fronthaul lane to slice 3               +59.4 ps            +91.4 ps
CFR lane from slice 0                   +78.3 ps            +146.1 ps
flat setup, endpoints under 40 ps       +12.4 ps, 1,036     +12.4 ps, 929
flat hold at FF                         +11.6 ps            +10.5 ps
insertion, top pin to partition pins    243.0 to 254.1 ps   235.9 to 247.6 ps
insertion, every register (flat)        522.5 to 581.8 ps   517.3 to 571.0 ps
static drop, top                        1.24%               1.32%
static drop, engine                     0.39%               0.38%
power, whole block                      123.0 mW            122.9 mW
die area                                65,381 um2          68,775 um2
SLVT share, whole                       14.2%               14.4%
======================================= =================== ===================

Every path group gains. The broadcast leaves the store under slices 2 and 3
and reaches those slices by a hop north and slices 0 and 1 along the channel
above the engine, where the base's ran from the centre column to both ends
of a 406 um row; the engine's estimates enter the store from the engine's
east edge, beside it. The flat worst path (+12.4 ps) is inside a slice in
both, as the slices are the same blocks. The die is 5.2% larger, for the
strip's empty corner under slice 3.

6 Hand-off and pictures
=======================

``make handoff-compact`` wrote ``handoff/compact/gde_cal``,
``handoff/compact/gde_top`` and ``handoff/compact/gde_slice`` (revision
D's). ``make pictures`` made the placed and final compact top and the final
wide engine, and ``make drop-maps-compact`` their drop maps.

.. image:: ../doc/layout/gde_top_compact_placed.png
   :width: 500
   :alt: compact top after placement

.. image:: ../doc/layout/gde_top_compact_final.png
   :width: 500
   :alt: compact top, final layout

7 What failed or was not run
============================

- Hold is the tightest figure of both levels, +9.5 ps and +9.1 ps, against
  +11.5 and +12.2 ps in revision D; both pass.
- The top's spare share is 0.81%, 0.01 points over the floor of the bar.
- The derivative's stages time the engine's own port budgets through the
  SDC's helper in the layout tool, which can pick another reference register
  than the sign-off command (the open item of revisions 3.4). No stage of
  the derivative repairs the slices' fronthaul port paths, since the slices
  are revision D's hardened blocks.
- A release run with the derivative is not part of this run; release run
  r20 signed it off again with every recorded figure agreeing.

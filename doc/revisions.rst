======================
Leafbird-GDE revisions
======================

Leafbird-GDE was built in five revisions from the RTL frozen at commit
123fc1d, and in a sixth, revision D2, from the RTL with six faults mended
(section 8). Each was signed off at its own period in whole runs (both
modes, both corners). In each revision the partitions and then the top were signed off,
on the layouts that the top reads, and the top's levels check found both
partitions' runs PASS on the same GDS and RTL. Every whole run is recorded
in ``runs/signoff.csv``. Slacks are in ps, setup at SS and hold at FF in the
``func`` mode, unless a table says otherwise.

1 Revision A
============

Revision A is the base at 930 ps (1.075 GHz), built by the full flow from
the floorplan to GDS (run r07, ``runs/r07_power_grid.rst``). Its power grids
are sized from the current in section 10.1 of the specification, with a
landing grid fixed in each partition's coordinates, and ``make bumps`` found
all 780 landings of the slices and 495 of the engine met by a via stack in
the top (review R15).

The routed top holds its partitions as blocks. Slices 0 and 1 stand to the
west, the engine at the south of the centre column with the top's own cells
above it, and slices 2 and 3 to the east. Fronthaul and CFR lanes cross the
slices on M6 and M7, under the M8 and M9 supply mesh.

The figures of revision A come from run r09 (``runs/r09_rebuild.rst``),
which rebuilt revisions A and B on a clean clone of commit db39133 and
recorded every whole run. They equal those of runs r07 and r08, and release
run r10 repeated them. The top's insertion in its sign-off run is 552.0 ps
with 11.2 ps of skew and 4.5 ps of port skew. Flat timing passes in both
modes at SS and FF, with +55.3 ps of setup at 930 ps and +18.3 ps at 893 ps,
where 421 endpoints lie under 40 ps. The fronthaul lane to slice 3 has +87.5
ps at 930 ps and +69.0 ps at 893 ps (run r07).

Every timing exception is counted by endpoint and checked against its
comment (``make exception-cover``, specification section 11.1). The
partitions' routed netlists of revision A are proved equal to the RTL,
multipliers included (``make equiv-final``, specification section 13.1). The
top's netlist rests on the sign-off command's own RTL check.

2 Revision B
============

Revision B runs the same netlist at 893 ps (1.12 GHz). It was made from
revision A's routed databases by one ECO round on each level (run r08,
``runs/r08_eco_round1.rst``, scripts in ``eco/``), the partitions first and
the top on the partitions' revision B views. Each round read the sign-off
command's parasitics of revision A. Revision A already met 893 ps at every
level, so the round buys margin only. It sizes and swaps cells on paths
under the level's margin (15 ps in the slice, 40 ps in the engine and the
top) and repairs any hold miss that a swap makes.

The table gives each round's own report at 893 ps and the cells that the
sign-off command's ``[frozen]`` check counts against revision A. The
specification allows at most 4% of a partition's cells.

========= ============ =========== ======================= =======
Level     Setup before Setup after Added / resized / moved Touched
========= ============ =========== ======================= =======
gde_slice +11.4        +12.8       0 / 3 / 0               0.011%
gde_cal   +29.1        +37.5       1 / 16 / 2              0.097%
gde_top   +25.2        +30.9       2 / 23 / 5              0.164%
========= ============ =========== ======================= =======

The top's counts are its own cells. Its 5 moved cells are neighbours that
legalization shifted, which ``[frozen]`` counts and the round's inventory
does not. The rounds read their "after" figures on the layout tool's own
extraction, which differs from the sign-off parasitics (section 3.1). Each
round is proved equal to revision A's netlist of its level with scan held
off (``make equiv-b-LEVEL``).

The sign-off runs read their SDC at 893 ps (``period_ns`` 0.893) and hold
revision A's final layouts as their frozen start. The top's whole run of run
r08 was cut off when the machine that held the build folder was replaced.
Run r09 rebuilt both revisions from committed files alone and signed the top
off, with 2 cells added, 23 resized and 5 moved (0.164%).

Flat timing of revision B (``make flat-b``) gives +18.3 ps at 893 ps with
400 endpoints under 40 ps and +11.6 ps of hold. The flat worst path did not
move with the ECO. It lies inside slice 0, from a tap register of the delay
line (``u_td.s4_taps``) through the Farrow multiplier to a product register,
and the slice round did not work on it, since it read above the round's
margin.

3 Revision C
============

Revision C runs the same netlist at 870 ps (1.15 GHz). It was made from
revision B's final databases of run r09 by one more round on each level (run
r12, ``runs/r12_revc_round1.rst``, scripts in ``eco/revc/``), the partitions
first and the top on the partitions' revision C views.

3.1 Parasitics
--------------

Before revision C's round, the layout tool's extraction was compared with
the sign-off parasitics net by net on revision B's final slice and top (run
r11, ``runs/r11_correlation.rst``). It read more capacitance a micron on
every layer and most on M2 (18.0% more in the slice, 23.7% at the top), with
resistance within 2%. Over the slice's worst 100 endpoints at 870 ps it read
on average 4.91 ps less slack than the sign-off parasitics. Revision C's
rounds therefore take their parasitics from OpenRCX, which gives the
sign-off figures exactly. Revisions A and B keep their scripts and results.

3.2 Round
---------

At 870 ps revision B's slice missed by up to 4.8 ps, all in the Farrow
filter, while the engine kept 18.4 ps and the top 18.7 ps. The round sized
cells and swapped them to SLVT on paths under the level's margin (12 ps in
the slice, 20 ps in the engine and the top), buffered nets where that was
faster, and repaired hold at FF where a swap broke it. No leaf clock buffer
was resized. The table gives each round's own report at 870 ps on OpenRCX
parasitics, the cells that it touched as ``[frozen]`` counts them, and the
share touched across revisions B and C together against revision A.

========= ============ =========== ========== ======================= ================
Level     Setup before Setup after Hold after Added / resized / moved Touched, B and C
========= ============ =========== ========== ======================= ================
gde_slice -4.8         +9.9        +11.6      2 / 142 / 18            0.593%
gde_cal   +18.4        +20.5       +11.7      1 / 7 / 0               0.138%
gde_top   +18.7        +20.2       +13.0      0 / 1 / 0               0.170%
========= ============ =========== ========== ======================= ================

The top's counts are its own cells. In the slice 106 cells changed threshold
and 44 size. Of its 142 resized cells, 45 are full adders and 23 are
registers of the delay line, the sine table and the Farrow filter, and two
hold buffers were added where swaps broke hold. The 18 moved cells are cells
that legalization shifted when they grew, which the round counts as resized.
Each round is proved equal to revision B's final netlist of its level with
scan held off (``make equiv-c-LEVEL``).

3.3 Sign-off and checks
-----------------------

The sign-off runs read their SDC at 870 ps (``period_ns`` 0.87) and hold
revision A's final layouts as their frozen start. The table gives their
figures as the runs printed them.

========= ===== ===== ====== ========= =====
Level     Setup Hold  Drop   Power     SLVT
========= ===== ===== ====== ========= =====
gde_slice +11.3 +11.6 0.295% 26.89 mW  15.1%
gde_cal   +21.2 +11.7 0.394% 13.17 mW  12.9%
gde_top   +20.7 +13.0 1.238% 122.68 mW 11.5%
========= ===== ===== ====== ========= =====

The SLVT share of the whole is 14.3% (``make check-vt-c``). The slice's
worst sign-off path is ``fh_valid`` into ``u_fd.s1_valid`` at +11.3 ps, and
the next four are Farrow registers at +12.5 to +12.7 ps. Flat timing of
revision C (``make flat-c``) gives +12.5 ps at 870 ps with 1,020 endpoints
under 40 ps and +11.6 ps of hold. Its worst path lies in every slice alike,
from the Farrow filter's ``mu_s6[2]`` register into
``g_channel[0].u_step_a2.partial_low[27]``.

The exception cover, the fronthaul lane report and the drop maps were not
run on revision C in run r12. They were run later with revisions D and D1
(``make exception-cover-c``, ``fronthaul-lane-c`` and ``drop-maps-c``). The
fronthaul lane to slice 3 has +57.6 ps of setup and +80.8 ps of hold at 870
ps (runs r16 and r18).

3.4 Timers' gap on the fronthaul port paths
-------------------------------------------

The layout tool and the sign-off command time the slice's fronthaul port
paths up to 2 ps apart on the same parasitics (runs r11 and r12). The cause
was traced on the build of release run r15 (``runs/r15_release.rst``,
section 6). The input delays count from the clock pin of the register whose
mean clock arrival lies nearest the mean over all registers, and the script
that the SDC sources picks another such register in the layout tool than in
sign-off. Those registers share their mean arrival but not their late
arrival, so the reference moves by 0.3 ps on revision C and 2.05 ps on
revision B. Register-to-register paths do not depend on it.

This item is open. The rounds do not yet take sign-off's choice, so the gap
stays in their margin. The fix at the cause is to read the reference
register that the previous sign-off run chose, which its effective SDC
names, and give it to the round's input and output delays. Revision D's and
D1's steps repair nothing and time the port paths for their reports only.

4 Revision D
============

Revision D is revision C at 870 ps with a field of spare cells at every
level (run r16, ``runs/r16_revd.rst``, scripts in ``eco/revd/``). It was
made from revision C's final databases of release run r15's build, with the
flow of commit fbef413, the partitions first and the top on the partitions'
revision D views. The step adds the field and repairs nothing. Revision D is
a new stepping, with every mask changed, and its ``ID`` reads 0x4744_0001.

4.1 Field
---------

Every group is complete and LVT. The table gives the field of each level
(``make spare-field``). Reach is the largest distance from a control
register to its nearest group, which must stay within 25 um.

========= ====== ===== ======= ===== =================== ====
Level     Spares Share Reach   Pitch Utilization, C to D Bar
========= ====== ===== ======= ===== =================== ====
gde_slice 300    1.07% 11.0 um 15 um 52.9% to 53.3%      55%
gde_cal   220    1.11% 12.8 um 18 um 54.1% to 54.5%      56%
gde_top   220    1.19% 21.0 um 30 um 77.8% to 77.8%      none
========= ====== ===== ======= ===== =================== ====

Each spare flip-flop is clocked from the nearest ungated leaf of its group's
clock, sits in a scan chain, and takes its scan enable from the nearest leaf
of the scan enable tree with room (review R17 and R20). The slice's 30 and
the engine's 22 are on ``dfe_clk``, and the top's 22 are 14 on ``dfe_clk``
and 8 on ``apb_clk``. Scan shift passes through every chain of every level
with the spares in it (``make check-scan-d``), and the floorplan check
passes on every level (``make check-floorplan-d``).

Two builds of the field were discarded before sign-off. The first left the
APB bridge out of the top's control logic, so the read data registers
(``ack_rdata``) had no group within reach, and the bridge was added. The
second joined each spare flip-flop to its chain neighbour's scan enable net,
which the floorplan check refused for a net driving 66 scan enables.

4.2 Sign-off and checks
-----------------------

The sign-off runs hold revision C's final layouts as their frozen start, and
``[frozen]`` counts 300, 220 and 220 cells added and none of revision C's
cells resized or moved. The table gives the step's own report at 870 ps on
OpenRCX parasitics and the whole sign-off runs' setup / hold of revisions C
and D.

========= ============ =========== =========== ========== ============= =============
Level     Setup before Setup after Hold before Hold after Sign-off C    Sign-off D
========= ============ =========== =========== ========== ============= =============
gde_slice +9.9         +9.1        +11.6       +11.6      +11.3 / +11.6 +12.4 / +11.6
gde_cal   +20.5        +20.5       +11.7       +11.1      +21.2 / +11.7 +21.2 / +11.5
gde_top   +20.2        +20.0       +13.0       +12.2      +20.7 / +13.0 +20.5 / +12.2
========= ============ =========== =========== ========== ============= =============

The new sinks move the leaf arrivals by under a picosecond. The top's
insertion is 552 ps with 16.7 ps of skew at SS. The SLVT share is 14.2% of
the whole, since every spare is LVT (``make check-vt-d``).
``make equiv-d-LEVEL`` proves each partition equal to revision C's netlist,
with registers matched freely and ``scan_en`` held at 0, and the top with
the partitions as boxes.

Flat timing of revision D (``make flat-d``) gives +12.4 ps at 870 ps with
1,036 endpoints under 40 ps and +11.6 ps of hold, 0.1 ps and 16 endpoints
from revision C. The exception cover gives the same counts as revisions A to
C, and the fronthaul lane to slice 3 has +58.7 ps of setup and +79.2 ps of
hold. The drop maps (``doc/layout/*_drop_*_revd.png``) give 1.25 and 2.07 mV
in the slice, 2.76 and 2.25 mV in the engine and 7.94 and 8.68 mV at the
top, VDD and VSS, at the same places as in revision C.

5 Revision D1
=============

Revision D1 is the first metal-only change on revision D (run r17,
``runs/r17_revd1.rst``, patches and scripts in ``eco/revd1/``). The top's
``ID`` reads 0x4744_0002, and a write of 0 to ``COMMIT.arm`` withdraws an
arm (review R18). It was made from revision D's final top with the flow of
commit fbef413, and its partitions are those of revision D.

5.1 Mapping
-----------

``make revd1-sources`` applies the RTL and bench patches to copies, and
``make synth-revd1`` synthesizes the patched top as the reference, 7,328
cells against the frozen top's 7,292 with the same 3,514 registers. Five
builds of the mapping came before the final one. They missed setup on
``ack_rdata`` by up to 19.4 ps, or changed layers above M4 through the
global router and a tie net. The final build clears ``ID`` bit 0 by an
inverter and a NOR2, sets bit 1 by the near XOR2, and routes the changed
nets alone on M2 to M4 in a session where every other net is held.

5.2 Spares used
---------------

The change takes 11 spares (4 NAND2, 3 NOR2, 2 inverters, 1 OAI21 and 1
XOR2) and no flip-flop. Ten come from group 07, beside the register file and
the bridge. The farthest lies 44.8 um from the mean of its pins, with inputs
from the ``apb_clk`` side under the bridge's qualified crossing, so its
distance costs no timed slack. No cell is added, resized or moved.

5.3 Nets and masks
------------------

17 nets were routed again from nothing and 8 nets of revision D gained a
branch to a new pin, all on M2 to M4. The sign-off command's ``[frozen]``
check counts 25 nets rerouted. The per-layer XOR of the two top GDS files
(``make gds-xor``) finds M2 to M4 and V1 to V3 changed, and every base
layer, M1 and V4 to M9 as in revision D.

The sign-off configuration holds V4 to M9 under ``[frozen]`` ``layers``. It
cannot hold M1, because the command counts a via with the metal below it,
and the new VIA12 cuts land on M1 pins. Its first run with M1 listed failed
on those cuts alone. M1's own wires are held by the project's GDS XOR
instead, and this item stays open.

5.4 Proofs and sign-off
-----------------------

D1's sign-off run uses the configuration of commit 636209b, with the patched
RTL and bench and the partitions' revision D runs. Its equiv check proves
the netlist equal to the synthesis of the patched RTL, and its rtl check
equal to the patched RTL, both with ``scan_en`` at 0. The bench, with the
withdrawal and ``ID`` cases, passes on the RTL and in gatesim on both
netlists. The table compares the run with revision D's.

=========================== =============== ===============
Figure                      Revision D      Revision D1
=========================== =============== ===============
setup at SS, ``func``       +20.5 ps        +20.5 ps
hold at FF                  +12.2 ps        +12.2 ps
insertion at SS, skew       552 ps, 16.7 ps 552 ps, 16.7 ps
static drop                 1.24%           1.24%
power, whole block          123.0 mW        123.0 mW
cells added, resized, moved 220, 0, 0 (C)   0, 0, 0 (D)
nets rerouted               n/a             25
=========================== =============== ===============

Flat timing of D1's top on revision D's partitions (``make flat-d1``) gives
+12.4 ps at 870 ps with 1,036 endpoints under 40 ps, +11.6 ps of hold and
``dfe_clk`` at every register between 522.5 and 581.8 ps. Scan shift passes
through all 24 chains (``make check-scan-d1``), and the exception cover
keeps revision D's counts. The fronthaul lane has +59.4 ps of setup and
+79.9 ps of hold. The project's own equivalence job was not run on D1, since
D1 differs from D by design, so the sign-off command's equiv and rtl checks
are its proofs.

6 Releases
==========

6.1 Release runs
----------------

Each release run is ``make signoff`` with ``SIGNOFF_ARGS=--release`` on a
clean clone of its commit and an empty build folder, at ``THREADS=4`` and
``SIGNOFF_THREADS=5``. The release bars allow nothing open, and every
recorded figure is compared with ``runs/signoff.csv``. The table gives the
releases, whose whole runs all gave SIGNOFF PASS with every recorded figure
agreeing and every project check passing.

======= ======= ========= =========== ========== =======
Release Commit  Revisions Release run Whole runs Time
======= ======= ========= =========== ========== =======
1.0     65900d1 A, B      r10         6          97 min
1.1     cafbdc9 A to C    r15         9          112 min
1.2     e3ee6cd A to D1   r18         13         171 min
1.3     8895fb0 A to D1,  r20         15         203 min
                compact
======= ======= ========= =========== ========== =======

Release 1.0 is run r10 (``runs/r10_release.rst``), release 1.1 run r15
(``runs/r15_release.rst``), release 1.2 run r18
(``runs/r18_release.rst``) and release 1.3 run r20
(``runs/r20_release.rst``). Runs r18 and r20 ended with exit status 0. Run r15 was
started in the background, so its exit status was not captured, but it wrote
no failure. Each clone had no changed file afterwards.

The first release run of release 1.1, run r13 on commit 08ec62e
(``runs/r13_release_attempt.rst``), ended with exit 2 after 104 minutes,
because revision B's top failed its levels and record checks. Two make calls
had shared one scratch file, so revision B's finished slice round was made
again and its GDS rewritten under the running top sign-off. Commit d0cb653
gives each make call a scratch file of its own and makes revision C's top
round before any top run or proof starts. Run r14 on that commit was stopped
unfinished and gives no figure.

The hand-off folders of revisions A to C were built by ``make handoff`` on
run r15's build, and those of D and D1 in runs r16 and r17. Run r18 did not
build them.

6.2 Build and run times
-----------------------

Up to release 1.3, ``make signoff`` built all five revisions and the
derivative: every level to GDS, the ECO rounds of revisions B and C,
revision D's spare field and D1's metal change, their proofs, the sign-off
command on every level with its figures recorded, and then the project's
checks. Since revision D2 it builds revision D's slice by its path from
revision A, with the sign-off runs of A, B and D that the path reads, and
then the revision that the RTL carries, its proofs, its sign-off runs and
the project's checks on it: revision D2 up to commit 310939b (section 8)
and revision D3 since (section 9). ``SIGNOFF_ARGS=--release`` makes a
release run, which compares the figures with the record. Run r22 ran it so
on a clean clone of commit 24cc0d0 in 132 minutes, exit status 0
(``runs/r22_signoff.rst``), and run r24 on a clean clone of commit b4227a0,
with revision D3, in 162 minutes, exit status 0 (``runs/r24_signoff.rst``).

The layout steps and ECO rounds repeat exactly at a fixed ``THREADS``, and
the records were made with ``make signoff THREADS=4``. ``SIGNOFF_THREADS``
sets the cores of each sign-off run, whose figures do not depend on them.
With all five revisions, the derivative and ``SIGNOFF_THREADS=5`` the
target took 203 minutes from an empty build folder on 15 cores (run r20),
171 minutes for five revisions (run r18) and 112 minutes for three (run
r15).

6.3 Targets
-----------

The table gives the targets of single steps and checks. The README lists
those of the whole flow. The targets of revision A's engine and top, of the
ECO rounds on them, of revision D1 and of the derivative build from the RTL
of this commit, which carries revision D3's mends, so those revisions are
made again at commit 8895fb0, and revision D2's targets (``make revd2`` and
the rest) at commit 310939b.

=========================== ======================================================
Target                      Does
=========================== ======================================================
``make views-LEVEL``        a level's LEF and Liberty, one corner a session
``make landings``           each partition's landings from its LEF and the grid
``make bumps``              the top's bump points, and its stacks on every landing
``make early``              early sign-off of every placed level
``make check-floorplan``    holds the levels (``STAGE=`` gp, placed or final) to the
                            floorplan and scan rules
``make check-scan``         scan shift through every chain (``STAGE=`` netlist)
``make check-vt``           SLVT share of every level and of the whole, and
                            ``check-vt-b``, ``-c``, ``-d`` of revisions B to D
``make xprop``              four-state reset check of every level
``make model-check``        model tests, and the generated files are current
``make equiv-LEVEL``        proves a partition's CI netlist equal to the RTL, the
                            slice's after global placement and the engine's
                            synthesized
``make equiv-final-LEVEL``  proves a partition's revision A routed netlist equal
                            to the RTL
``make equiv-bad``          the engine's proof on a netlist with one multiplier
                            gate changed, which must end NOT-EQUIVALENT
``make check-clock-bad``    the insertion-delay check on a window it must refuse
``make mutant-proofs``      proofs of the surviving mutants (``tests/mutants``),
                            with ``-f Makefile -f tools/mutants.mk``
``make eco-LEVEL``          revision B's ECO rounds of a level, then its GDS
``make equiv-b-LEVEL``      proves each revision B round equal to revision A
``make signoff-b-LEVEL``    the sign-off command on revision B of a level, and
                            ``signoff-c-LEVEL`` on revision C
``make flat-b``             flat timing of revision B, and ``flat-c``,
                            ``flat-d``, ``flat-d1`` of the later revisions
``make correlate-LEVEL``    the slice's or the top's revision B layout on the
                            layout tool's and OpenRCX's extractions against the
                            sign-off parasitics
``make eco-c-LEVEL``        revision C's ECO rounds of a level, then its GDS
``make equiv-c-LEVEL``      proves each revision C round equal to revision B
``make eco-d-LEVEL``        revision D's spare field on a level, then its GDS
``make equiv-d-LEVEL``      proves revision D of a level equal to revision C
``make signoff-d-LEVEL``    the sign-off command on revision D of a level, and
                            ``signoff-d1-gde_top`` on revision D1
``make spare-field``        spares by kind, share, reach and utilization of
                            revision D, and ``spare-field-bad`` on a field with a
                            gap
``make check-scan-d``       scan shift and ``check-floorplan-d`` on revision D's
                            layouts, and ``-d1`` on D1's
``make revd1-sources``      applies D1's RTL and bench patches to copies, and
                            ``synth-revd1`` synthesizes the patched top
``make eco-d1-gde_top``     revision D1's metal change of the top, then its GDS
``make gds-xor``            per-layer XOR of revision D's and D1's top GDS,
                            and ``gds-xor-bad`` on a pair that must fail
``make exception-cover``    every exception's endpoints against its comment, and
                            ``exception-cover-REV`` of revisions b, c, d, d1
``make fronthaul-lane``     flat timing of the fronthaul lane to slice 3, and
                            ``fronthaul-lane-REV``
``make drop-maps``          drop pictures of each level's sign-off run, and
                            ``drop-maps-REV``
``make check-resets``       every register of the top's own logic takes its reset
                            through register stages on its clock, and
                            ``check-resets-bad`` on two reset controls that must fail
``make check-cal-input``    the engine's commit guard alone against the cycle
                            bounds of void reason bit 3, and ``check-cal-input-bad``
                            on a guard whose write bound is one cycle short, which
                            must fail
``make revd3``              revision D3's engine and top from the RTL to GDS, with
                            their spare fields
``make signoff-d3-LEVEL``   the sign-off command on revision D3's engine or top
``make equiv-revd3-LEVEL``  proves D3's routed engine equal to the RTL
                            (``gde_cal``), and ``equiv-spares-revd3-LEVEL`` each
                            final netlist equal to its routed one
``make check-vt-d3``        SLVT share, and ``spare-field-d3``, ``check-clock-d3``,
                            ``supply-points-d3``, ``check-scan-d3``,
                            ``check-floorplan-d3`` and ``flat-d3`` on revision D3
=========================== ======================================================

7 Compact derivative
====================

The compact derivative is revision D1's function, registers and ``ID`` at
870 ps in a top outline of 320.004 x 214.92 um (1.49 to 1) for a second
chip that places the equalizer beside its iFFT (specification, section 18).
Its four slices are revision D's hardened blocks, unchanged, in a row along
the north edge. The engine is laid out again in a 144.018 x 45.9 um outline
(``gde_cal_wide``) in a strip under slices 0 and 1, and the top's own logic
stands in the strip under slices 2 and 3 (``gde_top_compact``). Both levels
are synthesized, placed, clocked and repaired at 850 ps, each gets a spare
field by revision D's step, and both are signed off at 870 ps (run r19,
``runs/r19_compact.rst``).

The table gives the derivative's sign-off figures against revision D1's.

============================ ===================== =====================
Figure                       Revision D1           Compact
============================ ===================== =====================
setup at SS, engine / top    +21.2 / +20.5 ps      +37.2 / +37.1 ps
hold at FF, engine / top     +11.5 / +12.2 ps      +9.5 / +9.1 ps
flat setup, flat hold        +12.4 / +11.6 ps      +12.4 / +10.5 ps
static drop, engine / top    0.39 / 1.24%          0.38 / 1.32%
spare share, engine / top    1.11 / 1.19%          1.42 / 0.81%
die area                     65,381 um2            68,775 um2
============================ ===================== =====================

The broadcast into every slice, the engine's estimates into the store and
both lanes gain 32 to 224 ps of slack in the compact arrangement (run r19,
section 5). The derivative's checks read its own entry of
``flow/designs.toml``, and each check that holds a floorplan fails on its
layout held to the base's entry (review R22).

8 Revision D2
=============

Revision D2 is revision D1's function with six faults mended, and ``ID``
reads 0x4744_0003 (specification, section 19). It is a new stepping of the
engine and the top, laid out again from the RTL in the base's outlines and
pins on revision D's slice, built at 850 ps and signed off at 870 ps (run
r21, ``runs/r21_revd2.rst``, ``flow/revd2.mk``). Revisions A to D1 and the
compact derivative keep the faults.

Up to commit 310939b, whose RTL carries these mends, ``make signoff``
built revision D's slice by its path from revision A and then revision D2,
and ``flow/revd2.mk`` stays in the tree for that commit. The scripts of the
other revisions stay in the tree and are not run by the build or CI:
revision A's engine and top, the ECO rounds of B, C and D on the engine and
the top, D1's patches and metal change (``eco/revd1/``) and the compact
derivative (``flow/compact.mk``). They run at commit 8895fb0, release 1.3,
whose release run r20 rebuilt all of them.

The table gives revision D2's sign-off figures against revision D1's, whose
slice D2 keeps (run r21).

============================ ===================== =====================
Figure                       Revision D1           Revision D2
============================ ===================== =====================
setup at SS, engine / top    +21.2 / +20.5 ps      +48.8 / +36.5 ps
hold at FF, engine / top     +11.5 / +12.2 ps      +11.3 / +8.9 ps
flat setup, flat hold        +12.4 / +11.6 ps      +12.4 / +8.9 ps
fronthaul lane at 870 ps     +59.4 ps              +48.7 ps
static drop, engine / top    0.39 / 1.24%          0.39 / 1.24%
power, engine / whole        13.2 / 123.0 mW       13.2 / 123.1 mW
SLVT share, engine / top     12.8 / 11.4%          11.3 / 12.0%
spare share, engine / top    1.11 / 1.19%          1.13 / 1.25%
spare reach, engine / top    12.8 / 21.0 um        12.7 / 19.7 um
utilization, engine          54.5%                 54.2%
============================ ===================== =====================

Flat setup is limited by revision D's slice at 870 ps in both, with 925
endpoints of D2 under 40 ps. The top's hold of +8.9 ps is the smallest of
any level signed off so far, and passes. The engine's tree is held to 30 ps
of skew and the top's spare pitch is 29 um, each in D2's own settings
(``flow/revd2/``), since the base's left a spare flip-flop at the clock
window's edge and a control register outside the spare reach.

9 Revision D3
=============

Revision D3 is revision D2's function with one more fault mended, and
``ID`` reads 0x4744_0004 (specification, section 20). Like D2 it is a new
stepping of the engine and the top, laid out again from the RTL in the
base's outlines and pins on revision D's slice, with D2's settings, built
at 850 ps and signed off at 870 ps (run r23, ``runs/r23_revd3.rst``,
``flow/revd3.mk``). Revisions A to D2 and the compact derivative keep the
fault. ``make signoff`` builds revision D's slice by its path from revision
A and then revision D3.

The table gives revision D3's sign-off figures against revision D2's, whose
slice D3 keeps (runs r21 and r23).

============================ ===================== =====================
Figure                       Revision D2           Revision D3
============================ ===================== =====================
setup at SS, engine / top    +48.8 / +36.5 ps      +57.5 / +41.3 ps
hold at FF, engine / top     +11.3 / +8.9 ps       +11.4 / +12.0 ps
flat setup, flat hold        +12.4 / +8.9 ps       +12.4 / +9.8 ps
fronthaul lane at 870 ps     +48.7 ps              +74.9 ps
static drop, engine / top    0.39 / 1.24%          0.39 / 1.24%
power, engine / whole        13.2 / 123.1 mW       13.3 / 123.1 mW
SLVT share, engine / top     11.3 / 12.0%          12.7 / 10.5%
spare share, engine / top    1.13 / 1.25%          1.11 / 1.23%
spare reach, engine / top    12.7 / 19.7 um        12.0 / 20.4 um
utilization, engine          54.2%                 54.6%
============================ ===================== =====================

The top's hold rises from +8.9 to +12.0 ps, and the smallest margin of
revision D3 is its flat hold at FF, +9.8 ps, on paths between the top and
its partitions. Revision D's slice run was made again on D3's RTL and
bench, and every one of its recorded figures stayed as it was.

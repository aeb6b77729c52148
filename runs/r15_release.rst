=========================================
r15 Release run of three revisions
=========================================

1 What was run
==============

Run r15 is the release run of release 1.1. On a clean clone of commit
cafbdc9, which holds the record of every whole run of the three revisions
(``signoff.csv``, runs r09 and r12) and the fix of ``make signoff`` that
run r13 needed (commit d0cb653), with an empty build folder:

::

   make signoff THREADS=4 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release

The target synthesized and laid out every level of revision A, made the ECO
rounds of revisions B and C and their proofs, ran the sign-off command on
all nine levels with ``--release`` (the release bars, under which nothing
may be open, and a comparison of every recorded figure with
``signoff.csv``), and then the project's checks of the three revisions. It
started at 11:02:55 and its last step ended at 12:54:40, 112 minutes, on a
machine of 15 cores that also ran the test command of CI for the first 15
of them. No step failed: the run wrote no ``signoff_failed.txt`` and its
log holds no failure line; the exit status itself was not captured, since
the run was started in the background. The clone had no changed file
afterwards (``git status`` empty; the supply points that the run writes
again came out the same).

Run r14, a release run on commit d0cb653, was stopped unfinished and gives
no figure.

2 Result
========

=========== ========= ================ ============================ ==========
Level       Revision  Verdict          Record check                 Ended
=========== ========= ================ ============================ ==========
gde_slice   A, 930    SIGNOFF PASS     19 of 19 figures agree       11:23
gde_cal     A, 930    SIGNOFF PASS     19 of 19 figures agree       11:21
gde_top     A, 930    SIGNOFF PASS     20 of 20 figures agree       12:05
gde_slice   B, 893    SIGNOFF PASS     20 of 20 figures agree       11:41
gde_cal     B, 893    SIGNOFF PASS     20 of 20 figures agree       11:37
gde_top     B, 893    SIGNOFF PASS     21 of 21 figures agree       12:46
gde_slice   C, 870    SIGNOFF PASS     20 of 20 figures agree       11:58
gde_cal     C, 870    SIGNOFF PASS     20 of 20 figures agree       11:51
gde_top     C, 870    SIGNOFF PASS     21 of 21 figures agree       12:45
=========== ========= ================ ============================ ==========

Every report read its own period (``period_ns`` 0.93, 0.893 and 0.87).
The figures that the nine runs printed, in ps and mW:

=========== ========= ======== ======= ======= ===========
Level       Revision  Setup    Hold    Power   Touched
=========== ========= ======== ======= ======= ===========
gde_slice   A, 930    +17.4    +11.6   25.84   n/a
gde_cal     A, 930    +66.3    +11.6   12.73   n/a
gde_top     A, 930    +63.3    +13.0   117.90  n/a
gde_slice   B, 893    +13.4    +11.6   26.44   0.011%
gde_cal     B, 893    +42.4    +11.7   12.99   0.097%
gde_top     B, 893    +42.4    +13.0   120.65  0.164%
gde_slice   C, 870    +11.3    +11.6   26.89   0.593%
gde_cal     C, 870    +21.2    +11.7   13.17   0.138%
gde_top     C, 870    +20.7    +13.0   122.68  0.170%
=========== ========= ======== ======= ======= ===========

Touched is the ``[frozen]`` share counted from revision A, so revision C's
figure covers revisions B and C together. These equal the README's figures,
which come from runs r09 and r12, and the record check of each run compared
them with ``signoff.csv`` within its tolerances. The final DEFs could not be
compared byte for byte with run r12's, whose build folders were lost with
an earlier machine; the record checks are the comparison.

The project's checks in the same run:

===================== ================================================================
Check                 Result
===================== ================================================================
check-floorplan       PASS on every level
check-vt              PASS; whole 14.1% SLVT in revision B, 14.3% in revision C
                      (slice 15.1%, engine 12.9%, top 11.5%); bar 28%
check-scan            PASS, every chain of every level
equiv-final           each partition's final netlist of revision A EQUIVALENT to the RTL
flat-timing (A)       PASS in both modes at SS and FF; +55.3 ps at 930 ps, +18.3 ps at
                      893 ps with 421 endpoints under 40 ps, hold +11.6 ps
flat-b (B)            PASS in both modes at SS and FF; +18.3 ps at 893 ps with 400
                      endpoints under 40 ps, hold +11.6 ps
flat-c (C)            PASS in both modes at SS and FF; +12.5 ps at 870 ps with 1,020
                      endpoints under 40 ps, hold +11.6 ps, insertion 522.5 to 582.1 ps
equiv-b-LEVEL         round 1 of each level EQUIVALENT to revision A's netlist
equiv-c-LEVEL         round C1 of each level EQUIVALENT to revision B's netlist
===================== ================================================================

The clock check after the tree, on estimated wires, read the engine's
sinks at up to 331.7 ps and the top's partition pins at up to 266.3 ps,
outside their windows; the flow reports that stage and goes on, as the
Makefile says, and the routed layouts read 321.2 ps and 254.2 ps, inside.

3 Report excerpt
================

The check lines of revision C's top release run, as its log printed them:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  frozen       6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  crossings    6 of 6 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  bench        14 of 14 items passed, 117 s
   PASS  rtl          6 of 6 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 264 s
   PASS  slack        42 of 42 items passed, 270 s
   PASS  corners      11 of 11 items passed, 273 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  macros       11 of 11 items passed, 383 s
   PASS  power        4 of 4 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  clocks       16 of 16 items passed, 428 s
   PASS  exceptions   3 of 3 items passed, 428 s
   PASS  constrained  19 of 19 items passed, 428 s
   PASS  sdc          21 of 21 items passed, 435 s
   PASS  ir           2 of 2 items passed, 493 s
   PASS  gatesim      20 of 20 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2328 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gde_top-revc: 31 passed; not applicable: antenna, rebuilt, faults

Among the notes of that run: the design rule deck ran on 140 of the die's
697 windows, as the command chooses them; the kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins and the partitions were
not checked inside; the layout's own SDC names revision A's functional
file, which the configuration of revision C does not list, since the round
keeps revision A's layout flow and times at 870 ps from
``constraints/revc``; the partitions count in the top's power with their
own runs' 26.89 and 13.17 mW.

4 What was not run
==================

The exception cover, the fronthaul lane report, the drop maps and the
pictures were not run again: their inputs are unchanged since runs r07 and
r12. ``make handoff`` was run on the release build afterwards; section 5
gives its result.

5 Hand-off views
================

``make handoff THREADS=4`` on the release build, started at 14:26:55,
ended at 14:27:18 without an error and wrote the nine folders
``handoff/revA``, ``revB`` and ``revC``, each with a level's GDS, LEF,
Liberty views, netlist, parasitics, constraints and checksum manifest.
Each folder is built only from a sign-off run whose layout equals the
level's final DEF. Revision C's functional constraints read
``set dfe_period 870``. The clone had no changed file afterwards.

6 The timers' gap on the slice's fronthaul port paths, traced
==============================================================

Runs r11 and r12 left a gap between the layout tool and the sign-off
command on the slice's fronthaul input paths, on the same parasitics. On
this run's build, ``flow/reference_pin.tcl`` read each revision's final
slice with its sign-off run's SS parasitics and functional SDC, once in the
layout tool and once in OpenROAD, whose timer the sign-off command runs
(``tools/README.rst``, section 3, gives the commands). Path: ``fh_valid``
to ``u_fd.s1_valid``.

======== ======== ================================ ========= ========= ========= ==========
Revision Timer    Reference register               Mean (ps) Registers Late (ps) Slack (ps)
======== ======== ================================ ========= ========= ========= ==========
B, 893   layout   ``u_td.newest_pipe[177]``        291.818   5,720     312.87    +15.38
B, 893   OpenROAD ``u_coef.g_shadow[4].start[24]`` 291.858   5,718     314.92    +13.42
C, 870   layout   ``u_td.newest_pipe[206]``        291.854   5,720     312.98    +11.53
C, 870   OpenROAD ``u_fd.s4_sample[0]``            291.894   5,718     313.27    +11.33
======== ======== ================================ ========= ========= ========= ==========

OpenROAD's figures equal the sign-off run's reports (+13.4 ps at 893 on
revision B, +11.3 ps at 870 on revision C, same reference register). The
cause is the SDC's reference register, not the delays: the input delays
count from the clock pin of the register whose mean clock arrival lies
nearest the mean over all registers, chosen when the SDC is read. The
helper that the SDC sources measures the registers one way in OpenROAD and
another in the layout tool, which lacks OpenSTA's inner commands; the
layout tool counts two registers more, its mean comes out 0.04 ps lower,
and it picks another register among many within hundredths of a ps of the
mean. Those registers share their mean arrival but not their late arrival,
which is what the setup check reads, so the reference moves by 0.3 ps on
revision C and 2.05 ps on revision B. Register-to-register paths do not
depend on it.

Not done: the rounds still time port paths against the layout tool's own
choice, so this gap stays in their margin. The fix at the cause, for a
later round, is to read the reference register that the previous sign-off
run chose (its effective SDC names it) and give it to the round's
input and output delays. The two registers that only the layout tool
counts were not identified.

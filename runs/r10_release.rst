=====================================
r10 Release run of both revisions
=====================================

1 What was run
==============

Run r10 is the release run of release 1.0. On a clean clone of commit
65900d1, which holds the record of every whole run (``signoff.csv``, run
r09), with an empty build folder:

::

   make signoff THREADS=4 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release

The target synthesized and laid out every level of revision A, made revision
B's ECO rounds and their proofs, ran the sign-off command on all six levels
with ``--release`` (the release bars, under which nothing may be open, and a
comparison of every recorded figure with ``signoff.csv``), and then the
project's checks of both revisions. It passed in 97 minutes, and the clone
had no changed file afterwards (the supply points that it writes again came
out the same).

2 Result
========

=========== ========= ================ ============================ ==========
Level       Revision  Verdict          Record check                 Ended
=========== ========= ================ ============================ ==========
gde_slice   A, 930    SIGNOFF PASS     19 of 19 figures agree       01:36
gde_cal     A, 930    SIGNOFF PASS     19 of 19 figures agree       01:33
gde_top     A, 930    SIGNOFF PASS     20 of 20 figures agree       02:10
gde_slice   B, 893    SIGNOFF PASS     20 of 20 figures agree       01:50
gde_cal     B, 893    SIGNOFF PASS     20 of 20 figures agree       01:48
gde_top     B, 893    SIGNOFF PASS     21 of 21 figures agree       02:56
=========== ========= ================ ============================ ==========

Times are of the run's day; it started at 01:18. The final DEF of every
level of revision A is byte for byte the one of run r09, and each ECO
round's slack report is the same, so the run table's figures of r09 hold
for r10. Every level's figures
therefore equal the README's, which come from runs r07 to r09, within the
record tolerance. Revision B's top read 893 ps (``period_ns`` 0.893) and
gave setup +42.4 ps, hold +13.0 ps, 120.65 mW and ``touched_pct`` 0.164%,
as in run r09.

The project's checks in the same run:

===================== ================================================================
Check                 Result
===================== ================================================================
check-floorplan       PASS on every level
check-vt, check-vt-b  PASS; whole 14.1% SLVT in both revisions
check-scan            PASS, every chain of every level
flat-timing (A)       PASS in both modes at SS and FF; +55.3 ps at 930 ps, +18.3 ps at
                      893 ps with 421 endpoints under 40 ps, hold +11.6 ps
flat-b (B)            PASS in both modes at SS and FF; +18.3 ps at 893 ps with 400
                      endpoints under 40 ps, hold +11.6 ps
equiv-b-LEVEL         round 1 of each level EQUIVALENT to revision A's netlist
===================== ================================================================

3 Report excerpt
================

The check lines of revision B's top release run, as its log printed them,
lines cut at 110 characters:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  frozen       6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  rtl          6 of 6 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 98 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  crossings    6 of 6 items passed, 98 s
   PASS  bench        14 of 14 items passed, 189 s
   PASS  corners      11 of 11 items passed, 211 s
   PASS  macros       11 of 11 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  routing      6 of 6 items passed, 311 s
   PASS  power        4 of 4 items passed, 344 s
   PASS  gatesim      20 of 20 items passed, 357 s
   PASS  clocks       16 of 16 items passed, 398 s
   PASS  constrained  19 of 19 items passed, 398 s
   PASS  exceptions   3 of 3 items passed, 398 s
   PASS  sdc          21 of 21 items passed, 399 s
   PASS  ir           2 of 2 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2093 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gde_top-revb: 31 passed; not applicable: antenna, rebuilt, faults


4 What was not run
==================

The hand-off folders were not built in this run; ``make handoff`` built
them from run r09's build, whose layouts are the same. The exception cover,
the fronthaul lane report, the drop maps and the pictures were not run
again: their inputs are unchanged since run r07.

=====================================
r18 Release run of five revisions
=====================================

1 What was run
==============

Run r18 is the release run of release 1.2. On a clean clone of commit
e3ee6cd, which holds the record of every whole run of revisions A to D1
(``signoff.csv``), with an empty build folder and an empty home:

::

   make signoff THREADS=4 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release

The target built revision A, the ECO rounds of B and C, revision D's spare
field and D1's metal change with their proofs, ran the sign-off command with
``--release`` on all thirteen levels, and then the project's checks. It
started at 22:36:21 and ended at 01:27:20 (UTC), 171 minutes, on 15 cores
that also ran the flat and lane checks of run r16 in its first 30 minutes.
The exit status was captured: 0. No step failed (no
``signoff_failed.txt``), and the clone had no changed file afterwards.

2 Result
========

=========== ========= ================ ============================ ========
Level       Revision  Verdict          Record check                 Ended
=========== ========= ================ ============================ ========
gde_slice   A, 930    SIGNOFF PASS     19 of 19 figures agree       22:57
gde_cal     A, 930    SIGNOFF PASS     19 of 19 figures agree       22:53
gde_top     A, 930    SIGNOFF PASS     20 of 20 figures agree       23:41
gde_slice   B, 893    SIGNOFF PASS     20 of 20 figures agree       23:16
gde_cal     B, 893    SIGNOFF PASS     20 of 20 figures agree       23:11
gde_top     B, 893    SIGNOFF PASS     21 of 21 figures agree       00:35
gde_slice   C, 870    SIGNOFF PASS     20 of 20 figures agree       23:34
gde_cal     C, 870    SIGNOFF PASS     20 of 20 figures agree       23:25
gde_top     C, 870    SIGNOFF PASS     21 of 21 figures agree       00:34
gde_slice   D, 870    SIGNOFF PASS     20 of 20 figures agree       23:52
gde_cal     D, 870    SIGNOFF PASS     19 of 19 figures agree       23:38
gde_top     D, 870    SIGNOFF PASS     20 of 20 figures agree       01:16
gde_top     D1, 870   SIGNOFF PASS     20 of 20 figures agree       01:17
=========== ========= ================ ============================ ========

The record counts by run are those the log prints (four runs of 19, seven of
20 and two of 21 figures). Every report read its own period. Setup and
hold equal those of runs r09, r12, r16 and r17 to 0.1 ps: A +17.4, +66.3,
+63.3; B +13.4, +42.4, +42.4; C +11.3, +21.2, +20.7; D +12.4, +21.2, +20.5;
D1 +20.5 ps; hold +11.5 to +13.0 ps. The bench, with the run ``partitions``,
passed on RTL and in gatesim at every level of every revision, and D1's
patched bench on its RTL and netlists.

The project's checks in the same run all passed: floorplan, SLVT (24% bar
for A, 28% for B to D), scan shift through every chain of A, D and D1, every
equivalence proof (A to the RTL, B to A, C to B, D to C), the spare field
report, the GDS XOR of D against D1 (no held layer changed), flat timing of
the five revisions (D and D1 +12.4 ps at 870 ps, 1,036 endpoints under
40 ps), the exception cover of C, D and D1 and the fronthaul lane at 870 ps
(+57.6, +58.7 and +59.4 ps setup). ``make handoff`` was not run on this
build; the hand-off folders of D and D1 come from runs r16 and r17.

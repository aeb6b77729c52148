====================================================
r20 Release run of five revisions and the derivative
====================================================

1 What was run
==============

Run r20 is the release run of release 1.3. On a clean clone of commit
8895fb0, which holds the record of every whole run of revisions A to D1 and
of the compact derivative (``signoff.csv``), with an empty build folder and
an empty home:

::

   make signoff THREADS=4 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release

The target built revision A, the ECO rounds of B and C, revision D's spare
field and D1's metal change, and the compact derivative's two levels from
the RTL with their spare fields, ran the sign-off command with
``--release`` on all fifteen levels, and then the project's checks. It
started at 07:26:07 and ended at 10:49:05 (UTC), 203 minutes, on 15 cores
that also ran the test command on another clone for 14 minutes and
timing reports of run r19 in its first hour. The exit status was captured:
0. No step failed (no ``signoff_failed.txt``), and the clone had no changed
file afterwards.

2 Result
========

=============== ========= ================ ============================ ========
Level           Revision  Verdict          Record check                 Ended
=============== ========= ================ ============================ ========
gde_slice       A, 930    SIGNOFF PASS     19 of 19 figures agree       07:43
gde_cal         A, 930    SIGNOFF PASS     19 of 19 figures agree       07:39
gde_top         A, 930    SIGNOFF PASS     20 of 20 figures agree       08:22
gde_slice       B, 893    SIGNOFF PASS     20 of 20 figures agree       08:01
gde_cal         B, 893    SIGNOFF PASS     20 of 20 figures agree       07:55
gde_top         B, 893    SIGNOFF PASS     21 of 21 figures agree       09:06
gde_slice       C, 870    SIGNOFF PASS     20 of 20 figures agree       08:15
gde_cal         C, 870    SIGNOFF PASS     20 of 20 figures agree       08:09
gde_top         C, 870    SIGNOFF PASS     21 of 21 figures agree       09:06
gde_slice       D, 870    SIGNOFF PASS     19 of 19 figures agree       08:29
gde_cal         D, 870    SIGNOFF PASS     19 of 19 figures agree       08:19
gde_top         D, 870    SIGNOFF PASS     20 of 20 figures agree       09:50
gde_top         D1, 870   SIGNOFF PASS     20 of 20 figures agree       09:50
gde_cal_wide    compact   SIGNOFF PASS     19 of 19 figures agree       09:26
gde_top_compact compact   SIGNOFF PASS     20 of 20 figures agree       10:34
=============== ========= ================ ============================ ========

The record counts are those the log prints. The figures of revisions A to D1 equal those of run r18, and the
derivative's those of run r19.

The project's checks in the same run all passed: floorplan, SLVT, scan
shift through every chain of A, D, D1 and the derivative, every equivalence
proof (A to the RTL, B to A, C to B, D to C, the wide engine's routed
netlist to the RTL, each derivative level's spare field to its routed
netlist), the spare field reports of D and of the derivative, the GDS XOR
of D against D1 (no held layer changed), flat timing of the five revisions
and of the derivative (each +12.4 ps at 870 ps from revision D on; the
derivative with 929 endpoints under 40 ps, hold +10.5 ps), the exception
cover of C, D, D1 and the derivative, the fronthaul lane at 870 ps (C, D,
D1 and the derivative: +57.6, +58.7, +59.4 and +91.4 ps setup), the
derivative's floorplan, clock windows and landings on its own table entry,
and ``make checks-compact-bad``, in which every check that holds a
floorplan failed on the derivative's layout held to the base's table.

``make handoff`` was not run on this build; the derivative's hand-off
folders come from run r19.

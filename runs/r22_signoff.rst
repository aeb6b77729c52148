===================================================
r22 Revision D2 from a clean clone by make signoff
===================================================

1 What was run
==============

Run r22 ran the new ``make signoff`` on a clean clone of commit 24cc0d0,
which holds the records of run r21, with an empty build folder and an
empty home:

::

   make signoff THREADS=4 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release

It built revision A's slice, revision B's and C's rounds and D's spare field
on it, and revision D2's engine and top from the RTL with their spare
fields, ran the sign-off command with the release bars on the slice of A, B
and D and on D2's two levels, and then the proofs and the project's checks
on D2. It started at 00:02:11 and ended at 02:14:05 (UTC), 132 minutes, on
15 cores that also ran revision D2's slice and top runs of run r21 and two
runs of the test command. The exit status was 0, no step failed (no
``signoff_failed.txt``), and the clone had no changed file afterwards.

2 Result
========

============ ========= ================ ============================ ========
Level        Revision  Verdict          Record check                 Ended
============ ========= ================ ============================ ========
gde_slice    A, 930    SIGNOFF PASS     19 of 19 figures agree       00:25
gde_slice    B, 893    SIGNOFF PASS     20 of 20 figures agree       00:49
gde_slice    D, 870    SIGNOFF PASS     19 of 19 figures agree       01:15
gde_cal      D2, 870   SIGNOFF PASS     19 of 19 figures agree       01:07
gde_top      D2, 870   SIGNOFF PASS     20 of 20 figures agree       02:03
============ ========= ================ ============================ ========

D2's final DEFs of the engine and the top are byte-identical to those of run
r21. Every proof passed: revision A's routed slice to the RTL, B to A, C to
B and D to C for the slice, D2's routed engine to the RTL, and each D2
level's spare field to its routed netlist. Every project check on D2
passed: floorplan and scan shift through every chain, SLVT, spare field,
clock windows, landings and bumps (780 of 780 and 480 of 480), exception
cover, fronthaul lane (+48.7 ps at 870 ps) and flat timing (+12.4 ps at 870
ps with 925 endpoints under 40 ps, every mode and corner PASS).

``make handoff`` was not run on this build; D2's hand-off folders come from
run r21.

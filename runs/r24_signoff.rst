===================================================
r24 Revision D3 from a clean clone by make signoff
===================================================

1 What was run
==============

Run r24 ran ``make signoff`` on a clean clone of commit b4227a0, which holds
the records of run r23, with an empty build folder and an empty home:

::

   make signoff THREADS=4 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release

It built revision A's slice, revision B's and C's rounds and D's spare field
on it, and revision D3's engine and top from the RTL with their spare
fields, ran the sign-off command with the release bars on the slice of A, B
and D and on D3's two levels, and then the proofs and the project's checks
on D3. It started at 06:06:40 and ended at 08:48:13 (UTC), 162 minutes, on
15 cores that also ran two runs of the test command and, for its first
minutes, run r23's last checks. The exit status was 0, no step failed (no
``signoff_failed.txt``), and the clone had no changed file afterwards.

2 Result
========

============ ========= ================ ============================ ========
Level        Revision  Verdict          Record check                 Ended
============ ========= ================ ============================ ========
gde_slice    A, 930    SIGNOFF PASS     19 of 19 figures agree       06:40
gde_slice    B, 893    SIGNOFF PASS     20 of 20 figures agree       07:14
gde_slice    D, 870    SIGNOFF PASS     19 of 19 figures agree       07:49
gde_cal      D3, 870   SIGNOFF PASS     19 of 19 figures agree       07:41
gde_top      D3, 870   SIGNOFF PASS     20 of 20 figures agree       08:38
============ ========= ================ ============================ ========

D3's final DEFs of the engine and the top are byte-identical to those of
run r23, and their GDS files differ from r23's only in the date records of
their structures (170 in the engine's, 235 in the top's, every other record
equal). Every proof passed: revision A's routed slice to the RTL, B to A, C to
B and D to C for the slice, D3's routed engine to the RTL, and each D3
level's spare field to its routed netlist. Every project check on D3
passed: floorplan and scan shift through every chain, SLVT, spare field,
clock windows, landings and bumps, exception cover, fronthaul lane (+74.9
ps at 870 ps) and flat timing (+12.4 ps at 870 ps with 924 endpoints under
40 ps, +9.8 ps of hold at FF, every mode and corner PASS), each with the
figures of run r23.

``make handoff`` was not run on this build; D3's hand-off folders come from
run r23.

=====================================================
r13 Release run of three revisions, failed at one top
=====================================================

1 What was run
==============

Run r13 was to be the release run of release 1.1. On a clean clone of
commit 08ec62e, which holds the record of every whole run of the three
revisions (``signoff.csv``, runs r09 and r12), with an empty build folder:

::

   make signoff THREADS=4 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release

It ran for 104 minutes and ended with exit 2, because revision B's top
failed. The other eight whole runs passed under the release bars with every
recorded figure agreeing, and the project's checks passed.

2 Result
========

=========== ========= ================ ============================
Level       Revision  Verdict          Record check
=========== ========= ================ ============================
gde_slice   A, 930    SIGNOFF PASS     19 of 19 figures agree
gde_cal     A, 930    SIGNOFF PASS     19 of 19 figures agree
gde_top     A, 930    SIGNOFF PASS     20 of 20 figures agree
gde_slice   B, 893    SIGNOFF PASS     20 of 20 figures agree
gde_cal     B, 893    SIGNOFF PASS     20 of 20 figures agree
gde_top     B, 893    SIGNOFF FAIL     20 of 21 figures agree
gde_slice   C, 870    SIGNOFF PASS     20 of 20 figures agree
gde_cal     C, 870    SIGNOFF PASS     20 of 20 figures agree
gde_top     C, 870    SIGNOFF PASS     21 of 21 figures agree
=========== ========= ================ ============================

Revision C's final DEFs are byte for byte those of run r12. Flat timing
passed in both modes at SS and FF for revision B (+18.3 ps at 893 ps, 400
endpoints under 40 ps) and revision C (+12.5 ps at 870 ps, 1,020 endpoints
under 40 ps), with hold +11.6 ps in both. The floorplan, SLVT, scan and
equivalence steps passed, ``equiv-final`` among them.

The failing run printed:

::

   FAIL  levels       1 of 2 items passed, 0 s
           fail gde_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 14.883, recorded as 120.65 (within 2.41)

3 Cause and fix
===============

Revision B's slice GDS was written twice. Its round and GDS were made at
07:15 and signed off by 07:31. At 07:55, once revision B's top round had
ended, the target started the top's proof (``equiv-b-gde_top``) and
revision C's top round (``eco-c-gde_top``) side by side. Both make calls
check every round below them, and each round's check wrote its sums to one
scratch file, ``round1.sum.new``. One call replaced the checksum file with
the other's half-written sums, so the finished slice round looked changed
and was made again, with its GDS. The new GDS carries a new date stamp, so
the top's run, already under way, found no slice run that had judged it,
left the slices out of its power, and failed ``levels`` and ``record``.

The layout came out the same: the round's slack and cell reports and the
slice's final DEF equal run r12's. The fix (commit d0cb653) gives each make
call a scratch file of its own, and makes revision C's top round before any
top run or proof starts, so that no two make calls build one file.

4 What was not run
==================

The hand-off folders were not built in this run. The exception cover, the
fronthaul lane report, the drop maps and the pictures were not run. Run
r14 on commit d0cb653 was stopped unfinished; run r15 repeated the release
run on commit cafbdc9 and passed (``r15_release.rst``).

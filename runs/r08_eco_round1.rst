=====================================
r08 Revision B: ECO round 1 at 893 ps
=====================================

1 What was run
==============

Run r08 made revision B from the routed databases of run r07 (revision A)
with one ECO round on each level (``eco/round1.tcl``), partitions first and
the top on the partitions' revision B views. Each round read the sign-off
command's parasitics of revision A at SS and FF. Revision A already met
893 ps at every level, so the round buys margin only: it sizes and swaps
cells on paths under the level's margin (15 ps in the slice, 40 ps in the
engine and the top) and repairs any hold miss that a swap makes.

2 Rounds
========

The table gives each round's own report at 893 ps (setup WNS at SS, hold at
FF, in ps), the cells that it touched, and the sign-off figures of the
revision B whole runs: ``touched_pct`` is the share of the partition's cells
that ``[frozen]`` counts as added, resized or moved against revision A.

=========== ============= ============= ======================= ============ ========== ===============
Level       Setup before  Setup after   Added/resized/moved     touched_pct  SLVT       Equivalence
=========== ============= ============= ======================= ============ ========== ===============
gde_slice   +11.4         +12.8         0 / 3 / 0               0.011%       14.7%      EQUIVALENT
gde_cal     +29.1         +37.5         1 / 16 / 2              0.097%       12.9%      EQUIVALENT
gde_top     +25.2         +30.9         2 / 23 / 0              n/r          11.5%      EQUIVALENT
=========== ============= ============= ======================= ============ ========== ===============

Hold after the rounds was +12.4, +12.5 and +12.0 ps, and the SLVT share of the whole is 14.1%. The slice's worst
paths are its fronthaul inputs, port buffer to the first register, which
sizing lifts by about 1.4 ps. Each round was proved equal to revision A's
netlist of its level with scan held off (``make equiv-b-LEVEL``).

3 Sign-off at 893 ps
====================

The table gives the whole runs of revision B (``signoff/revb/``), recorded
in ``signoff.csv``. Each run read its SDC at 893 ps (goal
``period_dfe_clk_ns`` 0.893) and held revision A's final layout as its
frozen start.

=========== ================ ========= ========= ========= ========= ============
Level       Verdict          Setup     Hold      Drop      Power     touched_pct
=========== ================ ========= ========= ========= ========= ============
gde_slice   SIGNOFF PASS     +13.4     +11.6     0.29%     26.4 mW   0.011%
gde_cal     SIGNOFF PASS     +42.4     +11.7     0.39%     13.0 mW   0.097%
gde_top     lost             n/r       n/r       n/r       n/r       n/r
=========== ================ ========= ========= ========= ========= ============

Setup is at SS and hold at FF in ``func``, in ps. The top's whole run was
under way when the machine was shut down, and its results were lost with
the build folder. Run r09 (``r09_rebuild.rst``) rebuilt both revisions, made
the same round on every level, and signed the top off: SIGNOFF PASS, setup
+42.4 ps, hold +13.0 ps, drop 1.22%, 120.6 mW, and ``[frozen]`` counted 2
cells added, 23 resized and 5 moved (0.164%).

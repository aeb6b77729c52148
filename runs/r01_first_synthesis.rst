======================================
r01 First synthesis and Farrow length
======================================

1 Result
========

The first synthesis of each level, at 893 ps with LVT and SLVT cells and
every register kept, counted the cells below. The counts come from
``scripts/check_size.py`` on the synthesized netlists of run r03, which is
the same RTL apart from the engine's ``cfg_fd_commit`` port.

=========== ========== ========== ============ ===========
Level       Cells      Registers  Planned      Ratio
=========== ========== ========== ============ ===========
gde_slice   22,238     5,718      24,000       0.93
gde_cal     15,357     3,439      21,000       0.73
gde_top     7,340      3,514      9,000 own    0.81
=========== ========== ========== ============ ===========

2 Farrow length
===============

Trial syntheses of the slice alone at 893 ps, with the package regenerated
for each length, gave 21,144 cells with 4 taps, 28,443 with 5 and 29,174 with
6. Four taps come nearest the planned 24,000, so ``FARROW_TAPS`` stays 4. The
trial runs used a scratch constraint file with the same period, uncertainty,
derate and port budgets, not the committed flow, which gives 22,238 for 4
taps.

3 Levels off their estimate
===========================

The engine is 27% and the top's own logic 19% under the plan. Nothing was
added to reach the estimate. The engine shares one multiplier between the fit,
the loop and the split, and the top shares one read port of the coefficient
store between the broadcast, the read-back and the seed, which the plan's
estimate did not assume. The outlines follow the synthesized areas (run r02).

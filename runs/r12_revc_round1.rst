=====================================
r12 Revision C: ECO round 1 at 870 ps
=====================================

1 What was run
==============

Run r12 made revision C from revision B's final databases of run r09 (the
same files as release run r10) with one ECO round on each level
(``eco/revc/round1.tcl``), the partitions first and the top on the
partitions' revision C views. The partitions' rounds read revision B's
sign-off parasitics, and the top's round read OpenRCX's extraction of
revision B's final top, which equals them (``r11_correlation.rst``). Each
round wrote its parasitics by OpenRCX from its own DEF, so its "after"
figure is read on the parasitics that the sign-off run then extracted.

At 870 ps revision B's slice missed by up to 4.8 ps, with 6 endpoints
failing and 146 under 20 ps, all in the Farrow filter: the delay-line tap
registers feed the sub-filter products and the Horner steps, whose partial
products reduce through chains of full adders into the product registers.
The engine kept 18.4 ps and the top 18.7 ps. The round sized cells and
swapped them to SLVT on paths under the level's margin (12 ps in the slice,
20 ps in the engine and the top), buffered nets where that was faster, and
repaired hold at FF where a swap broke it. No leaf clock buffer was
resized, so no ``[frozen]`` table lists an exception: sizing and swaps
reached the margin on every level, and a later capture clock in a partition
would move its insertion, on which the top's balance of the partition pins
counts.

2 Rounds
========

The table gives each round's own report at 870 ps (setup WNS at SS and hold
at FF, in ps) and the cells that it touched.

=========== ============= ============= ============== ====================== ===============
Level       Setup before  Setup after   Hold after     Added/resized/moved    Equivalence
=========== ============= ============= ============== ====================== ===============
gde_slice   -4.8          +9.9          +11.6          2 / 142 / 0            EQUIVALENT
gde_cal     +18.4         +20.5         +11.7          1 / 7 / 0              EQUIVALENT
gde_top     +18.7         +20.2         +13.0          0 / 1 / 0              EQUIVALENT
=========== ============= ============= ============== ====================== ===============

In the slice, 98 cells changed threshold only (97 to SLVT), 36 changed size
only and 8 both. Of the 142, 45 are full adders and 23 are registers: the
delay-line tap registers (``u_td.s4_taps``), sine-table registers and Farrow
``mu`` stages sized up to x4 for clock-to-output, and three Farrow registers
swapped to SLVT. Six repeaters that earlier repair had added were resized.
The swaps broke hold at FF on two short paths, which got one delay buffer
each (``hold7711``, ``hold7712``), so hold after the round equals hold
before. In the engine six cells went to SLVT, one repeater was resized and
one hold buffer added, and at the top one hold buffer was sized down. The
round's worst path in the slice after the round is the fronthaul input
``fh_valid``, whose port buffer and gate were SLVT already.

Each round was proved equal to revision B's final netlist of its level, with
scan held off (``make equiv-c-LEVEL``).

3 Sign-off at 870 ps
====================

The table gives the whole runs of revision C (``signoff/revc/``), recorded
in ``signoff.csv``. Each run read its SDC at 870 ps (``period_ns=0.87`` in
its figures and the goal ``period_dfe_clk_ns`` at most 0.870) and held
revision A's final layout as its frozen start.

=========== ============= ========= ========= ========= ========= ========== ==============
Level       Verdict       Setup     Hold      Drop      Power     SLVT       touched_pct
=========== ============= ========= ========= ========= ========= ========== ==============
gde_slice   SIGNOFF PASS  +11.3     +11.6     0.295%    26.89 mW  15.1%      0.593%
gde_cal     SIGNOFF PASS  +21.2     +11.7     0.394%    13.17 mW  12.9%      0.138%
gde_top     SIGNOFF PASS  +20.7     +13.0     1.238%    122.68 mW 11.5%      0.170%
=========== ============= ========= ========= ========= ========= ========== ==============

Setup is at SS and hold at FF in ``func``, in ps. The SLVT share of the
whole is 14.3% (``make check-vt-c``). The slice's worst sign-off path is
``fh_valid`` into ``u_fd.s1_valid`` at +11.3 ps, and the next four are
Farrow registers at +12.5 to +12.7 ps.

The ``[frozen]`` figures count revisions B and C together against revision
A. The cells that revision C's round touched are the differences from
revision B's runs.

=========== ============================= ============================= ================
Level       Revision B (added/res./moved) Revisions B and C             Round C1
=========== ============================= ============================= ================
gde_slice   0 / 3 / 0                     2 / 145 / 18                  2 / 142 / 18
gde_cal     1 / 16 / 2                    2 / 23 / 2                    1 / 7 / 0
gde_top     2 / 23 / 5                    2 / 24 / 5                    0 / 1 / 0
=========== ============================= ============================= ================

The top's rows are its own cells. The sign-off command counts 18 cells of
the slice as moved that the round counts as resized: legalization shifted
them when they grew. Both counts are well inside the 4% limit, which is 1,113
cells of the slice.

4 Correlation of the round with sign-off
========================================

On the same parasitics the layout tool and the sign-off command agree to
0.6 ps on the slice's register paths (+11.96 against +12.5 ps on
``v_s6[1][21]``). On the fronthaul port path, whose input delay counts from
a register behind a clock gate, the layout tool read +9.85 ps and sign-off
+11.3 ps, where at 893 ps on revision B the layout tool had read 2.0 ps
better than sign-off. The timers' gap on such paths is therefore not a
fixed offset, and it was not traced further.

5 Flat timing and the project's checks
======================================

``make flat-c`` timed the whole block from revision C's final netlists and
sign-off parasitics, and ``make check-vt-c`` counted the SLVT share.

::

   mode   corner     setup   setup_tns      hold    hold_tns    at_870 under40 clk_min clk_max   annot  verdict
   func   SS          72.5         0.0      25.2         0.0      12.5    1020   522.5   582.1    99.8  PASS
   func   FF         220.5         0.0      11.6         0.0         -       -       -       -    99.8  PASS
   shift  SS        4562.2         0.0      25.2         0.0         -       -       -       -    99.8  PASS
   shift  FF        4753.1         0.0      11.6         0.0         -       -       -       -    99.8  PASS

   level           cells     SLVT    share
   gde_slice       27828     4192    15.1%
   gde_cal         19541     2524    12.9%
   gde_top         18262     2103    11.5%
   whole          149115    21395    14.3%
   check_vt: PASS, 0 faults, bar 28.0% (limit 28.0%)

At 870 ps the flat worst path lies in every slice alike, from the Farrow
filter's ``mu_s6[2]`` register into
``g_channel[0].u_step_a2.partial_low[27]`` at +12.48 ps, as the slice's own
sign-off run reads that endpoint (+12.5 ps). 1,020 endpoints lie under 40
ps, against 400 at 893 ps in revision B. The ``setup`` column is at the base
period of 930 ps. ``make handoff-revC`` wrote the hand-off folders of all
three levels.

The exception cover, the fronthaul lane report and the drop maps were not
run on revision C.

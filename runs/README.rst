====
Runs
====

1 Run table
===========

Each row is one run of the flow that decided something, failed runs
included. Slacks are at SS in the ``func`` mode at 930 ps, from the placement
estimate with ideal clocks unless the stage says otherwise. Hold, overflow and
DRC need a clock tree and routing, and read "not run" before those stages.
From r04 on, slacks are read on the extracted final databases with
propagated clocks, hold is at FF and DRC is the detailed router's count.
Area is the placed standard-cell area without macros.

===== ======= =============== ================ ======== ======== ======== ======== ======== ======== ========= ==========
Run   Commit  Level           Stage reached    WNS 930  TNS 930  WNS 893  WNS 870  Hold     Overflow DRC       Area (um2)
===== ======= =============== ================ ======== ======== ======== ======== ======== ======== ========= ==========
r01   n/a     all             synthesis        n/a      n/a      n/a      n/a      not run  not run  not run   n/a
r02-1 n/a     gde_slice       placement        n/r      n/r      +7.0     n/a      not run  not run  not run   n/r
r02-1 n/a     gde_cal         global placement n/r      n/r      n/r      n/a      not run  not run  not run   n/r
r02-2 n/a     gde_slice       placement        n/r      n/r      +8.8     n/a      not run  not run  not run   n/r
r02-2 n/a     gde_cal         placement        n/r      n/r      +18.9    n/a      not run  not run  not run   n/r
r02-3 n/a     gde_top         placement        -575.6   n/r      n/r      n/a      not run  not run  not run   n/r
r02-4 n/a     all             invalid          n/a      n/a      n/a      n/a      not run  not run  not run   n/a
r02-5 n/a     gde_top         placement        +2.1     n/r      -16.4    n/a      not run  not run  not run   n/r
r02-6 n/a     gde_top         placement        +61.1    0        +42.6    n/a      not run  not run  not run   n/r
r03   3046ee2 gde_slice       placement        +52.0    0        +15.0    n/a      not run  not run  not run   4,019.1
r03   3046ee2 gde_cal         placement        +81.0    0        +44.0    n/a      not run  not run  not run   2,577.2
r03   3046ee2 gde_top         placement        +68.1    0        +49.6    n/a      not run  not run  not run   2,139.3
r04   n/a     gde_top         final            +35.7    0        +16.6    n/a      +12.2    0        0         2,618.3
r04   a8ebdb5 gde_slice       final            +14.4    0        +1.3     n/a      +8.9     0        0         4,442.4
r04   a8ebdb5 gde_cal         final            +62.9    0        +25.9    n/a      +11.9    0        0         2,910.3
r04   a8ebdb5 gde_top         final            -41.7    -41.7    -60.3    n/a      +9.8     0        0         2,591.2
r06   123fc1d gde_slice       final            +10.3    0        +4.0     n/a      +12.3    0        0         4,435.0
r06   123fc1d gde_cal         final            +66.7    0        +29.7    n/a      +11.2    0        0         2,876.5
r06   41d48d4 gde_top         final            +41.9    0        +23.4    n/a      +13.8    1        0         2,642.7
r07   f649985 gde_slice       final            +16.1    0        +9.8     n/a      +12.4    4        0         4,430.7
r07   496555e gde_cal         final            +63.1    0        +26.1    n/a      +12.5    3        0         2,905.6
r07-1 633fb19 gde_top         final            +55.8    0        +18.8    n/a      +11.6    0        0         2,652.4
r07   496555e gde_top         final            +50.7    0        +13.7    n/a      +12.0    4        0         2,712.6
r08   496555e gde_slice       ECO round 1      n/a      n/a      +12.8    n/a      +12.4    n/a      0         4,430.7
r08   496555e gde_cal         ECO round 1      n/a      n/a      +37.5    n/a      +12.5    n/a      0         2,905.8
r08   496555e gde_top         ECO round 1      n/a      n/a      +30.9    n/a      +12.0    n/a      n/r       n/r
r09   d0bcd1f gde_slice       final            +16.1    0        +9.8     n/a      +12.4    4        0         4,430.7
r09   d0bcd1f gde_cal         final            +63.1    0        +26.1    n/a      +12.5    3        0         2,905.6
r09   d0bcd1f gde_top         final            +50.7    0        +13.7    n/a      +12.0    4        0         2,712.6
r09   db39133 gde_slice       ECO round 1      n/a      n/a      +12.8    n/a      +12.4    n/a      0         4,430.7
r09   db39133 gde_cal         ECO round 1      n/a      n/a      +37.5    n/a      +12.5    n/a      0         2,905.8
r09   db39133 gde_top         ECO round 1      n/a      n/a      +30.9    n/a      +12.0    n/a      0         2,713.2
r10   65900d1 all             release run      as r09   as r09   as r09   n/a      as r09   as r09   0         as r09
r11   80a32e3 gde_slice       correlation      n/a      n/a      n/a      -4.8     n/a      n/a      n/a       n/a
r11   80a32e3 gde_top         correlation      n/a      n/a      n/a      +18.7    n/a      n/a      n/a       n/a
r12   80a32e3 gde_slice       ECO round 1      n/a      n/a      n/a      +9.9     +11.6    n/a      0         4,432.7
r12   80a32e3 gde_cal         ECO round 1      n/a      n/a      n/a      +20.5    +11.7    n/a      0         2,905.8
r12   80a32e3 gde_top         ECO round 1      n/a      n/a      n/a      +20.2    +13.0    n/a      0         2,713.2
r13   08ec62e all             release run      as r09   as r09   as r09   as r12   as r09   as r09   0         as r09
r15   cafbdc9 all             release run      as r09   as r09   as r09   as r12   as r09   as r09   0         as r09
r16   fbef413 gde_slice       spare field      n/a      n/a      n/a      +9.1     +11.6    n/a      0         4,467.4
r16   fbef413 gde_cal         spare field      n/a      n/a      n/a      +20.5    +11.1    n/a      0         2,931.3
r16   fbef413 gde_top         spare field      n/a      n/a      n/a      +20.0    +12.2    n/a      0         2,738.7
r17   fbef413 gde_top         metal change     n/a      n/a      n/a      +20.0    +12.2    n/a      0         2,738.7
r18   e3ee6cd all             release run      as r09   as r09   as r09   as r12   as r09   as r09   0         as r09
r19   8bb17f4 gde_cal_wide    final            n/a      n/a      n/a      +34.9    +9.6     0        0         2,885.6
r19   8bb17f4 gde_top_compact final            n/a      n/a      n/a      +35.1    +9.4     0        0         2,632.7
r20   8895fb0 all             release run      as r09   as r09   as r09   as r12   as r09   as r09   0         as r09
r21   bd45198 gde_cal         final            n/a      n/a      n/a      +48.8    +11.3    1        0         2,916.2
r21   bd45198 gde_top         final            n/a      n/a      n/a      +36.5    +8.9     9        0         2,689.0
r22   24cc0d0 all             make signoff     n/a      n/a      n/a      as r21   as r21   as r21   0         as r21
r23   6fdaea7 gde_cal         final            n/a      n/a      n/a      +57.5    +11.4    6        0         2,935.6
r23   6fdaea7 gde_top         final            n/a      n/a      n/a      +41.3    +12.0    2        0         2,713.4
r24   b4227a0 all             make signoff     n/a      n/a      n/a      as r23   as r23   as r23   0         as r23
===== ======= =============== ================ ======== ======== ======== ======== ======== ======== ========= ==========

Slacks are in ps. From r06 on, overflow is the total of the global
router's final congestion report, which the detailed router then clears.
Rows of r08 and of r09's ECO rounds are the round's own report at 893 ps,
with DRC and area from the revision B sign-off run; r08's top has none,
since its sign-off run was lost with the machine. Run r09 rebuilt every
level from a clean clone and came out the same as r07 and r08. Row r07's
overflow of the top was first recorded as 0; the final congestion report of
the same layout in run r09 gives 4, which the row now holds.
Rows of r11 give the worst slack at 870 ps of revision B's final layouts on
the sign-off parasitics. Rows of r12 are the round's own report at 870 ps,
read on OpenRCX parasitics of the round's layout, with DRC and area from the
revision C sign-off run. Rows r11 and r12 name the commit that holds the
flow they ran; the comments of two of its scripts were reworded after.
The r06 record's own table (slice +10.1, engine +52.5, top +45.4 ps at
930 ps) disagrees with the r06 rows here. The top's two figures belong to two
layouts, before and after the pin pads of commit 41d48d4, but the
partitions' could not be traced, because r06's build folders are gone; both
sets stay as recorded, and this disagreement is open.
Run r14, a release run on commit d0cb653, was stopped unfinished and
decided nothing, so it has no row.
Rows of r16 and r17 are the step's own report at 870 ps on OpenRCX
parasitics, after the step, with DRC and area from the sign-off runs of
revisions D and D1; the whole runs' slacks are in their records.
Row r20 covers the derivative as r19 does.
Rows of r19 are the layout tool's report of the routed layout before the
spare field, at 870 ps, of a level built at 850 ps, with the standard-cell
area of that layout; the whole runs' slacks are in the record.
Rows of r21 and r23 are revision D2's and D3's whole sign-off runs at 870
ps of levels built at 850 ps, with the cell area of those runs.
Row r07-1 is the first top of run r07, routed again after the engine's grid
was mended (``r07_power_grid.rst``). "n/r" marks a figure that the run did
not record. Run
r02-1 of the engine stopped at the check after global placement, with the
state SRAM 0.04 um outside the core, and run r02-4 is void because the
stock steps ran side by side.

Runs r01 and r02 were made on working trees before the flow was committed,
so they name no commit. Their records give the settings that differed.

2 Records
=========

- ``r01_first_synthesis.rst``: cell counts against the estimates and the
  Farrow length.
- ``r02_first_placements.rst``: outline resizing, the engine's macro on the
  core edge, the scan port clock and the constraints lost in the scan swap.
- ``r03_placement.rst``: every level placed from the committed flow.
- ``r04_clock_tree_and_routing.rst``: clock trees to the divided window,
  routing and GDS, the SRAM clock leaves and the top's fronthaul miss.
- ``r05_signoff.rst``: whole sign-off runs of every level on the r04
  layouts.
- ``r06_second_pass.rst``: cores sized for the routed utilization, the
  fronthaul budget split, the reset crossing, and whole sign-off runs with
  the supply fed at the top's landings and bumps.
- ``r07_power_grid.rst``: the power grids sized from the current, and whole
  sign-off runs of revision A at 930 ps.
- ``r08_eco_round1.rst``: revision B, the first ECO round at 893 ps, and
  its sign-off runs.
- ``r09_rebuild.rst``: both revisions rebuilt by ``make signoff`` on a clean
  clone, every whole run recorded, and revision B's top signed off.
- ``r10_release.rst``: the release run of release 1.0, ``make signoff``
  with the release bars on a clean clone, every figure against the record.
- ``r11_correlation.rst``: the layout tool's and OpenRCX's extractions of
  revision B's slice and top against the sign-off parasitics, net by net.
- ``r12_revc_round1.rst``: revision C by one ECO round a level at 870 ps,
  its sign-off runs, flat timing and SLVT share.
- ``r13_release_attempt.rst``: the release run of release 1.1 on the three
  revisions, failed at revision B's top by two make calls that shared a
  scratch file, with the fix.
- ``r15_release.rst``: the release run of release 1.1, ``make signoff``
  with the release bars on a clean clone, all three revisions signed off
  with every figure against the record, and the hand-off views built.
- ``r16_revd.rst``: revision D, the spare-cell field on revision C at every
  level, its sign-off runs, flat timing and project checks.
- ``r17_revd1.rst``: revision D1, the first metal-only change on revision
  D's top, the builds that came before, the masks changed and its sign-off
  run.
- ``r18_release.rst``: the release run of release 1.2, ``make signoff``
  with the release bars on a clean clone, all five revisions signed off
  with every figure against the record, exit status 0.
- ``r19_compact.rst``: the compact derivative, its wide engine and compact
  top built at 850 ps with their spare fields, signed off at 870 ps, its
  checks on its own table entry, and its paths against revision D1.
- ``r20_release.rst``: the release run of release 1.3, ``make signoff``
  with the release bars on a clean clone, revisions A to D1 and the compact
  derivative signed off with every figure against the record, exit status
  0.
- ``r21_revd2.rst``: revision D2, the engine and the top laid out again from
  the mended RTL on revision D's slice, the builds that came before, its
  sign-off runs, proofs and checks.
- ``r22_signoff.rst``: ``make signoff`` with the release bars on a clean
  clone, revision D's slice by its path from A and revision D2 signed off
  with every figure against the record, exit status 0.
- ``r23_revd3.rst``: revision D3, the engine and the top laid out again
  from the RTL with one more mend on revision D's slice, its sign-off runs,
  proofs and checks.
- ``r24_signoff.rst``: ``make signoff`` with the release bars on a clean
  clone, revision D's slice by its path from A and revision D3 signed off
  with every figure against the record, exit status 0.

====================
r02 First placements
====================

1 Runs
======

Six runs took the levels from the first floorplan to the outlines of the
specification's section 9. They ran on working trees before the flow was
committed, and the table gives what each recorded. Slacks are at SS in the
``func`` mode from the placement estimate with ideal clocks.

===== ========== ============================ ============ ==================================
Run   Level      Outline or change            Result       Cause and next step
===== ========== ============================ ============ ==================================
1     gde_slice  core 68.0 x 150.1            45.9%, +7.0  outline from the plan's estimate
                                              ps at 893    is too large, resize
1     gde_cal    plan outline                 stopped      macro placement rounds up to the
                                                           48 nm M4 grid and put the state
                                                           SRAM 0.04 um outside the core
2     gde_slice  resized from placed area     53.0%, +8.8  kept
2     gde_cal    north-edge macros round down 53.8%, +18.9 kept
3     gde_top    first top                    -575.6 ps at chain 23's scan ports timed on
                                              930          ``dfe_clk``, no setup repair at
                                                           placement
4     all        ``make -j2``                 void         stock steps ran side by side
5     gde_top    chain 23 on ``apb_clk``,     +2.1 at 930, crossing exceptions lost in the
                 setup repair after resizing  -16.4 at 893 scan swap, fronthaul lane 3 late
6     gde_top    constraints read again after +61.1 at 930 kept
                 the swap, wire estimate on   +42.6 at 893
                 M6 and M7
===== ========== ============================ ============ ==================================

2 Diagnosis
===========

Run 3 missed by 576 ps because the top's fourth own chain ends on APB
registers while its scan ports were constrained against ``dfe_clk``, so a
10 ns path was timed in 930 ps. The chain's ports now belong to ``apb_clk``.

Run 5 showed that the scan swap rebuilds every flip-flop, so the crossing
exceptions that name the bridge's registers matched nothing afterwards and the
crossings were timed as ordinary paths. The swap hook reads the constraints
again. The remaining 16 ps miss at 893 ps was the fronthaul lane to slice 3,
whose wire the platform's average layer estimate priced as M1 to M3. Over the
slices only M6 and M7 are free at the top, so the top's estimate now uses
those layers. Routing has not confirmed that estimate yet.

The slice outline was resized so that its core is 53% full, and the slices
grew to 137 um of core height so that the centre column holds the engine and
about 2,100 um2 of the top's own cells above it.

===========================================
r09 Both revisions rebuilt by ``make signoff``
===========================================

1 What was run
==============

The machine that held the build folder of runs r07 and r08 was replaced,
and the revision B top's whole sign-off run of r08 was cut off with it.
Run r09 rebuilt both revisions from committed files alone, with
``make signoff THREADS=4`` on a clean clone and an empty build folder, the
target that now runs revision A, revision B's ECO rounds, their proofs and
every sign-off run (``Makefile``, section "Whole sign-off").

- First attempt, commit d0bcd1f. Synthesis and the layout of every level to
  GDS took 5 min 40 s, and every sign-off run stopped at once with SIGNOFF
  ERROR: "CI and releases compare figures with the record; write it in a
  run of your own". The target had passed ``--release`` and ``--record``
  together. The steps that read sign-off results then failed for want of
  them.
- Second attempt, commit db39133, which changes only the target (runs
  record by default; ``--release`` is given through ``SIGNOFF_ARGS``). The
  clone was brought to that commit and ``make signoff THREADS=4`` run again.
  It found the layouts of the first attempt up to date, since no input of
  theirs had changed, and ran every later step. It passed in 115 minutes.

2 Result
========

Every step passed. The six whole runs give SIGNOFF PASS, recorded in
``signoff.csv``:

=========== ========= ================ ========= ========= ========= ========= ==========
Level       Revision  Verdict          Setup     Hold      Drop      Power     Run time
=========== ========= ================ ========= ========= ========= ========= ==========
gde_slice   A, 930    SIGNOFF PASS     +17.4     +11.6     0.29%     25.8 mW   18 min
gde_cal     A, 930    SIGNOFF PASS     +66.3     +11.6     0.38%     12.7 mW   14 min
gde_top     A, 930    SIGNOFF PASS     +63.3     +13.0     1.19%     117.9 mW  46 min
gde_slice   B, 893    SIGNOFF PASS     +13.4     +11.6     0.29%     26.4 mW   19 min
gde_cal     B, 893    SIGNOFF PASS     +42.4     +11.7     0.39%     13.0 mW   15 min
gde_top     B, 893    SIGNOFF PASS     +42.4     +13.0     1.22%     120.6 mW  42 min
=========== ========= ================ ========= ========= ========= ========= ==========

Setup is at SS and hold at FF in ``func``, in ps. Drop is the worse rail
of the sign-off command's static analysis: at the top of revision B, VDD
1.113% (7.79 mV, in slice 1) and VSS 1.217% (8.52 mV, in slice 0), against
1.5%. Each run took the cores of ``THREADS``, two or three runs side by
side. Revision B's top read ``period_dfe_clk_ns`` 0.893.

The five runs that had been recorded before (r07 and r08) wrote the same
figures again: their rows in ``signoff.csv`` did not change. The layouts
are the same as well: the flow's reports of the final databases give the
slice +16.1 ps at 930 and +9.8 ps at 893 with 27,826 cells and 52.9%
utilization, the clock checks give the same windows (slice 279.1 to 313.1
ps, engine 281.9 to 321.2 ps), and each ECO round gave the same slack and
cells (``round1_slack.txt``: slice +11.4 to +12.8 ps, engine +29.1 to
+37.5 ps, top +25.2 to +30.9 ps). The layout steps repeat exactly at a
fixed THREADS.

Revision B's top, new in this run:

- ``[frozen]`` against revision A's top: 2 cells added, 23 resized, 5
  moved, none removed, 65 nets rerouted, ports, logic, clock tree, pins and
  outline unchanged; ``touched_pct`` 0.164%. The round's own count gives 2
  added and 23 resized; the 5 moved cells are neighbours that legalization
  shifted, which ``[frozen]`` counts and the round's inventory does not.
- Setup +42.4 ps at SS with ``dfe_clk`` at 893 ps, hold +13.0 ps at FF,
  DRC 0, 18,262 placed cells, power 120.6 mW for the whole block.
- Insertion at the top (the sign-off command's figures): latency 552.0 ps,
  skew 11.2 ps, port skew 4.5 ps, the same as revision A.

Project checks on the final layouts:

===================== ================================================================
Check                 Result
===================== ================================================================
check-floorplan       PASS on every level
check-vt              revision A: whole 14.1% SLVT, bar 24%
check-vt-b            revision B: slice 14.7%, engine 12.9%, top 11.5%, whole 14.1%,
                      bar 28%
check-scan            every chain of every level shifts, PASS
flat-timing (A)       func SS +55.3 ps, FF hold +11.6 ps; at 893 ps +18.3 ps with 421
                      endpoints under 40 ps; ``dfe_clk`` 522.5 to 582.1 ps
flat-b (B)            func SS at 893 ps +18.3 ps with 400 endpoints under 40 ps; FF
                      hold +11.6 ps; ``dfe_clk`` 522.5 to 582.1 ps; PASS in both modes
equiv-b-LEVEL         round 1 of each level EQUIVALENT to revision A's netlist
===================== ================================================================

Flat timing of revision B reads 893 ps only in its ``at_893`` column: its
setup column is at 930 ps (+55.3 ps), as for revision A. The flat worst
path at 893 ps did not move with the ECO (+18.3 ps in both revisions). It
lies inside slice 0, from a tap register of the delay line
(``u_td.s4_taps``) through the Farrow multiplier to a product register
(``func_SS_setup_893.rpt`` of the flat run). In the slice alone, with the
sign-off command's parasitics of revision A, the round's report before its
changes gives this path +18.2 ps, above the slice round's margin of 15 ps,
so the round did not work on it. Its report after the changes gives +13.9
ps, read on the layout tool's own extraction of the round's database, while
flat timing on the sign-off parasitics gives +18.3 ps in both revisions.
That points to the difference between the two extractions rather than a
change to the path; it was not traced further. The rounds' "after" figures
in ``r08_eco_round1.rst`` are read the same way and may carry such a
difference.

3 Report excerpt
================

The check lines of revision B's top whole run, as its log printed them
(``signoff_gde_top.log`` of the revision B folder), lines cut at 110
characters:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  frozen       6 of 6 items passed, 51 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  crossings    6 of 6 items passed, 66 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  rtl          6 of 6 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 104 s
   PASS  slack        42 of 42 items passed, 105 s
   PASS  corners      11 of 11 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 338 s
   PASS  constrained  19 of 19 items passed, 339 s
   PASS  exceptions   3 of 3 items passed, 339 s
   PASS  bench        14 of 14 items passed, 340 s
   PASS  routing      6 of 6 items passed, 340 s
   PASS  sdc          21 of 21 items passed, 341 s
   PASS  power        4 of 4 items passed, 395 s
   PASS  coverage     3 of 3 items passed, 396 s
   PASS  macros       11 of 11 items passed, 479 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  lvs          7 of 7 items passed, 536 s
   PASS  gatesim      20 of 20 items passed, 740 s
   PASS  drc          3 of 3 items passed, 2415 s
   PASS  mutants      2 of 2 items passed, 2495 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gde_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record


4 What was not run
==================

The exception cover, the fronthaul lane report, the drop maps and the
pictures were not run again in r09: their inputs are the same files as in
run r07, whose results stand. The hand-off folders were built from this
run's build after it ended (``make handoff``).

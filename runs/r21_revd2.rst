==================
r21 Revision D2
==================

1 What was run
==============

Run r21 built revision D2, revision D1's function with six faults mended
(specification, section 19), on the RTL and flow of commit bd45198. Revision
D's slice was first made again by its path from revision A, with
``make final-gde_slice``, ``signoff-gde_slice``, ``eco-gde_slice``,
``signoff-b-gde_slice``, ``eco-c-gde_slice``, ``eco-d-gde_slice`` and
``signoff-d-gde_slice`` at ``THREADS=4`` on commit f4f76c0, whose slice
RTL and flow D2 keeps. The three sign-off runs of the slice had
``--release``, gave SIGNOFF PASS and found every recorded figure agreeing
(19 of 19 for A and D, 20 of 20 for B). Then ``make revd2`` built the
engine and the top from the RTL at 850 ps in the base's outlines, each with
its spare field, and ``make signoff-d2-gde_cal`` and
``signoff-d2-gde_top`` signed them off at 870 ps with ``--record``. The
proofs and every project check on D2 followed.

Five builds came before the final one, each read at a stage and discarded:

- A first engine from the RTL before the mends, with the base's clock
  settings (aim 315 ps, BUFx4 root pads), routed its tree at 293.7 to
  331.1 ps with 37 ps of skew, over the 270 to 330 ps window. With BUFx2
  pads and an aim of 305 ps the routed tree came to 279.4 to 320.5 ps, but
  the spare field then put ``spare_11_dff1`` on the latest leaf at 330.0 ps::

     sinks          3455    279.4    330.0     50.6       270..330  FAIL

- The tree held to 30 ps of skew (``-max_skew 30``) with an aim of 305 ps
  routed at 263.0 to 295.8 ps, below the window, since a shallower tree
  needs more root pads. The aim of 320 ps put it at 280.4 to 313.5 ps, and
  that setting was kept (``flow/revd2/gde_cal/config.mk``).
- A trial top on the trial engine reached +7.8 ps at 870 ps after global
  route and +23.0 ps by the layout tool's final estimate, with the
  partition pins at 246.8 to 262.8 ps; it showed the top needs no setting
  of its own.
- On the final RTL, revision D's spare pitch of 30 um left one register of
  the broadcast 25.2 um from its nearest group, over the 25 um reach, and
  28 um gave 14 groups, 1.59% of the top's cells, over the 1.5% share::

     FAULT 1 of 3540 control registers have no group within 25.0 um, worst u_broadcast.coef_data[10]$_DFF_P_
     FAULT spare share 1.59% outside 0.8 to 1.5%

  29 um gives 11 groups within 19.7 um (``flow/revd2/control.txt``). The
  top's sign-off runs on the two discarded fields were stopped unfinished.

2 Stages
========

The table gives each new level's worst setup slack at 870 and 850 ps at SS
and its worst hold at FF, by stage, from the layout tool's stage reports.
Placement is timed with ideal clocks, later stages with the tree.

================ =============== =============== ========= ============
Level, stage     Setup at 870    Setup at 850    Hold      Utilization
================ =============== =============== ========= ============
engine, placed   +53.6           +33.6           -13.1     49.0%
engine, tree     +11.0           +1.0            +15.0     53.5%
engine, GRT      +36.7           +16.7           +15.0     53.8%
engine, final    +44.6           +24.6           +12.1     53.8%
top, placed      +61.7           +48.7           +0.7      76.9%
top, tree        +35.3           +15.3           +9.4      77.4%
top, GRT         +19.5           -0.5            +14.8     77.7%
top, final       +29.5           +9.5            +9.2      77.7%
================ =============== =============== ========= ============

Global routing left 1 track of overflow on one gcell edge in the engine and
9 on nine edges in the top, each edge still with free tracks, which the
detailed router cleared: no violation at either level.

3 Sign-off
==========

The table gives the whole runs of revision D2 at 870 ps, both modes at both
corners, with revision D's slice run (``runs/signoff.csv``).

=========== ================ ========= ======== ========= ====== ========
Level       Verdict          Setup     Hold     Power     Drop   Util.
=========== ================ ========= ======== ========= ====== ========
gde_slice   SIGNOFF PASS (D) +12.4     +11.6    27.0 mW   0.30%  53.3%
gde_cal     SIGNOFF PASS     +48.8     +11.3    13.2 mW   0.39%  54.2%
gde_top     SIGNOFF PASS     +36.5     +8.9     123.1 mW  1.24%  n/a
=========== ================ ========= ======== ========= ====== ========

The engine's insertion is 295.8 ps with 17.8 ps of skew, and the top's
534.1 ps with 17.3 ps. Setup and hold are in ps, the top's power is the
whole block's, and the drop is the static drop of the level's own run.

The top's first whole run on the final layout failed only its levels check,
because revision D's slice run had been made on the RTL before the mends,
which the slice's bench reads::

   FAIL  levels       1 of 2 items passed, 0 s
           fail gde_slice: build/signoff/revd/gde_slice/report.json says PASS, but changed since: rtl/cal/gde_cal_input.sv, ...

The slice's run was made again on D2's RTL with ``--release`` (SIGNOFF
PASS, 19 of 19 recorded figures agreeing), and the top's whole run after it
gave SIGNOFF PASS with the same figures, its levels check finding both
partition runs. ``make signoff`` runs the slice on the same RTL as D2.

4 Proofs and checks
===================

Every proof and project check on revision D2 passed:

- ``equiv-revd2-gde_cal``: the routed engine equals the RTL, multipliers
  included; ``equiv-spares-revd2-gde_cal`` and ``-gde_top``: each final
  netlist equals its routed one
- ``check-floorplan-d2`` and ``check-scan-d2``: the chains of both new levels
  and revision D's slice, 4, 4 and 24 chains, PASS
- ``check-clock-d2``: engine sinks 282.9 to 318.6 ps, top pin to partition
  pins 242.8 to 255.4 ps, top registers 515.7 to 552.9 ps, every register
  flat 515.7 to 573.9 ps
- ``check-vt-d2``: SLVT 14.9% (slice), 11.3% (engine), 12.0% (top), 14.1%
  whole, against 28%
- ``spare-field-d2``: engine 11 groups, 1.13%, reach 12.7 um; top 11 groups,
  1.25%, reach 19.7 um
- ``supply-points-d2``: 780 of 780 landings of the slices and 480 of 480 of
  the engine met by via stacks
- ``exception-cover-d2``: every exception's endpoints match its comment
- ``fronthaul-lane-d2``: +48.7 ps at 870 ps, no endpoint under 40 ps
- ``flat-d2``: func at SS +12.4 ps at 870 ps with 925 endpoints under 40 ps,
  hold +8.9 ps at FF, and shift at SS and FF with +8.9 ps of hold, 98.9%
  of drivers annotated; every run PASS (the first try of the shift run at FF
  stopped on a missing slice SPEF, since the slice's run was being made
  again, and passed once it stood)
- ``make handoff``: the three levels' folders of revision D2

The bench, with the mends' tests, passed in the sign-off runs of every
level, and ``make ci`` passed on a clean clone of commit 9a8c528 in 16
minutes, whose RTL and bench D2's equal but for the tracking case added
since.

5 Against revision D1
=====================

The revisions document, section 8, compares the figures with revision D1's.
The engine gains 27.6 ps of setup by its build at 850 ps, and the top 16.0
ps. The top's hold falls from +12.2 to +8.9 ps and the fronthaul lane from
+59.4 to +48.7 ps, both passing.

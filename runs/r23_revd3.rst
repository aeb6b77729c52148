==================
r23 Revision D3
==================

1 What was run
==============

Run r23 built revision D3, revision D2's function with one more fault
mended (specification, section 20), on commit 475ea35 for the layouts and
6fdaea7 for the sign-off runs, whose RTL, flow and layout inputs are the
same. It ran in a clean clone of commit 24cc0d0 that held run r22's build
(revision D's slice by its path from revision A, at ``THREADS=4``), moved
to the new commits, so that only the new levels were made:

::

   make revd3 THREADS=4
   make signoff-d-gde_slice signoff-d3-gde_cal SIGNOFF_ARGS=--record
   make signoff-d3-gde_top SIGNOFF_ARGS=--record

The engine and the top were built from the RTL at 850 ps with revision
D2's settings (``flow/revd3/``) and signed off at 870 ps. Revision D's
slice run was made again on D3's RTL and bench, since the top's levels check
reads it. Then the proofs and every project check on D3 followed.

The layout steps took under ten minutes for both levels. Runs of the
sign-off command with the physical and timing checks alone (``--only``,
to a folder of their own, not recorded) were made while the bench was
being written; they passed every check that they ran, and gatesim failed
there only because that bench still expected revision D2's ``ID``.

2 Stages
========

The table gives each new level's worst setup slack at 870 and 850 ps at SS
and its worst hold at FF, by stage, from the layout tool's stage reports.
Placement is timed with ideal clocks, later stages with the tree.

================ =============== =============== ========= ============
Level, stage     Setup at 870    Setup at 850    Hold      Utilization
================ =============== =============== ========= ============
engine, placed   +56.4           +36.4           -12.7     49.5%
engine, tree     +32.1           +15.0           +15.0     53.9%
engine, GRT      +42.2           +22.2           +15.0     54.2%
engine, final    +52.2           +32.2           +12.2     54.2%
top, placed      +42.9           +31.9           +0.5      76.8%
top, tree        +56.4           +43.1           +14.0     77.4%
top, GRT         +18.4           -0.9            +14.8     77.7%
top, final       +28.6           +13.0           +13.7     77.7%
================ =============== =============== ========= ============

Global routing left 6 tracks of overflow on four gcell edges in the engine
and 2 on two edges in the top, each edge still with free tracks, which the
detailed router cleared: no violation at either level. The spare fields
added 220 cells to each level. Their step reports, on OpenRCX parasitics
at 870 ps, setup WNS and TNS at SS, hold WNS and TNS at FF (ps) and the
setup endpoints under 40 ps::

   engine  spares   before      57.6       0.0     11.6       0.0       0
           spares   after       57.5       0.0     11.4       0.0       0
   top     spares   before      28.4       0.0     13.2       0.0       3
           spares   after       28.3       0.0     12.0       0.0       3

3 Sign-off
==========

The table gives the whole runs of revision D3 at 870 ps, both modes at both
corners, with revision D's slice run made again on D3's RTL and bench
(``runs/signoff.csv``).

=========== ================ ========= ======== ========= ====== ========
Level       Verdict          Setup     Hold     Power     Drop   Util.
=========== ================ ========= ======== ========= ====== ========
gde_slice   SIGNOFF PASS (D) +12.4     +11.6    27.0 mW   0.30%  53.3%
gde_cal     SIGNOFF PASS     +57.5     +11.4    13.3 mW   0.39%  54.6%
gde_top     SIGNOFF PASS     +41.3     +12.0    123.1 mW  1.24%  n/a
=========== ================ ========= ======== ========= ====== ========

The engine's insertion is 296.1 ps with 13.6 ps of skew, and the top's
556.0 ps with 21.5 ps. Setup and hold are in ps, the top's power is the
whole block's, and the drop is the static drop of the level's own run. The
slice's run wrote the same figures to the record as before, and the top's
levels check found both partition runs on this GDS and this RTL::

   SIGNOFF PASS gde_slice-revd: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gde_cal-revd3: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gde_top-revd3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The mutants checks caught 27 of 30 and 18 of 20 of the engine's draw and 28
of 30 and 18 of 20 of the top's. The bench's runs took 43 to 48 s in all,
over the sign-off command's 40 s note, with the case ``writes`` added to
run ``calibration``.

4 Proofs and checks
===================

Every proof and project check on revision D3 passed:

- ``equiv-revd3-gde_cal``: the routed engine equals the RTL, multipliers
  included; ``equiv-spares-revd3-gde_cal`` and ``-gde_top``: each final
  netlist equals its routed one
- ``check-floorplan-d3`` and ``check-scan-d3``: the chains of both new
  levels and revision D's slice, 4, 4 and 24 chains, PASS
- ``check-clock-d3``: engine sinks 283.6 to 314.5 ps, top pin to partition
  pins 241.7 to 260.2 ps, top registers 530.5 to 575.3 ps, every register
  flat 520.8 to 575.3 ps
- ``check-vt-d3``: SLVT 14.9% (slice), 12.7% (engine), 10.5% (top), 14.1%
  whole, against 28%
- ``spare-field-d3``: engine 11 groups, 1.11%, reach 12.0 um; top 11
  groups, 1.23%, reach 20.4 um
- ``supply-points-d3``: 780 of 780 landings of the slices and 480 of 480 of
  the engine met by via stacks
- ``exception-cover-d3``: every exception's endpoints match its comment
- ``fronthaul-lane-d3``: +74.9 ps at 870 ps, no endpoint under 40 ps
- ``flat-d3``: func at SS +12.4 ps at 870 ps with 924 endpoints under 40 ps,
  hold +9.8 ps at FF, and shift at SS and FF with +9.8 ps of hold, 98.9%
  of drivers annotated; every run PASS
- ``make handoff``: the three levels' folders of revision D3

The first floorplan and scan checks on D3 failed, and so did the clock and
supply checks, for two faults of the flow, not of the layout. The revision's
check targets named D2's variables (``ECO_DIR_d2`` in ``flow/revd3.mk``), so
the scan, clock and supply checks got no folder, and the floorplan check
looped over no level and passed with nothing checked; such a target now
fails. With the folder named, the engine's chain 1 stopped after 390
flops::

   FAULT chain 1 ends at -
   FAULT 473 scan flops on no chain, 0 unknown

Repair after the tree had put a ``CKINVDCx16_ASAP7_75t_L`` (``rebuffer546``)
on the chain between ``u_input.open_seen`` and ``sts_void[1]``, and the
chain trace (``flow/export.tcl``) and the scan shift check
(``scripts/check_scan.py``) followed only cells named BUF, INV and HB. Both
now follow clock inverters too; the engine's chains trace to 864, 866, 868
and 870 flops, the scan shift passes, and ``make check-scan-bad`` still
fails on its cut chain.

5 Against revision D2
=====================

The revisions document, section 9, compares the figures with revision D2's.
The engine gains 8.7 ps of setup and the top 4.8 ps, and the top's hold
rises from +8.9 to +12.0 ps. Flat setup is limited by revision D's slice in
both. The smallest margin of D3 is its flat hold at FF, +9.8 ps, against
D2's +8.9 ps.

The test command, ``make ci``, passed on a clean clone of commit 0f4437a
(the same RTL, bench and flow) in 1,548 s, over the 20 minutes aimed at,
on a machine that also ran these sign-off runs.

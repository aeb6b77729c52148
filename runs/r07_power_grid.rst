===================================
r07 Power grids sized from current
===================================

1 What changed
==============

Run r07 took every level from the floorplan to GDS again with new power
grids, from the synthesis of run r06 and the RTL frozen at commit 123fc1d.
Nothing else in the flow changed. The grids are derived in section 10.1 of
the specification. The table compares the final databases with run r06. Slacks are
the flow's own reports on the extracted final layouts, setup at SS and hold
at FF, in ps.

=========== ===== ========= ========= ======= ======= ========= ============
Level       Run   WNS 930   WNS 893   Hold    Util.   Overflow  Cells
=========== ===== ========= ========= ======= ======= ========= ============
gde_slice   r06   +10.3     +4.0      +12.3   53.0%   0         27,960
gde_slice   r07   +16.1     +9.8      +12.4   52.9%   4         27,826
gde_cal     r06   +66.7     +29.7     +11.2   53.8%   2         19,393
gde_cal     r07   +63.1     +26.1     +12.5   54.1%   3         19,539
gde_top     r06   +41.9     +23.4     +13.8   n/a     1         n/r
gde_top     r07   +50.7     +13.7     +12.0   n/a     4         18,260
=========== ===== ========= ========= ======= ======= ========= ============

The partitions' M5 straps take about 13% of the global router's resources
in the slice and the engine, and their overflow after global routing rose
to 4 and 3 tracks, which the detailed router cleared with no violation. The
top's M6 and M7 lost 3% of their resources to the landing stacks. The first
top of the run had no overflow, and the final top, routed again after the
engine's grid was mended (section 4), has 4 tracks on M6, which the detailed
router cleared. The first top read +55.8 ps at 930 ps, +18.8 ps at 893 ps and
+11.6 ps of hold (run r07-1 in the run table).

2 Cause and fix
===============

The drop analysis lumps each macro's current at the macro's centre and, at
the top, each partition's current at the partition's centre. In run r06 the
delay line's 8.5 mA crossed 1.8 um of its 0.096 um M4 rails to reach one of
two 0.12 um M5 straps, and then ran up to 5.4 um along them to a landing
(5.2 mV in the rails alone). At the top, each slice's 36.8 mA ran from its
centre along thirteen 0.12 um straps to M8 rows up to 5.4 um away (about 28
mV), so the top's mesh and bumps were not the main cause.

The partitions now have M5 straps of 0.504 um and a second set over each
macro's column, so a macro rail reaches a strap within 1.35 um. The top's
M8 and M9 rails alternate every 2.7 um, and the M8 rows stand at fixed
places in each partition, 1.35 um either side of a slice's centre. The
partition's landings follow from its own LEF and that grid, so the
partitions were judged before the top was routed, and ``make bumps`` found
all 780 landings of the slices and 495 of the engine met by a via stack in
the top.

3 Drop
======

The partitions' figures are their whole sign-off runs. The top's figure
here is a run of the power and drop checks alone on the first top of run
r07, with each partition's power given as its own run's (25.84 and 12.72
mW). Its whole run is in section 4.

=========== ============= ============= ============== =========================
Level       r06 VDD/VSS   r07 VDD/VSS   Share          Worst place (r07)
=========== ============= ============= ============== =========================
gde_slice   1.458/1.449%  0.167/0.286%  0.5%           the delay line's centre
gde_cal     3.508/1.704%  0.379/0.309%  0.5%           the state SRAM's centre
gde_top     5.704/5.334%  1.088/1.189%  1.5%           slices 1 and 0, centre
=========== ============= ============= ============== =========================

::

    ir drop/VDD pass 1.0883 % (at most 1.5), 7.62 mV at u_slice1 (120.996, 80.472)
    ir drop/VSS pass 1.1893 % (at most 1.5), 8.33 mV at u_slice0 (41.892, 80.469)

The drop maps of each level's whole run are in ``doc/layout``
(``LEVEL_drop_VDD.png`` and ``LEVEL_drop_VSS.png``, drawn by ``make
drop-maps`` with red at the level's share).

4 Whole runs
============

The first whole run of the top found 14 markers of rule M4.W.3 (an M4 width
that is an even multiple of the minimum) at the engine's state SRAM, whose
own run had drawn other DRC windows. The engine's last M5 strap stood 0.12 um
past the core's edge and was clipped over the SRAM, and the narrow strap
took 16 V4 vias with 0.096 um M4 pads. The engine's straps now start at
0.7 um, so that every strap lies whole inside the core, and the engine and
the top were routed again. The same run judged no partition report: the
partitions' runs had been made with the build folder outside the project, so
their reports named no GDS, and the top's power counted the partitions as
zero. Every level was then signed off again with ``build`` as a link.

The table gives the verdicts of the final whole runs of revision A at 930 ps
(recorded in ``signoff.csv``).

=========== ============== ========= ========= ========= ========= ===========
Level       Verdict        Setup     Hold      Drop      Power     Util.
=========== ============== ========= ========= ========= ========= ===========
gde_slice   SIGNOFF PASS   +17.4     +11.6     0.29%     25.8 mW   52.9%
gde_cal     SIGNOFF PASS   +66.3     +11.6     0.38%     12.7 mW   54.1%
gde_top     SIGNOFF PASS   +63.3     +13.0     1.19%     117.9 mW  n/a
=========== ============== ========= ========= ========= ========= ===========

Setup is at SS and hold at FF in ``func``, in ps.

5 Timing at 893 ps
==================

Each level's worst setup slack at 893 ps on revision A, as the first ECO
round reads it with the sign-off parasitics (SS, ``func``), is the start of
revision B. Flat timing reads the whole block with every partition copy in
place (``make flat-timing``).

=========== ========== ======================
Level       WNS 893    Endpoints under 40 ps
=========== ========== ======================
gde_slice   +11.4      161
gde_cal     +29.1      9
gde_top     +25.2      12
flat        +18.3      421
=========== ========== ======================

Flat timing passes in both modes at SS and FF: setup +55.3 ps at 930 ps,
hold +11.6 ps at FF, every ``dfe_clk`` register between 522.5 and 582.1 ps.
The fronthaul lane to slice 3 (``make fronthaul-lane``) has +69.0 ps at
893 ps and +87.5 ps at 930 ps, with no endpoint of its 37 under 40 ps:

::

    period  setup  hold   top    crossing  slice  worst path
    893     69.0   80.6   215.0  6.8       36.0   fh_q[54] -> u_slice3/u_fd.s1_sample[6]$_DFF_P_/D
    930     87.5   80.6   215.0  6.8       36.0   fh_q[54] -> u_slice3/u_fd.s1_sample[6]$_DFF_P_/D

The top's repeaters take 215 ps of the lane and the slice 36 ps. The lane
has no top register to add, so the ECO keeps its margin by sizing only.

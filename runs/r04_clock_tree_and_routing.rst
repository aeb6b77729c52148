====================================
r04 Clock trees, routing and GDS
====================================

1 Result
========

Every level reached GDS. The partitions were routed first and their views
written from the final databases, one corner a session. The top was then
placed, routed and merged on those views. The table gives the final figures
of the flow at commit a8ebdb5, read on the extracted databases. Setup is at
SS and hold at FF, both in the functional mode.

========== ======== ======== ======== ========= ======== ========= =====
Level      WNS 893  WNS 930  TNS 893  hold FF   overflow cell area util
           (ps)     (ps)     (ps)     (ps)      (GRT)    (um2)     (%)
========== ======== ======== ======== ========= ======== ========= =====
gde_slice  +1.3     +14.4    0        +8.9      0        4442.4    57.8
gde_cal    +25.9    +62.9    0        +11.9     0        2910.3    60.4
gde_top    -60.3    -41.7    -66.1    +9.8      0        2591.2    77.0
========== ======== ======== ======== ========= ======== ========= =====

The top misses setup on one endpoint, ``fh_i[48]`` into ``u_slice3``, and is
not closed (section 2.7). Its global route was refused by the judgement and
routed past it by hand for these figures, so ``make final`` stops at the
top's global route until the path is mended.

The clock check on the final databases gave these insertion delays at SS,
without derates.

========== ============ ======= ======= ====== ========== ======
Level      Group        Min     Max     Skew   Window     Result
                        (ps)    (ps)    (ps)   (ps)
========== ============ ======= ======= ====== ========== ======
gde_slice  sinks        273.3   312.5   39.2   270..330   PASS
gde_cal    sinks        290.1   324.3   34.3   270..330   PASS
gde_top    partitions   234.3   251.0   16.7   225..265   PASS
gde_top    registers    520.7   553.6   32.9   495..595   PASS
gde_top    flat         514.2   563.9   49.7   495..595   PASS
========== ============ ======= ======= ====== ========== ======

The top's M8 straps land on every M5 strap of every partition with via
stacks 10.8 um apart. The whole sign-off runs on these layouts are recorded
in r05.

On the working tree before the four-stage reset synchronizer and the
ungated SRAM leaves, which names no commit, the top closed at +16.6 ps at 893 ps and +35.7 ps at
930 ps with hold at +12.2 ps, and the sign-off command passed slack, clocks,
electrical, placement, macros, grid and routing on all three levels and DRC
on both partitions.

2 Runs
======

2.1 Stock tree
--------------

The stock tree builder gave the engine 194 to 205 ps and the slice 201 to
218 ps (CTS-0901). The new clock check read the engine's tree at 180.1 to
215.9 ps and failed it, as the specification's window starts at 270 ps.
``make check-clock-bad`` repeats such a failure on the slice's final tree,
against a window of 330 to 400 ps.

2.2 Padded root
---------------

Buffers were put between the clock pin and the tree's root until the mean
arrival came within half a buffer of 300 ps (about 24 ps a buffer at SS).
The engine took four and its routed tree read 266.5 to 301.2 ps, which
failed by 3.5 ps: the extracted tree is 10 to 15 ps faster than the estimate
at the tree. The slice read 283.2 to 346.9 ps, where the late end was the
delay line's ``rclk`` and the 15 registers on the same leaf (329 to 341 ps).
Both clock pins of the register file had been hung on that leaf and slowed
it.

2.3 SRAM buffers and a higher aim
---------------------------------

Each SRAM now gets its own buffer, a copy of the nearest leaf driver on that
driver's input net, so its pins stand at the registers' depth and no leaf
carries their load. The aim moved to 310 ps to allow for the routed tree
being faster. Both partitions then passed on the routed database, the slice
at 273.3 to 312.5 ps and the engine at 290.8 to 321.4 ps.

The slice's first global route was refused for an overflow of 1. That was
the router's figure from an earlier iteration, and the final congestion
report was 0. The judgement now reads the last report.

2.4 Top
-------

With the partitions' views, the tree builder balanced part of their clock
tree path: latency 98.6 to 363.5 ps, partition pins at depth 2 and the top's
registers at depth 12. After six root buffers the partition pins read 240.4
to 259.5 ps, but the registers 475.4 to 514.1 ps, short of 495, and the flat
spread 475.4 to 572.3 ps (97 ps). Two buffers were then put on the one
branch that leads to registers alone, where it leaves the partitions' way,
aimed at 550 ps. The estimate then read registers at 524.9 to 562.1 ps, and
the routed tree 509.3 to 549.1 ps.

Global route met hold (+14.9 ps) but read -23.1 ps at 893 ps and -8.3 ps at
930 ps. The worst paths are the CFR outputs of slices 0 and 1, which cross
the die to its east edge over ten repeaters in the channels, and the reset
synchronizer's path to slice 0. The extracted route recovered it: +16.6 ps at
893 ps.

========== ========= ============ ============ ===========
Level      Stage     WNS 893 (ps) WNS 930 (ps) hold FF (ps)
========== ========= ============ ============ ===========
gde_slice  tree      +0.6         +13.5        +14.7
gde_slice  global    +1.1         +14.7        +15.0
gde_slice  final     +1.3         +14.4        +8.9
gde_cal    tree      +1.0         +38.0        +14.5
gde_cal    global    +12.8        +47.7        +14.7
gde_cal    final     +16.4        +53.4        +12.2
gde_top    tree      -12.0        +8.5         +11.7
gde_top    global    -23.1        -8.3         +14.9
gde_top    final     +16.6        +35.7        +12.2
========== ========= ============ ============ ===========

2.5 Clean run
-------------

``make final -j2`` from an empty build folder reproduced every figure above
exactly, in about ten minutes.

2.6 New reset synchronizer, ungated SRAM leaves and the top's via stacks
-------------------------------------------------------------------------

The RTL then took a four-stage reset synchronizer, and the SRAM clocks were
limited to leaves with no clock gate above them. In the engine most
registers sit behind clock gates, so the nearest ungated leaf stands higher
in the tree, and its copy reached the SRAMs at 243 and 251 ps against 303 to
322 ps for the registers. The routed tree read 235.7 to 322.0 ps and the
check stopped the run. Pads now go in front of each SRAM's own buffer until
it is within half a buffer of the registers' mean: the engine then read
290.1 to 324.3 ps routed.

On the new partition views the top's tree builder set the registers about
335 ps behind the partition pins (265 before). Padded to 250 ps at the
partition pins, the registers read 546.8 to 577.9 ps, and global route read
-88.2 ps on the fronthaul inputs of slice 3, whose budget counts from the
registers' mean arrival. The root now takes only what both groups lack, and
the group that lags gets pads on its own branches, one beside each
partition pin. A first try padded all five partition pins behind one buffer
and added 75 ps at once.

A partial DRC run of the top (27 of 128 windows) showed M6.W.2 markers,
M6 wider than 0.64 um, at every via stack from M5 to M8: the stack's M6 pads
were 1.54 um tall under a 1.6 um strap. At most six rows of cuts give pads
of 0.44 um.

2.7 Where the top stands
------------------------

With the registers aimed at 550 ps on the estimate, global route read -11.4
ps, but the routed registers came to 491.0 to 522.6 ps, 4 ps early for the
window: the routed register tree was 28 ps faster than the estimate. Aimed
at 570 ps, the windows hold on the final database (partition pins 234.3 to
251.0 ps, registers 520.7 to 553.6 ps, flat 514.2 to 563.9 ps), but global
route read -88.2 ps on ``fh_i[48]`` into slice 3 and the judgement stopped
the run. Routed past it by hand, the final database reads -60.3 ps at 893 ps
and -41.7 ps at 930 ps on that one endpoint (TNS equal to WNS), with hold at
+9.8 ps. The path crosses the die through 13 repeaters (300 ps), against the
top's quarter of the period, and the new slice view's setup at that pin is
152 ps where the earlier one gave 133 ps. The top is not closed on the
current RTL.

3 Notes
=======

Hold repair after the tree added 4,206 buffers in the slice, 3,003 in the
engine and 3,510 at the top, and global route more. Of the slice's 4,715
hold buffers at the end, 3,678 lead to a scan input: the flow's mode leaves
``scan_en`` free, so the shift paths are repaired too. They raised the slice
from 53% to 57.8%. At the top the repair after the tree stopped at its
buffer limit (3,510) with hold met by 11.7 ps, short of the 15 ps margin at
some ends, and global route added 1,250 more.

The slice closes 893 ps by 1.3 ps only. The paths are its own, and the
specification asks for no more than meeting them.

The partitions' ASAP7 antenna repair found nothing, since the platform has
no antenna rules.

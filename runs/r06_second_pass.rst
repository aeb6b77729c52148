==============================================
r06 Second pass: outlines, fronthaul and reset
==============================================

1 What changed
==============

Run r06 took every level again from synthesis to GDS after the fixes that
run r05 called for (flow at commit 127bbc0, RTL at commit d106de8). The
table compares the final databases with run r04. Slacks are the flow's own
reports on the extracted final layouts, setup at SS and hold at FF.

=========== ============ ========= ========= ========= ========= ========= ============
Level       Run          WNS 930   WNS 893   Hold      Util.     DRC       Cells
=========== ============ ========= ========= ========= ========= ========= ============
gde_slice   r04          +14.4     +1.3      +8.9      57.8%     0         n/r
gde_slice   r06          +10.1     +2.8      +11.4     53.0%     0         27,948
gde_cal     r04          +62.9     +25.9     +11.9     60.4%     0         n/r
gde_cal     r06          +52.5     +25.9     +12.4     53.8%     0         19,393
gde_top     r04          -41.7     -60.3     +9.8      n/a       0         n/r
gde_top     r06          +45.4     +18.8     +12.3     n/a       0         17,502
=========== ============ ========= ========= ========= ========= ========= ============

Global route read +6.6, +41.8 and +18.1 ps at 930 ps (-2.3, +20.0 and -4.1
at 893 ps) with no overflow, and hold +15.0, +14.8 and +14.5 ps.

2 Causes and fixes
==================

Utilization. The cores of run r04 were sized for 53% and 54% of the placed
cells, but the tree and hold repair add about 10% of area. The cores were
sized again from the routed areas of run r04 and came out at 53.0% and 53.8%
routed.

Fronthaul lane of slice 3 (review S8). In run r05 the lane took 280 ps of
repeaters across the die against the top's 233 ps, while the slice spent
about 140 ps between its pins, in the south half of its west edge, and its
input registers. The pins now stand on the west edge just south of the sine
table, beside the input registers, and the slice's budget is 83%. A first
try at 85% left the input registers 26 ps short of hold at FF with no room
for buffers, because the clock tree's on-chip variation costs the input
paths about 25 ps of hold. The top now delays each fronthaul lane by at least
6% of the period and each ``ifft_in_`` lane by at least 3%, and the slices
need no hold buffers there. The top's worst path is no longer a fronthaul
lane.

Port budgets in the flow. The SDC takes its reference pin for the port
budgets from the mean clock arrival when it is read. The repair, report and
view scripts read it before the parasitics, so the reference was chosen
from arrivals without wires and fell 25 ps off the real mean at FF. They now
read the SDC after the parasitics.

Macro pins and routing. With the larger slice the delay line's write-mask
pins lay under M5 tracks, and the router left 38 to 68 markers at them
(``pins or wires hemmed in by obstructions or supply wires``). Extra straps
beside the macro, then a 4.5 um placement keep-out in front of the pin face,
changed nothing. Placed so that its 24 nm pins fall midway between M5
tracks, as they did in run r04 by chance, the delay line routes clean.

SRAM clock buffers. The worst drop of run r05 sat at the delay line's clock
buffer, at the end of rails that stop at the macro. The buffer now stands
under the nearest M5 strap outside the macro's halo. A copy of a leaf that
lands more than 5 ps after the registers' mean moves up the tree one buffer
at a time and is padded back.

Clock windows. The partitions' root aim rose from 310 to 315 ps and the top's
partition pins from 250 to 262 ps, because the routed trees came out 12 to
18 ps faster than the estimates. The routed windows:

=========================== ================ ===================
Segment                     Window (ps)      r06 (ps)
=========================== ================ ===================
slice, pin to sink          270 to 330       283.9 to 323.6
engine, pin to sink         270 to 330       292.0 to 326.3
top pin to partition pins   225 to 265       245.6 to 256.4
top pin to top registers    495 to 595       513.7 to 550.5
top pin to any sink (flat)  495 to 595       513.7 to 580.0
=========================== ================ ===================

Reset crossing (review S9). A plain register now follows a three-stage
synchronizer, so release stays on E5 and the reset acts on the second edge.

3 Project checks on the final layouts
=====================================

``make check-floorplan STAGE=final`` passes on both partitions. Run on the
routed databases for the first time, it had reported the scan-enable port
driving 13 pins and 770 of the engine's flops on no chain. Both were faults
of the checker and the chain listing (routing coordinates read as
connections, and chains ended at the first output port reached through the
hold buffers), which were mended. ``make check-vt STAGE=final`` gives SLVT
shares of 13.7%, 11.7% and 10.3%, and 13.1% over 148,687 cells of the whole.
``make check-scan STAGE=final`` shifts a pattern through all 32 chains of the
final netlists.

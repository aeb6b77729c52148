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

After the partitions, the top's partition pins were balanced by pads of their
own (commit 41d48d4), because the tree builder had left them 33 ps apart on
the new top. The top's final layout then read +41.9 ps at 930 ps, +23.4 ps at
893 ps and hold +13.8 ps.

4 Sign-off
==========

The sign-off command ran whole on every level of these layouts. Its figures
are in ``runs/signoff.csv``.

=========== ========== ========= ========= ================================ ===============
Level       Setup (ps) Hold (ps) Power     Open or failed                   Verdict
                                 (mW)
=========== ========== ========= ========= ================================ ===============
gde_slice   +11.3      +12.1     25.7      ir                               SIGNOFF OPEN
gde_cal     +69.5      +10.3     12.7      ir                               SIGNOFF OPEN
gde_top     +41.1      +13.6     not run   power, ir, levels not run;       SIGNOFF FAIL
                                           stale pending rows
=========== ========== ========= ========= ================================ ===============

The partitions' drop, fed at the top's landings alone:

::

   OPEN  ir  gde_slice
         fail drop/VDD: 1.4576 % (at most 0.5), 10.2 mV at u_td.u_delay_line.u_macro (64.588, 126.96)
         fail drop/VSS: 1.4491 % (at most 0.5), 10.1 mV at u_td.u_delay_line.u_macro (64.588, 126.576)
   OPEN  ir  gde_cal
         fail drop/VDD: 3.5083 % (at most 0.5), 24.6 mV at u_loop.u_track_state.u_macro (74.056, 76.8)
         fail drop/VSS: 1.704 % (at most 0.5), 11.9 mV at u_loop.u_track_state.u_macro (74.056, 76.8)

The worst points moved from the delay line's clock buffer to the SRAMs' own
supply pins. The macro power (6 mW for the delay line, 2 mW for the state
SRAM) enters the M5 straps over the macro and runs along them, 0.12 um wide,
to landings up to 5.4 um away. More metal over the macros, such as M4
straps meshed with wider M5 straps there, is the next step and has not been
tried.

The top's whole run began while the partitions' runs were being redone, so
its power, drop and levels checks found no partition report and did not run.
Its crossings, slack and record checks failed only on pending rows that the
fixes had outlived (``nothing fails under the pending row``); the crossings
check itself found no crossing outside its entries. DRC ran on 140 of 697
windows and passed, and the mutant check passed with survivors 16, 18, 28
and 97, argued in ``tb/README.rst``. A whole top run takes about an hour,
47 minutes of it DRC.

Flat timing of the final netlists with the sign-off parasitics
(``make flat-timing``):

::

   mode   corner     setup   setup_tns      hold    hold_tns    at_893 under40 clk_min clk_max   annot  verdict
   func   SS          23.1         0.0      24.2         0.0       4.6     431   516.6   582.3    99.8  PASS
   func   FF         188.0         0.0      10.7         0.0         -       -       -       -    99.8  PASS
   shift  SS        4551.1         0.0      24.2         0.0         -       -       -       -    99.8  PASS
   shift  FF        4723.0         0.0      10.7         0.0         -       -       -       -    99.8  PASS

The top's power, drop and levels checks, run alone afterwards with the
partitions' reports in place (``--only power,ir,levels``, no sign-off):

::

   PASS  power  4 of 4 items passed (117.52 mW)
   FAIL  ir     fail drop/VDD: 5.7039 % (at most 1.5), 39.9 mV at u_slice1 (120.084, 80.472)
                fail drop/VSS: 5.3341 % (at most 1.5), 37.3 mV at u_slice3 (362.1, 80.469)
   OPEN  levels gde_slice and gde_cal report OPEN

Fed at the bump array's points instead of all its M9 pins, the top misses
its 1.5% share by almost four times. The worst points lie mid-height in the
slices, between bump rows 50 um apart, so the M8 and M9 mesh (1.6 um straps
at 10.8 um) carries the slices' current too far. Wider or denser straps, or
a denser bump array agreed with integration, are the next step and have not
been tried.

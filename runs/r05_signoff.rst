==============================
r05 Whole sign-off runs
==============================

1 Result
========

The sign-off command ran whole on every level of the layouts of run r04
(flow at commit a8ebdb5, bench at commit ede0ea5). The table gives its
verdicts.

=========== ======== ============================================= ===============
Level       Passed   Failed                                        Verdict
=========== ======== ============================================= ===============
gde_slice   26       ir, record                                    SIGNOFF FAIL
gde_cal     25       gatesim, ir, record                           SIGNOFF FAIL
gde_top     23       slack, crossings; drc, mutants, levels and    not finished
                     record had not ended when the record was made
=========== ======== ============================================= ===============

Every failed item stands in ``signoff/pending`` with its figure. The main
figures read by the command are below. Setup is the worst over every mode at
SS and hold the worst at FF.

=========== ========== ========= ========= ============ ===========
Level       Setup (ps) Hold (ps) Power     Cell area    Wire
                                 (mW)      (um2)        (um)
=========== ========== ========= ========= ============ ===========
gde_slice   +10.3      +8.9      25.7      4,442.4      123,920
gde_cal     +67.9      +11.5     12.8      2,910.3      82,109
gde_top     -47.0      n/r       n/r       2,591.2      n/r
=========== ========== ========= ========= ============ ===========

The top's static drop passed, but fed over its 36 M9 pin shapes rather than
from bump sites, so it says little yet.

2 Failures
==========

The partitions' static drop is over their 0.5% share:

::

   FAIL  ir   gde_slice
         fail drop/VDD: 0.71843 % (at most 0.5), 5.03 mV at clock_macro2188 (54.756, 136.35)
         fail drop/VSS: 0.82214 % (at most 0.5), 5.75 mV at clock_macro2188 (54.756, 136.62)
   FAIL  ir   gde_cal
         fail drop/VDD: 0.74086 % (at most 0.5), 5.19 mV at u_loop.u_track_state.u_macro (70.94, 71.424)

The worst points sit beside the SRAMs, where the rows are short and the
partition grid has only its M1 and M2 rails between M5 straps 5.4 um apart.
The drop was computed with the supply fed over every M5 pin, which is kinder
than the landing points alone (review R15), so the grid needs more metal on
M3 or M4 before the feed is narrowed.

The engine's gate simulation failed from one random start:

::

   fail synth/test=workload: fails from seed3: %Error: gde_slice_fd.sv:178:
   Assertion failed in gde_tb.dut.u_slice1.u_fd.sine_table_one_access

At the engine's level the slices run as RTL. The bench held both resets low
from time 0, so the reset synchronizers cleared only at the first clock edge,
and the slices' assertions sampled their random start state on that edge.
The bench now drops the resets 0.05 ns after time 0. ``--only gatesim`` on
the same layout then passed 20 of 20.

At the top, one fronthaul endpoint misses setup and the reset crossing
fails:

::

   fail setup/func/SS: -0.047001 ns (at least 0), fh_i[48] to u_slice3/fh_i[0]; 1 of 7977 endpoints miss
   fail reset/dfe_rst_n: dfe_rst_n reaches u_cal.dfe_rst_n, which is no flip-flop, dfe_rst_n reaches
        u_coef_store.g_set[0].u_gate.u_icg.ENA, which is no flip-flop ... and 3256 more

The first is the far fronthaul lane (review S8). The second follows from the
synchronizer's output reaching the synchronous reset logic directly, so the
pin's clear reaches it through the stages (review S9). Neither is mended in
this revision.

3 Not run or not judged
=======================

``record`` fails on every level because ``runs/signoff.csv`` has no rows yet.
The DRC deck ran on 36 of the slice's 98 windows, as the command samples
them. Power and drop rest on the SRAMs' abstract views with the
specification's macro power, so they are estimates.

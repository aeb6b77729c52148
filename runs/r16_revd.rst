====================================
r16 Revision D: the spare-cell field
====================================

1 What was run
==============

Run r16 made revision D from revision C's final databases (the build of
release run r15, commit cafbdc9, whose revision C files are those of run
r12) with ``make eco-d-LEVEL`` on the flow of commit fbef413: the partitions
first, then the top on the partitions' revision D views. The step
(``eco/revd/spares.tcl``) adds the spare field that section 16 of the
specification derives, times the level at 870 ps on revision C's OpenRCX
parasitics before and on its own after, and does no repair. It ran at
``THREADS=4``.

Two earlier builds of the field were discarded before sign-off. The first
took only ``dfe_clk`` leaves at the top and left the APB bridge out of the
top's control logic, so the read data registers (``ack_rdata``) had no group
within the 25 um reach; the bridge was added and each group now takes the
clock of its anchor register, which gives the top 8 spare flip-flops on
``apb_clk``. The second joined each spare flip-flop to its chain
neighbour's scan enable net, and the floorplan check refused it::

   scan_en: port drives 1 pins, largest leaf 66 scan enables
   FAULT one net drives 66 scan enables
   check_floorplan gde_slice: FAIL, 1 faults

The scan enable tree ends in nets of 64 enables, and many are full, so a
spare now takes the nearest leaf with room. Both partitions' whole sign-off
runs of that build had passed, and were run again on the final one.

2 Field
=======

The table gives the spares by kind and level (``make spare-field``). Every
group is complete and LVT.

=========== ===== ===== ===== ===== ====== ====== ====== ====== ===== ===== ====== ====== =====
Level       dff   inv   nand  nor   aoi21  aoi22  oai21  oai22  xor   buf   tiehi  tielo  total
=========== ===== ===== ===== ===== ====== ====== ====== ====== ===== ===== ====== ====== =====
gde_slice   30    60    45    45    15     15     15     15     15    15    15     15     300
gde_cal     22    44    33    33    11     11     11     11     11    11    11     11     220
gde_top     22    44    33    33    11     11     11     11     11    11    11     11     220
=========== ===== ===== ===== ===== ====== ====== ====== ====== ===== ===== ====== ====== =====

============ ============ ========= ========= ======================== ==========
Level        Share        Reach     Pitch     Utilization, C to D      Bar
============ ============ ========= ========= ======================== ==========
gde_slice    1.07%        11.0 um   15 um     52.9% to 53.3%           55%
gde_cal      1.11%        12.8 um   18 um     54.1% to 54.5%           56%
gde_top      1.19%        21.0 um   30 um     77.8% to 77.8%           none
============ ============ ========= ========= ======================== ==========

Each spare flip-flop sits on the nearest ungated leaf of its group's clock,
at most 21.3 um (slice), 39.4 um (engine) and 37.6 um (top) from the leaf's
buffer, Manhattan. The slice's and engine's 30 and 22 are on ``dfe_clk``, the
top's 14 on ``dfe_clk`` and 8 on ``apb_clk`` (``spares_field.txt`` in each
level's folder). Scan shift passes through every chain of every level with
the spares in it (``make check-scan-d``), and the floorplan check passes on
every level (``make check-floorplan-d``), its largest scan enable leaf at 64.

3 Timing before and after
=========================

The table gives the step's own report at 870 ps, setup at SS and hold at
FF in ps, on OpenRCX parasitics, and the whole sign-off run's figures.

=========== ============= ============ ============ ============ ============== ==============
Level       Setup before  Setup after  Hold before  Hold after   Sign-off C     Sign-off D
=========== ============= ============ ============ ============ ============== ==============
gde_slice   +9.9          +9.1         +11.6        +11.6        +11.3 / +11.6  +12.4 / +11.6
gde_cal     +20.5         +20.5        +11.7        +11.1        +21.2 / +11.7  +21.2 / +11.5
gde_top     +20.2         +20.0        +13.0        +12.2        +20.7 / +13.0  see section 4
=========== ============= ============ ============ ============ ============== ==============

Sign-off figures are setup / hold. The new sinks move the leaf arrivals by
under a picosecond: the partitions' insertion stays at 279.1 to 313.3 ps
(slice) and 281.9 to 321.2 ps (engine), the top's partition pins at 243.0 to
254.1 ps. SLVT is 14.9%, 12.8% and 11.4% of the levels' cells and 14.2% of
the whole (``make check-vt-d``), since every spare is LVT.

4 Sign-off
==========

Both partitions give SIGNOFF PASS in whole runs at 870 ps, recorded with
``--record``::

   SIGNOFF PASS gde_slice-revd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gde_cal-revd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` check against revision C counts 300 and 220 cells added and
none resized, moved or removed; the constrained, structure, equiv and rtl
checks pass with the spare flip-flops clocked and in the chains.
``make equiv-d-LEVEL`` proves each partition equal to revision C's netlist
with registers matched freely (the spares have no partner) and ``scan_en``
held at 0: EQUIVALENT for both.

The top's whole run on the partitions' revision D views passes too::

   SIGNOFF PASS gde_top-revd: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +20.5 ps at SS, hold +12.2 ps at FF, insertion 552 ps and skew
16.7 ps at SS, 220 cells added and none resized or moved, static drop 1.24%
and 123.0 mW for the whole block. Its levels check found both partitions'
revision D runs PASS. ``make equiv-d-gde_top`` proves the top equal to
revision C's, with the partitions as boxes: EQUIVALENT.

5 Flat timing and other checks
==============================

Flat timing of revision D at 870 ps (``make flat-d``) on the sign-off
parasitics of the three runs passes::

   mode   corner     setup   setup_tns      hold    hold_tns    at_870 under40 clk_min clk_max   annot  verdict
   func   SS          72.4         0.0      13.4         0.0      12.4    1036   522.5   581.8    99.0  PASS
   func   FF         220.5         0.0      11.6         0.0         -       -       -       -    99.0  PASS

Against revision C (+12.5 ps, 1,020 endpoints under 40 ps, hold +11.6 ps),
the worst setup moved by 0.1 ps and 16 more endpoints lie under 40 ps.

The exception cover of revision D (``make exception-cover-d``) passes, every
exception's endpoints inside the groups that its comment names, with the same
counts as revisions A to C (at the top 11, 415, 415, 34 and 34 endpoints in
``func``, 3,346 for the reset exceptions in ``shift``). The fronthaul lane to
slice 3 (``make fronthaul-lane-d``) has +58.7 ps of setup and +79.2 ps of
hold at 870 ps, against +57.6 and +80.8 ps in revision C::

   period     setup     hold      top  crossing    slice  arrival  required under40  ends  worst path
   870         58.7     79.2    221.3       7.3     28.9   1278.2    1336.9       0    37  fh_q[48] -> u_slice3/u_fd.s1_sample[0]$_DFF_P_/D

The drop maps of revision D (``make drop-maps-d``,
``doc/layout/*_drop_*_revd.png``) give 1.25 and 2.07 mV in the slice, 2.76
and 2.25 mV in the engine and 7.94 and 8.68 mV at the top, VDD and VSS, at
the same places as in revision C.

``make handoff-revD`` then built the hand-off folders of revision D's
three levels from this build.

6 What was not run
==================

The fronthaul port paths of the slice are timed in the step's own report
against another reference register than sign-off's (Leafbird-GDE
revisions, section 3.4); the step repairs nothing, so its figures decide nothing, and the item stays
open. The step was run only at ``THREADS=4``.

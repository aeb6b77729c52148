============================================
r17 Revision D1: the first metal-only change
============================================

1 What was run
==============

Run r17 made revision D1 from revision D's final top (run r16) with
``make eco-d1-gde_top`` on the flow of commit fbef413, at ``THREADS=4``.
The change (specification, section 17) is the ``ID`` stepping to
0x4744_0002 and the withdrawal of an arm by a write of 0 to ``COMMIT.arm``.
Its RTL and bench patches (``eco/revd1/``) were applied to copies by
``make revd1-sources``, and ``make synth-revd1`` synthesized the patched top
as the reference: 7,328 cells against the frozen top's 7,292, the same
3,514 registers.

Five builds of the mapping came before the one that landed, each a few
minutes long, judged on the round's own timing and the GDS XOR.

============ ================================================ ====================================
Build        Mapping and routing                              Result
============ ================================================ ====================================
1            nearest spare for each gate, changed nets        setup -3.0 ps on ``ack_rdata[1]``,
             routed in the layout session                     whose XOR stood 28 um away; new
                                                              and reused nets up to M7
2            reused nets keep their wires, the global         new nets still up to M7: the
             router given no room above M4                    incremental global route took
                                                              no layer limit
3            changed nets routed alone on M2 to M4, every     M2 to M4 only, but setup -2.4 ps
             other net held as a special net                  on ``ack_rdata[1]`` (same XOR)
4            the bit with less slack takes the nearer XOR     setup +15.1 ps, but V4 and M5
                                                              changed: a tie net that had to be
                                                              routed again had an M5 jog in D
5            spares whose tie wires climb above M4 passed     bit 0's XOR 42 um away, setup
             over                                             -19.4 ps on ``ack_rdata[0]``
final        bit 0 cleared by an inverter and a NOR2, bit 1   setup +20.0 ps, hold +12.2 ps,
             set by the near XOR                              only M2 to M4 and V1 to V3 changed
============ ================================================ ====================================

Revision D reads ``ID`` bits 0 and 1 as 1 and 0, so clearing bit 0 on a
read of address 0 is the same change as inverting it, and needs no XOR.
Build 2 also showed that the detailed router keeps most wires of a net
that only gains a pin and adds a branch to it. The final mapping relies on
that for its eight reused nets, and takes only nets wired no higher than
M4, so the few segments that the router replaces stay on M1 to M4.

2 Spares used
=============

The table gives each new gate, the spare that took it, and that spare's
distance from the mean of the pins that it is wired to, Manhattan
(``metal_spares.txt``). Ten of the eleven come from group 07, beside the
register file and the bridge.

========= ====== ================ ========== ==========================================
Gate      Kind   Spare            Distance   Wired to
========= ====== ================ ========== ==========================================
set1      xor    spare_07_xor0    3.1 um     ``ack_rdata[1]`` and its D driver
clear0    nor    spare_07_nor0    9.4 um     ``ack_rdata[0]`` and its D driver
invert0   inv    spare_07_inv3    6.0 um     the clearing NOR2 and the D driver
select    nor    spare_07_nor2    3.7 um     both D pins' gates
word_hi   nand   spare_07_nand0   7.0 um     decode of address bits 9 to 2
word_lo   nand   spare_07_nand2   3.8 um     ``reg_access``
low_zero  nor    spare_07_nor1    18.9 um    address bits 1 and 0
arm_inv   inv    spare_07_inv1    9.2 um     ``arm``
arm_oai   oai21  spare_07_oai210  3.0 um     the arm's D driver
arm_wr    nand   spare_07_nand1   6.9 um     ``reg_access`` and ``hold_write``
arm_zero  nand   spare_05_nand0   44.8 um    ``COMMIT`` decode and ``hold_wdata[0]``
========= ====== ================ ========== ==========================================

By kind: 4 NAND2, 3 NOR2, 2 inverters, 1 OAI21 and 1 XOR2, 11 gates and
no flip-flop. ``arm_zero``'s inputs come from the ``apb_clk`` side under
the bridge's qualified crossing, so its distance costs no timed slack.

3 Nets and masks
================

17 nets were routed again from nothing (the three old D nets, four tie nets,
ten new nets) and 8 nets of revision D gained a branch to a new pin, all on
M2 to M4 (56, 230 and 182 um). The sign-off command's ``[frozen]`` check
counts 25 nets rerouted and no cell added, resized or moved. The per-layer
XOR of the two top GDS files (``make gds-xor``) gives the masks that changed::

   20/0    M2             differs              0.8978      96
   21/0    V1             differs              0.0194      60
   25/0    V2             differs              0.0463     143
   30/0    M3             differs              4.2302     143
   35/0    V3             differs              0.0657     152
   40/0    M4             differs              4.3001      79
   47 layers, 6 differ; read 5.2 s, total 27.5 s on 2 threads, 40 um tiles
   gds_xor: PASS, 0 held layers differ (26 held: ...)

Every base layer, M1 and V4 to M9 are those of revision D. The sign-off
configuration holds V4 to M9 under ``[frozen]`` ``layers``. It cannot hold
M1: the command counts a via with the metal below it, and the new VIA12
cuts land on M1 pins, so the first run of the configuration with M1 listed
failed ``layer/M1: 24 changes`` on VIA12 cuts alone. M1's own wires are held
by the GDS XOR.

4 Proofs and sign-off
=====================

The top's whole run of revision D1 at 870 ps passes, with the patched RTL
and bench (``designs/gde_top_revd1.json``) and the partitions' revision D
runs::

   SIGNOFF PASS gde_top-revd1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its equiv check proves the netlist equal to ``synth-revd1``'s synthesis of
the patched RTL, and its rtl check to the patched RTL itself, both with
``scan_en`` at 0 (an undecided point would fail equiv). The bench, with the
withdrawal and ``ID`` cases, passes on the RTL and in gatesim on both
netlists (22 of 22), and the mutants check passes. The table compares the
run with revision D's.

================================ ================ ================
Figure                           Revision D       Revision D1
================================ ================ ================
setup at SS, ``func``            +20.5 ps         +20.5 ps
hold at FF                       +12.2 ps         +12.2 ps
insertion at SS, skew            552 ps, 16.7 ps  552 ps, 16.7 ps
static drop                      1.24%            1.24%
power, whole block               123.0 mW         123.0 mW
cells added, resized, moved      220, 0, 0 (C)    0, 0, 0 (D)
nets rerouted                    n/a              25
================================ ================ ================

The round's own report read the same slack before and after (+20.0 ps
setup, +12.2 ps hold on OpenRCX parasitics). Flat timing of D1's top on
revision D's partitions (``make flat-d1``) passes: +12.4 ps at 870 ps with
1,036 endpoints under 40 ps, hold +11.6 ps, ``dfe_clk`` at every register
522.5 to 581.8 ps. The scan shift check passes through all 24 chains
(``make check-scan-d1``), the floorplan check on the top, the exception
cover with revision D's counts, and the fronthaul lane at +59.4 ps setup and
+79.9 ps hold.

``make handoff-revD1`` built D1's hand-off folder of the top, whose
partitions are those of ``handoff/revD``.

5 What was not run
==================

The project's own equivalence job was not run on D1, since D1 differs from
D by design; the sign-off command's equiv and rtl checks are its proofs.
The map was built at ``THREADS=4`` only.

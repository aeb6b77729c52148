==============================
Leafbird-GDE chip integration
==============================

1 Block
=======

Leafbird-GDE is delivered as the hard block ``gde_top``, 406.296 x 160.92 um
in ASAP7, with four panel slices (``gde_slice``) and the calibration engine
(``gde_cal``) placed inside it as hardened partitions. The top's GDS holds
the partitions' layouts, so the chip places one block. It routes signals on
M1 to M7 and carries its supply mesh on M8 and M9.

Seven revisions share one outline and one pin list. Revisions A to D have
one netlist function, revision D1 changes two registers of the top (section
8), revision D2 mends six faults of the engine and the top, whose layouts it
makes again (section 11), and revision D3 mends one more and makes them
again (section 12).

========== ============ =========== ==============================================
Revision   dfe_clk      Run         Made by
========== ============ =========== ==============================================
A          930 ps       r07         the full flow, RTL at commit 123fc1d
B          893 ps       r08         ECO round 1 on the routed databases of r07
C          870 ps       r12         ECO round 1 on revision B's routed databases
D          870 ps       r16         a spare-cell field on revision C, all layers
D1         870 ps       r17         a metal-only change on revision D's top
D2         870 ps       r21         the engine and the top laid out again from the
                                    mended RTL, on revision D's slices
D3         870 ps       r23         the engine and the top laid out again from the
                                    RTL with one more mend, on revision D's slices
========== ============ =========== ==============================================

Figures of revision A below come from run r07, figures of revision B from
run r08 and figures of revision C from run r12. Run r09 rebuilt revisions A
and B from a clean clone with ``make signoff`` and gave the same figures,
and the sign-off run of revision B's top, which run r08 lost, comes from
run r09.

1.1 Hand-off files
------------------

``make handoff`` writes one folder for each level of revision D3,
``handoff/revD3/LEVEL`` under the build folder, the slice's from revision
D. At commit 310939b it wrote revision D2's folders in the same way, and at
commit 8895fb0 ``handoff/revA/LEVEL`` to
``handoff/revD/LEVEL``, ``handoff/revD1/gde_top`` for revision D1, whose
partitions are those of ``handoff/revD``, and the derivative's (section
10.5). Each folder holds the files below and a ``manifest.txt`` with their SHA-256
sums.

======================== ======================================================
File                     Contents
======================== ======================================================
``LEVEL.gds``            final layout, partitions merged at the top
``LEVEL.lef``            abstract, pins and blockages
``LEVEL_slow.lib``       timing model at SS, also ``_typical`` (TT) and
                         ``_fast`` (FF), each written in a session of its own
``LEVEL.v``              final netlist
``LEVEL_SS.spef``        sign-off parasitics, also ``_TT`` and ``_FF``
``LEVEL.sdc``            constraints shared by the modes
``LEVEL_func.sdc``       ``func`` mode, at the revision's period
``LEVEL_shift.sdc``      ``shift`` mode, both clocks at 10 ns
======================== ======================================================

The timing models are written from the level's constraints without the
port driver, so the chip's own drivers must be added when the block is
timed. They carry the routed clock tree, so a model's clock arcs include
the insertion delay of section 3. The timer warns that the top's model
leaves out exceptions with ``-to``, which at the top are only the APB
bridge's two internal crossings.

The SDCs source the sign-off command's SDC library (``/opt/signoff/sdc.tcl``)
for ``at_mean_arrival``. It references every port delay to the clock pin of
the register nearest the mean ``dfe_clk`` arrival of the level (or
``apb_clk`` for the APB ports), so a chip SDC that takes the budgets of
section 4 over needs the same reference, or a latency on its virtual clock
equal to that mean arrival, which lies inside the ranges of section 3.

2 Pins
======

2.1 Top
-------

Pins lie on the edges below, on M6 on the west and east edges and on M7 on
the north and south edges. Positions are the pin centres along the edge
from the block's origin, from the top's final layout (run r07). Revisions B
and C keep every pin.

==================== ===== ====== ===== =============== ===================================
Port                 Bits  Dir    Edge  Layer           Along the edge (um)
==================== ===== ====== ===== =============== ===================================
``fh_*``             149   in     west  M6              y 89.1 to 112.1
``ifft_out_*``       148   out    north M7              x 19.1 to 344.0, a group over
                                                        each slice
``ifft_in_*``        144   in     north M7              x 19.6 to 387.0, a group over
                                                        each slice
``cfr_*``            144   out    east  M6              y 22.2 to 100.8
``lb_*``             38    in     south M7              x 164.4 to 183.3
``apb_*``            81    both   south M7              x 205.7 to 230.8, but the unread
                                                        ``apb_paddr[1:0]`` (x 1.0) and
                                                        ``apb_penable`` (x 404.8)
``dfe_clk``          1     in     south M7              x 211.856
``apb_clk``          1     in     south M7              x 217.104
``dfe_rst_n``        1     in     south M7              x 208.400
``apb_rst_n``        1     in     south M7              x 212.624
``test_mode``        1     in     south M7              x 195.728
``scan_en``          1     in     south M7              x 216.720
``scan_in[23:0]``    24    in     south M7              x 17.0 to 381.1, below each
                                                        chain's partition
``scan_out[23:0]``   24    out    south M7              x 31.9 to 392.1
``VDD``, ``VSS``           inout        M9              straps of 1.6 um over the whole
                                                        height, the nets alternating every
                                                        2.7 um
==================== ===== ====== ===== =============== ===================================

Lane k of every stream belongs to slice k, and slice k stands k-th from the
west, with the engine in the centre column between slices 1 and 2. The
fronthaul and CFR lanes cross the slices on M6 and M7, so the chip must not
route over the block on those layers.

2.2 Partitions
--------------

The partitions' pins are on M5 on the north and south edges and on M4 on
the west and east edges, from their LEFs (run r07, unchanged in run r08).
Their supply pins are the M5 straps (0.504 um, each net every 5.4 um).

=========== ====== =============================================== ==============================
Level       Edge   Ports                                           Along the edge (um)
=========== ====== =============================================== ==============================
gde_slice   west   ``fh_*``, M4                                    y 87.7 to 99.6, below the sine
                                                                   table
gde_slice   north  ``ifft_out_*``, ``ifft_in_*``, M5               x 11.5 to 58.4
gde_slice   east   ``cfr_*``, M4                                   y 14.4 to 92.3
gde_slice   south  ``coef_*``, ``tbl_*``, ``ctl_*``, ``sts_*``,    x 0.8 to 67.1, ``dfe_clk`` at
                   ``dfe_clk``, ``dfe_rst_n``, test, M5            38.892
gde_cal     north  ``cfg_*``, ``tbl_*``, ``est_*``, ``sts_*``, M5  x 1.5 to 77.4
gde_cal     south  ``lb_*``, ``dfe_clk``, ``dfe_rst_n``, test, M5  x 0.8 to 77.3, ``dfe_clk`` at
                                                                   22.476
=========== ====== =============================================== ==============================

3 Clocks
========

``dfe_clk`` and ``apb_clk`` are asynchronous and enter on the south edge.
Every ``dfe_clk`` register and SRAM clock pin of the block is reached
between 495 and 595 ps after the top's pin at SS. The port budgets of
section 4 count from the mean arrival at the block's registers, so the
neighbours must balance their own registers to that arrival. Insertion
delay is the arrival of the rising edge at SS on the extracted layout,
without the on-chip-variation derates.

The table gives the insertion from the top's ``dfe_clk`` pin on each final
layout. The top's own registers and the partition pins are read by
``flow/check_clock.tcl``, and every register of the block by flat timing
with the sign-off parasitics (revision B's flat timing is from run r09).

========================== ============= ============== ============== ==============
Sinks                      Window        Revision A     Revision B     Revision C
                                         (r07)          (r08)          (r12)
========================== ============= ============== ============== ==============
top's own registers        495 to 595    532.8 to 565.1 532.8 to 565.2 532.8 to 565.2
the five partition pins    225 to 265    243.1 to 254.2 243.1 to 254.2 243.0 to 254.2
every register, flat       495 to 595    522.5 to 582.1 522.5 to 582.1 522.5 to 582.1
========================== ============= ============== ============== ==============

Times are in ps. The ECOs hold the clock nets and their drivers, so
revisions B and C keep the tree. The earliest partition pin reads 0.1 ps
earlier in revision C. The top's check reads the pins through the
partitions' timing views, which revision C writes on OpenRCX parasitics and
revision B on the layout tool's own extraction.

Each partition balances its own tree from its ``dfe_clk`` pin, so a
partition used alone must be driven so that its pin sees the clock at the
arrival above.

=========== ============= ================== ================== ==================
Level       Window        Revision A (r07)   Revision B (r08)   Revision C (r12)
=========== ============= ================== ================== ==================
gde_slice   270 to 330    279.1 to 313.1     279.1 to 313.1     279.1 to 313.1
gde_cal     270 to 330    281.9 to 321.2     281.9 to 321.2     281.9 to 321.2
=========== ============= ================== ================== ==================

``apb_clk`` has no insertion window. Its budgets count from the mean arrival
at the APB bridge's registers in the same way.

4 Port budgets
==============

A budget is the share of the period that lies outside the block, counted
from the mean clock arrival at the block's registers: the input delay at an
input and the output delay at an output. The block meets setup for any
neighbour within its budget and meets hold for any neighbour whose data
changes no earlier than that arrival (a minimum delay of 0). Every port is
timed as driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF, so the
chip's driver must be at least that strong and its load at most that large.

============================ ======= ======= ============ ============ ============
Ports                        Dir     Share   930 ps       893 ps       870 ps
============================ ======= ======= ============ ============ ============
``fh_*``                     in      50%     465.0        446.5        435.0
``ifft_in_*``                in      40%     372.0        357.2        348.0
``ifft_out_*``               out     40%     372.0        357.2        348.0
``cfr_*``                    out     40%     372.0        357.2        348.0
``lb_*``                     in      45%     418.5        401.9        391.5
``test_mode``, ``scan_en``   in      50%     465.0        446.5        435.0
``scan_in[22:0]``            in      50%     465.0        446.5        435.0
``scan_out[22:0]``           out     50%     465.0        446.5        435.0
============================ ======= ======= ============ ============ ============

Budgets are in ps. The APB ports, ``scan_in[23]`` and ``scan_out[23]`` have
50% of the ``apb_clk`` period, 5,000 ps in every revision. In ``shift`` both
clocks run at 10 ns, and the same shares apply to that period.

Inside the block each stream's period is split between the neighbour, the
top's wires and repeaters, and the partition, as the table gives. The top
also delays every fronthaul lane by at least 6% of the period and every
``ifft_in_`` lane by at least 3%, so that the slices need no hold buffers on
these inputs.

============== ========== ======= ========= ====================== ====================== ======================
Stream         Neighbour  Top     Partition 930 ps                 893 ps                 870 ps
============== ========== ======= ========= ====================== ====================== ======================
``fh_*``       50%        33%     17%       465.0, 306.9, 158.1    446.5, 294.7, 151.8    435.0, 287.1, 147.9
``ifft_in_*``  40%        35%     25%       372.0, 325.5, 232.5    357.2, 312.6, 223.3    348.0, 304.5, 217.5
``ifft_out_*`` 40%        27%     33%       372.0, 251.1, 306.9    357.2, 241.1, 294.7    348.0, 234.9, 287.1
``cfr_*``      40%        27%     33%       372.0, 251.1, 306.9    357.2, 241.1, 294.7    348.0, 234.9, 287.1
``lb_*``       45%        5%      50%       418.5, 46.5, 465.0     401.9, 44.7, 446.5     391.5, 43.5, 435.0
============== ========== ======= ========= ====================== ====================== ======================

The partitions' budgets are the sum of the first two shares: 83% at the
slice's fronthaul inputs, 75% at its ``ifft_in_`` inputs, 67% at its stream
outputs and 50% at the engine's loopback inputs. Their other ports face the
top's registers and take 50% on either side.

5 Resets
========

Both resets are active low and may be asserted asynchronously, together or
apart, in any order. Each is released through the block's own synchronizer,
so its release needs no timing relation to either clock.

============= ================== =============================================
Reset         Minimum low time   Clears
============= ================== =============================================
``dfe_rst_n`` 40 ns              every ``dfe_clk`` register with a reset. SRAM
                                 contents are kept
``apb_rst_n`` 40 ns              the APB side of the register bridge only
============= ================== =============================================

Both minimums are four ``apb_clk`` periods. After ``dfe_rst_n`` rises, a
stream source must not send before the sixth rising edge of ``dfe_clk``,
and an APB access that starts less than four ``apb_clk`` edges after it is
refused with ``apb_pslverr``. After ``apb_rst_n`` rises, revisions D2 and
D3 serve an access that starts on the fourth ``apb_clk`` edge or later, and
revisions A to D1 one that starts on the second or later. The reset pins
are timed to the synchronizers' clear pins within one ``dfe_clk`` period,
and their hold is not checked.

``test_mode`` bypasses both synchronizers, so in test the reset pins act
directly. It may change only while ``dfe_rst_n`` is low or four or more
``dfe_clk`` edges after it rose.

6 Test
======

Scan is full, with muxed-D flip-flops and 24 chains between ``scan_in`` and
``scan_out``. The block is signed off in the two modes below.

======== ============= =========== ============================================
Mode     ``test_mode`` ``scan_en`` Clocks and resets
======== ============= =========== ============================================
func     0             0           ``dfe_clk`` at the revision's period,
                                   ``apb_clk`` at 10 ns
shift    1             1           both clocks at 10 ns, both resets held high
======== ============= =========== ============================================

In ``shift`` the clock-gate test enables follow ``scan_en``, so every gate
is open. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not timed
by any mode.

The chains are these, with their lengths in flip-flops from the chain lists
of the final layouts (run r07). The ECOs of revisions B and C add no
flip-flop and keep the chains. Revision D stitches its spare flip-flops
into them, and its lengths follow in the second table; revision D1 keeps
revision D's chains.

============ ============================ ========== =========== ==============
Chains       Through                      Clock      Flip-flops  Slice or engine
                                                                 pins
============ ============================ ========== =========== ==============
0 to 15      slice k holds chains 4k to   dfe_clk    1,429 or    ``scan_in[3:0]``,
             4k+3                                    1,430       ``scan_out[3:0]``
16 to 19     engine                       dfe_clk    857 or 858  ``scan_in[3:0]``,
                                                                 ``scan_out[3:0]``
20 to 22     top's own registers          dfe_clk    1,141 or
                                                     1,142
23           top's own registers          apb_clk    82
============ ============================ ========== =========== ==============

The table gives revision D's chains, traced from its final layouts
(``make check-scan-d``, run r16).

============ ========== ====================
Chains       Clock      Flip-flops
============ ========== ====================
0 to 15      dfe_clk    1,430 to 1,446
16 to 19     dfe_clk    861 to 864
20 to 22     dfe_clk    1,146 or 1,147
23           apb_clk    90
============ ========== ====================

A load of the longest chain takes 1,430 cycles, 14.3 us at 10 ns, and 1,446
cycles in revision D.
``make check-scan`` shifts a walking one and a random word
through every chain of the final netlists.

7 Supply
========

The block has one supply, VDD and VSS, on its M9 straps (section 2.1).
Static IR drop is at most 2% of the supply per rail, shared as 0.5% inside a
partition and 1.5% at the top.

The top's drop was computed with the supply fed from a bump array that the
chip must provide. Each rail's bumps lie on a 50 um grid, the two rails
alternating 25 um apart along rows 50 um apart, and each bump is a 16 um
pad over the M9 straps, taken as three source points on every strap of its
rail under the pad. A sparser array, or a pad that lands on fewer straps,
voids the top's drop figure.

Inside the block each partition is fed only at its landings, where the top's
M8 rows cross its M5 supply pins. The rows lie at 0.81 um (VDD) and 3.51 um
(VSS) above the partition's origin and then every 5.4 um, and every
partition stands at 8.1 um above the top's origin. A partition used in
another top needs the same grid.

The table gives the power at TT on the bench's workload, at each revision's
period, and the worst drop of each rail, from the sign-off runs of revisions
A and B (run r09, which gave the same figures as runs r07 and r08 for every
run that those had recorded) and of revision C (run r12).

=========== ======== ======== ======== ========== ========== ========== ========== ========== ==========
Level       Power A  Power B  Power C  Drop A VDD Drop A VSS Drop B VDD Drop B VSS Drop C VDD Drop C VSS
=========== ======== ======== ======== ========== ========== ========== ========== ========== ==========
gde_slice   25.84    26.44    26.89    0.167      0.286      0.174      0.291      0.179      0.295
gde_cal     12.73    12.99    13.17    0.379      0.309      0.388      0.316      0.394      0.321
gde_top     117.90   120.65   122.68   1.088      1.189      1.113      1.217      1.132      1.238
=========== ======== ======== ======== ========== ========== ========== ========== ========== ==========

Power is in mW and drop in % of the supply. A partition's power is one copy's.
The top's power is the whole block's, with the four slices and the engine,
and its drop is taken from the bump array.

8 Spare cells and metal-only changes
====================================

From revision D on, every level carries a field of spare cells for fixes in
metal alone. Each group holds two scan flip-flops, four inverters, three
NAND2 and three NOR2 gates, one each of AOI21, AOI22, OAI21, OAI22 and XOR2,
a BUFx4 for repair and its own tie-high and tie-low cells, all LVT. Groups
stand within 25 um of every register of the level's control logic
(specification, section 16). The table gives the field.

=========== ======= ======= ======== ============================================
Level       Groups  Spares  Share    Control logic covered
=========== ======= ======= ======== ============================================
gde_slice   15      300     1.07%    coefficient sets and commit logic
gde_cal     11      220     1.11%    fit, loop and split
gde_top     11      220     1.19%    bridge, registers, sequencer, store, broadcast
=========== ======= ======= ======== ============================================

The spare flip-flops are clocked and in the scan chains, so chains are longer
than in revision C by two flops a group (section 6 gives revision D's
lengths). Gate inputs are tied and outputs open.

A metal-only change is made as revision D1 was:

1. The RTL and bench changes are written as patches of the frozen sources
   (``eco/revd1/``), and the patched RTL is synthesized for reference.
2. Only the logic difference at the changed registers' D pins is mapped by
   hand onto free spares, reusing the nets that the base netlist already
   has, each spare taken nearest the pins that it will be wired to.
3. The changed nets are routed in a session where every other net is held
   as a special net, on the lowest layers that the change needs, and spliced
   into the layout. No cell is added, moved or resized, fill included.
4. The netlist is proved equal to the patched RTL, a per-layer XOR of the old
   and new GDS lists the changed masks, and the top is signed off again with
   the held masks under ``[frozen]``.

Revision D1 changed M2, M3 and M4 and vias V1 to V3 of the top, with every
base layer, M1 and V4 to M9 as in revision D. The partitions of D1 are those
of D. The ``ID`` register tells the revisions apart.

============== =============
Revision       ``ID``
============== =============
A, B, C, D     0x4744_0001
D1             0x4744_0002
D2             0x4744_0003
D3             0x4744_0004
============== =============

8.1 Pictures
------------

The pictures below are drawn by ``make pictures`` from the final layouts of
revisions D and D1. The layout is dimmed, and each spare group that a picture
marks is boxed and numbered as in its cell names (``spare_NN_*``). Spare
cells of the field are drawn in yellow.

.. image:: layout/gde_top_spares_revd.png
   :alt: revision D top with its eleven spare groups boxed

Revision D's top keeps its 11 groups in its own logic, six in the centre
column above the engine, three along the engine's east edge and two below it.

.. image:: layout/gde_cal_spares_revd.png
   :alt: revision D engine with its eleven spare groups boxed

The engine's 11 groups lie among its fit, loop and split registers in the
upper half, clear of its two macros.

.. image:: layout/gde_slice_spares_revd.png
   :alt: revision D slice with its fifteen spare groups boxed

A slice's 15 groups follow its coefficient registers up the west half, below
its two macros.

.. image:: layout/gde_top_metal_revd1.png
   :alt: revision D1 top with the changed nets and used spares marked

Revision D1's change over the whole top has its rerouted nets in yellow, its
extended nets in cyan and the 11 spares taken in magenta, ten of them in
group 07 and one NAND2 in group 05.

.. image:: layout/gde_top_metal_revd1_detail.png
   :alt: close view of the revision D1 change around spare groups 07 and 05

In the close view of the change, an extended net keeps its revision D wires
and gains a branch to its new pin, so it is drawn whole and may leave the
window.

9 Open items
============

Every level passes sign-off in the three revisions, revision A at 930 ps and
revision B at 893 ps (run r09), and revision C at 870 ps (run r12). The sign-off configuration's pending list
holds no row. These items are open for integration:

- the bump array of section 7, which chip integration must agree to;
- the partitions' landing grid of section 7, which a top other than this
  one must provide.

10 Compact derivative
=====================

The compact derivative serves a chip that places the equalizer beside its
iFFT in a region about 320 um wide. It is delivered as the hard block
``gde_top``, 320.004 x 214.92 um, with revision D1's function, registers and
``ID`` (0x4744_0002) at 870 ps. Its ports, port budgets (section 4), resets
(section 5) and test modes (section 6) are those of revision D1, and every
port group keeps its edge. As in the base block, the top's GDS holds the
partitions' layouts, signals are routed on M1 to M7 and the supply mesh lies
on M8 and M9. The specification derives the outline in its section 18.

10.1 Blocks
-----------

The four slices along the north edge are revision D's hardened slices,
unchanged, with the views of ``handoff/revD/gde_slice``. The engine stands
below slices 0 and 1. It is the engine's frozen RTL synthesized and laid out
again in a wide outline (the level ``gde_cal_wide``), with the module name
``gde_cal``. The top's own logic fills the strip east of the engine, under
slices 2 and 3. The table gives each block's origin, from the origin of
``gde_top``, and its outline.

============ ====================== ================ ==================
Instance     Master                 Origin (um)      Outline (um)
============ ====================== ================ ==================
``u_cal``    ``gde_cal``, wide      (8.1, 8.1)       144.018 x 45.9
``u_slice0`` ``gde_slice``, rev. D  (8.1, 62.1)      69.876 x 144.72
``u_slice1`` ``gde_slice``, rev. D  (86.076, 62.1)   69.876 x 144.72
``u_slice2`` ``gde_slice``, rev. D  (164.052, 62.1)  69.876 x 144.72
``u_slice3`` ``gde_slice``, rev. D  (242.028, 62.1)  69.876 x 144.72
============ ====================== ================ ==================

The layout puts every block on the placer's 48 nm grid, up to 48 nm east and
north of the origins above (the engine and slice 0 at 8.112 um from the
west edge). Channels between the blocks and at the edges are 8.1 um wide and
hold the top's repeaters.

The wide engine's pins lie on M5 on its south edge and on M4 on its east
edge. Its loopback pins lie on the south edge 2 to 40 um east of its tone
table, its clock, reset and test pins at the east end of the south edge
(``dfe_clk`` in the last 24 um of the core), and its ``cfg_``, ``tbl_``,
``est_`` and ``sts_`` pins on the east edge, facing the top's own logic.

10.2 Pins
---------

The layout places each group of the block's pins on the stretch of its edge
that faces the partition pins it feeds. The table gives the stretches, from
the block's origin, with the blocks at the origins of section 10.1. The
block's LEF gives every pin's centre.

====== ============================================ ===== ====== ====== ==========================
Edge   Ports                                        Bits  Dir    Layer  Along the edge (um)
====== ============================================ ===== ====== ====== ==========================
west   ``fh_*`` of lane 0                           37    in     M6     y 149.8 to 161.7
west   ``fh_*`` of lane 1                           37    in     M6     y 161.7 to 173.6
west   ``fh_*`` of lane 2                           37    in     M6     y 137.9 to 149.8
west   ``fh_*`` of lane 3                           37    in     M6     y 126.0 to 137.9
west   ``fh_frame_strobe``                          1     in     M6     anywhere on the edge
north  ``ifft_out_*`` and ``ifft_in_*`` of lane 0   73    both   M7     x 19.6 to 66.5
north  ``ifft_out_*`` and ``ifft_in_*`` of lane 1   73    both   M7     x 97.6 to 144.5
north  ``ifft_out_*`` and ``ifft_in_*`` of lane 2   73    both   M7     x 175.6 to 222.4
north  ``ifft_out_*`` and ``ifft_in_*`` of lane 3   73    both   M7     x 253.6 to 300.4
east   ``cfr_*``                                    144   out    M6     y 76.5 to 154.4
south  ``lb_*``                                     38    in     M7     x 17.6 to 59.6 at most,
                                                                        within 2 um of the
                                                                        engine's loopback pins
south  ``dfe_clk``                                  1     in     M7     x 152.1 to 160.2
south  ``dfe_rst_n``, ``test_mode``, ``scan_en``,   51    both   M7     x 164.1 to 242.0
       ``scan_in[23:0]``, ``scan_out[23:0]``
south  ``apb_*``, ``apb_clk``, ``apb_rst_n``        83    both   M7     x 242.0 to 318.0
====== ============================================ ===== ====== ====== ==========================

``VDD`` and ``VSS`` are M9 straps of 1.6 um over the whole height, the nets
alternating every 2.7 um, as in the base block. Lane k of every stream
belongs to slice k, which stands k-th from the west, and the ``ifft_`` pins
of a lane (37 outputs and 36 inputs) lie over its slice. The fronthaul lanes
run east over the slices to their slice, and the CFR lanes of slices 0 to 2
run east over the slices to the east edge, both on M6 and M7, so the chip
must not route over the block on those layers.

10.3 Clocks
-----------

``dfe_clk`` enters on the south edge in the channel between the engine and
the top's own logic, and ``apb_clk`` with the APB pins under slice 3. The
windows are those of the base block (section 3), and the chip must balance
its own registers to the mean arrival in the same way. The table gives
them.

================================= =============
Sinks                             Window (ps)
================================= =============
top's own registers               495 to 595
the five partition pins           225 to 265
a partition's sinks from its pin  270 to 330
every register, flat              495 to 595
================================= =============

Times are at SS on the extracted layout, without the on-chip-variation
derates, and the skew across every register is at most 100 ps. The top's
tree aims at 252 ps at the partition pins and at 570 ps at its own
registers.

10.4 Supply
-----------

The supply is fed from the bump array of section 7, laid over the new die,
and chip integration must still agree to it. Each rail's bumps lie on a
50 um grid, the two rails alternating 25 um apart along rows 50 um apart,
and each bump is a 16 um pad taken as three source points on every M9 strap
of its rail under the pad. Over this block that gives 24 bumps a rail, VDD
centred at x 25 to 275 um and VSS at x 50 to 300 um, every 50 um, in rows
at y 30, 80, 130 and 180 um. Static IR drop is at most 0.5% of the supply
inside a partition and 1.5% at the top.

Every partition's origin lies 8.1 um plus a multiple of 5.4 um above the
block's origin, the engine at 8.1 um and the slices at 62.1 um, so the top's
M8 rows at 8.91 um (VDD) and 11.61 um (VSS), then every 5.4 um, meet the
landing grid of section 7 in every partition.

10.5 Hand-off files
-------------------

``make handoff-compact`` writes one folder a module under the build
folder: ``handoff/compact/gde_cal`` for the wide engine,
``handoff/compact/gde_top`` for the compact top and
``handoff/compact/gde_slice``, a copy of revision D's slice views. Each
holds the files of section 1.1, the GDS, the LEF, Liberty at SS, TT and FF,
the final netlist, SPEF by corner and SDC by mode, with ``manifest.txt``.
The SDCs are those of revisions C to D1, with ``dfe_clk`` at 870 ps in
``func``. The top's GDS holds every partition's layout, so the chip places
one block.

10.6 Pictures
-------------

The pictures below show the compact top after placement and in its final
layout. The slices stand in a row along the north edge, the engine in the
south-west corner, and the top's own cells in the strip east of it.

.. image:: layout/gde_top_compact_placed.png
   :alt: compact derivative top after placement

.. image:: layout/gde_top_compact_final.png
   :alt: compact derivative top, final layout

11 Revision D2
==============

Revision D2 has revision D1's registers and function with six faults
mended (specification, section 19), the same outline, pins, port budgets, grid and bump array as the base, and
its timing views at 870 ps. Its slices are revision D's hardened blocks, and
its engine and top are new layouts of all layers. The engine's ports gain
``cfg_abort`` and ``cfg_seed_own``, which stay inside the block.

Software sees three changes. ``ID`` reads 0x4744_0003, a write to
``CAL_START`` with bit 9 set aborts a measurement whose window is still open,
and after ``apb_rst_n`` rises the first access served starts on the fourth
``apb_clk`` edge (section 5). The interface document lists what revisions A
to D1 and the compact derivative do differently, where D2 mends a fault.

``make handoff`` wrote revision D2's folder (``build/handoff/revD2``) at
commit 310939b, one subfolder a level with the files of section 1.1, the
slice's from revision D. The folders of revisions A to D1 and of the
derivative are made at commit 8895fb0.

The table gives revision D2's figures that integration reads (run r21),
beside revision D1's.

=============================== ================ ================
Figure                          Revision D1      Revision D2
=============================== ================ ================
top pin to partition pins       243.0 to 254.1   242.8 to 255.4
top pin to every register, flat 522.5 to 581.8   515.7 to 573.9
setup, flat, at 870 ps          +12.4 ps         +12.4 ps
hold, flat, at FF               +11.6 ps         +8.9 ps
power, whole block, workload    123.0 mW         123.1 mW
static drop, top                1.24%            1.24%
=============================== ================ ================

Insertion is in ps from the top's ``dfe_clk`` pin at SS.

12 Revision D3
==============

Revision D3 is the block to integrate from now on. It has revision D2's
registers and function with one more fault mended (specification, section
20), the same outline, pins, port budgets, grid and bump array as the base,
and its timing views at 870 ps. Its slices are revision D's hardened
blocks, and its engine and top are new layouts of all layers. The engine's
ports gain ``cfg_sw_write`` and ``cfg_sw_ant[4:0]``, which stay inside the
block, beside D2's ``cfg_abort`` and ``cfg_seed_own``.

Software sees two changes from revision D2. ``ID`` reads 0x4744_0004, and a
measurement of an antenna whose set software has written is void, with
``CAL_STATUS`` reason bit 3, until a commit pair has applied the written set
and ``CAL_LOOP_DELAY`` has passed (interface, section 4). A driver that
writes a set and then measures the antenna arms a commit and waits for it
first.

``make handoff`` writes revision D3's folder (``build/handoff/revD3``), one
subfolder a level with the files of section 1.1, the slice's from revision
D.

The table gives revision D3's figures that integration reads (run r23),
beside revision D2's.

=============================== ================ ================
Figure                          Revision D2      Revision D3
=============================== ================ ================
top pin to partition pins       242.8 to 255.4   241.7 to 260.2
top pin to every register, flat 515.7 to 573.9   520.8 to 575.3
setup, flat, at 870 ps          +12.4 ps         +12.4 ps
hold, flat, at FF               +8.9 ps          +9.8 ps
power, whole block, workload    123.1 mW         123.1 mW
static drop, top                1.24%            1.24%
=============================== ================ ================

Insertion is in ps from the top's ``dfe_clk`` pin at SS.

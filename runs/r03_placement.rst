================================
r03 Placement of every level
================================

1 Result
========

``make place`` at commit 3046ee2 synthesized and placed every level from the
committed files, the partitions first and the top on their placed views. The
figures come from ``build/LEVEL/report.txt``. Slacks are at SS in the
``func`` mode, from the placement estimate with ideal clocks and the SRAMs'
typical views with their 10% derate, so they are estimates.

=========== ================ ======= ===== ========= ========= =========== ================
Level       Core (um)        Cells   SLVT  WNS 930   WNS 893   TNS         Ends under 40 ps
                                                                           at 893
=========== ================ ======= ===== ========= ========= =========== ================
gde_slice   64.53 x 137.16   23,116  15.4% +52.0 ps  +15.0 ps  0           109
gde_cal     72.90 x 76.14    15,950  13.1% +81.0 ps  +44.0 ps  0           0
gde_top     390.42 x 155.52  10,649  13.8% +68.1 ps  +49.6 ps  0           0
=========== ================ ======= ===== ========= ========= =========== ================

Utilization is 53.0% in the slice and 54.4% in the engine. The top's
channels are 8.1 um wide and its die is 2.51 times as wide as tall.

2 Paths
=======

The slice's worst path at 893 ps runs from the tap registers through a Farrow
sub-filter product:

::

   Startpoint: u_td.s4_taps[101]$_DFF_P_
   Endpoint: u_td.u_farrow.g_channel[1].g_row[1].g_column[3].g_product.product[26]$_DFF_P_
   u_td.u_farrow...product[26]$_DFF_P_/D   839.70  824.66   15.04 (MET)

Of the 109 endpoints within 40 ps of failing at 893 ps, most are Farrow
sub-filter products and Horner partial products. Those are the ECO's first
targets.

3 Not run
=========

No clock tree, routing, extraction, hold analysis or power run was made on
these databases. The figures therefore carry no clock skew, no wire
extraction and no hold.

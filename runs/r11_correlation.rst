======================================================
r11 Extraction correlation before revision C's rounds
======================================================

1 What was run
==============

Revision B's rounds timed their results on the layout tool's own
extraction, and the slice's worst path read about 4 ps worse there than on
the sign-off parasitics. At 870 ps a round decides on paths a few ps apart,
so the two extractions were compared before revision C's first round.

``make correlate-gde_slice correlate-gde_top`` took revision B's final
layouts of run r09 (commit 65900d1, rebuilt identically by run r10) and
timed the worst 100 setup endpoints at 870 ps in the layout tool, once on
each of three SPEF files of the same layout:

============ ==========================================================
SPEF         Made by
============ ==========================================================
signoff      the sign-off command's run of revision B (``SS.spef``)
tool         the layout tool's extractor, as revision B's round wrote it
rcx          OpenRCX on the round's DEF (``flow/extract_rcx.tcl``)
============ ==========================================================

The endpoints and the nets of their worst paths come from the sign-off
parasitics. ``scripts/correlate_rc.py`` then compared the extractions net by
net, and fitted each one's resistance and capacitance per micron of each
layer and per via over every routed net of the layout (30,542 nets in the
slice, 19,135 at the top), from the wire lengths and via counts in the DEF.

2 Cause
=======

The layout tool's extractor is not OpenRCX. On the same rules file it reads
more capacitance on every layer, and most on the lowest routing layer, while
resistance agrees within 2% (the sign-off command sets the cut resistances
of the platform, which the layout tool's extraction reads about 0.5 ohm
lower a via). It also keeps only a fifth of the coupling as coupling and
grounds the rest. The fit per layer gives these capacitances, in fF a micron.

======== ============== ============== ======= ============== ============== =======
Layer    Slice, signoff Slice, tool    Ratio   Top, signoff   Top, tool      Ratio
======== ============== ============== ======= ============== ============== =======
M2       0.1603         0.1892         1.180   0.1538         0.1903         1.237
M3       0.1563         0.1680         1.075   0.0994         0.1083         1.090
M4       0.1052         0.1107         1.052   0.1509         0.1577         1.045
M5       0.1438         0.1478         1.028   0.1154         0.1204         1.043
M6       n/a            n/a            n/a     0.1194         0.1288         1.078
M7       n/a            n/a            n/a     0.1337         0.1341         1.003
======== ============== ============== ======= ============== ============== =======

On the nets of the slice's worst 100 paths the tool's total capacitance is
12.0% higher (362.1 against 323.2 fF), and at the top 6.3% higher. The
slice's Farrow paths run mostly on M2 and M3 between adjacent rows, which is
where the excess is largest, so the whole gap on its worst path is
capacitance. The layout tool's extraction options were tried on the
slice: couplings kept by pairs, exact pricing, OpenRCX's own reach and
depth, and its three older versions left the total 6.6 to 10.7% high, and a
context depth of one layer 3.4% high. Choosing a depth or version because it
lands near the sign-off figure would be tuning on the answer, so none was
taken.

3 Fix
=====

The rounds of revision C extract their parasitics with OpenRCX, as the
sign-off command does: ``write_round`` writes the DEF, and
``flow/extract_rcx.tcl`` reads it with the kit's LEFs, sets the via
resistances of the platform's ``setRC.tcl`` on the cut layers and extracts
with ``rcx_patterns.rules``. The round then times its result on that SPEF,
the next round starts from it, and revision C's partition views are written
on it. Revisions A and B keep their scripts and results.

4 Correlation
=============

The table gives the worst slack and the spread of (other - signoff) over
the 100 endpoints, in ps, at 870 ps.

========= ========= ============ ============ ============ ============ ============
Level     SPEF      Worst slack  Mean shift   Std dev      Least        Most
========= ========= ============ ============ ============ ============ ============
gde_slice signoff   -4.77        n/a          n/a          n/a          n/a
gde_slice tool      -9.06        -4.91        1.27         -7.99        -2.32
gde_slice rcx       -4.77        0.00         0.00         0.00         0.00
gde_top   signoff   +18.69       n/a          n/a          n/a          n/a
gde_top   tool      +7.90        -3.20        3.78         -13.78       +7.47
gde_top   rcx       +18.69       0.00         0.00         0.00         0.00
========= ========= ============ ============ ============ ============ ============

After the fix the round's parasitics equal the sign-off command's on every
net that was compared (resistance, ground and coupling capacitance), and
the SPEF files differ only in the ``*DIVIDER`` line. Revision C's top round
therefore starts from OpenRCX's extraction of revision B's final top rather
than waiting for revision B's top run, and its result was byte-identical to
that of a round started from the sign-off parasitics.

5 What was not closed
=====================

The layout tool and the sign-off command also time a few paths apart on the
same parasitics. On the slice's fronthaul input paths, whose input delay
counts from a register's clock pin behind a clock gate, the layout tool
takes that reference 2.0 ps earlier (312.9 against 314.9 ps at 893 ps), so
it reads those paths 2 ps better than sign-off. Register-to-register paths
agree to 0.1 ps (the slice's worst Farrow path read +18.23 in the layout
tool and +18.3 in flat timing on the same parasitics at 893 ps). This gap was not traced further, and
rounds keep it in their margin. Only the sign-off run judges a round.
Its cause was traced later, on run r15's build: the two programs choose
different reference registers for the input delays
(``r15_release.rst``, section 6).

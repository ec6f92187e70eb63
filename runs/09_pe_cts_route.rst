=========================================
Run 09: PE clock tree and routing
=========================================

1 Result
========

The PE was taken from its placement (run 05) through the clock tree,
global route and detailed route with ``make cts-pe grt-pe drt-pe`` on the
tree of commit ffd766e. Setup and hold were timed at SS and FF in one
session per stage, with 5% OCV and the specification's uncertainty, on
estimated wires up to the global route and on extracted wires after the
detailed route. The figures are listed below, from
``reports/*.corners.txt``.

=========  ==========  ========  ==========  ========  ==============  ==========
Stage      SS setup    SS hold   FF setup    FF hold   Cells, no fill  Area (um2)
=========  ==========  ========  ==========  ========  ==============  ==========
6_cts      +36.2 ps    +24.3 ps  +405.9 ps   +10.0 ps  55,884          10,558
7_grt      +25.9 ps    +31.5 ps  +410.4 ps   +10.1 ps  57,172          10,671
8_drt      +41.5 ps    +29.6 ps  +411.1 ps   +8.3 ps   57,172          10,671
=========  ==========  ========  ==========  ========  ==============  ==========

TNS is 0 at every stage and corner. Global routing on M2 to M5 ended with no
overflow and 16.6% of the capacity used; its tightest spot lies beside the
east macro column at 112%. Detailed routing ended with no violation and
381,658 um of wire. The kit has no antenna rules, so the antenna check has
nothing to find.

2 Clock tree
============

The tree has 1,025 buffers over 18,152 flip-flops, with skew bounded at
50 ps. The project's clock check measured the figures below at SS.

==========================  ===================  ===================
Figure                      Placed wires         Extracted wires
==========================  ===================  ===================
Mean insertion delay        302.2 ps             276.8 ps
Range                       287 to 315 ps        --
Skew                        28.4 ps              33.8 ps
==========================  ===================  ===================

The insertion delay misses the 200 ps target of the specification, and the
check fails on it. The deepest branches pass four buffers before a clock
gate and three or four after it. RVT clock cells gave 400 to 430 ps; LVT
clock buffers and LVT inferred gates gave about 300. Other cluster sizes,
buffer spacings and gate cloning gave 300 ps or worse. Reaching 200 ps
needs another clock gate structure or another clock pin position.

3 Not checked
=============

The scan-shift constraints were not timed on the routed PE, ``8_drt.v`` was
not proved equal to the synthesized netlist (it now holds LVT clock gates
and 3,632 hold buffers), no timing repair ran on extracted wires, and no
sign-off run was made. ``8_drt.summary.txt`` counts the 508,927 filler
cells; the counts above leave them out.

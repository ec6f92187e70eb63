=================================================
Run 12: PE layout with plain scan names and views
=================================================

1 Result
========

The PE was built again from synthesis to detailed route with
``make drt-pe final-pe`` on the tree of commit 77be657 (the RTL of 7fc3387
synthesizes to the same netlist: 49,125 cells, 18,104 registers). The
stitching now names its port buffers and nets without brackets
(``scan_in_0_scan_buffer``). The whole build took 2 min 39 s with four
threads. The figures equal those of run 09, from ``8_drt.corners.txt``:

=========  ==========  ========  ==========  ========  ==============  ==========
Stage      SS setup    SS hold   FF setup    FF hold   Cells, no fill  Area (um2)
=========  ==========  ========  ==========  ========  ==============  ==========
8_drt      +41.5 ps    +29.6 ps  +411.1 ps   +8.3 ps   57,172          10,671
=========  ==========  ========  ==========  ========  ==============  ==========

The clock report on extracted wires gives a mean insertion delay of
276.8 ps (258.2 to 292.0 ps, skew 33.8 ps) over 18,152 registers; the flow's
check fails on the 200 ps target.

2 Routed views
==============

``final-pe`` now also writes the partition's LEF, its pin order (528 pins,
526 on the south edge and the two supplies) and its Liberty views at SS,
TT and FF from the routed database, one corner a session, from the SDC
without driving cells, with the built tree and extracted wires. The SS
view's clock tree paths read 240.2 to 273.4 ps (earliest register) and
292.6 to 325.9 ps (latest) over its input slew table. The top's routed
stages read these views in place of copies of the placement's views shifted
by the insertion delay. A first write without ``-for_timing`` extraction
gave 152 to 234 ps: the timer had not seen the extracted wires.

3 Clock tree trials
===================

Five variants of the tree were built from the same placement to look for a
shorter insertion delay, each measured by the flow's clock report on
placement wires (the committed tree: 302.2 ps):

==========================================================  ===========  =======
Options added to the tree builder                           Insertion    Skew
==========================================================  ===========  =======
none (committed)                                            302.2 ps     28.4 ps
clusters of 30 sinks, 50 um across                          337.6 ps     25.6 ps
the same, BUFx24 root, BUFx16f tree, 120 um between cells   339.1 ps     35.4 ps
clusters of 50, 80 um, BUFx24 root, BUFx16f tree            331.8 ps     30.2 ps
clusters of 64, 100 um, BUFx24 everywhere, 200 um           306.8 ps     42.0 ps
==========================================================  ===========  =======

Larger clusters load the leaf buffers more and lengthen the tree. The
committed tree's deepest path passes nine buffers of 26 to 45 ps each from
the pin to the leaf, and a clock gate and one buffer more behind gates; the
200 ps target stays missed, as run 09 found.

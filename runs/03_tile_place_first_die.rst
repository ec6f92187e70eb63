======================================
Run 03: Top placement on the first die
======================================

1 Result
========

The top was placed on the first die of 358.4 x 256.0 um with the PE as a
block, before the die was grown. The figures at SS (5% OCV, 35 ps setup
uncertainty, ideal clocks) are listed below.

==================================  ==============
Figure                              Value
==================================  ==============
Synthesized cells                   50,376
Registers                           18,034
Placed cells                        69,999
Placed cell area (um2)              11,995
South band utilization              72.9%
Setup WNS, func                     -859.7 ps
Setup TNS, func                     -946.6 ns
Hold WNS                            +18.8 ps
Setup WNS, shift                    +588 ps
Placement overflow                  0.099
Trial global route overflow         1,390 tracks
==================================  ==============

2 Cause and fix
===============

The worst paths ran through the B data ID allocation of ``b_fetch``, a
search over 61 entries in the request cycle, and through long buffered
wires across the south band from ``row_dispatch`` to the channels and from
the north strip to the band. ``b_fetch`` now computes the next free ID a
cycle ahead into a one-hot register. The band was three times as full as
planned, because the top logic synthesizes to three times its estimate.
The die was grown (record 01), which gives the band 78.4 um of height.

3 Not checked
=============

The trial global route ran in a scratch folder. No detailed route, clock
tree or extraction was run on this die.

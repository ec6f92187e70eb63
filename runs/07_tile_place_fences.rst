======================================================
Run 07: Top placement with arbiter fences
======================================================

1 Result
========

The top was placed with ``make place-tile check-floorplan-tile`` on the
tree of commit 93ff776. Timing is at SS with
5% OCV, 35 ps setup uncertainty and ideal clocks. The figures before and
after the changes are listed below.

==========================  ===================  ===================
Figure                      Run 06               Run 07
==========================  ===================  ===================
Setup WNS, func             -214.9 ps            -61.6 ps
Setup TNS, func             -36.7 ns             -1.5 ns
Hold WNS                    +17.9 ps             +16.2 ps
Setup WNS, shift            +578.9 ps            +542.6 ps
Placed cells                76,675               69,664
Placed cell area (um2)      12,927               12,591
Crossbar strip use          25.7%                19.7%
Electrical violations       214                  268
Floorplan check             17 of 17 pass        17 of 17 pass
==========================  ===================  ===================

2 Cause and fix
===============

Both path families of run 06 ran through logic that the placer had put in
the middle of the die, because its cells carried no block name. The
request arbitration of each channel now sits in ``g_arbiter[c]`` of
``xbar_req`` and the return arbiter of each PE in ``g_port[p]`` of
``xbar_ret``, and the flow fences them beside their channel and under their
PE's return pins. ``b_fetch`` sets its readies as registers from the
queues' next state, keeps local copies of its bases and splits its address
adders with a precomputed carry.

Fourteen of the worst twenty endpoints now run from the configuration
registers in the north strip into the ripple adders of ``chan_if``; six run
from a reorder buffer's head valid bit into its macro's read address.

3 Not checked
=============

The result moved from +35 to -541 ps between near-identical runs (density
0.41 against 0.40, for example), and from -79 to -163 ps in three runs at
high repair effort before the last change, so one run is no proof of a
margin. ``scan_mode`` reaches the four PE pins with about 1,430 ps of slew:
the flow buffers no constant port. No equivalence check of the top was run.

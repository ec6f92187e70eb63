====================================
Run 06: Top placement on the new die
====================================

1 Result
========

The top was placed on the 512.0 x 358.4 um die with ``make place-tile
check-floorplan-tile`` on commit 1ba3de0, with the PE views of run 05. The
figures at SS (5% OCV, 35 ps setup uncertainty, ideal clocks) are listed
below.

==================================  ==============
Figure                              Value
==================================  ==============
Synthesized cells                   50,944
Registers                           18,404
Placed cells                        76,675
Placed cell area (um2)              12,927
South band utilization              31.6%
Crossbar strip utilization          25.7%
North strip utilization             14.8%
Middle channel utilization          28.0%
Setup WNS, func                     -214.9 ps
Setup TNS, func                     -36.7 ns
Hold WNS                            +17.9 ps
Setup WNS, shift                    +578.9 ps
Floorplan check                     17 of 17 items pass
==================================  ==============

2 Paths
=======

The worst paths are listed below.

=========  ====================================================  ====================================================
Slack      Start                                                 End
=========  ====================================================  ====================================================
-214.9 ps  ``g_channel[3].u_b_fetch.in_kind[0]``                 ``g_channel[3].u_b_fetch.in_index[12]``
-213.8 ps  ``u_xbar_ret.credit[0][0][3]``                        ``u_xbar_ret.credit[0][1][2]``
-195.7 ps  ``u_xbar_ret.credit[3][0][1]``                        ``u_xbar_ret.pop[3][0]``
-179.2 ps  ``g_channel[0].u_b_fetch.in_index[8]``                ``g_channel[0].u_b_fetch.g_data[0].entry[50]``
=========  ====================================================  ====================================================

The first path leaves ``b_fetch`` through its ready logic, crosses to the
request crossbar's channel arbitration, which the placer puts between the
four PEs' offer registers because its cells carry no block name, and comes
back to the request register of the same channel: about 250 ps of it are
repeaters. The second is the return arbiter of PE0, which reads the head
bits of the four channels across the die and updates its credits in the
same cycle. The register stages added on the cross-die credit, grant and
reset paths took the worst slack from -453 ps (on the previous RTL) to
-214.9 ps.

3 Not checked
=============

No trial global route was run on this placement.

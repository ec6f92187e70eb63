==========================================================
Run 33: The frozen RTL through the PE and the top's routes
==========================================================

1 Result
========

The RTL was frozen again at commit 201c4a1 with the second throughput
attempt (runs 28 and 29; specification, section 10). The PE was built
with ``make final-pe`` and the top with ``make final-tile``, four threads,
on the tree of commit 1938b86 (the stage scripts of the grid of run 31 and
the clock tree of run 32 merged). The PE routes clean and meets timing at
its new outline. The top stops at its global route, where the flow's own
floor of -100 ps ends the stage.

The PE's figures are listed below (slack in ps, estimated wires up to
``7_grt``, extracted at ``8_drt``).

==========  ========  ========  ========  ========  =======  ===================
Stage       SS setup  SS hold   FF setup  FF hold   Cells    Notes
==========  ========  ========  ========  ========  =======  ===================
synthesis   --        --        --        --        60,362   23,025 registers
5_place     +13.4     +19.6     --        --        65,451   13,030 um2, 54.1%
                                                             of the outline
6_cts       +41.3     +28.7     +356.9    +10.0     68,214
7_grt       +109.6    +30.6     +355.2    +10.2     69,711
8_drt       +115.3    +29.8     +365.8    +9.3      69,711   0 router markers
==========  ========  ========  ========  ========  =======  ===================

The outline is 120.4 x 286.47 um (34,491 um2), which misses the goal of
29,400 um2 (specification, section 7.1). The partition's clock tree has a
mean insertion delay of 310.6 ps at SS on the routed layout (``make
clock-pe CLOCK_FROM=8_drt``), within the 300 ps target and its 25 ps margin
(specification, section 9.2).

The top's figures are listed below.

==========  ========  ========  ========  =======  ==================================
Stage       SS setup  FF hold   Failing   Cells    Notes
==========  ========  ========  ========  =======  ==================================
synthesis   --        --        --        67,247   24,655 registers; 53,215 before
                                                   the change
5_place     -62.6     --        --        92,648   ideal clocks, placer overflow 0.097
6_cts       -91.4     +2.1      587       111,831  core_clk registers spread over
                                                   404.6 ps
7_grt       -108.5    +4.2      500       --       17,856 tracks of overflow on 16,093
                                                   gcell edges; stage stopped
==========  ========  ========  ========  =======  ==================================

2 Diagnosis
===========

A first build of the top on the tree of 00f546c stopped after its clock
tree at -183.6 ps: the AR grant, which comes late from the channel's
arbiter, reached the clock gates of ``b_fetch``'s ID and pending table
entries through the A data piece's size. The entries are now written in the
cycle after the grant (commit 201c4a1), and the path is gone.

The paths that fail after the clock tree now run from the R input
registers of ``chan_if`` (``r_id``) through the lookup of the ID's entry in
``b_fetch`` to the clock gates of the reorder buffer's head registers and
to its counts, at up to -91.4 ps. The register at the port starts these
paths, as the change means it to, and the lookup behind it is the same as
before. The spread of the clock arrivals comes from 18 registers,
the entries of ID 63 in channels 0, 1 and 3, which sit at 784 to 942 ps
behind their clock gate while the others end by 750 ps.

The global route's overflow grew ninefold from run 27 (2,019 tracks). The
south band is now 63.93 um high against 106.32 um in run 27 and 78.4 um in
run 21, since the PE grew to hold the throughput change, while the top
grew by 14,000 cells (the port stages, the eight W slots and the issue
stage for each PE) and the grid of run 31 added M5 straps over the
reorder buffer macros. The top does not fit the band as it stands.

3 Sign-off of the partition
===========================

The PE's whole sign-off ran with ``make signoff-pe SIGNOFF_RECORD=--record``
(59.6 min with four threads), started on the tree of commit be8c316; the
commits made while it ran changed none of the files that its checks read.
It ended SIGNOFF OPEN: 27 checks passed and the goal on the outline is on
the pending list (34,491 against 29,400 um2). Its figures, now the row of
``runs/signoff.csv``, are listed below.

==================================  ==============
Figure                              Value
==================================  ==============
Setup slack, SS                     +127.5 ps
Hold slack, FF                      +9.1 ps
Power                               56.9 mW
Static IR drop                      0.23%
Clock latency, skew, slew           312.6 ps, 31.7 ps, 35.4 ps
Lines and branches covered          100%, 99.6%
Mutants killed, in control          96.7%, 100%
==================================  ==============

DRC ran on 76 of the die's 377 windows, as the check draws them, and passed
with LVS, equivalence and the gate-level runs.

4 Next
======

The top needs area or less logic in the band: the storage that run 26 found
no requirement for (29 of 61 B data IDs a channel, the second table beat of
the row dispatcher, the copies of the configuration and the job totals),
logic moved to the middle channel and the north strip where it serves
them, and a register between the R input register and the ID lookup, which
the six-cycle return allows (four cycles are used).

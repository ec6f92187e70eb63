==============================================
Run 16: Top clock tree on M2 to M7, half rules
==============================================

The top's clock tree stage ran with ``make cts-tile`` on the placement of
run 15 (tree of commit 458c3d8 with the stage scripts of bd8ab33): root
BUFx24 and tree BUFx16f cells, non-default rules on the upper half of the
tree, clock nets on M2 to M7, and the tree evened out on trial global
routes before repair. The figures at the end of the stage, on the trial
routes, are listed below (``reports/6_cts.*``).

==========================  ===================================
Figure                      Value
==========================  ===================================
SS setup                    -40.8 ps, 4 endpoints, TNS -48.5
SS hold                     +11.5 ps
FF setup, FF hold           +238.5 ps, -8.0 ps (53 endpoints)
core_clk top registers, SS  552.0 ps mean, 506.1 to 671.0 ps
core_clk partitions, SS     548.9 ps mean (pin arrival plus 276.8)
Top minus partitions, SS    +3.1 ps
ahb_clk registers, SS       140.0 ps mean, 24.1 ps of skew
Cells                       96,975
==========================  ===================================

The tree builder reported that the rows had little room and built for a
slew of 62 ps at the registers; its own skew was 98 ps on estimated wires
against the 50 ps asked. The flow's clock report, on placement estimates,
read 498.3 ps of mean insertion against the 580 ps target and 169 ps of
skew, and failed on both.

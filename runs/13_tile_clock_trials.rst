=================================================
Run 13: Top clock tree trials and the job totals
=================================================

1 Result
========

The top was built again from synthesis through its clock tree on the tree
of commit 3a3f498 (RTL of 21ba3a5), with the routed partition views of
run 12, and the tree was then varied from one placement in scratch copies
of the stage scripts. Each trial ran the clock tree stage, which builds the
tree on estimated wires, evens it out on trial global routes and repairs
setup and hold on those routes. The core_clk figures of the top's
registers at SS, from the stage's clock reports, are listed below.

=======================================  ===========  ===========  ======  ======
Tree                                     Skew, built  Skew, trial  Setup   Hold
                                                      routes       (SS)    (SS)
=======================================  ===========  ===========  ======  ======
BUFx24 root, BUFx16f tree, rules on all  87.6 ps      151.6 ps     -37.8   -36.7
levels, clock nets on M4 to M7
the same, slew aim 45 ps                 94.1 ps      219.6 ps     -45.0   -31.1
the same, clusters of 20 sinks           71.5 ps      242.6 ps     -54.2   -101.6
rules on the upper half, M2 to M7        85.2 ps      122.9 ps     -20.6   +3.1
rules on all levels, M2 to M7            85.2 ps      267.1 ps     -55.3   +6.3
=======================================  ===========  ===========  ======  ======

The first row is the committed tree's own run; the next four were built
from the placement of section 3. Run 11's tree, with the builder's default
cells, gave 202.4 ps of skew on the trial routes.

2 Cause
=======

The trees are balanced on estimated wires, and the trial routes moved the
latest registers 100 to 200 ps later. Over all clock nets the trial routes
carry 9% more wire capacitance than the estimate (26,630 fF against
24,350 fF), but single nets up to 60% more: a trunk net of the builder's
level 8 went from 33.9 to 55.1 fF. Those nets carry the non-default rule of
double width and spacing, which the builder puts on every level when
hardened blocks cover over a quarter of the core, and they detour round the
crowded south band. Keeping the rule to the upper half of the tree and
letting the clock nets use M2 to M7 cut the spread on the trial routes to
123 ps. The flow takes that tree (run 16).

3 Job totals
============

The placement of this tree's netlist missed setup by 170.5 ps (83,062
cells, 13,437 buffers from setup repair) on the sum of the PEs' product
counts: a 32-bit ripple chain of MAJ cells from the no-rows select, whose
copy sat far from the adders. Synthesis maps adders as ripple chains of
about 30 ps a bit at SS. The totals were first registered after the select
and added in halves (7fc3387), which still missed by 42.4 ps on a 16-bit
sum of five operands, and then added in half-width steps of two operands
and a carry over three cycles (458c3d8), which met: run 15.

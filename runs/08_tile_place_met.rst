==========================================
Run 08: Top placement with setup met
==========================================

1 Result
========

The top was placed with ``make place-tile check-floorplan-tile`` on the
tree of commit b57818d, with the PE views of run 05. Timing is at SS with
5% OCV, 35 ps setup uncertainty and ideal clocks. The figures are listed
below against run 07.

==========================  ===================  ===================
Figure                      Run 07               Run 08
==========================  ===================  ===================
Synthesized cells           --                   53,017
Registers                   --                   19,485
Setup WNS, func             -61.6 ps             +0.5 ps
Setup TNS, func             -1.5 ns              0
Hold WNS                    +16.2 ps             +19.7 ps
Setup WNS, shift            +542.6 ps            +474.6 ps
Placed cells                69,664               69,912
Placed cell area (um2)      12,591               12,505
South band use              30.8%                30.8%
Electrical violations       268                  87 (slew only)
Floorplan check             17 of 17 pass        17 of 17 pass
==========================  ===================  ===================

2 Cause and fix
===============

Fourteen of the worst paths of run 07 ran from the configuration registers
in the north strip into ripple adders in ``chan_if``. ``chan_if`` now keeps
local copies of the C bases, loaded while the channel is idle, and adds
write addresses in two halves with a precomputed carry; ``row_dispatch``
counts its table page in a register. A reorder buffer's head valid bits fed
both its own read address and the return fences under all four PEs; they
are now kept twice, with an assertion that the copies agree. Two paths that
the first run of this change exposed, from ``A_ROWS`` into the row count
and from the channels' idle flags into the job's finished AND, got a local
copy and a register. The flow now builds a buffer tree for ``scan_mode``,
a constant port that had reached the PE pins with about 1,430 ps of slew.

The tightest paths left are the job's product and overflow adders
(``products_low`` to ``job_products``, +0.5 ps), then the PE ``scan_out``
ports (+10.7 ps).

3 Not checked
=============

One placement run gave this result; the design moved by tens of ps between
near-identical runs before (run 07). 87 slew violations of 1 to 213 ps
remain in function mode and 673 in shift mode. The top's synthesized cells
exceed the 48,000 that sign-off's size check allows. No equivalence check
of the top was run.

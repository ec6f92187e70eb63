==============================================================
Run 28: Throughput, first attempt: 64 run slots, eight W slots
==============================================================

1 Change
========

Run 25 found a row holding its run slots through two memory round trips and
four W slots whose credits returned only for whole bursts. The first
attempt is the change of the specification's section 10: 64 run slots and
nine rows a lane, a 12-beat A buffer, eight W slots with a credit for each
beat, and every AXI input registered at its port, with the findings of its
design review (design review, section 3). The figures below are from the
tile bench built with Verilator (``--binary --timing``) on the merged tree
of this run, ``+test=workload +period_ns=1.176``.

==============================================  =========  ======
Tree                                            Products   Cycles
                                                per cycle
==============================================  =========  ======
Run 25, before the change                       3.99       8,215
``chan_if`` alone: inputs registered, port      3.73       8,774
stages, the PE still on four whole-burst
W credits
The whole change                                4.15       7,896
==============================================  =========  ======

Every run of the bench passes on the whole change, the twelve of the
bench's table, after one fault that the new reset test found was fixed
(the top now drops the PEs' valids and credits in the first cycle after its
reset; tb/README.rst, section 4).

2 What limits it
================

Probes in scratch copies of the bench (not kept) showed the lanes no
longer the limit: they turned rows away in 0 to 104 of the 7,896 cycles
and held 41 to 46 of their 64 slots. The B data issue stage of
``b_fetch`` waited for room in the reorder buffer partition of one PE (32
beats a PE and channel, reserved a whole burst at AR issue) in 1,475 to
2,934 cycles a channel, and since it stops for one PE's partition it holds
back the reads of the others. That backs up the request crossbar, so each
PE's table requests stalled in about 5,000 cycles, and ``a_fetch`` held rows
back and ran out of A credits. A scratch copy with partitions of 64 beats
reached 4.62: the lanes then turned rows away in 1,175 to 1,933 cycles, a
row held its slots 708 cycles against the 483 of the budget, and a data
beat waited 51.5 cycles from the R port to the head of its partition. The
design review had named the partitions (finding T4). The budget of
section 9.1 does not allow for an issue stage that stops for one PE.

3 Cost
======

The PE grows from 49,125 to 60,362 synthesized cells (18,104 to 23,025
registers), and its placed area from 10,257 to 13,007 um2, so its outline
at 54% grows to 34,491 um2 (specification, section 7.1). Synthesis of
``chan_if`` alone put its registers from 1,022 to 1,573 a channel, most of
them the four added W slots.

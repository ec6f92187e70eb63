====================================================
Run 30: Reorder buffer shared with a floor per PE
====================================================

1 Measurement
=============

The tree of run 29 (commit 514820e, an issue stage for each PE in
``b_fetch``) was run with the lifetime monitor and a bound probe of
``b_fetch`` and ``rob`` that was compiled in for the scratch build only.

::

    obj/Vspgemm_tile_tb +test=workload +lifetimes +lifetime_dump=rows.txt

With the head-of-line blocking gone, each PE's issue stage waited for its
own partition of 32 beats in 736 to 4,113 of the 6,689 cycles, and on each
channel some stage waited in 3,500 to 4,883 cycles. In those cycles 101 to
110 of the buffer's 128 beats were reserved. A partition held only 3.7 to
6.7 beats on average, against 19.0 to 25.1 reserved: the reservation of a
burst lasts from its AR to the release of its last beat, about 140 cycles,
so most of a partition is held for beats still in memory. A PE whose rows
came in a burst was turned away while the other partitions of the channel
had room, as finding T4 of the design review predicted.

2 Change
========

The 128 slots of a channel's reorder buffer are shared. Each PE's stored
beats form a list of slots in arrival order, with a link register for each
slot, so a beat still never waits for a beat to another PE. A beat is
written into the lowest free slot, found a cycle ahead like the free ID of
``b_fetch``, and the slot is free again a cycle after the beat is loaded
into the head. A read made ahead for a streaming partition follows the
link of the list's first slot. In ``b_fetch`` each PE reserves against a
floor of 16 beats, enough for the longest piece, and beyond it from a pool
of 64 beats shared by the four PEs, so a PE whose beats cannot drain holds
at most 80 and every other PE keeps its floor. The space shown to a stage
is the rest of its floor and the free pool, so the issue checks are
unchanged. The specification (sections 4.7 and 9.1) and the interface
specification (section 3.2) say so.

3 Result
========

The runs below were made from the same commands with the changed tree.
Every run of the bench's README ends ``BENCH PASS``, and run ``latency``
still puts all 61 B data IDs of every channel in use. The figure is worse
than that of run 29.

=====================================================  =======  =======
Figure of the workload run                             Run 29   Run 30
=====================================================  =======  =======
``products_per_cycle``                                 4.90     4.70
``cycles``                                             6,689    6,977
Stage cycles waiting for reorder buffer space, per PE  736-     457-
and channel                                            4,113    3,125
Beats held in a PE's partition (mean)                  3.7-6.7  3.8-14.2
R port to ROB head, B data (mean / max)                33.6 /   54.4 /
                                                       141      272
Last data AR to last data beat in the lane (mean)      169.8    203.2
Run slot hold (mean)                                   664.3    689.5
Lanes' refused cycles                                  163-     1,098-
                                                       1,069    2,183
=====================================================  =======  =======

The stages waited less for space, but the beats then waited longer in the
buffer. A PE that took the pool collected up to 14 beats on average in one
channel's list, which drain to it no faster than before, while the other
PEs fell back to their floors of 16, below the 19 to 25 beats that they
held reserved in run 29. A row completes with the slowest of its eight
reads, so the longer queues behind the busiest PEs lengthened the data
phase by 33 cycles and the run slot hold by 25.

4 What limits it now
====================

The drain of a partition to its PE. A probe of each PE's return port
classified every cycle of both trees as below.

=====================================================  ==========  ==========
Cycles of a PE's return port                           Run 29      Run 30
=====================================================  ==========  ==========
Beat sent (384 A and 4,096 B)                          4,480       4,480
Head shown, but its lane has no credit                 384-638     436-835
No head shown, while beats of the PE are stored or a   804-1,126   863-1,018
head has just been popped
Nothing for the PE                                     625-786     671-1,124
=====================================================  ==========  ==========

The largest share of idle cycles falls where the PE's beats are stored but
no head is shown. A partition's head is masked for the cycle after its pop,
because the pop reaches the channel a cycle late, and is refilled through
the one read port of the macros, which the four partitions share and which
drops a read made ahead when the head does not pop. Each partition thus
had stored beats behind an empty head in 1,727 to 2,497 cycles in run 29
(1,671 to 2,460 in run 30) while it released 944 to 1,164 beats, so a
partition drains at well under one beat per cycle. Lane credits follow. Either fix shortens the time a beat holds
its reservation, which is what both the fixed and the shared partitions
run short of.

5 Outcome
=========

The change is not kept. The design stays at the tree of run 29 (commit
514820e), the best of the three attempts, and the record stays as the
third attempt's.

6 Not checked
=============

The change was not synthesized or placed. It adds 128 link registers of
seven bits, a 128-slot free search and a 128-way select of the link on the
macros' read address, which may not close at 850 MHz, and the space
registers now form from a sum over the four PEs behind the late grants.
The floor and pool sizes were chosen from the longest piece and not
varied. The bound probes are not part of the project.

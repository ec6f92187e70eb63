===============================================
Run 29: B data issue stage for each PE
===============================================

1 Measurement
=============

The RTL of 64 run slots, nine rows a lane, a 12-beat A buffer, eight W
slots and registered AXI inputs (commit 2dbe475) was built as the bench's
README describes and run with the lifetime monitor. A bound probe that
counts the states of ``b_fetch`` and ``rob`` in every cycle was compiled
in beside it for the scratch build only.

::

    obj/Vspgemm_tile_tb +test=workload +lifetimes +lifetime_dump=rows.txt

The run ends ``FIGURE products_per_cycle 4.15`` and ``FIGURE cycles 7896``.
The lanes refused rows in 0 to 104 cycles and held 40.7 to 46.0 of their
64 slots, so the run slots were not the limit. The read path was. A B data
request waited 31.6 cycles on average (473 at most) between the PE's pin
and the request crossbar's take, against 6.0 for a table request. The
probe counted the cycles below on each channel.

=====================================================  =====  =====  =====  =====
Cycles of the B data issue stage, of 8,030             Ch 0   Ch 1   Ch 2   Ch 3
=====================================================  =====  =====  =====  =====
Row waits for space in its PE's partition              1,968  1,475  2,130  2,934
Row waits for the last beat of its earlier piece       168    341    988    826
B data queue full (two rows)                           1,541  1,313  2,423  3,121
B data readiness low at the crossbar                   1,857  1,587  2,786  3,599
=====================================================  =====  =====  =====  =====

While the stage waited for one partition, the whole reorder buffer held
only 16 to 19 beats and had 86 to 97 of its 128 beats reserved, so the
other three partitions had room for the rows queued behind. The single
issue stage in arrival order made one PE's full partition, or one row's
second piece (a B row split at 4 KB waits about 100 cycles for its first
piece), stop the reads of every PE, which then backed up the two-row queue,
the channel's B data readiness and the request crossbar.

2 Change
========

``b_fetch`` now has a B data queue of two rows and an issue stage for each
destination PE. A register picks the stage shown to the AR arbiter, staying
on a ready stage until it is granted and then moving on to the next ready
stage in turn, so the AR path gains only a four-way select behind a
register. A row takes its ID, the lowest free one, with the AR of its first
piece rather than in the request register, because a row may now wait in
its PE's queue while later rows of other PEs go ahead. The free ID is
found a cycle ahead both with and without the ID shown, so the late grant
only selects between them. B data readiness is given for each PE's queue,
and the request crossbar carries it to each PE (48 more registers in
``xbar_req``). The specification (section 4.7) and the interface
specification (section 3.2) say so. The lifetime monitor follows the new
signals.

3 Result
========

The runs below were made from the same commands with the changed tree.
Every run of the bench's README ends ``BENCH PASS``, and run ``latency``
still puts all 61 B data IDs of every channel in use.

=====================================================  ======  ======
Figure of the workload run                             Before  After
=====================================================  ======  ======
``products_per_cycle``                                 4.15    4.90
``cycles``                                             7,896   6,689
PE pin to crossbar take, B data (mean / max)           31.6 /  22.3 /
                                                       473     215
Queue to issue stage, B data (mean)                    5.5     13.5
Issue stage to AR grant, B data (mean)                 3.3     9.8
R port to ROB head, B data (mean)                      23.6    33.6
Run slot hold (mean)                                   676.2   664.3
Lanes' refused cycles                                  0-104   163-1,069
Read port busy                                         0.56-   0.66-
                                                       0.59    0.70
=====================================================  ======  ======

4 What limits it now
====================

The partitions. With the blocking gone, each PE's stage waits for its own
partition: a probe of the changed tree counts 736 to 4,113 of 6,700 cycles
per stage with the stage's row not fitting its 32 beats, and on each
channel some stage waits in 3,500 to 4,883 cycles. In those cycles 101 to
110 of the 128 beats are reserved, while the mean occupancy of a partition
is only 4 to 7 beats: the reservations are for beats still in memory,
about 20 to 25 of every partition's 32 on average. The partitions now
round off the reads more than the total does, which is finding T4 of the
design review.

5 Not checked
=============

The change was not synthesized or placed. The pick register keeps the AR
select short, but the four stages add about 550 flip-flops to each
channel's ``b_fetch``, and the ID grant now drives the clock gates of the
ID table, as the table read grant already drives those of the pending
table entries. The bound probe is not part of the project.

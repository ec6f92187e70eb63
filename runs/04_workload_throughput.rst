=====================================
Run 04: Sustained workload throughput
=====================================

1 Result
========

The workload run of the tile testbench (512 x 512 operands, 8 nonzeros per
row, memory latency 64 to 128 cycles) prints the figure
``products_per_cycle`` from the start command to the last write response.
The target is 5.6. The figures below are from ``signoff run
signoff/spgemm_tile.toml --only design,bench``. Several units changed at
the same time, so only the first and the last row were measured on a
committed tree alone. The others were measured on a working tree that held
the change named and, in places, unfinished work on other units.

=========================================================  =========  ======  ==================
Step                                                       Products   Cycles  Tree
                                                           per cycle
=========================================================  =========  ======  ==================
First complete tile                                        3.07       10,665  commit 8f917d9
Eight request slots, oldest-first per channel, ID          3.35       9,790   working tree
computed ahead in ``b_fetch``
Four W slots, AW sent ahead of its data                    3.94       8,307   working tree, with
                                                                              the first lane
                                                                              change below
Lane frees run slots at leaf load, A pieces sized to       4.10       7,994   working tree
credit
Register stages on cross-die credit, grant and reset       3.99       8,215   commit 1ba3de0
paths
=========================================================  =========  ======  ==================

On a fixed copy of commit f223944 the lane changes alone took the figure
from 3.65 to 4.10, in three steps: run slots freed at leaf load (3.93), A
pieces sized to the credit in hand (4.03), and the request step no longer
waiting on write-port conflicts (4.10).

2 Diagnosis
===========

With four request slots the PE waited for a request credit in half of its
cycles, and a stalled channel blocked the requests of the others behind it.
After the request path was widened, a monitor on the workload run showed
the PEs waiting for a credit in under 1% of cycles, the read ports 47% busy
and the reorder buffers mostly free. The lanes refused new rows 90% of the
time, holding 3.8 of the four rows that 32 run slots allow at 8 runs a row.
A row lived about 573 cycles from admission to freeing: 17 to its last B
table request, 171 more until its queue space was reserved, 55 until its
merge started and 330 until its run slots were freed, which happened only
when its end token left the lane. The target needs about 364.

With four W slots a new burst's AW waited until its data was buffered, and
the memory model raises ``wready`` only after an AW, so bursts of the two
lanes no longer overlapped. Sending the AW ahead of the data recovered more
than the loss.

3 Open
======

The figure is below the target. A row now holds its run slots for 420 to
450 cycles: about 175 from admission to its last B table entry, 20 to
reserve and issue its data requests, 207 until its last run's data is in
(each run waits 131 to 137 cycles from request to first beat against a mean
memory latency of 96, so about 38 cycles are spent in the top's request and
return path) and 25 until its leaves are loaded. With 32 run slots and 8
runs a row this allows at most about 5.3 products per cycle even with a
perfect lane. Reaching 5.6 needs more run slots per lane or a shorter path
through the top, which move the architecture. Four W slots also stall the
lane output 30% of the time: a scratch copy with eight gave 4.21 against
4.10.

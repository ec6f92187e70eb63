=====================================
Run 04: Sustained workload throughput
=====================================

1 Result
========

The workload run of the tile testbench (512 x 512 operands, 8 nonzeros per
row, memory latency 64 to 128 cycles) prints the figure
``products_per_cycle`` from the start command to the last write response.
Each figure below is from ``signoff run signoff/spgemm_tile.toml --only
design,bench`` on the commit named. The target is 5.6.

=========  =====================================================  =========  ======
Commit     Change                                                 Products   Cycles
                                                                  per cycle
=========  =====================================================  =========  ======
8f917d9    first complete tile                                    3.07       10,665
07749a8    eight request slots, oldest-first per channel, ID      3.35       9,790
           computed ahead in ``b_fetch``
fc7af46    four W slots, AW sent ahead of its data                3.94       8,307
=========  =====================================================  =========  ======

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

The figure is below the target. The next step frees a row's run slots when
its leaves are loaded, not when its end token leaves. Beyond that, the
record of the request path lists changes that need the architecture to
move: more run slots per lane, and the latency budget, which uses the mean
latency where a row waits for the slowest of eight reads in each of its two
dependent steps.

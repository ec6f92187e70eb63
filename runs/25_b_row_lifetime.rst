===========================================
Run 25: Lifetime of a B row in the workload
===========================================

1 Measurement
=============

The workload run was repeated with the bench's lifetime monitor, which
times every stage of each B table read and B data read from the PE's
request to the lane, and every segment of the time for which a row holds
its run slots. The tree is commit 74b30a7 (the RTL of 09fd6b6 with the
monitor and the occupancy model added), built as the bench's README
describes into a scratch folder. The figures come from the commands below,
run from the project root.

::

    obj/Vspgemm_tile_tb +test=workload +lifetimes +lifetime_dump=rows.txt
    obj/Vspgemm_tile_tb +test=latency +lifetimes
    tb/slot_occupancy.py rows.txt

The run still ends ``FIGURE products_per_cycle 3.99`` and ``BENCH PASS``,
and the monitor matched every beat at every stage (no ``LIFETIME ERROR``
line). The request path of the 4,096 table reads (T) and 4,096 data reads
(D) is listed below in cycles. A data read is one piece except for 24
rows' pieces after the first.

=============================================  ===========  ===========
Stage of a read request                        T mean/max   D mean/max
=============================================  ===========  ===========
Made in the PE to its arbiter's grant          0.8 / 60     0.7 / 61
Grant to the PE's ``req_valid`` pin            1.0 / 1      1.0 / 1
PE pin to the request crossbar's take          4.1 / 32     9.4 / 218
Take to ``b_fetch``'s request register         1.0 / 1      1.0 / 1
Queue to the B data issue stage                --           2.7 / 134
Queue or issue stage to the AR grant           1.2 / 31     1.6 / 73
AR grant to ``arvalid`` at the port            1.0 / 1      1.6 / 134
``arvalid`` to the AR handshake                0.0 / 0      0.0 / 0
AR handshake to the first R beat (memory)      114.2 / 166  98.5 / 198
=============================================  ===========  ===========

The return path of the 4,096 table entries and 12,288 data beats is listed
below. The ROB head stage includes the R input register.

=============================================  ===========  ===========
Stage of a returned beat                       T mean/max   D mean/max
=============================================  ===========  ===========
R port to the ROB partition's head             10.8 / 84    14.5 / 78
Head to the return crossbar's grant            0.5 / 10     0.5 / 15
Grant to the PE's ``ret_valid`` pin            1.0 / 1      1.0 / 1
PE pin to the PE's input register              1.0 / 1      1.0 / 1
Input register to the lane's take              2.7 / 19     5.0 / 21
R port to the PE's input register              13.3 / 89    17.0 / 84
=============================================  ===========  ===========

The lifetime of the 512 rows, from admission to a lane until their run
slots are freed, is listed below.

=============================================  ======  ===  ===
Segment of a row's run slot hold               Mean    Min  Max
=============================================  ======  ===  ===
Admission to the last B table request          28.8    9    149
Last table request to its grant in the PE      1.0     0    24
Grant to the last table entry in the lane      152.8   104  234
Last entry to the last data request granted    22.7    12   134
Last data request granted to its AR            36.0    7    200
Last data AR to the last data beat in lane     153.3   76   246
Last data beat to the leaves loaded            36.9    4    243
Leaves loaded to the slots freed               1.0     1    1
Admission to the slots freed                   432.5   367  659
=============================================  ======  ===  ===

Over the 8,259 cycles from the start, each lane refused a row in 2,773 to
3,843 cycles and held 26.2 to 27.6 of its 32 slots on average. The read
ports were 54% to 57% busy, the write ports 49%, and the PEs' return ports
54%. In 29% to 31% of cycles ``c_write`` had a burst ready and waited for W
credits, and each lane's output was stalled for 2,327 to 2,490 cycles. The
first R beat came 76 cycles after the start, the first W beat 603 cycles
after it, and the last W beat 222 cycles after the last R beat.

In the ``latency`` run, the 1,473 B data beats that met no other beat for
their PE in the return path reached the PE's input register 4 cycles after
the R port (at most 6, where an A beat or a lane credit delayed them), so
the return is 3 cycles to the PE pin and 4 to its input register.

2 Diagnosis
===========

A row makes two memory round trips while it holds its slots: the table
lookup and the data fetch each wait for the slowest of eight reads, which
averages about 121 cycles at a latency of 64 to 128. Table reads share ID 2
and return in order, so they see 114 cycles against 98.5 for data. The
top's request and return path adds about 25 cycles to a table read and 40
to a data read, mostly waiting for ``b_fetch``'s data readiness and behind
the lane's insert (lane credits) rather than in registers. A shorter path
cannot recover the 66 cycles by which the hold exceeds the 366 that 5.6
allows with 32 slots.

The write path is a second limit. A burst starts only when the top has W
slots for all its beats, so with four slots and a four-cycle credit loop a
channel sends at most about one four-beat burst in eight cycles. The write
ports ran at 0.49 beats a cycle, close to that limit, while the workload
needs 31.4 W beats a row, or 0.69 a cycle a channel at 5.6.

3 Estimates
===========

The occupancy model replays the job 20 times with the rows' measured table
and data phases, merges in row order, frees slots at leaf load and shares
a write server between a PE's lanes. It reproduces the as-built figure.
The candidates are listed below as the mean and the lowest of the replays.
"Registered ports" adds two cycles to each phase, and the queueing
allowance covers the read and return ports at about 80% busy.

================================================================  =====  ======
Candidate                                                         Mean   Lowest
================================================================  =====  ======
As built: 32 slots and 5 rows a lane, 4 W slots                   3.97   3.81
Eight W slots alone                                               4.29   4.12
Table lookup ahead of slot allocation alone                       4.16   4.09
64 slots and 9 rows a lane alone                                  4.17   4.10
Top path 20 cycles shorter, eight W slots                         4.45   4.30
Table lookup ahead (64-entry buffer a PE), eight W slots,         5.84   5.41
registered ports
The same, reserved at admission, 40 and 20 cycles of queueing     5.67   5.42
64 slots and 9 rows a lane, eight W slots, registered ports       6.41   6.20
The same, 40 and 20 cycles of queueing                            6.13   5.91
The same, write ports at 0.8 beats a cycle                        5.75   5.60
================================================================  =====  ======

At equal storage (64 run entries a PE) the larger run table beats the
table buffer, because a row's table and data phases then share one pool:
the buffer holds a row for its 183-cycle table phase and the slots for its
data phase, and neither can lend to the other. No change without eight W
slots passes 4.5.

4 Not checked
=============

The occupancy model has no read or return port: their limits (7.2 and 7.3
products a cycle) enter the specification's budget as bounds, and their
queueing only as the allowance. The monitor names RTL signals and its slot
fields are 5 bits wide, so it must follow the lane's change. Its figures
in a run with a reset in mid-job are not meaningful. An RTL trial of the
chosen change was not run.

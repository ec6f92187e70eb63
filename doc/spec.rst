=====================================
SpGEMM Tile Specification
=====================================

1 Design
========

The SpGEMM tile computes C = A x B for sparse matrices by the row-wise
product. Row i of C is the sum, over the nonzeros A[i,k], of A[i,k] times
row k of B. The tile has four processing elements (PEs). PE p owns the output
rows p, p+4, p+8 and so on. It streams the nonzeros of an A row, fetches the
B row of each nonzero, scales it by the A value and merges the scaled rows by
column index in its sorting queues, adding the values of equal column
indices in FP32. It then writes the finished C row.

The matrices are stored in the cyclic channel sparse row format (C2SR) of
the MatRaptor reference (slides "C2SR for Sparse-Sparse MM"). Row r of A, B
and C lives on memory channel r mod 4 at local row index r div 4. PE p
therefore reads its A rows and writes its C rows on channel p only, and a B
row is read from its own channel and returned to the requesting PE through a
4x4 crossbar.

The tile has two levels. The partition ``spgemm_pe`` is hardened once and
placed four times (``u_pe0`` to ``u_pe3``). The top ``spgemm_tile`` holds the
four PEs, the row dispatcher, the channel interfaces, the B row fetch units,
the reorder buffers, the request and return crossbars, the AHB-Lite register
block with its clock-domain crossing, and the pass-through link of the chip's
east-west network.

The main figures are listed below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock ``core_clk``        850 MHz (1.176 ns) at SS, 0.63 V, 100 C
Fabric clock ``ahb_clk``       500 MHz (2.0 ns), asynchronous
Scan shift                     100 MHz on both clocks (mode ``shift``)
Peak rate                      8 products per cycle (4 PEs x 2 lanes)
Sustained target               5.6 products per cycle (70% of peak)
Memory interfaces              4 AXI4 managers, 128-bit data, 40-bit address
Configuration interface        AHB-Lite subordinate, 32-bit
Pass-through link              288 bits each way, two register stages
SRAM macros                    32 ``fakeram_256x64``, 8 ``fakeregfile_128x64``
Cells, planned                 49,000 per PE (``LANES`` = 2), 53,000 at
                               the top, from trial synthesis
=============================  ==========================================

2 Data formats
==============

2.1 Matrix elements
-------------------

An A or B element is 40 bits wide. The column index is in bits 39 to 16 and
the BF16 value in bits 15 to 0. Three elements fill bits 119 to 0 of a
128-bit beat, element 0 in bits 39 to 0, element 1 in bits 79 to 40 and
element 2 in bits 119 to 80. Bits 127 to 120 are written as zero and ignored
on read. A row starts on a beat boundary and takes ceil(n / 3) beats for n
elements. The elements of a row are sorted by strictly increasing column
index.

A C element is 64 bits wide, with the column index in bits 55 to 32, zero in
bits 63 to 56 and the FP32 value in bits 31 to 0. Two elements fill a beat,
element 0 in bits 63 to 0. A C row starts on a beat boundary. When a row has
an odd number of elements, the upper half of its last beat is not written
(write strobes 0x00FF).

2.2 Row tables
--------------

Each channel holds a row table for each matrix. Entry j of the table on
channel c describes row 4j + c. An entry is 64 bits: the row length in
elements in bits 63 to 32 and the start offset in bits 31 to 0. The start
offset counts 16-byte beats from the data base of the matrix. Entry j is at
byte address TABLE_BASE + 8j, so two entries share a beat, the even entry in
the lower half.

The tile reads the A and B tables and writes the C table. A C row of length
0 is written with start offset 0.

2.3 Address map of a job
------------------------

A job is described by six bases and the row count of A, set in the
registers of section 6. The same bases apply on every channel. All bases are
aligned to 4 KB, and the tile ignores address bits 11 to 0 of each base.

=================  ======================================================
Base               Contents on each channel
=================  ======================================================
``A_TABLE``        A row table, one entry per local row
``A_DATA``         A elements of the local rows
``B_TABLE``        B row table
``B_DATA``         B elements
``C_TABLE``        C row table, written by the tile
``C_DATA``         C elements, written by the tile
=================  ======================================================

The tile writes C rows into the C data area of their channel from offset 0
upwards, in the order in which the lanes of the channel's PE start their
merges. Each row reserves ceil(S / 2) beats, where S is the sum of the
lengths of the row's B rows, and uses the first ceil(L / 2) of them for its
L output elements. Software must reserve that much space on each channel. The
order of the rows in the C data area is not defined; the C row table gives
each row's place.

2.4 Bursts
----------

Every burst is INCR with 16-byte beats. A burst never crosses a 4 KB
boundary and never exceeds 16 beats, so a longer transfer is split into
pieces. A row of length 0 issues no read and no data write. A job reads
each beat that it uses once for each use, and no other beat.

3 Arithmetic
============

3.1 Products
------------

A product is A value times B value, BF16 times BF16, computed exactly in
FP32. The rules are listed below.

================================  ========================================
Case                              Result
================================  ========================================
Input with exponent 0             Read as zero of the same sign
Exponent 255, mantissa nonzero    NaN
Zero times infinity               NaN, 0x7FC00000
Product exponent above 254        Infinity of the product's sign
Product below the normal range    Zero of the product's sign
Any NaN result                    0x7FC00000
================================  ========================================

The 8-bit significands give a 16-bit product, so a product in the normal
range is exact.

3.2 Sums
--------

Values of equal column index are added in FP32 with rounding to nearest,
ties to even. A sum below the normal range is flushed to zero of its sign.
An exact zero sum of two nonzero values is +0. The sum of two zeros is -0
only if both are -0. Infinity plus infinity of the other sign, and any sum
with a NaN operand, give 0x7FC00000. An overflow gives infinity.

3.3 Order of additions
----------------------

The run number j of a product is the position of its A element in the A row
(0 for the first nonzero). The order of additions is fixed by run numbers
alone and never by the order in which data arrives.

A row with at most eight runs is merged in one pass. The values of one
column index, taken in increasing run number, are added by a pairwise tree
of three levels. At each level the values of that index are paired from the
first: first with second, third with fourth, and so on, and an unpaired last
value passes unchanged. The pairs are added and the results, in order, go to
the next level. For values v0 to v7 the result is
((v0 + v1) + (v2 + v3)) + ((v4 + v5) + (v6 + v7)), for three values
(v0 + v1) + v2, and for five ((v0 + v1) + (v2 + v3)) + v4.

A row with 9 to 32 runs is merged in two passes. The first pass merges runs
8g to 8g + 7 into intermediate run g, by the rule above, for g = 0, 1, 2
and 3 as far as runs exist. The second pass merges the intermediate runs, in
order of g, by the same rule.

For example, products 1, 1 and 2^24 at one column in runs 0, 1 and 4 give
(1 + 1) + 2^24 = 16,777,218. Were runs 0 and 4 swapped, the sum would be
(2^24 + 1) + 1 = 16,777,216.

3.4 Duplicates and zeros
------------------------

The output row has one element for each column index that occurs in any of
its B rows, in increasing column order. A sum of exactly zero is kept as an
element. The ECO of section 11 replaces this rule and drops such an
element.

4 Operation
===========

4.1 Job
-------

Software writes the bases and ``A_ROWS``, then writes ``CTRL.START``. The
core captures the configuration, and the row dispatcher reads the A row
table of each channel and hands each row to the PE of that channel. When
every row's C table entry has been written and every write response has
returned, the core reports done, and ``STATUS.DONE`` is set, with
``JOB_CYCLES``, ``JOB_PRODUCTS`` and ``JOB_OVERFLOWS`` updated.
``irq`` is high while ``STATUS.DONE`` and ``CTRL.IRQ_EN`` are both set.

4.2 Row flow in a PE
--------------------

A row descriptor (local row index, length, offset) enters ``a_fetch``,
which reads the row's A elements as soon as its 12-beat A buffer has room
for them, assigns the row to the next lane with free row and run slots, and
requests the row table entry of each B row with the lane and run slot that
its data will carry. A data is read in pieces of at most 8 beats. The buffer
holds four rows of eight nonzeros (three beats each), so that a PE can
admit a row about every 27 cycles against a read of about 107 cycles; with
8 beats it held two, which allows 4.8 products per cycle at most. A beat
leaves the buffer when its row is assigned to a lane. The returned entry
(the B row's length and offset) goes to the lane, which records it in its
run table. When the entries of all runs of a row are in, the lane checks
the row against the overflow rule (section 4.3), reserves queue space for it
in row order, and only then requests the B data of each run. Every data beat
carries its lane and run table slot, so beats of different runs may arrive
interleaved, beat by beat, in any order, and each run is written in order
through its own write pointer.

The lane multiplies each B element by the A value of its run and writes the
product into the run's place in the queues. When all runs of the oldest row
are complete, the lane merges them through its merge tree and combine
levels and passes the output elements, followed by a row-end marker, to
``c_write``. Phase 1 (insert) and phase 2 (merge) run at the same time on
different rows. A lane holds up to nine rows, and its 64 run slots limit it
to eight rows of eight runs. A row takes its run slots at admission, as a
block of consecutive slots counted modulo 64, and keeps them through its
table lookup and its data fetch. Run slots are freed in row order only. A
row's run slots are freed once the leaves of the last group of its first
(or only) pass are loaded, and its queue space when the end of its last
pass leaves the merge tree. A row of 0 runs takes no run slot. A run slot
is named by 6 bits on every request and returned beat.

4.3 Overflow
------------

A row of n runs with B row lengths l0 to l(n-1) needs S = sum(lj) queue
entries if n is at most 8, and 2S if n is 9 to 32. The row overflows if n is
above 32 or it needs more than 1,024 entries. The limit is the same for every
lane. An overflowing row fetches no B data, counts no products, is written
with length 0 and offset 0, and counts in ``JOB_OVERFLOWS``. The job goes on
with the next row.

A row of more than 32 runs is known to overflow from its descriptor. It
reads no A data and no table entries and takes no run slot, and passes
through a lane in row order as a row of no runs. A row of at most 32 runs
that overflows on its table entries keeps its run slots until it is the
oldest row that holds slots, and then frees them and its place in the lane
in order, without a merge and without reserving queue space.

4.4 Queues
----------

Each lane owns four queue macros, which form one ring of 1,024 entries.
Entry e of the ring is in macro e mod 4 at address e div 4, so a run of any
length spreads evenly over the four macros. Rows are reserved and freed in
order, so the ring needs no other allocation. A queue entry is 64 bits:
column index (bits 63 to 40) and FP32 value (39 to 8). Bits 7 to 0 are
written as zero and read by nothing: each merge leaf is loaded with its
run's start and length and counts the entries it reads (section 4.5), and
the end of a row reaches ``c_write`` as a marker of its own (section 4.2).
A row-end flag and a row tag in these bits, which this section once
placed there, were never built: the bench found the difference, and the
frozen RTL keeps it (``tb/README.rst``, section 4).

4.5 Merge
---------

The merge tree has eight leaves and seven nodes. Run j of the pass is read
through leaf j, which is loaded with the run's start in the ring and its
length, and has a head register and a two-entry prefetch buffer. A
node compares the column indices of its two registered input heads and pops
the smaller one, or the left one when they are equal, in one cycle. The tree
emits one entry per cycle in column order, with equal indices adjacent and in
run order. Three combine levels follow, each adding the pairs of section 3.3
with a pipelined FP32 adder. In a two-pass row the first pass writes its
intermediate runs back into the row's reserved space, and the second pass
reads them.

4.6 C write
-----------

``c_write`` has one packer and one write pointer for each lane. At the start
of a row's last pass the lane reserves ceil(S / 2) beats of C data space
from the channel's allocator. Output elements are packed two to a beat and
written in bursts of at most four beats, split at 4 KB. Bursts of the lanes
are interleaved whole. After the last data beat of a row is sent, its C table
entry is written as a one-beat burst with the strobes of its half.

A W beat is sent when ``c_write`` holds a W credit. It holds eight, one for
each W slot of the channel, and gets one back when the beat's W entry is
known taken at the port (section 4.7). The beats of a burst go in order and
a burst of the other lane waits until the last beat of the one in progress
has gone, so W beats may have gaps but bursts never interleave. The AW of a
burst goes ahead of its data, on a credit of its own.

4.7 Fetch and return at the top
-------------------------------

Each channel has one AXI4 manager (``chan_if``). Reads use the IDs below.

======  ==============================================================
ID      Use
======  ==============================================================
0       A row table, read by ``row_dispatch``
1       A data, read for ``a_fetch`` of the channel's PE
2       B row table entries, read by ``b_fetch``
3-63    B data, one ID per B row in flight; the pieces of a row share it
======  ==============================================================

An AR is issued only when space for its whole response is reserved, so
``rready`` is held high after reset and no response can block another. The
space is the row dispatcher's table buffer for ID 0, credits for the PE's A
data buffer for ID 1, and reorder buffer slots for IDs 2 to 63.

The reorder buffer (``rob``) of a channel holds 128 beats in two
``fakeregfile_128x64`` macros, in four partitions of 32 beats, one for each
destination PE. A beat is written into the partition of its PE and released
in arrival order, so a beat never waits for a beat to another PE. A beat
that arrives at an empty partition bypasses the macros into the
partition's head register. One piece of a B row is in flight at a time,
and its ID is freed with the last beat of its last piece. ``b_fetch`` keeps
a B data queue of two rows and an issue stage for each destination PE, and
shows the AR arbiter one ready stage at a time, taking the stages in turn.
A stage is ready when its PE's partition has room for the whole piece, the
last beat of the row's earlier piece has arrived (for a later piece), and
a B data ID is free (for a first piece). Space and ID are taken at the AR
grant, and only one AR is granted in a cycle, so no other reservation can
come between the check and the grant. A row that waits therefore holds
back no row for another PE. B table reads keep one queue for the channel,
and a table read whose PE's partition is full holds back the table reads
behind it, which the measured figures of section 9.1 include. The request
crossbar takes a B data request for a channel only while that PE's queue
there has a free place, counting the request taken in the cycle before,
so a queue never holds more than its two rows. A row takes its ID, the
lowest free one, with the AR of its first piece; which free ID is seen at
the port depends on when the AR reaches it, and the checks at the port are
those of the interface specification. The pieces of a long row go one
after another, so a B row of 400 elements holds its PE's stage for about
nine round trips. The return crossbar
(``xbar_ret``) grants each PE's return port one beat per cycle, giving A
data first and otherwise taking the channels in turn among those whose
head beat's lane has a credit. An uncontended B beat reaches the PE's input
register within six cycles of the R port. It takes four, listed below.

=====  ===============================================================
Cycle  Register that holds the beat
=====  ===============================================================
1      R input register of ``chan_if``, at the port
2      head register of the beat's partition in ``rob`` (bypass)
3      destination register of ``xbar_ret``, at the PE's ``ret_`` pins
4      the PE's input register
=====  ===============================================================

Every AXI input of a channel enters a register at its port with no logic
in front of it, so that an input path is one wire and a flip-flop (or the
enable of a clock gate). The R and B input registers take ``rvalid``,
``bvalid`` and their payloads in every cycle. A captured beat or response
is used only if ``rready`` or ``bready`` was high in that cycle, which a
register copy of the ready tells. Both readies stay high after reset (the
interface specification, section 1.2 gives the cycle), because every read
has its space reserved before its AR and write responses are only counted,
so no skid buffer is needed on R or B. ``arready``, ``awready`` and ``wready`` are taken into a
register each.

The AR, AW and W outputs therefore learn of a handshake a cycle late, and
each ends in a port stage that allows for it. The port shows the oldest
entry of the stage not known to be taken. The entry shown in the last
cycle was taken if both the register of the valid shown then and the
registered ready are 1. If it was, the port shows the next entry and
the taken one is freed at the end of the cycle; if not, the same entry
stays at the port. One transfer a cycle passes while the ready stays high,
and a ready that falls holds the shown entry, as AXI requires. The select
of the shown entry, driven by registers alone, is the only logic between
the stage and the port. The stages are listed below.

=====  =======  ====================================================
Port   Entries  Filled from
=====  =======  ====================================================
AR     2        the AR arbiter, which grants only while an entry is
                free or known taken
AW     4        two entries written from the PE's ``aw_`` pins, then
                two port entries, into which the C base is added as a
                request moves on
W      8        the PE's ``w_`` pins, one beat an entry; the port
                shows the entry at the read pointer or the one after
=====  =======  ====================================================

A credit goes back to the PE when its AW or W entry is known taken. The W
credit loop of an uncontended beat is listed below, one register a cycle.

=====  ===============================================================
Cycle  Register that holds the beat or its credit
=====  ===============================================================
1      output register of ``c_write``, at the PE's ``w_`` pins
2      the top's register of the PE's ``w_`` pins
3      W entry of ``chan_if``, shown at the port (handshake)
4      registered ``wready``: the entry is known taken, credit set
5      the top's register of the PE's ``w_credit`` pin
6      the PE's input register of ``w_credit``
7      credit count of ``c_write``, which may send a beat on it
=====  ===============================================================

A credit thus returns seven cycles after its beat was sent, and eight
credits let ``c_write`` send a beat in every cycle while the port takes one
in every cycle. An AR granted into a free entry is at the port in the next
cycle, as before.

4.8 Pass-through link
---------------------

``link_w_in`` reaches ``link_e_out``, and ``link_e_in`` reaches
``link_w_out``, exactly two ``core_clk`` cycles later on every bit. The link
registers have no reset and no enable and pass data in every mode and
reset state.

5 Clocks, resets and crossings
==============================

5.1 Clocks
----------

``core_clk`` (port ``clk``) clocks everything but ``ahb_regs`` and the
``ahb_clk`` half of ``cfg_sync``. ``ahb_clk`` (port ``hclk``) clocks the
AHB-Lite subordinate. The two are asynchronous. In mode ``shift`` both run
at 10 ns with ``scan_en`` and ``scan_mode`` at 1.

5.2 Resets
----------

``rst_n`` and ``hresetn`` are active low and arrive synchronized to their
own clocks. Each is used as a synchronous reset of its domain, because no
ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` is also ARESETn of
the four AXI4 interfaces, so the channel controllers drop their open
transactions with the tile. The effect of each reset alone is listed below.

===============  ==========================================================
Reset            Effect
===============  ==========================================================
``rst_n`` alone  All core state is cleared and a running job is abandoned.
                 AXI valids and readies are low from the first clock edge
                 of the reset to the first cycle after it. The AHB registers keep their values.
                 ``STATUS.BUSY`` clears.
``hresetn``      The AHB registers return to their reset values. A running
alone            job finishes, and its done report is delivered after the
                 reset ends, with ``STATUS.DONE`` set then.
both             Everything is cleared.
===============  ==========================================================

``CORE_RESET`` reads 1, and ``START`` gets ERROR, until at most 11
``ahb_clk`` cycles after ``rst_n`` rises, also after both resets, where
the cycles count from the later of the two rises.

The link registers have no reset and keep passing data through either reset.

Each PE registers ``rst_n`` once more, so its logic leaves reset a cycle
after the top's. The top drops the PEs' valids and credits in the first
cycle after its own reset, which still carry the work of the cycle before
it.

Because the reset is synchronous, the AXI valids and readies that were high
stay high in the cycle in which ``rst_n`` first falls, until the first clock
edge of the reset, while AXI asks them to be low during ARESETn. A transfer
that the channel controller takes in that cycle is dropped by it with the
rest of the open transactions. The chip's reset controller may lower
``rst_n`` one cycle before the controllers' ARESETn to avoid the cycle
altogether.

5.3 Crossings
-------------

Start, done and the reset indications cross between the domains by the
four-phase handshakes below. Only the request, acknowledge and reset
indication bits pass through two-stage synchronizers. The configuration and
the counters are held stable by their sending side while a request is high,
and captured by the other side when it sees the request.

=================  ==========  ===========  ================================
Handshake          Request in  Held data    Captured when
=================  ==========  ===========  ================================
start              ahb_clk     bases, rows  core sees the request rise
done               core_clk    counters,    AHB side sees the request rise
                               status
=================  ==========  ===========  ================================

Both request and acknowledge are 0 when idle. A side acts on a request only
after it has seen the request low since its own reset. Each domain has a
reset indication, set by its reset and held after the reset ends until the
other domain's acknowledge of it returns, so that a reset of one cycle is
never missed. While a side sees the other's indication, it withdraws its own
request and acknowledge. The AHB side cancels a pending start in that case,
and the core raises a withdrawn done request again once the indication
clears. The configuration registers refuse writes, with an ERROR response,
from the start request until the core acknowledges capture.

5.4 Test
--------

Every flip-flop outside the synchronizer stages is a scan flip-flop. The top
has 17 chains. Chain i, for i from 0 to 15, runs through a segment of top
core flip-flops and then through chain i mod 4 of PE i div 4. Chain 16 holds
the ``ahb_clk`` flip-flops. A lockup latch joins segments on different clock
branches. Clock gates are ICG cells behind the wrapper ``clock_gate``, with
``scan_en`` on the test enable.

6 Registers
===========

The register map, reset values and AHB outcomes are in the interface
specification (section 3).

7 Floorplan
===========

The die is 563.2 um by 409.6 um (1.38:1), 22 by 16 bump pitches of
25.6 um. Both counts are even, so every tile of the chip sees the same bump
pattern with VDD and VSS in the same places. The four PEs stand in one row, PE0 to PE3 from west
to east, each over the south-edge pins of its channel. The regions are
listed below.

====================  ==============  ======================================
Region                Size (um)       Contents
====================  ==============  ======================================
``spgemm_pe``         120.4 x 286.47  8 queue macros in two columns of four,
                                      logic between and below them
south band            563.2 x 115.13  ``chan_if``, ``b_fetch``, ``rob``
                                      macros, crossbars, ``row_dispatch``,
                                      channel p under PE p
middle channel        63.2 x 286.47   ``link_pipe`` registers, clock trunk,
                                      logic that serves several channels
other PE channels     4 x 286.47      routing only
north strip           563.2 x 8       ``ahb_regs``, ``cfg_sync``, clock,
                                      reset and scan entry
west and east strips  5.2 x 286.47    link port buffers
====================  ==============  ======================================

The widths add up as 2 x 5.2 + 4 x 120.4 + 2 x 4 + 63.2 = 563.2 um, and
the heights as 115.13 + 286.47 + 8 = 409.6 um. The middle channel holds
top logic, so the 12 um limit of plain channels does not bind it.

7.1 Outlines at RTL freeze
--------------------------

The outlines are derived from the netlists of the frozen RTL (section 10)
at the planned utilization of 54%. Areas are in um2; the PE's eight queue
macros take 5,618 um2 of its outline. The figures of the PE before and
after the throughput change are listed below.

==========================================  ==============  ==============  ==============
Figure                                      Before the      After the       Source
                                            change          change
==========================================  ==============  ==============  ==============
Synthesized cells, of them registers        49,125, 18,104  60,362, 23,025  synthesis
Placed standard-cell area, scan included    10,257          13,007          placement
Routed standard-cell area, fillers aside    10,671          13,549          route
Outline at 54%, from the placed area        29,398          34,491          (placed +
                                                                            5,618) / 0.54
==========================================  ==============  ==============  ==============

The partition starts at 54% of its outline with its placed area, scan flops
included. The PE's width is fixed at 120.4 um by the die's 20 bump pitches,
so its height follows from the area. Before the throughput change the
outline was 120.4 x 244.08 um (29,387 um2), within the 29,400 um2 that
sign-off holds as a goal. The change adds about 4,900 registers to each PE
(64 run slots and nine rows a lane, a 12-beat A buffer), and its outline is
120.4 x 286.47 um (34,491 um2), 1,053 rows of 0.27 um between core margins
of 1.08 um. That misses the goal by 5,091 um2, which stays open.

On the 20 x 14 bump die (358.4 um, 183,501 um2) the taller PE leaves the
south band, where the crossbars and the reorder buffers stand, 63.93 um
high. The top's logic grew with the throughput change as well (67,247
synthesized cells against 53,215), and on that band its global route
overflowed by 17,856 tracks, in the band under PE1 and PE2 where the
wires between the outer channels and the crossbars pass the reorder buffer
macros (run 33). With a fifteenth row of bumps (512.0 x 384.0 um and a
band of 89.53 um) the same top placed within 3.6 ps of timing, routed with
no router marker and met timing (runs 37 and 38), but an odd row count
gives the tiles above and below the opposite checkerboard. The die is
therefore the nearest even bump grid at about 1.4:1 that holds the
partitions at 54% and the top: 22 by 16 pitches, 563.2 x 409.6 um
(230,687 um2), with a south band of 115.13 um. The two extra columns widen
the middle channel to 63.2 um, under which the crossbars meet the four
channels, where the global routes of runs 33 and 37 were most crowded. The
PE keeps its width and outline, and PE2 and PE3 move east by two bump
pitches, so every partition keeps its place on the bump grid. The outline
misses the top's goal of 183,501 um2 by 47,186 um2, which stays open with
the partition's (run 39).

In a PE the west macro column is mirrored so that both columns face the
logic between them. Lane 0 uses the west column and lane 1 the east column.
The PE pins are on the south edge on M5. The partition routes on M1 to M5,
and the top routes on M6 and M7 over it. The link crosses PE0 and PE1, or PE2
and PE3, on M6 to its registers in the middle channel.

8 Power grid
============

The partition grid uses M1 and M2 rails and M5 straps, with its supply pins
on M5. The top adds M8 straps across the die and M9 straps up it, and via
stacks down to the M5 straps at most 15 um apart along each strap. Power
enters at a checkerboard of VDD and VSS bumps at a 25.6 um pitch. The kit
allows M8 and M9 at most 2 um wide, so each 10 um bump lands on four M9
fingers of 1.6 um, which are the supply pin there and join the M8 strap of
their net beneath the bump. Between the bump columns, M9 straps of 1.6 um
with alternating nets fill each gap, 1 um clear of the fingers.

The current is densest at the reorder buffer macros and at the clock
buffers in the side strips, the middle channel and the north strip. Each
reorder buffer macro has seven pairs of its own M5 straps, 1 um clear of
its side edges, and its stacks hold four rows of cuts. The strips beside
the partitions get M5 pairs at a third of the top's strap pitch, and the
north strip a VSS strap on M8 of its own. The partitions' south edge lies
3.2 um below a VSS strap of the M8 pattern, which left their VDD straps
8.6 um past their last stack, so a VDD strap on M8, 0.5 um wide, runs over
their first micron, 1.15 um below that VSS strap (run 43). Elsewhere a
stack holds two rows of cuts, to leave the M6 tracks under the M8 straps
open.

The static IR drop limit of 3% is split as 0.5% inside the partition and
2.5% at the top, and the drop along the M5 span between via stacks counts in
the top's share.

9 Budgets
=========

9.1 Throughput
--------------

The sustained run has 512 x 512 operands with 8 nonzeros in each A and B
row, 32,768 products in all, 128 rows on each channel. At 5.6 products per
cycle it must finish in 5,851 cycles from the start command to the last
write response, so each lane must finish a 64-product row every 91 cycles.
The testbench memory returns one beat per cycle per channel, 64 to 128
cycles after the AR handshake (96 on average), with bursts of different IDs
returned out of order and interleaved, and a write response 32 cycles after
the last W beat. In the workload run its ``arready``, ``awready`` and
``wready`` are never stalled, and the column indices of the case are drawn
at random by the case generator.

A row holds its lane's run slots from admission until the leaves of its
first pass are loaded. The hold measured on the workload run (run 25) and
its budget at the target load are listed below, in cycles. The queueing
term scales the 13 cycles that a beat waited on average between the R port
and the PE in run 25, where the return ports were 55% busy, by
p / (1 - p) to the 77% that 5.6 products per cycle asks of them, which
gives 36 cycles for each of the row's two round trips.

=================================================  ======  ======
Segment of the run slot hold                       Run 25  Budget
=================================================  ======  ======
Admission to the last B table request              28.8    29
Last table request to its entry in the lane        153.8   154
Last entry to the last data request granted        22.7    23
Last data request granted to its AR                36.0    36
Last data AR to the last data beat in the lane     153.3   153
Last data beat to the slots freed                  37.9    38
Registers of the AXI readies                       --      4
Queueing at 77% return port load, 2 x (36 - 13)    --      46
Total                                              432.5   483
=================================================  ======  ======

A row uses 35.5 read port beats (8 B table, 24 B data, 3 A data and half
an A table beat), 35 return port beats, 32 reorder buffer beats and 31.4
write port beats (run 25). The limit of each shared resource, in products
per cycle, and its use at 5.6 are listed below.

================  ============================================  =====  =====
Resource          Capacity                                      Limit  Use at
                                                                       5.6
================  ============================================  =====  =====
Run slots         8 rows of 8 runs a lane for 483 cycles        8.48   66%
Insert and merge  one product per cycle in each lane            8.00   70%
Read ports        one beat per cycle in each channel            7.21   78%
Return ports      one beat per cycle at each PE                 7.31   77%
Reorder buffers   16 partitions of 32 beats, a beat held 136    7.53   74%
                  cycles (97 of memory, 36 queueing, 3 stages)
A buffers         4 rows of 3 beats a PE for 107 cycles         9.57   59%
Write ports       one beat per cycle with eight W credits       8.15   69%
                  and the seven-cycle loop of section 4.7
================  ============================================  =====  =====

For comparison, the design of run 4 had 32 run slots (4.73 for the hold of
run 25), an 8-beat A buffer (4.79) and four W slots whose credits came back
only for whole bursts (4.48), and reached 3.99.

The read ports bind. Over the job the start (76 cycles to the first R beat)
and the tail (254 cycles from the last R beat to the last write response,
run 25) leave 5,521 cycles for 4,544 beats on each read port, so the target
needs the read ports 82% busy on average, and 84% on the busiest port,
which carries about 114 beats more with the case's random columns. The
reorder buffers follow at 74%. They are reserved a whole burst at a time,
so a partition can turn a read away while it is three quarters full on
average, which adds to the queueing; the workload run measures it.

The run slot occupancy model of run 25, driven by the measured rows, gives
6.13 products per cycle over the whole job with run 25's queueing raised by
40 and 20 cycles (5.91 at the lowest of 20 replays), and 5.75 if a write
port takes only 0.8 beats per cycle. It has no read or return ports, whose
queueing enters only as that allowance.

On the workload case the run measured 4.15 products per cycle on the
change as first built (run 28) and 4.90 with an issue stage for each PE in
``b_fetch`` (run 29), which is the design. Over 24 generated cases of the
same workload, each served with its own memory seed (``make throughput``),
the design gives 4.82 products per cycle on average, 4.60 to 5.06 (run 46),
so the 5.6 target is missed. The budget above misses in two places that
the runs show. A partition of a reorder buffer is held a whole burst from
its AR, about 140 cycles, while it stores 4 to 7 beats on average, so its
32 beats turn reads away long before the 74% of the table. And a partition
drains to its PE at well under a beat per cycle, because its head is
refilled through the one read port of the macros, which its channel's four
partitions share. A shared reorder buffer with a floor per PE gave 4.70
(run 30) and was not kept. The target stays open.

9.2 Partition port budgets
--------------------------

Every PE port is registered inside the PE within 15 um of its pin, and the
top registers each PE signal within 30 um of the pin on its own side. A
port path therefore has one register-to-pin segment on each side, and each
side gets half the period. The PE's SDC sets 588 ps of input and output
delay on every data port, counted from the mean clock arrival at the
registers. Of the 588 ps left inside the PE, a flop's clock-to-output
(about 60 ps at SS), 15 um of wire and a port buffer (about 40 ps) leave
over 400 ps of slack. The top balances its own flops to the partition's
internal flops: on the routed top each partition's clock pin is moved up
the tree where that brings the partition's mean register arrival, the
pin's arrival plus its routed mean insertion, nearer the mean of the top's
registers (run 43: 52.3 ps between the earliest and the latest register of
the core clock, the partitions' included).

The partition clock insertion delay target is 300 ps at SS, with a margin of
25 ps either way. Because the flops of both sides are balanced and the
budgets count from the mean arrival on each side, the insertion delay does
not enter the port budgets. It reaches a path across the boundary only
through the 5% derates on cells and nets: below the last buffer that the
launch and capture clocks share, each clock path carries about the
partition's insertion delay, so 10% of it is charged to setup and to hold.
At 300 ps that is 30 ps at SS against the 400 ps of setup slack above. At
FF, where the same tree takes 180 ps, it is 18 ps, which with the 8 ps hold
uncertainty stays below the 49 ps that a register-to-pin segment gives at
FF (37 ps of clock-to-output and a 12 ps port buffer, in the flat timing of
run 21). The 200 ps first planned for the partition was not reached: its
clock pin on the south edge feeds flops up to 286 um away through clock
gates, and the routed tree reads 311 ps at SS (run 33).

The top's port budgets count from the mean clock arrival at the top's own
registers, the partitions' internal registers left out, because sign-off
times the top with each partition as a macro whose timing view hides them.
At each corner the reference of a clock is the top register whose clock
arrives nearest that mean, by the rule of ``at_mean_arrival``. The flat
timing of the tile sees the partitions' registers as well, which outnumber
the top's and are clocked later, so it names the same reference itself. It
reads the top's constraints once before the tree is marked as built, which
gives port delays without a reference, takes the arrival at the top's
rising-edge registers midway between early and late (macros and clock
gates left out), and reads the constraints again with the register nearest
their mean in the Tcl variable ``port_reference``. The constraints take the
reference pin from that variable in place of ``at_mean_arrival``, and
sign-off never sets it. The flat timing fails where a port delay counts
from any other pin.

The budgets of the top ports that the requirements leave open are listed
below. Each counts from that reference.

==============  ======  ==========  ============================================
Port            Mode    Budget      Reason
==============  ======  ==========  ============================================
``rst_n``       func    530 ps      reset controller beside the tile, timed as
                                    a memory port
``hresetn``     func    1,000 ps    against ``ahb_clk``, as the AHB-Lite ports
``scan_*``      shift   3,000 ps    tester pins at 100 MHz
``scan_*``      func    100 ps      idle in functional operation: ``scan_en``
                                    deselects every SI pin and nothing samples
                                    ``scan_out``, so the outside keeps a port
                                    buffer; chains 0 to 15 end in a partition
                                    and climb its height to the north edge
==============  ======  ==========  ============================================

10 RTL freeze
=============

The RTL is frozen at commit 458c3d8. From there an RTL change needs a reason
from a report, a review or a failing test, which the change's record in
``runs/`` names. The last changes before the freeze, each with the run or
test that called for it, are listed below.

=======  =====================================================  ===============
Commit   Change                                                 Called for by
=======  =====================================================  ===============
21ba3a5  assertions start after three reset edges; WLAST held   sign-off's gate
         low between bursts                                     runs (run 10);
                                                                the reset
                                                                simulation
7fc3387  job totals registered after the no-rows select and     top placement,
         added in halves                                        -170 ps (run 13)
458c3d8  job totals added in half-width steps over three        top placement,
         cycles                                                 -42 ps (run 15)
=======  =====================================================  ===============

One change followed the freeze: commit 76a7fa3 adds two assertions to
``cfg_sync`` that hold the configuration stable for the three cycles before
a job starts and through the job, which the tile's SDC relies on to time
the configuration's copies as two-cycle paths; the global routes of run 18
called for it. It adds no logic.

An RTL change follows the freeze for the workload goal. The workload run
reaches 3.99 products per cycle against 5.6 (run 4), and run 25 shows why:
a row holds its run slots through two memory round trips, which allows at
most 4.73, and four W slots whose credits return only for whole bursts hold
each write port near 0.5 beats per cycle, which allows at most 4.48.
Sign-off of the top (run 24) also found ``mem1_wready`` reaching the W slot
read pointer through logic, at -17.9 ps. The change gives each lane 64 run
slots and nine rows (section 4.2), each PE a 12-beat A buffer, each channel
eight W slots with a credit for each beat (section 4.6), and takes every
AXI input into a register at its port (section 4.7). Section 9.1 gives its
budget, and the design review table lists what the change's review found.
It widens the PE's run ports by one bit (interface specification,
section 2) and adds about 4,400 flip-flops to each PE, which is therefore
synthesized, placed and signed off again, and its outline derived again
from the new netlist (section 7.1). It reached 4.15 (run 28). Two further
attempts followed, each chosen from the measurement of the one before: an
issue stage for each destination PE in ``b_fetch`` (4.90 on the workload
case, run 29), which stays, and a shared reorder buffer (4.70, run 30), which does not. The RTL
is frozen again at commit 201c4a1 with the second attempt.

One change followed that freeze: commit 9ca5cb5 rounds the depth of the AW
order queue of ``c_write`` up to a power of two, the range of its pointers,
which a PE built with three lanes needs (the unit testbench of the PE at
``LANES`` = 3). The two-lane netlists of the PE, the ECO partition and the
top are the same as before it (run 45).

At the freeze the bench passes 15 of 15 runs at the top and reaches 99.7% of
the lines and 99.4% of the branches of the RTL; the PE's own sign-off reaches
100% of its lines and 99.6% of its branches (run 14).

11 ECO
======

The ECO drops from the output every C element whose value is exactly zero,
and the row length written to the C row table counts only the elements that
are kept. It replaces the last rule of section 3.4. It is made on the routed
database of the frozen partition with the spare cells that the PE carries
from its first placement, about 1% of its instances, spread over the logic
area. The top is not changed.

11.1 Zero values
----------------

An output element is dropped when its FP32 value is +0 (0x00000000) or -0
(0x80000000). The rules of section 3 make a value zero in the cases below,
and each is dropped.

================================  ========================================
Source of the zero                Example
================================  ========================================
Exact cancellation (section 3.2)  3 + -3 at any combine level, or across
                                  the two passes of a row
Sum of two zeros                  -0 + -0 = -0
Sum below the normal range,       1.5 x 2^-126 + -2^-126, flushed to +0
flushed (section 3.2)
Product with a zero or            a column whose only product is 0 x 5
exponent-0 input (section 3.1)
Product below the normal range    2^-64 x 2^-64
(section 3.1)
================================  ========================================

Infinities and NaN are kept. Only the output of a row's last pass is
tested. In a two-pass row a zero of the first pass is written back and
added in the second pass as before, so a column that sums to zero in one
group and not over the row is kept. Products and sums are never subnormal,
so a value is zero exactly when its exponent is 0, and the test reads bits
30 to 23 only.

11.2 Place in the output path
-----------------------------

The drop is made in the lane, after the third combine level and ahead of
the output register that feeds the packer of ``c_write``. A zero element
is taken from the combine levels in its turn, under the same flow control
as a kept one, and is never shown to ``c_write``. Row starts and row-end
markers pass as before, so every row still ends and writes its C table
entry. ``c_write`` packs and counts only the elements that it receives, so
the kept elements stay in column order and pair into beats from element 0
of the row.

11.3 Row length, C space and counters
-------------------------------------

The figures of a row of S products and L kept elements, and the job
counters, are listed below.

=========================  ======================  ========================
Item                       Frozen design           With the ECO
=========================  ======================  ========================
Length in the C table      one element per column  L, the kept elements
C data beats reserved      ceil(S / 2)             ceil(S / 2), unchanged
C data beats written       ceil(L / 2), first of   ceil(L / 2), first of
                           the reserved beats      the reserved beats
Row whose every element    not possible            length 0, offset 0, no
drops                                              data write
``JOB_PRODUCTS``           products of the job     unchanged
``JOB_OVERFLOWS``          overflowing rows        unchanged
``JOB_CYCLES``             cycles of the job       unchanged
=========================  ======================  ========================

The reservation still follows S, because a row takes its space at the
start of its last pass (section 4.6), before any sum is known, so the
address map of section 2.3 and the space that software reserves do not
change. The beats of a reservation past the first ceil(L / 2) are not
written. A row whose every element drops is written as a row of length 0
(section 2.2), with start offset 0 and no data burst (section 2.4), and
its reserved space stays unused. ``JOB_PRODUCTS`` still counts every
product, those of dropped elements included. No count of dropped elements
is kept.

11.4 Verification
-----------------

The reference model takes the drop as an option that is off by default.
The cases whose names begin with ``eco_`` hold results with the drop:
cancellation at each combine level and across the two passes, zero
products, flushed sums, rows that cancel to empty, zeros next to row ends
and the sustained run with cancelling columns. Of the frozen cases,
``empty``, ``special`` and ``stall`` change under the ECO, and each has an
``eco_`` twin that holds the same job. The ECO's testbench runs the
``eco_`` cases and the frozen cases that do not change.

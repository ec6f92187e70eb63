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
pieces. A row of length 0 issues no read and no data write.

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
which reads the row's A elements as soon as its 8-beat A buffer has room
for them, assigns the row to the next lane with free row and run slots, and
requests the row table entry of each B row with the lane and run slot that
its data will carry. A data is read in pieces of at most 8 beats, the size
of the A buffer. The returned entry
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
different rows. A lane holds up to five rows, and its 32 run slots limit it
to four rows of eight runs. A row's run slots are freed as soon as the
leaves of its first (or only) pass are loaded, and its queue space when the
end of its last pass leaves the merge tree.

4.3 Overflow
------------

A row of n runs with B row lengths l0 to l(n-1) needs S = sum(lj) queue
entries if n is at most 8, and 2S if n is 9 to 32. The row overflows if n is
above 32 or it needs more than 1,024 entries. The limit is the same for every
lane. An overflowing row fetches no B data, counts no products, is written
with length 0 and offset 0, and counts in ``JOB_OVERFLOWS``. The job goes on
with the next row.

4.4 Queues
----------

Each lane owns four queue macros, which form one ring of 1,024 entries.
Entry e of the ring is in macro e mod 4 at address e div 4, so a run of any
length spreads evenly over the four macros. Rows are reserved and freed in
order, so the ring needs no other allocation. A queue entry is 64 bits:
column index (bits 63 to 40), FP32 value (39 to 8), row-end flag (7) and
row tag (6 to 0, the low bits of the local row index).

4.5 Merge
---------

The merge tree has eight leaves and seven nodes. Run j of the pass is read
through leaf j, which has a head register and a two-entry prefetch buffer. A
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
and its ID is freed with the last beat of its last piece. The return crossbar
(``xbar_ret``) grants each PE's return port one beat per cycle, giving A
data first and otherwise taking the channels in turn among those whose
head beat's lane has a credit. An uncontended B beat reaches the PE's input
register within six cycles of the R port.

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
                 ``STATUS.BUSY`` clears and ``STATUS.CORE_RESET`` reads 1
                 while the AHB side sees the core in reset. A ``CTRL.START``
                 write in that time gets an ERROR response.
``hresetn``      The AHB registers return to their reset values. A running
alone            job finishes, and its done report is delivered after the
                 reset ends, with ``STATUS.DONE`` set then.
both             Everything is cleared.
===============  ==========================================================

The link registers have no reset and keep passing data through either reset.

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

The die is 512.0 um by 358.4 um (1.43:1), 20 by 14 bump pitches of
25.6 um, so every tile of the chip sees the same bump pattern with VDD and
VSS in the same places. The four PEs stand in one row, PE0 to PE3 from west
to east, each over the south-edge pins of its channel. The regions are
listed below.

====================  ==============  ======================================
Region                Size (um)       Contents
====================  ==============  ======================================
``spgemm_pe``         120.4 x 244.08  8 queue macros in two columns of four,
                                      logic between and below them
south band            512.0 x 106.32  ``chan_if``, ``b_fetch``, ``rob``
                                      macros, crossbars, ``row_dispatch``,
                                      channel p under PE p
middle channel        12 x 244.08     ``link_pipe`` registers, clock trunk
other PE channels     4 x 244.08      routing only
north strip           512.0 x 8       ``ahb_regs``, ``cfg_sync``, clock,
                                      reset and scan entry
west and east strips  5.2 x 244.08    link port buffers
====================  ==============  ======================================

The widths add up as 2 x 5.2 + 4 x 120.4 + 2 x 4 + 12 = 512.0 um, and the
heights as 106.32 + 244.08 + 8 = 358.4 um.

7.1 Outlines at RTL freeze
--------------------------

The outlines are derived from the synthesized netlists of the frozen RTL
(section 10) at the planned utilization of 54%, as listed below. Areas are
in um2; the PE's eight queue macros take 5,618 um2 of its outline.

==========================================  ==============  =================
Figure                                      ``spgemm_pe``   Source
==========================================  ==============  =================
Synthesized cells, of them registers        49,125, 18,104  synthesis
Synthesized standard-cell area              8,590           synthesis
Placed standard-cell area, scan included    10,257          run 12, placement
Routed standard-cell area, fillers aside    10,671          run 12, route
Outline at 54%, from the synthesized area   26,311          (8,590 + 5,618)
                                                            / 0.54
Outline at 54%, from the placed area        29,398          (10,257 + 5,618)
                                                            / 0.54
Outline at 54%, from the routed area        30,165          (10,671 + 5,618)
                                                            / 0.54
==========================================  ==============  =================

The partition starts at 54% of its outline with its placed area, scan flops
included, so its outline is at most 29,398 um2, and sign-off holds it to
29,400 um2 as a goal. The PE's width is fixed at 120.4 um by the die's 20
bump pitches, so its height is at most 244.2 um. It is 244.08 um, 896 rows
of 0.27 um between core margins of 1.08 um, for an outline of 29,387 um2.
The routed area of run 12 fills 55.4% of it. The die stays at 14 rows of
bumps (358.4 um), and the 27.92 um that the partition gives up go to the
south band, where the crossbars and the reorder buffers route. The top's
outline is the die, 512.0 x 358.4 um, which sign-off holds to 183,501 um2.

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
north strip a VSS strap on M8 of its own. Elsewhere a stack holds two rows
of cuts, to leave the M6 tracks under the M8 straps open.

The static IR drop limit of 3% is split as 0.5% inside the partition and
2.5% at the top, and the drop along the M5 span between via stacks counts in
the top's share.

9 Budgets
=========

9.1 Throughput
--------------

The sustained run has 512 x 512 operands with 8 nonzeros in each A and B
row, 32,768 products in all. At 5.6 products per cycle it must finish in
5,851 cycles from the start command to the last write response, so each
lane must finish a 64-product row every 91 cycles. The testbench memory
returns one beat per cycle per channel, 64 to 128 cycles after the AR
handshake, with bursts of different IDs returned out of order and
interleaved, and a write response 32 cycles after the last W beat.

9.2 Partition port budgets
--------------------------

Every PE port is registered inside the PE within 15 um of its pin, and the
top registers each PE signal within 30 um of the pin on its own side. A
port path therefore has one register-to-pin segment on each side, and each
side gets half the period. The PE's SDC sets 588 ps of input and output
delay on every data port, counted from the mean clock arrival at the
registers. Of the 588 ps left inside the PE, a flop's clock-to-output
(about 60 ps at SS), 15 um of wire and a port buffer (about 40 ps) leave
over 400 ps of slack. The partition clock insertion delay target is 200 ps
at SS, and the top balances its own flops to the partition's internal flops.

The budgets of the top ports that the requirements leave open are listed
below. Each counts from the mean clock arrival at the registers.

==============  ======  ==========  ============================================
Port            Mode    Budget      Reason
==============  ======  ==========  ============================================
``rst_n``       func    530 ps      reset controller beside the tile, timed as
                                    a memory port
``hresetn``     func    1,000 ps    against ``ahb_clk``, as the AHB-Lite ports
``scan_*``      shift   3,000 ps    tester pins at 100 MHz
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

At the freeze the bench passes 15 of 15 runs at the top and reaches 99.7% of
the lines and 99.4% of the branches of the RTL; the PE's own sign-off reaches
100% of its lines and 99.6% of its branches (run 14).

11 ECO
======

The late change will drop C elements whose merged sum is exactly zero and
shorten the row length to match. The PE carries spare cells from its first
placement, about 1% of its instances, spread over the logic area.

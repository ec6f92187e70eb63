===================================================
Run 26: Register census of the top and its repairs
===================================================

1 Registers by unit
===================

The synthesized top of run 21 (``build/spgemm_tile/1_synth.v``, flow of
commit d00d458 on the RTL of 458c3d8 with the assertions of 76a7fa3) holds
53,044 cells, 19,631 of them flip-flops, 504 clock gates, four PEs and
eight ``fakeregfile_128x64`` macros. The flops were counted by the unit and
register named in their instance names. Logic cells were counted by the
unit named in their own names (24,438 cells). The 8,955 cells that the
netlist names only by number were counted with the unit of the first
register that they feed, or with the register that drives them when they
feed only ports, so the logic column is an estimate for these. The counts
of this record were made by short scripts of the run that read the netlist
and the stage DEF files, which the repository does not keep. The census by
unit is listed below.

=============  ==========  ===========  ===========
Unit           Flip-flops  Clock gates  Logic cells
=============  ==========  ===========  ===========
b_fetch (4)    5,856       392          9,528
chan_if (4)    4,088       44           4,899
rob (4)        2,392       16           5,228
xbar_req       2,368       36           2,827
row_dispatch   1,541       8            2,636
link_pipe      1,152       0            1,152
top registers  952         4            2,380
xbar_ret       608         4            2,387
ahb_regs       330         0            963
cfg_sync       328         0            786
synchronizers  16          0            16
ports only     0           0            95
Total          19,631      504          32,897
=============  ==========  ===========  ===========

The kit's flip-flops have an inverted output only, so every stored bit that
is read in its true sense costs an inverter. The netlist holds 8,960
``INVx1`` cells and 3,159 ``AO32`` hold multiplexers. The whole 1,152
logic cells of ``link_pipe`` are such inverters, one after each stage of
each link bit, although two stages in a row cancel their inversions.

2 Register groups
=================

The groups and the need that the specification gives for each are listed
below. Widths are per entry; a count in parentheses is of instances.

======================================  ======  =================================
Group                                   Flops   Needed for
======================================  ======  =================================
chan_if W slots (4 x 4 x 131)           2,096   4 W slots at the top (interface
                                                section 4); run 04 measured 3.94
                                                with 4 slots, 4.21 with 8
rob head registers (4 x 4 x 128)        2,048   release in arrival order per PE
                                                and the bypass into the head, for
                                                the 6-cycle B return (4.7)
b_fetch ID table (4 x 61 x 8)           1,952   one ID per B row in flight, IDs
                                                3 to 63 (4.7)
xbar_req request slots (4 x 8 x 51)     1,632   8 request slots a PE; run 04
                                                measured credit waits in half of
                                                the cycles with 4, under 1% with
                                                8
link_pipe (2 x 288 x 2 stages)          1,152   exactly two stages each way (4.8)
b_fetch table pending (4 x 32 x 9)      1,152   B table entries in flight on ID
                                                2, returned in order
row_dispatch table buffer               1,024   A row table beats, space reserved
(4 x 2 x 128)                                   at AR issue (4.7)
chan_if R input register (4 x 137)      548     R port register (9.2)
xbar_ret port data (4 x 128)            512     PE return port register (9.2)
b_fetch base copies and carried         504     bases copied beside the channel,
halves (4 x 3 x 42)                             upper half kept plus one
b_fetch ID busy and free flags          488     ID allocation a cycle ahead
(4 x 2 x 61)
b_fetch B data queue (4 x 2 x 61)       488     rows waiting for the issue stage
b_fetch issue stages                    480     A and B data piece issue
chan_if AW queue (4 x 3 x 35)           420     4 AW slots at the top
chan_if AR output and skid              376     AR port register, arready kept
                                                off the arbiter
xbar_req targets, valids, ages          352     oldest-first per channel and kind
b_fetch B table queue (4 x 2 x 45)      360     table reads waiting for space
top row descriptor ports (4 x 87)       348     PE input port registers (9.2)
chan_if C base copies and carried       336     as for ``b_fetch``
halves (4 x 2 x 42)
top job total adders                    314     totals in half-width steps over
                                                three cycles (10, run 15)
xbar_req offer registers                280     one offer a cycle a PE
top count ports (4 x 56)                224     PE output port registers (9.2)
ahb_regs configuration (6 x 28 + 24)     192     software registers (section 6)
cfg_sync captured configuration         192     start handshake capture (5.3)
other counters, pointers, flags         2,161   control of every unit
======================================  ======  =================================

3 Storage without a measured need
=================================

The groups below hold more than any requirement or measured throughput
asks for. They are candidates only, and the RTL is frozen.

* ``b_fetch`` ID table, 1,160 flops and 116 clock gates for 29 of the 61
  IDs of each channel. The 6-bit AXI ID sets 61. At the target of 5.6
  products a cycle a channel starts 0.175 B rows a cycle (8 products a
  row), and a row holds its ID for at most about 135 cycles (128 of memory
  latency and three beats), so about 24 IDs are in use. The reorder buffer
  caps the sustained run at 40 rows of three beats. Only rows of at most
  three elements could use the other IDs.
* ``row_dispatch`` second table beat, 512 flops (4 x 128). At the target a
  PE takes an A row every 46 cycles, and one beat holds two rows. The PE's
  four descriptor slots hold about 183 cycles of rows, more than the read
  latency of the next beat. No run measured the figure with one beat.
* ``cfg_sync`` captured configuration, 192 flops. The channel copies in
  ``row_dispatch``, ``chan_if`` and ``b_fetch`` (656 flops) already hold the
  job's configuration and change only at its capture. They could capture it
  themselves on the start handshake, with the crossing bounded as the
  other held data is.
* ``cfg_sync`` done counts and the top's job totals, 56 flops. The totals
  stand in the top from ``job_done`` on and are copied again before the AHB
  side copies them into ``ahb_regs``.
* The three-cycle adder of the job totals, 258 of its 314 flops serve
  timing only. The function reads the totals once, after 12 settle cycles.

The 1,152 inverters of ``link_pipe`` store no data but are avoidable in the
same way as the inverted heads of ``rob``, by holding the first stage
inverted.

4 Cells added by layout
=======================

The databases of run 21 (``build/spgemm_tile/5_place.odb`` and later) are
of schema revision 0.139, which the installed OpenROAD (0.129) does not
read, so the DEF files written beside them at each stage were read instead.
A cell was counted as added when its name is missing from
``4_scan.def``. The repairers' names tell their kinds: ``input`` and
``output`` for the port buffers, ``load_slew``, ``max_length`` and ``wire``
for the design repair after placement, ``rebuffer`` for both the design
repair inside timing-driven global placement (indices below 16,041, which
the design repair after it follows) and the timing repair, ``remap`` for
logic rebuilt by the timing repair, ``hold`` for hold buffers and
``clkbuf`` for the clock tree. The stage totals are listed below; the run 21
table counts 12 fewer at each stage, the PEs and the macros.

=========  ===========  =======  =======  ================================
Stage      Cells        Added    Removed  Main additions (log)
=========  ===========  =======  =======  ================================
4_scan     53,044       --       --       synthesized netlist
5_place    84,006       31,610   648      RSZ-0040 12,838 timing buffers,
                                          GPL-1013 +180.69% area
6_cts      102,130      19,612   1,488    RSZ-0032 12,979 + 1,195 + 531
                                          hold buffers, CTS-0018 2,171
7_grt      111,674      10,103   559      RSZ-0032 9,246 hold buffers
=========  ===========  =======  =======  ================================

The cells of the routed top that layout added, by kind and by region of
the die (south band below y = 78.4 um, the partitions' row up to 350.4 um,
and the north strip), are listed below.

====================================  ======  =========  =====  ======
Kind                                  South   PE row     North  Total
====================================  ======  =========  =====  ======
Hold buffers                          21,147  2,965      184    24,296
Timing repair buffers                 12,369  592        540    13,501
Placement's design repair             10,760  1,137      175    12,072
Design repair (slew, load, length)    1,241   662        519    2,422
Clock tree buffers                    1,614   549        8      2,171
Logic rebuilt by timing repair        1,776   0          12     1,788
Output port buffers                   841     606        5      1,452
Input port buffers                    584     612        9      1,205
Tie cells at the macro pins           515     0          0      515
Spare cells and their ties            385     0          0      385
Scan lockup latches and buffers       21      1          2      24
Others                                19      1          0      20
Total                                 51,272  7,125      1,454  59,851
====================================  ======  =========  =====  ======

Each added buffer was traced back through the added cells to the first
synthesized cell that drives it, and each hold buffer forward to the first
synthesized cell that it feeds. The largest groups are listed below. The
rows counted by source and by endpoint overlap, so they do not add up.

==============================================  ======  =======================
Nets                                            Cells   Kinds
==============================================  ======  =======================
Scan inputs (SI) of 7,482 flops                 14,051  hold
``rob`` head beats to the return ports          8,511   placement repair 3,596,
                                                        timing 3,563, hold 920,
                                                        design repair 384
D inputs of 1,444 flops (W slots, ID table,     5,369   hold
request slots, pending entries)
``mem*_rdata`` (2,967) and ``link_*_in``        5,864   hold (counted by source)
(2,897) to their first registers
Configuration copies and bases                  1,350   hold 505, timing 340,
                                                        design repair 271,
                                                        placement repair 153,
                                                        rebuilt 81
``scan_en`` to 19,615 SE pins and 504 gates     1,055   placement repair
Resets (``rst_n``, its copies, ``hresetn``)     180     repair
Numbered logic, source unknown                  7,852   repair
==============================================  ======  =======================

5 Causes and fixes
==================

Hold work is the largest group, 24,296 cells, and 58% of it sits on the
scan inputs. The chains were stitched in placement order before the clock
tree, so 12,990 of the 19,598 chain links join flops on different clock
leaves, many of them behind the 504 clock gates, with no logic between
them. About 7,500 of these took hold buffers, about two each, against a spread
of 146 ps in the insertion of the top's registers (598 to 744 ps, run 21). None of the 6,608 links within one leaf took any. The fix is at the cause: stitch the chains after
the clock tree by clock branch, with a lockup latch only where a chain
leaves a branch, and balance the gated branches with the ungated ones. The
D-input hold on the W slots, ID tables and request slots has the same
source, gated branches that the tree builds shorter than their launch
registers. The port hold (``mem*_rdata`` and both link inputs, about five
buffers a bit) follows from an outside hold delay of 0 against the mean
arrival while the first registers clock later. The first registers sit on
gated branches (``chan_if`` R register) or stand on late leaves. A clock
structure that clocks every port register from an ungated branch near the
mean, or a budget with a real outside minimum delay, removes it.

The second group, 8,511 cells, buffers the 16 head beats of the reorder
buffers, 2,048 wires that run from the channel in the south band to the
return port under each PE, up to three PE widths away. The fix is a
register where the heads cross the die (the uncontended B return takes
three of its six cycles), or return port blocks placed at the middle of
the south band so that no head travels more than two PE widths.

Of the design repairs, ``scan_en`` took 1,055 buffers from the repair
inside placement, and the configuration copies 1,350 cells, because both
cross from the north strip to every channel of the south band. A designed
``scan_en`` tree (one driver a channel region, fed from the north entry
and timed in shift mode only) and the channel copies capturing the
configuration themselves (section 3) remove most of these. The timing
repair's other buffers and the 1,788 rebuilt cells lie on ``b_fetch`` and
``xbar_req`` paths in the south band, where 8,224 of their flops and
their logic share the band below the partitions with the eight macros.

6 Not checked
=============

The 7,852 repair cells whose source is a numbered cell were not traced to a
unit. The hold paths were taken from the netlist's connections and clock
leaf nets, not from the timing reports, so the slack of each link was not
read. No candidate of section 3 was
tried, and no throughput was measured for it. The logic counts of the
numbered cells are an estimate by connection.


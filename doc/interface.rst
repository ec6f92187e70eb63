=====================================
SpGEMM Tile Interface Specification
=====================================

1 Top ports
===========

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of ``spgemm_tile`` are listed below. All
sit on the north edge.

==================  =====  ======  ===========================================
Port                Dir    Width   Description
==================  =====  ======  ===========================================
``clk``             in     1       ``core_clk``, 850 MHz
``hclk``            in     1       ``ahb_clk``, 500 MHz
``rst_n``           in     1       core reset, active low, synchronous to
                                   ``clk``; also ARESETn of the AXI4 ports
``hresetn``         in     1       AHB reset, active low, synchronous to
                                   ``hclk``
``scan_en``         in     1       scan shift enable
``scan_mode``       in     1       scan mode
``scan_in``         in     17      chain inputs
``scan_out``        out    17      chain outputs
==================  =====  ======  ===========================================

1.2 Memory ports
----------------

Each channel c (0 to 3) has an AXI4 manager port with the prefix ``memc_``
on the south edge, below PE c. Size and burst type are not ports: every
burst is INCR with 16-byte beats. The signals are listed below.

=================  =====  ======  ============================================
Signal             Dir    Width   Use
=================  =====  ======  ============================================
``awid``           out    6       0 for C data, 1 for C row table entries
``awaddr``         out    40      byte address, 16-byte aligned
``awlen``          out    8       beats minus one, at most 3
``awvalid``        out    1
``awready``        in     1
``wdata``          out    128
``wstrb``          out    16      0xFFFF, 0x00FF or 0xFF00
``wlast``          out    1
``wvalid``         out    1
``wready``         in     1
``bid``            in     6       not used; responses are counted
``bresp``          in     2       SLVERR or DECERR sets ``STATUS.BUS_ERROR``
``bvalid``         in     1
``bready``         out    1       held high, see below
``arid``           out    6       section 4.7 of the specification
``araddr``         out    40      byte address, 16-byte aligned
``arlen``          out    8       beats minus one, at most 15
``arvalid``        out    1
``arready``        in     1
``rid``            in     6
``rdata``          in     128
``rresp``          in     2       SLVERR or DECERR sets ``STATUS.BUS_ERROR``
``rlast``          in     1
``rvalid``         in     1
``rready``         out    1       held high, see below
=================  =====  ======  ============================================

Every valid and ready output is low from the first rising edge of ``clk``
with ``rst_n`` low until the end of the first cycle after ``rst_n`` rises.
``rready`` and ``bready`` are high from the third cycle after ``rst_n``
rises and stay high.
The outputs are driven from registers and the reset is synchronous, so in
the cycle in which ``rst_n`` first falls they still hold their earlier
values. The AR, AW and W outputs pass one select between their registers
and the port, driven by registers alone: the select moves on when both the
register of the valid shown in the last cycle and the register of the
ready are 1 (specification, section 4.7). Every memory port input goes straight into a register. Write data
follows the order of the AW requests, as AXI4 requires. Reads with
different IDs may return in any order and interleaved beat by beat; the
tile accepts any such order.

1.3 Pass-through link
---------------------

The link ports are listed below. Bit n of ``link_w_in`` and of
``link_e_out`` sit at the same height, and so do bit n of ``link_e_in`` and
of ``link_w_out``.

================  =====  ======  ====  ===================================
Port              Dir    Width   Edge  Description
================  =====  ======  ====  ===================================
``link_w_in``     in     288     west  eastbound, from the west neighbour
``link_e_out``    out    288     east  eastbound, two cycles later
``link_e_in``     in     288     east  westbound, from the east neighbour
``link_w_out``    out    288     west  westbound, two cycles later
================  =====  ======  ====  ===================================

1.4 AHB-Lite subordinate
------------------------

The AHB-Lite ports are on the north edge and are timed against ``ahb_clk``.
The subordinate decodes the low eight address bits. The signals are listed
below.

=================  =====  ======  ============================================
Port               Dir    Width   Description
=================  =====  ======  ============================================
``ahb_hsel``       in     1       subordinate select
``ahb_haddr``      in     8       byte address
``ahb_htrans``     in     2       NONSEQ and SEQ start a transfer
``ahb_hwrite``     in     1
``ahb_hsize``      in     3       only 2 (word) is accepted
``ahb_hwdata``     in     32
``ahb_hready``     in     1       previous transfer complete
``ahb_hreadyout``  out    1
``ahb_hresp``      out    1       1 for ERROR
``ahb_hrdata``     out    32
``irq``            out    1       ``STATUS.DONE`` and ``CTRL.IRQ_EN``
=================  =====  ======  ============================================

Every transfer completes with zero wait states, with two exceptions. An
ERROR response takes the usual two cycles. A write to ``CTRL`` while
``STATUS.BUSY`` is set or while the core is seen in reset takes one wait
state, because its outcome depends on the write data (a ``START`` write gets
ERROR, an ``IRQ_EN`` write alone gets OKAY). An ERROR for the size or the
address has no wait state, also on ``CTRL`` while busy. A ``CTRL`` write
takes effect at the end of its first data phase cycle. A read in the
transfer after a write to the same register returns the written value. IDLE and BUSY
transfers get an OKAY response with no effect.

2 PE partition ports
====================

All ports of ``spgemm_pe`` are on its south edge and are registered inside
the partition. ``LANES`` is 2. Flow control across the boundary is by
credits: the receiver returns one pulse on the credit port for each slot
that it frees, and the sender starts with the number of slots given below,
so neither side needs a ready from the other. The ports are listed below.

===========================  =====  ======  ===================================
Port                         Dir    Width   Description
===========================  =====  ======  ===================================
``clk``                      in     1       ``core_clk``
``rst_n``                    in     1       core reset
``scan_en``, ``scan_mode``   in     1, 1
``scan_in``                  in     4       chains 0 to 3
``scan_out``                 out    4
``job_start``                in     1       one-cycle pulse at job start
``done``                     out    1       all rows of the job written
``product_count``            out    32      products of the job
``overflow_count``           out    24      overflowing rows of the job
``row_valid``                in     1       row descriptor
``row_index``                in     22      local row index
``row_length``               in     32      A row length in elements
``row_offset``               in     32      A row start, in beats
``row_last``                 in     1       last row of the PE in this job
``row_credit``               out    1       4 descriptor slots
``req_valid``                out    1       read request
``req_kind``                 out    2       0 A data, 1 B table entry, 2 B
                                            data
``req_channel``              out    2       channel of the request
``req_lane``                 out    2       lane of the beats
``req_run``                  out    6       run table slot of the beats
``req_index``                out    32      B table: local B row index;
                                            data: start offset in beats
``req_length``               out    11      data: length in elements
``req_credit``               in     1       8 request slots at the top
``ret_valid``                in     1       return beat
``ret_kind``                 in     2       0 A data, 1 B table entry, 2 B
                                            data
``ret_lane``                 in     2
``ret_run``                  in     6       run table slot of the beat
``ret_data``                 in     128     B table entry in bits 63 to 0
``ret_credit_a``             out    1       12 A data beats
``ret_credit_lane``          out    LANES   9 beats per lane
``aw_valid``                 out    1       write burst
``aw_kind``                  out    1       0 C data, 1 C row table entry
``aw_offset``                out    32      data: offset in beats; table:
                                            local row index
``aw_len``                   out    2       beats minus one
``aw_credit``                in     1       4 AW slots at the top
``w_valid``                  out    1       write beat
``w_data``                   out    128
``w_half``                   out    2       bit 0 lower, bit 1 upper 64 bits
``w_last``                   out    1
``w_credit``                 in     1       8 W slots at the top
===========================  =====  ======  ===================================

A lane has 64 run slots, and every B table entry and data beat is steered
to its slot, so ``req_run`` and ``ret_run`` carry 6 bits. No other port
depends on the number of run slots. A data requests go to the PE's own
channel. The top issues the A data read only when the PE's A data buffer
has room for the whole response, and the
return crossbar gives A data priority at the PE's port, so A data never
waits for a credit. A table entry write carries the 64-bit entry in the half
that ``w_half`` selects (the lower half for an even local row).

3 Registers
===========

3.1 Map
-------

The registers are 32 bits wide and are listed below. Bits not named read as
0 and ignore writes, and a write to a read-only register gets an OKAY
response with no effect. Addresses not listed give an ERROR response.

=======  =================  ======  ==========  ===================================
Offset   Name               Access  Reset       Description
=======  =================  ======  ==========  ===================================
0x00     ``CTRL``           RW      0x0         bit 0 ``START`` (write 1 to start a
                                                job, reads 0), bit 1 ``IRQ_EN``
0x04     ``STATUS``         mixed   0x0         bit 0 ``BUSY`` (RO), bit 1 ``DONE``
                                                (W1C), bit 2 ``OVERFLOW`` (W1C),
                                                bit 3 ``BUS_ERROR`` (W1C), bit 4
                                                ``CORE_RESET`` (RO)
0x08     ``A_ROWS``         RW      0x0         bits 23 to 0, rows of A and C
0x10     ``A_TABLE_LO``     RW      0x0         bits 31 to 12 of the base
0x14     ``A_TABLE_HI``     RW      0x0         bits 7 to 0: address bits 39 to 32
0x18     ``A_DATA_LO``      RW      0x0         as ``A_TABLE_LO``
0x1C     ``A_DATA_HI``      RW      0x0         as ``A_TABLE_HI``
0x20     ``B_TABLE_LO``     RW      0x0
0x24     ``B_TABLE_HI``     RW      0x0
0x28     ``B_DATA_LO``      RW      0x0
0x2C     ``B_DATA_HI``      RW      0x0
0x30     ``C_TABLE_LO``     RW      0x0
0x34     ``C_TABLE_HI``     RW      0x0
0x38     ``C_DATA_LO``      RW      0x0
0x3C     ``C_DATA_HI``      RW      0x0
0x40     ``JOB_CYCLES``     RO      0x0         core cycles of the last job
0x44     ``JOB_PRODUCTS``   RO      0x0         products of the last job
0x48     ``JOB_OVERFLOWS``  RO      0x0         bits 23 to 0, overflowing rows
0x4C     ``VERSION``        RO      0x53470100  design version
=======  =================  ======  ==========  ===================================

``JOB_CYCLES`` counts core cycles from the capture of the configuration to
six core cycles after the last write response. At the rated clocks
(``core_clk`` 850 MHz on ``clk``, ``ahb_clk`` 500 MHz on ``hclk``) the
capture comes 6 to 8 core cycles after the ``START`` write's data phase; the
start request crosses in both clocks, so at other clocks the delay moves
with the ``ahb_clk`` period. ``BUSY`` is set when a start is accepted and
clears when the done report arrives or when the AHB side sees the core in
reset. ``DONE``, ``OVERFLOW`` and ``BUS_ERROR`` are set by the done report
(the last two if the job had an overflowing row or an error response) and
cleared by writing 1.

With the ECO of the specification (section 11), the C row table holds the
number of elements kept after sums of exactly zero are dropped, and
``JOB_PRODUCTS`` still counts every product of the job.

3.2 Outcomes of colliding requests
----------------------------------

Where requests meet on one register or resource, the outcome is as listed
below.

=============================================  =================================
Case                                           Outcome
=============================================  =================================
Write to ``CTRL.START`` while ``BUSY``         ERROR, no effect
Write to ``CTRL.START`` while the core is      ERROR, no effect
seen in reset
Write to a base or ``A_ROWS`` from a start     ERROR, no effect
until the core acknowledges capture
Write to a base or ``A_ROWS`` during a job,    OKAY; takes effect at the next
after capture                                  start
Transfer with ``ahb_hsize`` other than 2       ERROR, no effect
Write of 1 to ``DONE`` in the cycle in which   the new done report wins, and
a done report arrives                          ``DONE`` stays set
Write during ``rst_n`` to a base or            OKAY, written
``IRQ_EN``
Read in the transfer after a write to the      returns the written value
same register
Transfer in the first cycle after              performed normally
``hresetn`` rises
Core reset while a start request is pending    the start is cancelled, ``BUSY``
                                               clears, software starts again
AHB reset while a job runs                     the job finishes; ``DONE`` is
                                               set after the reset ends
``START`` after an AHB reset while a job runs  accepted; the running job's
                                               report sets ``DONE`` and the
                                               ``JOB_`` registers and leaves
                                               ``BUSY`` set; the new job starts
                                               after it, and ``BUSY`` clears
                                               with its report
Core reset after a job's last write response,  ``DONE`` may or may not be set;
before ``DONE`` is set                         ``BUSY`` clears
=============================================  =================================

Inside the tile, requests meet on the resources below. None of these orders
is visible in the C result, which section 3.3 of the specification fixes by
run number.

=============================================  =================================
Resource                                       Order
=============================================  =================================
AR channel of a port                           round robin among the row
                                               dispatcher, A data, B table
                                               entries and B data
B data of a channel                            one queue per destination PE,
                                               in request order; the PEs'
                                               issue stages in turn
B table entries of a channel                   one queue for the four PEs, in
                                               request order
B data IDs                                     any ID of 3 to 63 that no row in
                                               flight holds; which one is
                                               free; taken with the AR of the
                                               row's first piece, and reused
                                               only after the last beat of its
                                               row has arrived
Reorder buffer slots                           reserved per burst at AR issue,
                                               in the destination PE's
                                               partition; released in arrival
                                               order
Return port of a PE                            A data first, then round robin
                                               over the channels whose head
                                               beat's lane has a credit
Request crossbar input of a channel            round robin over the PEs
A PE's requests                                in order for one channel and
                                               kind (A data, B table entry,
                                               B data); a request that its
                                               channel can take passes those
                                               that theirs cannot
C data space of a channel                      in the order in which the lanes
                                               start their last pass; free
                                               between lanes
W channel of a port                            whole bursts, in AW order
C row table entries of a channel               in the order in which rows end,
                                               not row order
=============================================  =================================

=====================================
SpGEMM Tile Integration Notes
=====================================

1 Placement
===========

1.1 Outline and orientation
---------------------------

The tile is one hard block of 512.0 x 358.4 um (1.43:1), 20 x 14 bump
pitches of 25.6 um, which gives each tile of the chip the same bump pattern
(the specification, section 7). It is placed in R0 on the chip's
bump grid, with each corner 12.8 um from the nearest bump centre in both
directions. Any other orientation takes the link and memory ports away
from their neighbours, and a mirrored tile also has VDD and VSS bumps
swapped.

Inside the tile the four PEs stand in one row, PE0 to PE3 from west to
east, each 120.4 x 286.47 um. Below them a south band of 63.93 um holds the
channel interfaces, the reorder buffer macros and the crossbars, and above
them a north strip of 8 um holds the AHB-Lite registers, the crossing and
the entry of the clocks, resets and scan chains. The link registers stand
in the 12 um middle channel between PE1 and PE2. The tile routes its
signals on M7 and the layers below it, and its power grid on M8 and M9 over
the whole die.

1.2 Pins by edge
----------------

Each interface has an edge of its own. The memory ports face the channel
controllers, which abut the south edge, the link meets the neighbouring
tiles on the west and east edges, and the AHB-Lite port, the clocks, the
resets and the scan chains are on the north edge. Every signal pin is a
shape 0.5 um deep from its edge. The groups are listed below, with their
positions in the floorplan of the frozen design (run 33), in um from the
tile's lower-left corner.

=====  ==========================================  ======  =====================
Edge   Ports                                       Layers  Position (um)
=====  ==========================================  ======  =====================
south  ``mem0_*``, channel 0, under PE0            M5, M7  x 7.312 to 123.420
south  ``mem1_*``, channel 1, under PE1            M5, M7  x 131.728 to 247.836
south  ``mem2_*``, channel 2, under PE2            M5, M7  x 264.144 to 380.220
south  ``mem3_*``, channel 3, under PE3            M5, M7  x 388.560 to 504.636
west   ``link_w_in``, ``link_w_out``               M6      y 115.024 to 299.024
east   ``link_e_out``, ``link_e_in``               M6      y 115.024 to 299.024
north  ``scan_in``, ``scan_out`` 0 to 3, over PE0  M5, M7  x 64.016 to 66.732
north  ``scan_in``, ``scan_out`` 4 to 7, over PE1  M5, M7  x 188.432 to 191.148
north  ``scan_in``, ``scan_out`` 8 to 11, over     M5, M7  x 320.848 to 323.532
       PE2
north  ``scan_in``, ``scan_out`` 12 to 15, over    M5, M7  x 445.264 to 447.948
       PE3
north  ``scan_in[16]``, ``scan_out[16]``           M7, M5  x 220.880, 221.244
north  ``ahb_hsel`` to ``ahb_hrdata``, ``irq``     M5, M7  x 222.032 to 253.520
north  clocks, resets, ``scan_en``, ``scan_mode``  M5, M7  x 254.096 to 257.916
=====  ==========================================  ======  =====================

The memory ports of a channel run from west to east in the order AW, W,
B, AR and R, each channel in the signal order of the interface
specification (section 1.2), with the bits of a bus in ascending order and
the layers alternating. The AHB-Lite ports follow the order of the
interface specification (section 1.4) in the same way. The pin order of
the hand-off (section 10) gives the centre and layer of every pin.

The partitions fix the x positions, since the channels between them are of
fixed width. The link pins are centred on the partitions' height and
move if the south band changes, which the top's open routing may yet call
for (section 9).

2 Supply
========

2.1 Bumps and grid
------------------

Power enters at a checkerboard of 280 bumps, 140 of VDD and 140 of VSS, at
a pitch of 25.6 um (the specification, section 8). The bump of column c
(0 to 19) and row r (0 to 13) has its centre at ((c + 0.5) x 25.6,
(r + 0.5) x 25.6) um from the tile's lower-left corner and is VDD where
c + r is even, so the bump nearest that corner is VDD. Both counts are
even, and the checkerboard therefore runs on unbroken across abutting
tiles. The tile draws its supply from these bumps only.

The kit allows M8 and M9 at most 2 um wide, so each 10 um bump lands on
four M9 fingers of its net, 1.6 um wide, 10 um long and 1.2 um apart. The
fingers of a bump are the tile's supply pin there, and each reaches the M8
strap of its net beneath the bump (run 31). The layers of the grid are
listed below.

=========  ===========  =======  ==============================================
Layer      Straps run   Width    Pattern
=========  ===========  =======  ==============================================
M9         north-south  1.6 um   landings under the bumps, and between the bump
                                 columns straps of alternating nets, at least
                                 1.0 um apart and 1 um clear of the fingers
M8         east-west    1.6 um   a VDD and VSS pair every 12.8 um, the straps
                                 3.2 um either side of each bump row's centre
M5, top    north-south  0.12 um  VDD and VSS pairs 0.072 um apart at a pitch
                                 of 2.976 um, more pairs beside the partitions,
                                 and seven pairs of their own over each reorder
                                 buffer macro
M5, PE     north-south  0.12 um  the same pattern, which forms the partition's
                                 supply pins
M1, M2     east-west    rails    along the rows
=========  ===========  =======  ==============================================

Via stacks join the M5 straps of both levels to every M8 strap above them,
at most 15 um apart along each strap. A stack holds two rows of cuts, and
four over the reorder buffer macros.

2.2 IR drop and power
---------------------

The static IR drop limit of 3% is split as 0.5% inside the partition and
2.5% at the top, and the drop along the partition's M5 straps between via
stacks counts in the top's share (the specification, section 8). The
figures are listed below.

========================  ============  =====================  ====  ==================================
Level                     Limit         Figure                 Run   Basis
========================  ============  =====================  ====  ==================================
PE                        0.5%          0.23%                  33    sign-off, frozen RTL
M5 span between stacks    in the top's  0.298%                 21    own check, previous freeze
                          2.5%
Top, committed grid       2.5%          1.95% VDD, 1.89% VSS   31    the flow's own analysis, previous
                                                                     freeze, not signed off
Top, heavier grid         2.5%          1.79% VDD, 1.74% VSS   31    sign-off, previous freeze, with
                                                                     wider M5 straps and taller stacks
                                                                     that were not kept
Top, frozen RTL           2.5%          not run                --    the top is not routed
========================  ============  =====================  ====  ==================================

Sign-off gave 56.9 mW for the PE (run 33) and 89.5 mW for the top on the
workload of the previous freeze (run 24). The records do not split the
top's figure by level, and no power figure of the frozen top exists. The
drop and power figures rest on the estimated power of the SRAM macros at
full activity, 3 mW for each ``fakeram_256x64`` and 2 mW for each
``fakeregfile_128x64``.

3 Clocks
========

3.1 Clock pins
--------------

The tile has two clocks, each with a pin on the north edge (the
specification, section 5.1). They are listed below.

============  ========  ============  =========================  =======  ======================
Clock         Pin       Layer, x      Period, func               Shift    Clocks
============  ========  ============  =========================  =======  ======================
``core_clk``  ``clk``   M7, 255.632   1.176 ns, 850 MHz at SS,   10 ns    everything except the
                                      0.63 V, 100 C                       AHB-Lite side
``ahb_clk``   ``hclk``  M7, 254.096   2.0 ns, 500 MHz            10 ns    ``ahb_regs`` and its
                                                                          half of ``cfg_sync``
============  ========  ============  =========================  =======  ======================

The two clocks are asynchronous, and the chip needs no phase relation
between them. The constraints give both 35 ps of setup and 8 ps of hold
uncertainty, and drive each input, the clock pins included, from a
``BUFx2_ASAP7_75t_R``.

3.2 Insertion delay
-------------------

Each clock is distributed by a tree from its pin inside the tile. The top
balances its own ``core_clk`` registers to the partitions' internal
registers, whose arrival is the clock at a partition's pin plus the
partition's insertion delay (the specification, section 9.2). The targets
and the measured figures are listed below, at SS unless a row says FF.

====================================  ========================  =================================  ======
Item                                  Target                    Measured                           Run
====================================  ========================  =================================  ======
PE insertion delay                    300 ps, 25 ps either way  310.6 ps, routed PE                33
                                      (specification, section
                                      9.2)
PE clock latency, skew, slew          --                        312.6 ps, 31.7 ps and 35.4 ps in   33
                                                                sign-off
PE insertion delay at FF              --                        187.8 ps, the SS figure scaled by  32, 33
                                                                the fast view's ratio
Top ``core_clk``, global routes       552 ps within 25 ps,      538.5 to 578.6 ps, 40.1 ps of      32
                                      skew 50 ps, within 25 ps  skew, 11.8 ps ahead of the
                                      of the partitions' mean   partitions
Top ``core_clk``, routed              --                        482.4 to 523.7 ps, mean 503.5 ps,  32
                                                                41.3 ps of skew
Top ``core_clk`` reference, routed    --                        mean 500.8 ps, 317.7 ps at FF      35
Top ``ahb_clk``, global routes        --                        197.3 to 209.5 ps                  32
Top ``ahb_clk`` reference, routed     --                        mean 163.9 ps, 100.9 ps at FF      35
Top ``core_clk``, frozen RTL          --                        spread over 404.6 ps after the     33
                                                                clock tree, not routed
====================================  ========================  =================================  ======

All figures of the top are of the previous freeze except the last row.
Run 35 measured the routed top of run 34, which was built with the clock
stage's balance margin widened to 40 ps for that run only. The reference
is the mean arrival at the top's own rising-edge registers, which the port
budgets of section 5 count from.

Because the budgets count from that arrival and not from the clock pin,
the chip's clock must reach the registers on the far side of every port,
in the channel controllers, the AHB-Lite fabric and the neighbouring
tiles, at about the same time as the tile's reference, about 500 ps after
the ``clk`` pin at SS on the last routed top (run 35).

4 Pass-through link
===================

The link of the chip's east-west network crosses the tile on ``core_clk``,
288 bits each way (the specification, section 4.8). ``link_w_in`` reaches
``link_e_out``, and ``link_e_in`` reaches ``link_w_out``, exactly two
cycles later on every bit, through two register stages in the middle
channel. The registers have no reset and no enable and keep passing data
through either reset. Note that they are scan flip-flops, as is every
flip-flop outside the synchronizers (the specification, section 5.4).
While ``scan_en`` is 1 they shift their chain, and the link then carries
no traffic.

The link pins are on M6, 0.5 um deep. Bit n of ``link_w_in`` and bit n of
``link_e_out`` are on the same M6 track, on the west and the east edge,
and so are bit n of ``link_e_in`` and bit n of ``link_w_out``, five tracks
higher. The bits follow each other at ten tracks of 0.064 um, and the
positions in the floorplan of run 33 are those below, for n from 0 to 287.

===============================  ==========================
Pins                             Centre y (um)
===============================  ==========================
``link_w_in[n]``, west edge      115.024 + 0.64 n
``link_e_out[n]``, east edge     115.024 + 0.64 n
``link_e_in[n]``, east edge      115.344 + 0.64 n
``link_w_out[n]``, west edge     115.344 + 0.64 n
===============================  ==========================

Where two tiles abut, ``link_e_out[n]`` of the western tile meets
``link_w_in[n]`` of the eastern one on one track, and ``link_w_out[n]`` of
the eastern tile meets ``link_e_in[n]`` of the western one. Each link port
has a budget of 470 ps in both directions (section 5). On the previous
freeze the link inputs missed hold. Sign-off found -2.7 ps at SS on
``link_e_in[232]`` (run 32), and the flat timing found 100 link input paths
among its hold misses at FF (run 35).

5 Port budgets
==============

Every port budget counts from the mean clock arrival at the top's own
registers, the partitions' internal registers left out, at each corner
(the specification, section 9.2). A budget is the delay outside the tile,
from that arrival to the pin on an input and from the pin to the capturing
edge on an output, and each port keeps its hold check against an outside
delay of 0. The budgets of the functional mode are listed below, with the
load that the constraints put on each output.

=======================================  ============  =========  =========  ======
Ports                                    Clock         Input      Output     Load
=======================================  ============  =========  =========  ======
``mem0_*`` to ``mem3_*``, AXI4           ``core_clk``  530 ps     530 ps     4 fF
``link_*``                               ``core_clk``  470 ps     470 ps     4 fF
``rst_n``                                ``core_clk``  530 ps     --         --
``scan_in``, ``scan_out`` 0 to 15        ``core_clk``  588 ps     588 ps     6 fF
``ahb_*``, AHB-Lite                      ``ahb_clk``   1,000 ps   1,000 ps   6 fF
``irq``                                  ``ahb_clk``   --         1,000 ps   6 fF
``hresetn``                              ``ahb_clk``   1,000 ps   --         --
``scan_in[16]``, ``scan_out[16]``        ``ahb_clk``   1,000 ps   1,000 ps   6 fF
``scan_en``, ``scan_mode``               --            held at 0  --         --
=======================================  ============  =========  =========  ======

In the shift mode each port has 5,000 ps, half the 10 ns shift period,
against its clock, with ``scan_en`` and ``scan_mode`` held at 1. The
specification (section 9.2) and the sign-off configuration give the scan
ports 3,000 ps in the shift mode instead, and the two differ for those
ports.

Every AXI input enters a register at its port with no logic in front of
it, and the AR, AW and W outputs pass only a select driven by registers
between their registers and the pins (the specification, section 4.7).
``rready`` and ``bready`` are high from the second cycle after reset and
stay high. Every burst is INCR with 16-byte beats, reads of at most 16
beats and writes of at most 4, never across a 4 KB boundary (the interface
specification, section 1.2). The AHB-Lite subordinate completes a transfer
with no wait state, except an ERROR response, which takes two cycles, and
a write to ``CTRL`` while the tile is busy or its core in reset, which
takes one (the interface specification, section 1.4).

Inside the tile each PE port has 588 ps on each side of the partition
boundary, and 5,000 ps in the shift mode, each side counted from the mean
clock arrival at the registers of that side (the specification, section
9.2). On
the previous freeze the flat timing found the register paths across the
boundary met, from the top to a partition with +81.6 ps of setup at SS
and +58.5 ps of hold at FF, and back with +112.0 ps and +54.6 ps (run 35).

The top's ports themselves were not met on the previous freeze. The flat
timing of run 35 found setup at -33.3 ps at SS on ``scan_out[6]``, and 246
of its 250 hold misses at FF on input port paths. The worst, -28.3 ps from
``mem0_rdata[28]``, ends at a register clocked late behind channel 0's R
clock gate. The frozen RTL takes every AXI input into an ungated register
at its port, which no routed layout has timed yet.

6 Resets and crossings
======================

6.1 Resets
----------

Both resets are active low and must arrive synchronized to their own
clocks from the chip's reset controller (the specification, section 5.2).
Each is a synchronous reset of its domain, because no scan flip-flop of
the kit has an asynchronous reset, and each is timed as an input of its
domain (section 5). ``rst_n`` is also ARESETn of the four AXI4 ports, so
the channel controllers drop their open transactions with the tile. The
effect of each reset is listed below.

=================  ========  ====================================================
Reset              Clock     Effect
=================  ========  ====================================================
``rst_n`` alone    ``clk``   All core state is cleared and a running job is
                             abandoned. AXI valids and readies are low from the
                             first clock edge of the reset to the first cycle
                             after it. The AHB registers keep their values,
                             ``STATUS.CORE_RESET`` reads 1 and a ``CTRL.START``
                             write gets ERROR while the AHB side sees the core in
                             reset.
``hresetn`` alone  ``hclk``  The AHB registers return to their reset values. A
                             running job finishes, and ``STATUS.DONE`` is set
                             after the reset ends.
both               --        Everything is cleared.
=================  ========  ====================================================

``rst_n`` is on M5 at x 256.380 and ``hresetn`` on M5 at x 254.844, beside
the clock pins (run 33). The link registers have no reset. A reset of one
cycle is enough in either
domain, since each domain holds its reset indication until the other has
seen it. A transfer in the first AHB cycle after ``hresetn`` rises is
performed normally. Each PE registers ``rst_n`` once more and leaves reset
a cycle after the top.

Because the reset is synchronous, AXI valids and readies that were high
stay high in the cycle in which ``rst_n`` first falls, up to the first
clock edge of the reset. A channel controller that takes a transfer in
that cycle drops it with the rest of its open transactions. To avoid that
cycle altogether, the chip's reset controller may lower ``rst_n`` one cycle
before the controllers' ARESETn.

6.2 Crossings
-------------

Start, done and the reset indications cross between ``core_clk`` and
``ahb_clk`` by four-phase handshakes, and only their request, acknowledge
and reset indication bits pass through two-stage synchronizers (the
specification, section 5.3). The configuration and the counters are held
stable by the sending side while a request is high. The constraints bound
each crossing path to one core period, 1,176 ps with clock latency left
out, and check no hold across the domains. The synchronizer stages are the
only flip-flops outside the scan chains.

Each port is timed against the clock of its domain, and the chip must
drive and capture it on that clock. Sign-off's crossing check passed on the previous
freeze (run 24) and has not run on the frozen RTL.

7 Scan
======

The tile has 17 scan chains (the specification, section 5.4). Chain i, for
i from 0 to 15, passes a segment of top ``core_clk`` flip-flops, a lockup
latch and then chain i mod 4 of PE i div 4, and chain 16 holds the
``ahb_clk`` flip-flops. The chains are listed below.

==========  =======  ================================  =================================
Chains      Clock    Pins, north edge                  Contents
==========  =======  ================================  =================================
0 to 3      clk      over PE0                          top segment, lockup latch, PE0
                                                       chains 0 to 3
4 to 7      clk      over PE1                          the same with PE1
8 to 11     clk      over PE2                          the same with PE2
12 to 15    clk      over PE3                          the same with PE3
16          hclk     west of the AHB-Lite pins         ``ahb_clk`` flip-flops
==========  =======  ================================  =================================

To shift, the tester holds ``scan_en`` (M7, x 257.168) and ``scan_mode``
(M5, x 257.916) at 1 and runs both clocks at 10 ns (100 MHz). In the functional mode both are held at 0. No
chain crosses between the clock domains, so the two shift clocks need no
phase relation. The constraints hold ``scan_en`` and ``scan_mode`` by case
analysis in both modes. No mode times their switching, and no mode
times a capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0.

The scan flip-flops are the kit's SDFH cells, which have only an inverted
output (QN), so a chain inverts when it passes an odd number of
flip-flops (Layout flow of the PE partition, section 6). The chain reports
of the layout list each chain in shift order with its length and whether
it inverts, and the scan shift simulations check both on the routed
netlists. On the previous freeze each PE chain held 4,526 flip-flops and
the simulation passed on all 17 chains of the tile (run 21), and the top
had 16 lockup latches (run 35). The chain lengths on the frozen RTL are
not recorded. The PE now has 23,025 registers against 18,104 before (the
specification, section 7.1), and the top has not been routed.

8 Corners and estimates
=======================

Sign-off times setup and hold in both modes at the SS corner (0.63 V,
100 C) and the FF corner, and judges slew at SS, TT and FF (run 24). The
timing views are written at all three. Every corner carries 5% on-chip
variation on cells and nets, 35 ps of setup uncertainty and 8 ps of hold
uncertainty. The flow's extraction reads the kit's one set of extraction
rules at each corner.

The SRAM macros of the kit are abstract. ``fakeram_256x64`` (32, in the
PEs) and ``fakeregfile_128x64`` (8, at the top) have one timing view, at
the typical corner, which every corner reads, with a derate of 10% each way
on their arcs in place of corner views. They have no layout, so the GDS
holds them as empty cells, and DRC and LVS see them only as black boxes
drawn by their LEF pins (Layout flow of the PE partition, section 13).
Their power is an estimate at full activity. The figures below rest on
them and are therefore estimates.

* Every setup and hold slack of a path that starts or ends at a macro, at
  SS and at FF.
* The power and IR drop figures of section 2.2.
* The DRC and LVS results around the macros.

The PE's insertion delay at FF (187.8 ps) is an estimate as well, since it
is the SS figure scaled and not measured. The chip's memory views must
take the macros' place in the GDS and at each corner.

9 Status
========

The RTL is frozen at commit 201c4a1 (the specification, section 10). The
partition has been routed and taken through sign-off on it, and the top
has been neither. The state of each item is listed below, with the run
that gave it.

=============================  =================================================  ======
Item                           State                                              Run
=============================  =================================================  ======
PE layout and sign-off         routed, SIGNOFF OPEN with 27 checks passed, setup  33
                               +127.5 ps at SS and hold +9.1 ps at FF, the
                               outline goal open (34,491 against 29,400 um2)
PE netlists                    synthesized, placed and final netlists proved      33
                               equal to the RTL
Top layout, frozen RTL         stops at its global route, 16,093 gcell edges      33
                               over capacity, -108.5 ps on 500 endpoints
Top sign-off, frozen RTL       not run                                            --
Top sign-off, previous freeze  SIGNOFF FAIL                                       24
Top partial sign-off           previous freeze with the fixes of runs 31 and 32,  34
                               LVS and power pass, setup -19.2 ps, input hold
                               -27.3 ps, 11 repair buffers over the slew limit
Flat timing                    not run on the frozen RTL, on the previous freeze  35
                               setup -33.3 ps at SS and input hold -28.3 ps at
                               FF
Throughput                     4.90 products per cycle against 5.6, open          29
Zero-drop ECO                  metal only, 0 of 2,208 allowed cells changed, 18   36
                               spare cells rewired, setup +127.6 ps and hold
                               +9.1 ps in sign-off, which passed frozen, equiv,
                               routing, slack, placement, electrical, clocks and
                               LVS
=============================  =================================================  ======

Until the top routes on the frozen RTL, every figure of the top in these
notes is of the previous freeze or of the unrouted top of run 33, and is
an estimate for the frozen design. The ECO's whole sign-off, its partition
views, the top's re-close with them and the ECO tile's flat timing have not
been run. The ECO keeps the PE's outline, pins, pin order, placement and
clock tree (run 36), and the placement, supply, clocks and budgets of
these notes hold for it unchanged.

10 Hand-off views
=================

``make handoff`` builds the views below under ``build/handoff``, for the
frozen design and for the zero-drop ECO. None of them is committed. The
last two columns name the database that each view comes from.

==============  ===============================  ============================  ============================
View            Contents                         Frozen design                 Zero-drop ECO
==============  ===============================  ============================  ============================
GDS             layout, the partition merged in  PE: routed PE of run 33.      PE: the ECO of run 36.
                its four places, the SRAM        Top: none, not routed         Top: not built
                macros as empty cells
LEF             outline, signal pins, supply     PE: run 33. Top: none         PE: not rebuilt (run 36),
                pins (the PE's M5 straps, the                                  outline and pins held
                top's M9 landings)                                             equal to the frozen PE's
Liberty         timing view at SS, TT and FF,    PE: run 33. Top: none         PE: not rebuilt (run 36)
                with the built tree and
                extracted wires
Netlist         routed netlist                   PE: run 33, proved equal to   PE: run 36, proved equal to
                                                 the RTL. Top: none            the patched RTL
SPEF            extracted parasitics, for each   PE: run 33. Top: none         PE: the ECO of run 36
                corner
SDC             ``func`` and ``shift`` modes of  committed constraints         unchanged
                each level
Port budgets    section 5, and the PE's budgets  committed constraints and     unchanged
                                                 sign-off configuration
Pin order       every pin with its edge, layer   PE: run 33. Top: the          unchanged
                and centre                       floorplan of run 33
==============  ===============================  ============================  ============================

=====================================
SpGEMM Tile Integration Notes
=====================================

1 Placement
===========

1.1 Outline and orientation
---------------------------

The tile is one hard block of 563.2 x 409.6 um (1.38:1), 22 x 16 bump
pitches of 25.6 um, which gives each tile of the chip the same bump pattern
(the specification, section 7). It is placed in R0 on the chip's
bump grid, with each corner 12.8 um from the nearest bump centre in both
directions. Any other orientation takes the link and memory ports away
from their neighbours, and a mirrored tile also has VDD and VSS bumps
swapped.

Inside the tile the four PEs stand in one row, PE0 to PE3 from west to
east, each 120.4 x 286.47 um. Below them a south band of 115.13 um holds the
channel interfaces, the reorder buffer macros and the crossbars, and above
them a north strip of 8 um holds the AHB-Lite registers, the crossing and
the entry of the clocks, resets and scan chains. The link registers stand
in the 63.2 um middle channel between PE1 and PE2, under which the
crossbars meet the four channels. Strips of 5.2 um along the west and east
edges hold the link's port buffers, and the 4 um channels between PE0 and
PE1 and between PE2 and PE3 carry routing only. The tile routes its
signals on M7 and the layers below it, and its power grid on M8 and M9 over
the whole die.

The partitions are placed in R0 with their lower edge at y 115.152 um, at
the x positions below (the routed top of run 39).

=========  ========  ===========================
Instance   x (um)    Over the memory ports of
=========  ========  ===========================
``u_pe0``  5.184     channel 0
``u_pe1``  129.600   channel 1
``u_pe2``  313.200   channel 2
``u_pe3``  437.616   channel 3
=========  ========  ===========================

On the track grid the side strips come out at 5.184 um, the narrow
channels at 4.016 um and the north strip at 7.978 um, and the middle
channel keeps 63.200 um (the floorplan check of run 39).

1.2 Pins by edge
----------------

Each interface has an edge of its own. The memory ports face the channel
controllers, which abut the south edge, the link meets the neighbouring
tiles on the west and east edges, and the AHB-Lite port, the clocks, the
resets and the scan chains are on the north edge. Every signal pin is a
shape 0.5 um deep from its edge. The groups are listed below, with their
centres in the routed top of run 39, in um from the tile's lower-left
corner.

=====  ==========================================  ======  =====================
Edge   Ports                                       Layers  Position (um)
=====  ==========================================  ======  =====================
south  ``mem0_*``, channel 0, under PE0            M5, M7  x 7.312 to 123.420
south  ``mem1_*``, channel 1, under PE1            M5, M7  x 131.728 to 247.836
south  ``mem2_*``, channel 2, under PE2            M5, M7  x 315.344 to 431.436
south  ``mem3_*``, channel 3, under PE3            M5, M7  x 439.760 to 555.852
west   ``link_w_in``, ``link_w_out``               M6      y 166.224 to 350.224
east   ``link_e_out``, ``link_e_in``               M6      y 166.224 to 350.224
north  ``scan_in``, ``scan_out`` 0 to 3, over PE0  M5, M7  x 64.016 to 66.732
north  ``scan_in``, ``scan_out`` 4 to 7, over PE1  M5, M7  x 188.432 to 191.148
north  ``scan_in``, ``scan_out`` 8 to 11, over     M5, M7  x 372.048 to 374.748
       PE2
north  ``scan_in``, ``scan_out`` 12 to 15, over    M5, M7  x 496.464 to 499.164
       PE3
north  ``scan_in[16]``, ``scan_out[16]``           M7, M5  x 246.480, 246.828
north  ``ahb_hsel`` to ``ahb_hrdata``, ``irq``     M5, M7  x 247.632 to 279.120
north  clocks, resets, ``scan_en``, ``scan_mode``  M5, M7  x 279.696 to 283.500
=====  ==========================================  ======  =====================

The memory ports of a channel run from west to east in the order AW, W,
B, AR and R, each channel in the signal order of the interface
specification (section 1.2), with the bits of a bus in ascending order and
the layers alternating. The AHB-Lite ports follow the order of the
interface specification (section 1.4) in the same way. The pin order of
the hand-off (section 10) gives the centre and layer of every pin.

The partitions fix the x positions, since the channels between them are of
fixed width. Every ``scan_in`` pin is on M7 and every ``scan_out`` pin on
M5. The clocks, resets and scan controls stand over the middle channel, and
the AHB-Lite pins west of them. The link pins are centred on the
partitions' height and move only if the south band changes.

2 Supply
========

2.1 Bumps and grid
------------------

Power enters at a checkerboard of 352 bumps, 176 of VDD and 176 of VSS, at
a pitch of 25.6 um (the specification, section 8). The bump of column c
(0 to 21) and row r (0 to 15) has its centre at ((c + 0.5) x 25.6,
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
                                 3.2 um either side of each bump row's centre;
                                 a VDD strap 0.5 um wide over the partitions'
                                 south edge (116.2 um), 1.15 um below the VSS
                                 strap above it (run 43)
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
M5 spans and strap ends   in the top's  0.300% VDD,            43    own check, frozen RTL, at a queue
                          2.5%          0.253% VSS                   macro, estimate
Top, committed grid       2.5%          1.95% VDD, 1.89% VSS   31    the flow's own analysis, previous
                                                                     freeze, not signed off
Top, heavier grid         2.5%          1.79% VDD, 1.74% VSS   31    sign-off, previous freeze, with
                                                                     wider M5 straps and taller stacks
                                                                     that were not kept
Top, frozen RTL           2.5%          1.97% VDD, 1.88% VSS   41    sign-off, release run, with no
                                                                     power counted inside the PEs
Top, PEs counted          2.5%          6.77% VDD, 5.55% VSS   41,   sign-off, each PE at its own
                                                               43    run's 56.9 mW, sunk at the middle
                                                                     of each of its supply straps
Top, at the PEs' pins     2.5%          0.87% VDD, 0.88% VSS   43    own check, frozen and ECO tile,
                                                                     each PE's current along its
                                                                     straps, its own 0.23% included
Top, die's worst pin      2.5%          2.84% VDD, 2.43% VSS   43    the own check's solver, at
                                                                     channel 3's reorder buffer macros;
                                                                     sign-off reads 1.98% there
========================  ============  =====================  ====  ==================================

Sign-off's drop analysis sinks a partition's power at the middle of each
of its supply pins, and the PE's pins are M5 straps 0.12 um wide over its
whole height. Each strap's current then runs about 6 um along M5 to one
point, and every PE's middle reads 6.77% on VDD (run 41). The PE's rows
draw their current along the whole strap, through a stack of the top's
grid every 12.8 um, and with the current so drawn the top's grid drops
0.87% on VDD and 0.88% on VSS at the PEs' pins, the PE's own drop included
(run 43; 1.02% on VDD before the south VDD strap, run 42). The item stays
open in sign-off. At the reorder buffer macros the own check's solver
reads up to 2.84% (3.03% with sign-off's M8 and M9 resistances) where
sign-off's reads 1.97 to 1.98%, so the chip's grid should not count on
more than the top's 2.5% share there.
The top's whole power with the PEs counted is 315.4 mW at TT on the
workload (run 41).

The M5 span check found the partitions' VDD straps ending up to 8.58 um
beyond their last via stack, against a limit of 7.5 um (run 39). An M8 VDD
strap over the partitions' south edge now gives them a stack near that
end; the longest end is 6.96 um, at the north edge, and the VDD figure is
the drop that the check estimates at such an end (run 43). Sign-off gave 56.9 mW for
the PE (run 33) and 87.7 mW for the top's own cells and macros on the
frozen design (run 41). The drop and power figures rest on the estimated
power of the SRAM macros at full activity, 3 mW for each
``fakeram_256x64`` and 2 mW for each ``fakeregfile_128x64``.

3 Clocks
========

3.1 Clock pins
--------------

The tile has two clocks, each with a pin on the north edge (the
specification, section 5.1). They are listed below.

============  ========  ============  =========================  =======  ======================
Clock         Pin       Layer, x      Period, func               Shift    Clocks
============  ========  ============  =========================  =======  ======================
``core_clk``  ``clk``   M7, 281.232   1.176 ns, 850 MHz at SS,   10 ns    everything except the
                                      0.63 V, 100 C                       AHB-Lite side
``ahb_clk``   ``hclk``  M7, 279.696   2.0 ns, 500 MHz            10 ns    ``ahb_regs`` and its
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
Every figure of the top is of run 39, on the PE of run 33.

====================================  ========================  =================================  ======
Item                                  Target                    Measured                           Run
====================================  ========================  =================================  ======
PE insertion delay                    300 ps, 25 ps either way  310.6 ps, routed PE                33
                                      (specification, section
                                      9.2)
PE clock latency, skew, slew          --                        312.6 ps, 31.7 ps and 35.4 ps in   33
                                                                sign-off
PE insertion delay, own check         300 ps, 25 ps either way  300.5 to 334.3 ps, mean 320.8 ps,  39
                                                                33.8 ps of skew
PE insertion delay at FF              --                        187.8 ps, the SS figure scaled by  32, 33
                                                                the fast view's ratio
Top ``core_clk``, clock stage         skew 50 ps, within 40 ps  575.1 to 619.5 ps, mean 594.8 ps,  43
                                      of the partitions'        44.4 ps of skew, 18.0 ps ahead of
                                      registers                 the partitions' 612.9 ps
Top ``core_clk``, global routes       the same                  576.1 to 616.3 ps, mean 592.1 ps,  43
                                                                40.2 ps of skew, 17.5 ps ahead of
                                                                the partitions' 609.6 ps
Top ``core_clk`` at FF, global        --                        mean 378.9 ps, the partitions      43
routes                                                          389.5 ps
Top ``core_clk``, routed, own check   skew 60 ps                515.8 to 568.1 ps over the top's   43
                                                                and the partitions' registers,
                                                                52.3 ps of skew, which passes
                                                                (74.5 ps in run 39 and 40, before
                                                                the partitions' clock pins were
                                                                balanced on the routes)
Top ``core_clk`` reference, routed    --                        529.5 ps, 326.2 ps at FF           43
Top ``ahb_clk``, global routes        --                        125.9 to 135.1 ps, mean 129.2 ps,  43
                                                                mean 81.3 ps at FF
Top ``ahb_clk``, routed, own check    skew 60 ps                114.7 to 127.8 ps, mean 121.5 ps   43
Top ``ahb_clk`` reference, routed     --                        117.8 ps, 72.0 ps at FF            43
====================================  ========================  =================================  ======

The figures of the clock stage and the global routes are those of the
flow's clock report, over the top's registers with macros and clock gates
left out, and with a partition standing for its registers by the arrival
at its clock pin plus the PE's routed mean of 320.8 ps (310.6 ps before run
43). The repair stage on the routes then moves each partition's clock pin
up the tree where that brings the partitions' mean nearer the top's. The own check measures the extracted
routes at SS without the derates, against a skew target of its own, 60 ps
or about 5% of the core period, since no skew target is set for either
level. The reference is the register nearest the mean arrival at the top's
own rising-edge registers, which the flat timing names at each corner and
the port budgets of section 5 count from.

The top's clock settings still hold the insertion target of 552 ps within
25 ps that run 32 set from estimated wires, and the tree of run 39 lies
beyond it (595.7 ps after the clock stage). The clock stage stops only on
the balance to the partitions, and the insertion check (``make
clock-tile``) was not run on run 39.

Because the budgets count from that reference and not from the clock pin,
the chip's clock must reach the registers on the far side of every port,
in the channel controllers, the AHB-Lite fabric and the neighbouring
tiles, at about the same time as the tile's reference, 524.9 ps after the
``clk`` pin at SS and 320.3 ps at FF on the routed top of run 39.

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
positions in the routed top of run 39 are those below, for n from 0 to 287.

===============================  ==========================
Pins                             Centre y (um)
===============================  ==========================
``link_w_in[n]``, west edge      166.224 + 0.64 n
``link_e_out[n]``, east edge     166.224 + 0.64 n
``link_e_in[n]``, east edge      166.544 + 0.64 n
``link_w_out[n]``, west edge     166.544 + 0.64 n
===============================  ==========================

Where two tiles abut, ``link_e_out[n]`` of the western tile meets
``link_w_in[n]`` of the eastern one on one track, and ``link_w_out[n]`` of
the eastern tile meets ``link_e_in[n]`` of the western one. Each link port
has a budget of 470 ps in both directions (section 5). The link inputs
missed hold on the routed tops of the previous freeze (runs 32 and 35) and
on the first routed top of the frozen RTL, whose first link stages are
clocked in the middle channel 54 ps after the port reference (run 37),
until the repair stage on the routes mended them. On the routed top of run
39 they meet hold, and the worst hold path of the flat timing at SS,
+25.9 ps, runs from ``link_e_in[84]`` to its first stage.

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
``scan_in``, ``scan_out`` 0 to 15        ``core_clk``  100 ps     100 ps     6 fF
``ahb_*``, AHB-Lite                      ``ahb_clk``   1,000 ps   1,000 ps   6 fF
``irq``                                  ``ahb_clk``   --         1,000 ps   6 fF
``hresetn``                              ``ahb_clk``   1,000 ps   --         --
``scan_in[16]``, ``scan_out[16]``        ``ahb_clk``   1,000 ps   1,000 ps   6 fF
``scan_en``, ``scan_mode``               --            held at 0  --         --
=======================================  ============  =========  =========  ======

The core chains' ports are idle in functional operation, since
``scan_en`` deselects every SI pin and nothing samples ``scan_out``. Their
budget of 100 ps leaves the outside a port buffer and gives the rest of the
period to the inside, where a chain that ends in a partition climbs its
height from the partition's south-edge pin to the port on the north edge
(the specification, section 9.2). On the layout of run 37 that climb took
360 ps of wire and buffers on ``scan_out[9]``.

In the shift mode the committed constraints give every port 5,000 ps, half
the 10 ns shift period, against its clock, with ``scan_en`` and
``scan_mode`` held at 1. The specification (section 9.2) and the sign-off
configuration give the scan ports 3,000 ps in the shift mode instead, which
leaves the inside more time, so the flow and the flat timing hold these
ports to the tighter of the two budgets.

Every AXI input enters a register at its port with no logic in front of
it, and the AR, AW and W outputs pass only a select driven by registers
between their registers and the pins (the specification, section 4.7).
``rready`` and ``bready`` stay high after reset, from the cycle that the
interface specification gives in section 1.2. Every burst is INCR with 16-byte beats, reads of at most 16
beats and writes of at most 4, never across a 4 KB boundary (the interface
specification, section 1.2). The AHB-Lite subordinate completes a transfer
with no wait state, except an ERROR response, which takes two cycles, and
a write to ``CTRL`` while the tile is busy or its core in reset, which
takes one (the interface specification, section 1.4).

Inside the tile each PE port has 588 ps on each side of the partition
boundary, and 5,000 ps in the shift mode, each side counted from the mean
clock arrival at the registers of that side (the specification, section
9.2). On the routed top of run 39 the flat timing found the register paths
across the boundary met, from the top to a partition with +137.9 ps of
setup at SS and +59.6 ps of hold at FF, and back with +121.7 ps and
+53.8 ps.

The flat timing of run 39 met every path of the tile, ports included, at
SS and FF in both modes. The results are listed below (slack in ps).

=========  ========  ========  =========================================
Session    Setup     Hold      Worst paths
=========  ========  ========  =========================================
SS_func    +42.6     +25.9     setup into a reorder buffer macro of
                               channel 1, and from channel 3's
                               ``wready`` register to ``mem3_wdata[2]``,
                               hold from ``link_e_in[84]``
SS_shift   +414.0    +25.9     setup on a crossing, bounded to one core
                               period, hold from ``link_e_in[84]``
FF_func    +282.8    +9.2      setup from ``rst_n``, hold inside
                               channel 3's ``b_fetch``
FF_shift   +754.5    +9.2      setup on a crossing, hold inside channel
                               3's ``b_fetch``
=========  ========  ========  =========================================

The repair stage on the routes brought the flow's own figures to the same
slack (+42.6 ps of setup at SS, +9.2 ps of hold at FF), from hold misses
of -16.7 ps at SS on 118 endpoints and -2.3 ps at FF on 3 after the
detailed route (run 39).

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
                             after it. The AHB registers keep their values.
                             ``STATUS.CORE_RESET`` reads 1 and a ``CTRL.START``
                             write gets ERROR for the time that the
                             specification bounds in section 5.2.
``hresetn`` alone  ``hclk``  The AHB registers return to their reset values. A
                             running job finishes, and ``STATUS.DONE`` is set
                             after the reset ends.
both               --        Everything is cleared.
=================  ========  ====================================================

``rst_n`` is on M5 at x 281.964 and ``hresetn`` on M5 at x 280.428, beside
the clock pins (the routed top of run 39). The link registers have no
reset. A reset of one cycle is enough in either domain, since each domain
holds its reset indication until the other has seen it. A transfer in the
first AHB cycle after ``hresetn`` rises is performed normally. Each PE
registers ``rst_n`` once more and leaves reset a cycle after the top.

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
drive and capture it on that clock. Sign-off's crossing check passed on the
frozen top of the 20 x 15 die (run 38), whose netlist run 39 placed again.

7 Scan
======

The tile has 17 scan chains (the specification, section 5.4). Chain i, for
i from 0 to 15, passes a segment of top ``core_clk`` flip-flops, a lockup
latch and then chain i mod 4 of PE i div 4, and chain 16 holds the
``ahb_clk`` flip-flops. The chains are listed below, with the lengths that
the floorplan check of run 39 traced at the top.

==========  =======  ===========================  =====================================
Chains      Clock    Pins, north edge             Contents, in flip-flops
==========  =======  ===========================  =====================================
0 to 3      clk      over PE0                     top segment of 1,503 to 1,578,
                                                  lockup latch, PE0 chains 0 to 3
4 to 7      clk      over PE1                     top segment of 1,470 to 1,611,
                                                  lockup latch, PE1 chains 0 to 3
8 to 11     clk      over PE2                     top segment of 1,525 to 1,588,
                                                  lockup latch, PE2 chains 0 to 3
12 to 15    clk      over PE3                     top segment of 1,493 to 1,541,
                                                  lockup latch, PE3 chains 0 to 3
16          hclk     west of the AHB-Lite pins    336 ``ahb_clk`` flip-flops
==========  =======  ===========================  =====================================

The PE's chains 0 to 2 hold 5,756 flip-flops each and its chain 3 holds
5,757, together the PE's 23,025 registers (the chain report of the routed
PE of run 33). The top's chains keep the flip-flops of each clock gate
together, to avoid hold repair on scan links between gated branches of the
tree (run 37).

To shift, the tester holds ``scan_en`` (M7, x 282.768) and ``scan_mode``
(M5, x 283.500) at 1 and runs both clocks at 10 ns (100 MHz). In the
functional mode both are held at 0. No chain crosses between the clock
domains, so the two shift clocks need no phase relation. The constraints
hold ``scan_en`` and ``scan_mode`` by case analysis in both modes. No mode
times their switching, and no mode times a capture cycle with
``scan_mode`` at 1 and ``scan_en`` at 0.

The scan flip-flops are the kit's SDFH cells, which have only an inverted
output (QN), so a chain inverts when it passes an odd number of
flip-flops (Layout flow of the PE partition, section 6). The chain reports
of the layout list each chain in shift order with its length and whether
it inverts, and the scan shift simulations check both on the routed
netlists. On the routed top of run 39 the simulation passed through the
PE's four chains and the tile's 17.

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

On the routed top of run 39 the worst setup path at SS, +42.6 ps, ends at
a reorder buffer macro. The PE's insertion delay at FF (187.8 ps) is an
estimate as well, since it is the SS figure scaled and not measured. The
chip's memory views must take the macros' place in the GDS and at each
corner.

9 Status
========

The RTL is frozen at commit 201c4a1 (the specification, section 10). The
partition has been routed and taken through sign-off on it. The top has
been routed on the 22 x 16 die and meets setup and hold at SS and FF by
the flow's own extraction, and in both modes in the flat timing of the
tile, with the frozen PE and with the ECO partition. Run 40 rebuilt both
levels from the committed files and is run 39's layout with seven slew
buffers added on the routes. Release 1.0 is tagged ``v1.0``, on run 40's
top, and its sign-off runs at each level are recorded in run 41. Run 43
rebuilt the top from its floorplan with the partitions' clock pins
balanced on the routes and an M8 VDD strap over the partitions' south
edge, and signed it off whole; the hand-off views are built from it. The state of each
item is listed below, with the run that gave it.

=============================  =================================================  ======
Item                           State                                              Run
=============================  =================================================  ======
PE layout and sign-off         routed, SIGNOFF OPEN with 27 checks passed, setup  33
                               +127.5 ps at SS and hold +9.1 ps at FF, the
                               outline goal open (34,491 against 29,400 um2)
PE netlists                    synthesized, placed and final netlists proved      33
                               equal to the RTL
Top layout                     routed with no router marker, the repair stage     43
                               on the routes added 151 cells (three of them
                               slew buffers), moved the four partitions' clock
                               pins and routed 244 nets again; sign-off: SIGNOFF
                               OPEN with 25 checks passed, setup +30.6 ps at SS
                               and hold +7.5 ps at FF, 116,869 cells
Flat timing                    passes at SS and FF in both modes, setup +18.4 ps  43
                               at SS and hold +8.5 ps at FF, for the frozen tile
                               and for the ECO tile
Own checks                     scan shift of the PE's 4 and the tile's 17         43
                               chains, the reset simulation, the top's
                               ``core_clk`` skew (52.3 ps against 60 ps) and the
                               strap ends (6.96 um against 7.5 um) pass; the
                               placed cells (3.80 times the estimate) fail
Throughput                     4.82 products per cycle on average, 4.60 to 5.06   46
                               over 24 generated cases, against 5.6, open
Zero-drop ECO, partition       metal only, 0 of 2,208 allowed cells changed, 18   36, 40
                               spare cells rewired, setup +127.6 ps and hold
                               +9.1 ps, whole sign-off SIGNOFF OPEN with 28
                               checks passed and only the outline goal open
Zero-drop ECO, tile            the frozen top's routed layout with the ECO's      43
                               views: 9 cells added by the top's repair stage,
                               none resized, setup +18.4 ps at SS and hold
                               +8.5 ps at FF in the flat timing
Sign-off of release 1.0        the release runs of the PE, the ECO, the tile      41
                               and the ECO tile
=============================  =================================================  ======

The items that stay open are listed below, as sign-off's pending list
holds them.

======================  ==================================================================
Item                    State
======================  ==================================================================
Outline goals           the PE at 34,491 against 29,400 um2 and the tile at 230,687
                        against 183,501 um2, since the PE at 54% of its placed area and
                        the top's logic need a south band of about 90 um or more
                        (the specification, section 7.1)
Throughput              4.82 products per cycle on average, 4.60 to 5.06 over 24
                        generated cases (run 46), against 5.6 after three attempts (runs
                        28 to 30)
RTL check, tool row     292 registers of ``u_ahb_regs`` and ``u_cfg_sync`` paired with
                        the wrong bits by the check, which reads the RTL's base vectors
                        (``[39:12]``, in an unpacked array) from bit 0 where the netlist
                        names them from bit 12 (runs 39, 40 and 43), and 28 inputs of one
                        reorder buffer macro undecided behind them. The flow's
                        equivalence check proves the top's synthesized netlist equal to
                        its RTL, and sign-off's equiv check proves the final netlist
                        equal to that one.
Static drop, tool row   6.77% on VDD and 5.55% on VSS at the middle of each PE against
                        the top's 2.5% (run 41), since sign-off sinks each PE's power at
                        the middle of its full-height supply straps; with the current
                        along the straps the own check reads 0.87% and 0.88% at the
                        PEs' pins (run 43)
======================  ==================================================================

The ECO keeps the PE's outline, pins, pin order, placement and clock tree
(run 36), and the placement, supply, clocks and budgets of these notes hold
for it unchanged.

10 Hand-off views
=================

``make handoff`` builds the views below under ``build/handoff``, for the
frozen design and for the zero-drop ECO, and reads each back. None of them
is committed. All four designs were built and read back in run 40, and
again on run 43's top; the last two columns name the database that each
view comes from. The SPEF of
each corner has the same content, since the kit has one set of
extraction rules.

==============  ===============================  ============================  ============================
View            Contents                         Frozen design                 Zero-drop ECO
==============  ===============================  ============================  ============================
GDS             layout, the partition merged in  PE: routed PE of run 33.      PE: the ECO of run 36.
                its four places, the SRAM        Top: routed top of run 43     Top: the ECO tile of run 43
                macros as empty cells
LEF             outline, signal pins, supply     PE: run 33. Top: run 43       PE: run 36, outline and pins
                pins (the PE's M5 straps, the                                  equal to the frozen PE's.
                top's M9 landings)                                             Top: run 43
Liberty         timing view at SS, TT and FF,    PE: run 33. Top: run 43       PE: run 36. Top: run 43
                with the built tree and
                extracted wires, one corner a
                session
Netlist         routed netlist                   PE: run 33, proved equal to   PE: run 36, proved equal to
                                                 the RTL. Top: run 43          the patched RTL. Top: run 43
SPEF            extracted parasitics, for each   PE: run 33. Top: run 43       PE: run 36. Top: run 43
                corner
SDC             ``func`` and ``shift`` modes of  committed constraints         unchanged
                each level
Port budgets    section 5, and the PE's budgets  committed constraints and     unchanged
                                                 sign-off configuration
Pin order       every pin with its edge, layer   PE: run 33. Top: run 43       unchanged
                and centre
==============  ===============================  ============================  ============================

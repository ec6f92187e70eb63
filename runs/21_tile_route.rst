===================================================
Runs 19 and 21: Top routed to GDS, own checks on it
===================================================

1 Result
========

Run 19 took the top from synthesis to its global route with
``make grt-tile`` on the tree of commit 6aa3307 with the stage scripts of
3482c23: the configuration copies as two-cycle paths, the global router
counting a quarter of each layer's tracks as taken, routable placement.
Run 21 repeated the build from the grid with three pad vias a bump
(d00d458), which left every earlier stage's figures as they were, and
routed it: ``make drt-tile final-tile``, 11 min 47 s from the grid on with
four threads, and 40 s for the GDS. The figures at each stage are listed
below (slack in ps; estimated wires up to ``7_grt``, extracted at
``8_drt``).

==========  ========  ========  ========  ========  =======  ==================
Stage       SS setup  SS hold   FF setup  FF hold   Cells    Notes
==========  ========  ========  ========  ========  =======  ==================
5_place     -134.0    +19.7     --        --        83,994   ideal clocks
6_cts       -22.5     +11.2     +219.2    +9.0      --       2 endpoints miss
7_grt       -5.0      +17.8     +209.6    +10.1     111,662  4 endpoints miss
8_drt       -11.3     +11.0     +215.3    +3.2      111,662  2 endpoints miss
==========  ========  ========  ========  ========  =======  ==================

The global route ended without overflow; its tightest area, at (172, 62) um
in the south band, is 111% of what detailed routing can fill, and 0.8% of
the die lies above 100%. Detailed routing converged from 2,035 violations
after its first round to 43 after the ninth, and its final check left 112,
with no wiring fault and 2,045,482 um of wire: 49 spacing, 33 end-of-line
and 8 end-of-line keep-out markers and 17 shorts on M4, 2 shorts each on M5
and M6, and one cut spacing on V4. All but the V4 cut lie at the pin edge of
channel 3's upper reorder buffer macro (x = 457.4 um, y = 22 to 52 um),
against the supply shapes and the macro's own pins there; the other seven
reorder buffer macros route clean. The first route of this layout (run 19)
also left 297,920 V8 cut spacing markers between the five via copies of
each bump pad, which three copies cured.

On the routes the ``core_clk`` registers of the top see 650.4 ps of mean
insertion at SS (598.3 to 744.0 ps) and the partitions' registers 670.9 ps,
20.5 ps later; the ``ahb_clk`` registers 241.1 ps with 114.7 ps of skew.
The final GDS holds 2,556,305 instances, the partition's GDS merged in its
four places. ``runs/images/spgemm_tile_route.png`` is the routed top.

2 Own checks on the routed tile
===============================

========================  =======  ============================================
Check                     Verdict  Figure
========================  =======  ============================================
``scan-sim-pe``           pass     4 chains of 4,526 flops, 2 s
``scan-sim-tile``         pass     17 chains, 9 s
``reset-sim-tile``        pass     400 core and 236 AHB cycles, every control
                                   output known, 4 register accesses, 5 s
``flat-timing``           fail     SS func setup -51.4 ps at 18 endpoints, all
                                   on input port paths (worst from
                                   ``mem1_wready``); FF hold -3.7 ps at one
                                   output port path; SS and FF shift setup
                                   met; no unannotated net
``check-targets``         fail     3 of 7: placed cells 340,350, 3.27 times the
                                   estimate; PE insertion 286.3 ps mean against
                                   200; top skew 99.3 ps (see below)
========================  =======  ============================================

Across the partition boundary the flat timing's worst paths meet: top to
partition setup +132.2 ps and hold +31.0 ps (FF), partition to top setup
+102.5 ps and hold +43.2 ps (FF). The flat check counts port budgets from
the mean clock arrival over all registers, the partitions' included, which
the sign-off's timing of the top does not; its port path misses are read
against that. Its extraction keeps the router's shorts and opens
(``-allow_connection_faults``), which it names.

The own clock check of the top first read a few register clock pins about
2.6 ns late: it timed the routed top with the partition's placement view,
whose clock pin carries the load of every flop of the partition, so the
partitions' clock pins arrived 2.2 to 2.9 ns late. With the partition's
routed views, as the check now takes from the clock tree stage on, the
``core_clk`` registers of both levels lie from 538.0 to 637.3 ps (mean
577.6 ps, 99.3 ps of skew) and the ``ahb_clk`` registers spread over
91.5 ps, against the check's 60 ps; both fail. SLVT share (0% at both
levels), PE utilization (51.4%) and the M5 span drop (0.298%) pass.

===========================================
Run 11: Top clock tree and global route
===========================================

1 Result
========

The top was taken from its placement (run 08) through the clock tree and
into the global route with ``make cts-tile grt-tile`` on a copy of the
placed database, with the PE views of run 05 copied to carry the routed
PE's clock insertion (276.8 ps at SS and 166.6 ps at FF, from run 09). The
figures are listed below.

======================  =============================  ================================
Figure                  6_cts                          7_grt (stopped)
======================  =============================  ================================
SS setup                -17.1 ps, 1 endpoint           -275.5 ps after repair, 855
                                                       endpoints; -907 ps after the
                                                       repair of the routed nets
SS hold                 -12.2 ps, 1 endpoint           -75.4 ps left by hold repair
FF setup                +240.7 ps                      --
FF hold                 -14.5 ps, 16 endpoints         --
Cells                   89,016                         --
Overflow                --                             0, 18.5% of capacity used
======================  =============================  ================================

2 Cause
=======

The core_clk tree of 1,689 buffers puts the top's registers at a mean of
560 ps at SS (516 to 587 ps), 19 ps from the PEs' internal registers, but it
was balanced on estimated wires, and its long trunks read 552 to 754 ps on
the global routes. Hold repair then added 16,200 buffers for 6,485
endpoints, most of them scan inputs. The repair of the routed nets
buffered the nets into and over the partitions heavily (25,610 buffers),
which made setup far worse; the worst paths run from the configuration
copies in the fetch stages over the partitions to the channels. Detailed
routing was therefore not started.

3 Next
======

Route or fix the core_clk trunks before repair (non-default rules, a trunk
through the middle channel), limit the design repair at global route, and
shorten the configuration paths. The clock check of the top measures both
clocks in one mean, so the 344 ahb_clk flops at about 100 ps make it fail on
skew whatever core_clk does; it needs to measure each clock apart.

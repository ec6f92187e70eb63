====================================================
Run 32: Top clock tree inside the fences, scan trees
====================================================

1 Run
=====

The top was taken through its clock tree and global route stages with
``make cts-tile grt-tile`` (four threads) on the scripts of commit 0ad593c,
from the placement of the PE outline of e038986. The placement is the same
as the baseline's, cell for cell (``5_place.summary.txt`` equal), so the
two columns below differ by the clock and route stage scripts alone. The
baseline is the flow of e038986 on the same inputs. Slack and clock
figures are in ps at SS unless a column says FF. The clock stages read
trial routes, the route stage the global routes, both estimated.

2 Failing lines
===============

Sign-off of the previous floorplan (run 24) failed on these lines, among
others::

    slew/func/SS   488 pins over; worst g_channel[2].u_b_fetch.g_data[1].u_gate.u_icg/SE 0.6882 ns (at most 0.32)
    port_skew/func/SS/core_clk  0.059766 ns (at most 0.0588), g_channel[1].u_chan_if.g_w_slot[2].slot[70]$_DFF_P_/CLK at 0.6329, mean 0.5731
    slew/func/TT   80.642 ps (at most 60), u_cfg_sync.cfg_c_table[38]$_SDFFE_PP0P_/CLK; 62 of 19682 pins over

3 Cause
=======

The clock tree builder keeps its cells out of every region. The channel
fences, the return port fences and the north strip fence hold most of the
top's registers, so each of them hung on a leaf buffer outside its fence:
the channels' leaf buffers stood in a row along the fences' top edge at
y = 60 um and reached down to the south edge, and a register of
``cfg_sync`` at (125, 351) um was driven by a BUFx24 in the west strip,
124 um away, which gave the 128 ps clock slew at SS of the baseline. The
``ahb_clk`` tree ran down the middle channel to the south band, along it
and up the east strip to reach the north strip, 711 ps and 21 levels for
344 registers. Gated branches inside the fences, such as the W slots of
``chan_if``, went out of their fence to a buffer and back, which put them
latest.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes. The
port buffers skip them, and no repair times their nets: after placement the
``scan_en`` tree was what timing-driven placement and setup repair had left
(rebuffer cells in a chain down the middle channel), and the repairs after
it are free to shrink it. On the baseline's tree the new check below finds
120 scan enable pins over the 320 ps limit at 6_cts, the worst at 557 ps.

4 Fix
=====

The clock stage lifts the fences while the tree is built and while it is
evened out on the trial routes, then sets each again with its own cells;
new clock cells standing in a fence join it (945868e). The tree builder's
settings are unchanged.

After the tree, ``scan_en`` and ``scan_mode`` are built anew from their pins
(``flow/spgemm_tile/controls.tcl``): the placement's buffers on them are
removed, each pin goes to a branch by its place (each half of the north
strip, the middle channel, each channel of the south band with its PE
pin), and a BUFx12f trunk runs from the pin down the middle channel to the
crossbar strip, where a buffer between each pair of channels drives the
channels' branch buffers. The repair then buffers every branch down to its
pins with the two ports' case analysis lifted, nets over 32 pins are split
from west to east, cells weaker than BUFx6f are swapped for it, and the
trees are set ``dont_touch``. The clock and route stages check both trees
with the case analysis lifted (slew, load, fanout, every pin reached) and
fail on a pin over a limit.

A trial in this run kept the PE's 64 pins a net and the repair's own sizes:
on the trial routes 110 scan enable pins, in channels 0 and 2 and in
``row_dispatch``, then read up to 358 ps against 320, which set the 32 pins
and the BUFx6f floor.

5 Figures
=========

===========================================  ================  ================
Figure                                       Baseline          Run 32
===========================================  ================  ================
core_clk clock buffers, as built             5,649             1,206
core_clk top registers as built              541.8 to 617.5    529.7 to 557.7
core_clk top registers, 6_cts trial routes   547.9 to 671.5    530.7 to 571.2
core_clk top registers, 7_grt routes         546.6 to 680.1    538.5 to 578.6
core_clk top register skew, 7_grt            133.5             40.1
core_clk top register skew, 7_grt, FF        109.5             40.1
Top minus partitions, 7_grt                  +21.5             -11.8
ahb_clk registers, 7_grt                     673.7 to 734.3    197.3 to 209.5
Largest clock slew at a register, as built   128.5             34.8
scan_en worst slew, 7_grt                    not checked       192.9 (0 over)
scan_en tree nets, largest fanout            1,069, 39         1,196, 32
6_cts setup, hold                            -41.8, -27.1      +4.0, +21.1
6_cts FF hold                                -33.1             +10.0
7_grt setup, hold                            +0.4, +27.9       +5.5, +24.1
7_grt FF setup, FF hold                      +220.6, +10.2     +225.5, +10.5
Cells at 7_grt, fillers aside                105,345           91,846
===========================================  ================  ================

The partitions' rows of the run use the partition's insertion delay of its
routed layout at the new outline (297.8 ps at SS, ``make clock-pe
CLOCK_FROM=8_drt``), the baseline's the 276.8 ps of the old outline. The clock stage's hold repair
inserted 10,963 buffers, against 18,643 in the baseline.

6 Partition insertion
=====================

``make clock-pe`` on the PE at its new outline reads 323.8 ps of mean
insertion on placed wires (25.0 ps of skew) and ``CLOCK_FROM=8_drt`` 297.8
ps on extracted ones (27.5 ps), against the specification's 200 ps; it was
277 ps on the old outline. Section 9.2 of the specification now derives a
target of 300 ps from what the derates charge to paths across the boundary.
The PE's own ``clock.tcl`` still holds 200 ps, so ``clock-pe`` fails until
the next build of the partition, which that change starts.

7 Routed layout and sign-off
============================

The layout was then routed with ``make final-tile`` (210 router violations
left, against 107 in the baseline's route) and signed off with ``signoff
run signoff/spgemm_tile.toml --only electrical,clocks,slack``. At
``8_drt`` on extracted wires setup is +19.6 ps and hold -4.2 ps at SS (one
endpoint), setup +236.9 and hold +3.2 ps at FF; the baseline's route read
-8.5 and +27.5 ps at SS and -0.8 ps of hold at FF. ``make clock-tile
CLOCK_FROM=8_drt`` reads the top's registers from 482.4 to 523.7 ps (mean
503.5 ps, 41.3 ps of skew) and fails on the mean, which the stage target
of 552 ps sets from estimated wires. Sign-off's lines::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 15 pins over; worst remap58058/A 0.4477 ns (at most 0.32), rebuffer16251/A 0.3646 ns
          fail slew/func/TT: 2 pins over; fail slew/func/FF: 1 pins over (shift alike)
    OPEN  slack        34 of 36 items passed
          fail hold/func/SS: -0.002692 ns, link_e_in[232] to u_link_pipe.west_stage[232]$_DFF_P_/D (shift alike)

No ``scan_en`` or ``scan_mode`` pin is over a limit. The pins over are
setup repair's buffers on data nets along the crossbar strip (y = 62 um),
which the baseline's route has as well (29 such pins in its ``8_drt``
report beside the scan enable pins); no repair runs on design rules after
setup repair in the clock stage. Setup is met in every mode and corner.
The hold miss is a link input: the reference register of the input delay
is clocked at 476 ps (early) and the link register at 551 ps (late), and
the 72 ps of the input buffer and its wire, both held as placed, fall
short by 2.7 ps. The link register's clock passes 19 buffers from the
pin, a chain that delays the middle channel, next to the pin, to the
partitions' latency, and the derates on that chain take most of the
75 ps between the two clock pins.

8 Not checked
=============

Sign-off's ``clocks`` group (clock slew at TT, skew of the port registers)
had not ended when this record was written, so neither figure is known on
the routed layout; the tree builder's largest slew at a register was
34.8 ps at SS on estimated wires, and on the global routes the top's
registers lie within 22.5 ps of their mean at SS.

The flow's clock check on placement estimates after the repairs
(``6_cts_clock``) fails: 58.1 ps of skew against 50, from a ``cfg_sync``
register at 517.7 ps to a ``b_fetch`` register at 575.8 ps; the stage's own
report on the trial routes reads 40.5 ps. The flat timing across both levels, whose FF
hold miss of -3.7 ps (run 21) was an output path from a W slot register of
channel 1 clocked 83 ps before the partitions' registers, was not run
again; at 7_grt the top's registers lie at most 25 ps before the
partitions' at FF.

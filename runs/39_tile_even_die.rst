===========================================================
Run 39: The frozen top on the 22 x 16 die, and its sign-off
===========================================================

1 Result
========

The die of runs 37 and 38 had 15 rows of bumps, which CI's floorplan check
failed (``FAIL bump_pitches 20 x 15 pitches of 25.6 um, each an even whole
number``): with an odd row count the tiles above and below see the opposite
checkerboard. The die is now the nearest even grid at about 1.4:1 that
holds the partitions at 54% and the top, 22 x 16 pitches, 563.2 x 409.6 um
(1.38:1). The two extra columns widen the middle channel to 63.2 um, where
the crossbars meet the channels, and the south band is 115.13 um high
(specification, section 7.1). The PE and its place on the bump grid do not
change; PE2 and PE3 move east by two pitches.

The top was built with ``make final-tile`` (four threads) on the tree of
commit 0aa2933, from the synthesized netlist of run 38 (the same RTL,
constraints and synthesis script). Its figures by stage are listed below
(slack in ps; estimated wires up to ``7_grt``, extracted from ``8_drt`` on).

==========  ========  ========  ========  ========  =======  ======================================
Stage       SS setup  SS hold   FF setup  FF hold   Cells    Notes
==========  ========  ========  ========  ========  =======  ======================================
5_place     -12.3     +22.5     --        --        107,628  17,193 um2 of cells, 69.1% of the core
6_cts       +35.8     --        --        +10.5     116,035  6,214 hold cells; top 14.1 ps before
                                                             the partitions' registers
7_grt       +14.3     --        --        +10.1     116,035  2,299 tracks of overflow, 111% at most,
                                                             on 0.1% of the die
8_drt       +38.9     --        --        -16.7     --       0 router markers after 32 rounds
9_fix       +42.6     +25.9     +282.8    +9.2      117,335  1,300 cells added, 1,722 nets routed
                                                             again, no marker
==========  ========  ========  ========  ========  =======  ======================================

The floorplan check passes on the placed top (22 x 16 pitches, channels of
4.016, 63.200 and 4.016 um, side strips of 5.184 um, 17 chains traced, no
link cell outside the middle channel).

2 Slew on the routes
====================

The flow's report of the routed top lists seven pins over the slew limit of
320 ps at SS, all inputs of cells that the timing repairs added (worst
``remap47202/A1`` at 561.9 ps). A design repair was tried in the repair
stage on the routes (``repair_design -match_cell_footprint`` ahead of the
timing repair): it found 250 slew misses on the extracted wires, buffered
1,763 nets and resized 239 cells, and setup then failed at SS by 137.5 ps
on 106 endpoints. It is not part of the flow, and the seven pins stand in
``signoff/pending``.

3 Flat timing and own checks
============================

``make signoff-checks`` ran on this layout and the PE of run 33. The flat
timing passed in every session, each corner with its own reference register
(``g_channel[2].u_b_fetch.g_id[43].entry[5]`` at 524.9 ps at SS,
``g_channel[0].u_chan_if.g_w_slot[5].slot[49]`` at 320.3 ps at FF).

=========  ========  ========  ========
Session    Setup     Hold      Result
=========  ========  ========  ========
SS_func    +42.6     +25.9     PASS
SS_shift   +414.0    +25.9     PASS
FF_func    +282.8    +9.2      PASS
FF_shift   +754.5    +9.2      PASS
=========  ========  ========  ========

The scan shift passed through the PE's four chains and the top's 17, and
the reset simulation of the routed top passed (400 core and 236 AHB
cycles). Three target checks failed, as in run 38:

::

  FAIL placed_cells   396179 = 4 x 69711 (spgemm_pe) + 117335 (spgemm_tile), 3.81 times
                      the estimate of 104000, limit 3.0 times
  FAIL skew           core_clk 74.5 ps, target at most 60 ps              (top)
  FAIL via_spacing    VDD longest end 8.58 um, limit 7.5 um               (top)

The partition's insertion passed against the specification's target
(mean 320.8 ps against 300 ps within 25 ps), and the strap check's drop
estimate is 0.455% against the top's share of 2.5%.

4 Sign-off
==========

The whole sign-off of the top runs with ``signoff run
signoff/spgemm_tile.toml --out build/signoff/spgemm_tile -j 4 --record``
on this layout, from the tree of commit ad2cdd9; its result follows when it
ends.

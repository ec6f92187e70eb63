=========================================================
Run 34: The top's fixes together, on the previous freeze
=========================================================

1 Result
========

Runs 31 and 32 fixed the top's failure classes of run 24 on two separate
copies of the flow. This run puts both together, the grid and macro
alignment of run 31 and the clock and control trees of run 32, on the RTL
of the previous freeze (commit e038986 with both merged), since the top of
the frozen RTL does not route yet (run 33). It was built with
``make final-tile`` (11 min 32 s from the floorplan, four threads) with one
setting widened for this run only and not committed: the clock stage's
balance margin, 40 ps in place of 25, as the merged tree put the top's
registers 36.8 ps after the partitions' on the trial routes, and 15.5 ps
on the global routes. The figures are listed below (slack in ps).

==========  ========  ========  ========  ========  =========  ==================
Stage       SS setup  SS hold   FF setup  FF hold   Cells      Notes
==========  ========  ========  ========  ========  =========  ==================
5_place     --        --        --        --        83,976
6_cts       +2.8      +23.4     +231.3    +10.0     100,016
7_grt       +4.2      +33.9     +209.9    +10.2     103,294    overflow 746
                                                               tracks on 726
                                                               edges
8_drt       -27.4     -4.5      +255.4    -13.7     103,294    0 router markers
==========  ========  ========  ========  ========  =========  ==================

The clock tree on the global routes spread the top's ``core_clk`` registers
over 101.4 ps at SS (509.7 to 611.1 ps), and the ``ahb_clk`` registers over
12.5 ps. Detailed routing left no marker, where run 27 left 107 at channel
3's upper reorder buffer macro.

2 Sign-off, in part
===================

``signoff run signoff/spgemm_tile.toml --only
rtl,routing,lvs,electrical,clocks,slack,power,ir`` ran on this layout
(DRC was left out for time). The pending rows of that tree still describe
run 24, so a check that now passes reads FAIL on its stale row. The results
are listed below.

===========  ===========  ====================================================
Check        Result       Lines of the report
===========  ===========  ====================================================
rtl          fails        208 of 19,716 registers' next states differ, all in
                          ``u_ahb_regs`` and ``u_cfg_sync``: the fault of the
                          check on the ``[39:12]`` vectors, as in run 24
lvs          passes       7 of 8 items; the eighth is the stale pending row
power        passes       4 of 4 items
electrical   fails        11 pins over the slew limit at SS, 1 at TT and FF,
                          all repair buffers (worst ``rebuffer14037/A``,
                          422 ps against 320); no ``scan_en`` or
                          ``scan_mode`` pin
slack        fails        setup -19.2 ps at SS in func mode, 6 endpoints,
                          ``g_channel[1].u_b_fetch.a_remaining[9]`` to
                          ``u_chan_if.araddr[9]``; hold -27.3 ps at FF on 241
                          endpoints, worst ``mem0_rdata[28]`` into
                          ``g_channel[0].u_chan_if.r_data[28]``
clocks,      had not      still running after 100 minutes, when this record
routing, ir  ended        was written
===========  ===========  ====================================================

The hold figure equals the flat check's of run 35 (-27.3 ps against -28.3
ps on the same path), now that both count port budgets from the same
reference.

3 Notes
=======

The hold misses after detailed routing come from the input ports: the flat
check of run 35, on this layout, finds 246 of its 250 FF hold misses on
input port paths into registers clocked late behind the R clock gates of
the previous freeze. The frozen RTL takes every AXI input into an ungated
register at the port.

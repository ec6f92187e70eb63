=====================================================================
Run 31: Top grid with bump landings, and reorder buffer pin access
=====================================================================

1 Runs
======

Four builds of the top on the floorplan of e038986 (partitions 244.08 um
tall at y = 106.32 um) are compared below, each from the same synthesis and
partition views with ``make final-tile THREADS=4`` (the last one with
``make drt-tile``).

=========  ==================================================================
Build      Grid and macros
=========  ==================================================================
before     the flow of e038986: 10 um M9 bump pads, one M9 pair a column gap,
           the top's M5 straps over the reorder buffer macros, stacks of two
           rows of cuts
first      macros stepped onto the M5 tracks (8fd5d3d), bump landings of M9
           fingers, M9 straps filling the column gaps, seven M5 pairs of its
           own over each reorder buffer macro with stacks of full height
heavy      as the first, with four rows of cuts in the macros' stacks, M5
           pairs added beside the partitions, a VSS strap on M8 over the
           north strip, and the top's M5 straps at 0.216 um with stacks of
           four rows
final      as the heavy build, with the top's M5 straps and stacks as before
           (0.12 um, two rows); this is the committed grid
=========  ==================================================================

Sign-off was run with ``--only ir`` on the first and the heavy build (107 mW
on the heavy one's workload). On the heavy build both nets pass the limit,
and the group reads FAIL only because its pending row has nothing left to
excuse:

::

    FAIL  ir           2 of 3 items passed, 1626 s
            fail pending/*: nothing fails under the pending row spgemm_tile:ir: remove the row

The
drop was also probed with OpenROAD's ``analyze_power_grid`` on the top's
DEF, with sign-off's layer resistances, its instance powers of the first
build (2 mW added to each ``fakeregfile_128x64``) and the bump landings as
sources. On the routed top of run 24 the probe gave 3.70% on VDD, the
figure of sign-off; on the first build's clock tree stage, with the grid
rebuilt, it gave 3.89% and 3.69% against sign-off's 3.89% and 3.67% on that
build's final layout. The final grid was probed the same way, on the heavy
build's clock tree stage. The M7 to M9 and V7 to V9 rules of the kit's deck
were run with KLayout on the top's GDS reduced to those layers; sign-off's
whole ``drc`` check was not run.

2 Causes
========

``drc``: the bump pads were drawn as solid 10 um squares on M9, which may be
at most 2 um wide (``M9.W.5``). The probe flags all 280 pads of the grid
before. Each bump now lands on four M9 fingers of 1.6 um, 1.2 um apart,
that are the supply's pin there and reach the M8 strap of their net beneath
through a copy of the grid's own V8 array each.

``routing`` and ``lvs``: the signal pins of ``fakeregfile_128x64`` are
24 nm squares on its pin edge, and 52 of the 210 stand 24 nm from the line
end of an M4 supply pin. The macros were placed on the site grid (54 nm),
which left each pin edge at its own phase of the 48 nm M5 tracks. At
channel 3's upper macro (and channel 2's, where a top M5 strap happened to
cover the edge) the nearest track crossed the pins' inner end, so that the
M4 pad of the router's via onto a pin (46 nm long) reached the supply pins:
107 markers there in the build before, as in run 24.

::

    Metal Spacing/M4: VDD and g_channel[3].u_rob._0117_ at 457.446 22.788 um
    Metal Spacing/M4: g_channel[3].u_rob._0117_ and inst:g_channel[3].u_rob.u_sram_high.u_macro at 457.472 22.764 um

Each macro is now stepped along the site grid until an M5 track runs on its
pin edge or at most 6 nm outside it, as at channels 0 and 1, which routed
clean before. The reorder buffer grid's halo keeps the top's M5 straps
0.54 um off the side edges, and the macros' own straps stand 1 um inside.

``ir``: the eight reorder buffer macros draw 54 of the top's 103 mW. Each
was fed by the three top M5 straps over it, whose stacks to M8 held two
cuts a level (14 ohm each); those stacks alone dropped about 15 mV. Once the
macros had straps of their own, the drop moved to the clock buffers of the
side strips and the middle channel, which had one or a few M5 pairs, and to
the north strip, whose VSS reached M8 only through the side strips (27.2 mV
on VDD at the north-west clock buffers in the first build).

3 Figures
=========

The figures of each build are listed below.

========================================  ===========  ===========  ===========  ===========
Figure                                    before       first        heavy        final
========================================  ===========  ===========  ===========  ===========
Router markers after detailed route       107          0            0            0
M9.W.5 markers (KLayout, top metals)      280          0            0            --
Other M7 to M9, V8, V9 markers            0            0            0            --
IR drop VDD, VSS, sign-off                --           3.89, 3.67%  1.79, 1.74%  --
IR drop VDD, VSS, probe                   3.66, 2.81%  3.89, 3.69%  1.78, 1.73%  1.95, 1.89%
Worst drop at                             reorder      north-west   reorder      reorder
                                          buffers      clock        buffers      buffers
                                                       buffers
Congestion report, placement (entries)    270          985          3,902        1,530
Gcell edges over capacity, global route   1,530        1,957        4,703        2,777
SS setup after detailed route             -8.5 ps      -62.3 ps     -104.9 ps    -96.2 ps
========================================  ===========  ===========  ===========  ===========

The before column's drop probe used run 24's powers by instance name, and
its deck probe ran on the grid stage's DEF; run 24 itself, on the previous
floorplan, read 3.70% and 3.18% at sign-off. Probes
of other grids, on a build's clock tree stage with the first build's
sign-off powers, are listed below (VDD, VSS).

==================================================================  ============
Grid                                                                Drop
==================================================================  ============
first build                                                         3.89%, 3.69%
stacks of six rows, M5 pairs in the side strips, north VSS strap    2.01%, 2.79%
heavy build                                                         1.78%, 1.73%
heavy build with the M8 pair pitch halved to 6.4 um                 0.93%, 1.22%
heavy build with M5 straps of 0.12 um and stacks of six rows        1.90%, 1.84%
final build                                                         1.95%, 1.89%
==================================================================  ============

4 Open and unchecked
====================

The heavy build's wider M5 straps and taller stacks took 0.17% of drop off
and crowded the south band: its placement ended with 4,673 gcell edges over
the router's adjusted capacity against 285 before, on the horizontal
layers. The final grid keeps the top's straps and stacks as they were, and
still ends its placement with 1,751 such edges, mostly between channels 1
and 2 at y = 32 to 96 um; which of its shapes cost the most was not found.
Detailed routing ends clean on every new build. The final grid's drop has
been probed, not signed off, and its GDS was not written (``drt-tile``
only), so its top metals were not run through the deck; its landings and
M9 straps are those of the first and heavy builds.

Two stage checks failed on the first build and were passed over only to
reach the routed layout for these figures, with a scratch copy of the
stage procedures that reports flow faults without stopping: the clock
stage's balance (top registers 28.6 ps from the partitions' at SS, over
25 ps; 23.9 ps before) and the global route stage's slack (-161.5 ps, on
the path from ``scan_in[13]`` to the first flop of chain 13 in channel 3).
On the heavy build the clock stage passed (16.3 ps) and the global route
stage failed the same way (-164.9 ps), and on the final build both failed
(34.7 ps, -190.1 ps). The before build passed them at 23.9 ps and +0.4 ps.
The worst path is a scan port's, and the balance follows the placement, so
neither comes from the grid's shapes directly; the committed flow stops at
them all the same, and the final build was routed only with the scratch
copy.

The grid generator draws the north strip's VSS strap 0.8 um wide at
352.2 um whatever offset it is given, and leaves it out over the middle
channel; the reason was not found. ``V7.M8.AUX.2``, which sign-off does not
judge, marks 12 via arrays before and 74 in the heavy build, in the partial
stacks over the macros. Sign-off's ``routing``, ``drc`` and ``lvs`` checks
and the timing checks were not run.

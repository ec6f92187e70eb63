=====================================================================
Run 40: Slew buffers on the routes, the ECO tile, and their sign-off
=====================================================================

1 Rebuild
=========

Both levels were built again from the committed files in an empty build
folder on a new machine, four threads, with ``make final-tile`` and then
``make final-pe``. The first try stopped at the top's synthesis, which
reads the partition's abstract LEF but did not wait for it; the tile's
synthesis now lists the LEF among its inputs (commit 1fde408). The
rebuild repeated the earlier runs to the figure:

===========  ==========  ========  ========  ========  ========  =======
Level        Stage       SS setup  SS hold   FF setup  FF hold   Cells
===========  ==========  ========  ========  ========  ========  =======
spgemm_pe    ``8_drt``   +115.3    +29.8     +365.8    +9.3      69,711
spgemm_tile  ``9_fix``   +42.6     +25.9     +282.8    +9.2      117,335
===========  ==========  ========  ========  ========  ========  =======

The PE's row equals run 33 and the top's equals run 39, with the same
seven pins over the slew limit in the flow's report of ``8_drt`` and
``9_fix``. The ECO stage on the frozen PE again changed no instance
(18 spares rewired, 54 nets routed again), as in run 36.

2 Slew on the routes
====================

The seven pins appear first after the tree stage's setup repair, which
works on trial routes: its report after ``6_cts`` lists nine pins, up to
520.5 ps on ``remap47202/A1``. Each is the far end of a long net in the
south band, driven from the other side of the crossbar:

==========================  ==================  =========  ========  ========
Pin                         Driver              Wire (um)  Slew, ps  Slew
                                                           (run 39)  (run 40)
==========================  ==================  =========  ========  ========
``remap47202/A1``           INVx13              324.4      561.9     met
``remap48853/B``            BUFx12f             338.9      432.1     met
``load_slew23151/A``        BUFx2               137.1      395.3     met
``rebuffer6381/A``          BUFx3               175.4      362.7     met
``load_slew23128/A``        BUFx2               124.6      343.7     met
``rebuffer16745/A``         BUFx3               139.1      337.8     met
``rebuffer11369/A``         BUFx2               131.5      321.9     met
==========================  ==================  =========  ========  ========

A design repair of the whole routed top had buffered 1,763 nets and lost
137.5 ps of setup (run 39). The repair stage on the routes (``9_fix``)
now reads the pins that miss from the timer's report at SS and puts one
BUFx4f halfway along the straight line from each driver to its pin, so
that each stage drives half the wire; a report whose count and lines
disagree stops the stage; on the routed database of this run, with the
timer's violation count replaced by 3 against a report of none, the
stage's reading gave ``FLOW FAULT: slew repair: 3 slew violations
counted, 0 read from the report``, and the stage fails on any such fault
when it ends. It is the only change to the flow (commit 0bf65a4), so only
``9_fix`` and the final files were made again:

===========  ========  ========  ========  ========  =======  ===========
Stage        SS setup  SS hold   FF setup  FF hold   Added    Slew misses
===========  ========  ========  ========  ========  =======  ===========
run 39       +42.6     +25.9     +282.8    +9.2      1,300    7
run 40       +42.6     +27.7     +283.7    +9.2      1,307    0
===========  ========  ========  ========  ========  =======  ===========

The router left no marker, and 1,736 nets were routed again.

3 The tile with the ECO partition
=================================

``make eco-views final-tile-eco`` wrote the ECO partition's views one
corner a session and timed the frozen top's routed database of this run
with them in the top's repair stage: it added 6 cells, resized none and
routed 12 nets again, with no slew miss (SS setup +38.7 ps, hold +27.7;
FF setup +284.8, hold +9.2).

4 Flat timing and own checks
============================

``make signoff-checks`` ran on both layouts. The flat timing of the frozen
tile and of the ECO tile passed in every session with the same figures
(setup / hold in ps); each corner's reference register is the top's
register nearest its mean clock arrival (524.9 ps at SS, 320.3 ps at FF):

=========  ===============  ===============
Session    Frozen tile      ECO tile
=========  ===============  ===============
SS_func    +38.7 / +27.7    +38.7 / +27.7
SS_shift   +414.0 / +27.7   +414.0 / +27.7
FF_func    +284.8 / +9.2    +284.8 / +9.2
FF_shift   +754.5 / +9.2    +754.5 / +9.2
=========  ===============  ===============

The frozen tile's flat SS setup is 3.9 ps under its repair stage's
figure: its worst path ends at the output ``mem2_wdata[80]``, timed
against a reference register on another branch of the tree than run
39's, so the common clock path credited to it is shorter. The scan shift
passed through the PE's 4 chains and the top's 17, and the reset
simulation of the routed top passed. The same three target checks failed
as in run 39:

::

  FAIL placed_cells   396186 = 4 x 69711 (spgemm_pe) + 117342 (spgemm_tile),
                      3.81 times the estimate of 104000, limit 3.0 times
  FAIL skew           core_clk 74.5 ps, target at most 60 ps
  FAIL via_spacing    VDD longest end 8.58 um, limit 7.5 um

5 Hand-off
==========

``make handoff`` built and read back the views of all four designs: the
PE, the ECO, the tile and the ECO tile. The first try failed at each
design's manifest, which refuses a tree with uncommitted files, and at
the ECO tile's functional budgets, whose sign-off file still gave the
core scan ports 588 ps where the frozen top's gives 100 (specification,
section 9.2); that file now agrees (commit 33f1499).

6 Sign-off
==========

A whole sign-off of the top was started on this layout with ``-j 4`` and
stopped after 40 minutes, once its design rule check was seen to need
about two and a half hours at that count; lock, size, structure, design,
bench, coverage, equiv, placement, gatesim and crossings had passed. The
whole runs of this layout are the release runs of run 41. A partial run
(``--only clocks,electrical,slack,rtl``) gave the results below.

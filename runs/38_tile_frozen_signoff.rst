========================================================================
Run 38: The frozen top from the committed flow, flat timing and sign-off
========================================================================

1 Result
========

The top of the frozen RTL was built from synthesis to GDS with ``make
final-tile`` (four threads, 14 minutes) on the tree of commit b489d20, which
holds the 15-row die, the scan chains by clock gate, the clock balance
margin, the scan ports' functional budget and the repair on the routes with
each corner's port reference (run 37). The partition is the routed PE of run
33. The top routed with no router marker, met setup and hold at both
corners by the flow's own extraction, and the flat timing of the tile
passed at SS and FF in both modes.

The figures by stage are listed below (slack in ps; estimated wires up to
``7_grt``, extracted wires from ``8_drt`` on).

==========  ========  ========  ========  ========  =======  =====================================
Stage       SS setup  SS hold   FF setup  FF hold   Cells    Notes
==========  ========  ========  ========  ========  =======  =====================================
synthesis   --        --        --        --        69,522   24,999 registers
5_place     +13.1     -2.3      --        --        111,321  17,591 um2 of cells
6_cts       +10.6     --        --        +10.3     123,738  8,795 hold cells on 1,511 endpoints
7_grt       +10.4     --        --        +11.0     124,104  4,057 tracks of overflow
8_drt       +30.7     --        --        +0.2      124,104  0 router markers
9_fix       +30.7     +27.7     +258.2    +10.3     124,408  304 cells added, 440 nets routed again
==========  ========  ========  ========  ========  =======  =====================================

The global route left 4,057 tracks of overflow against three quarters of
each layer's tracks, the flow's setting, at 113% of what detailed routing
can fill at most, on 0.4% of the die (x near 308 um, at the crossbar strip
over channel 2's reorder buffer). The router cleared every marker in 93 s.
The placement repair chose buffers this time where run 37's chose sizes
(18,578 buffers against 19,427 resized cells), since synthesis with the new
scan budgets mapped 264 more cells; the tree then needed 8,795 hold cells
against run 37's 3,343, and the register clocks spread over 150.3 ps at SS
on the trial routes.

2 Flat timing
=============

``make signoff-checks`` ran the flat timing on this ``9_fix`` and the PE of
run 33, each with its own extraction, one corner and mode a session.

=========  ========  ========  =========  =========  ========  ========
Session    Setup     Hold      Top to PE  PE to top  Top to    Result
                               setup      setup      PE hold
=========  ========  ========  =========  =========  ========  ========
SS_func    +30.7     +27.7     +108.2     +107.7     +161.4    PASS
SS_shift   +261.2    +27.7     +4,520.5   +8,919.8   +161.4    PASS
FF_func    +258.2    +9.3      +335.3     +607.8     +56.0     PASS
FF_shift   +687.4    +9.3      +4,747.3   +9,421.2   +56.0     PASS
=========  ========  ========  =========  =========  ========  ========

3 Own checks
============

The same step ran the scan shift through the PE's four chains and the
top's 17 (both pass), the reset simulation of the routed top (400 core and
236 AHB cycles, pass) and the target checks, of which four failed:

::

  FAIL placed_cells   403252 = 4 x 69711 (spgemm_pe) + 124408 (spgemm_tile), 3.88 times
                      the estimate of 104000, limit 3.0 times
  FAIL insertion      core_clk 300.5 to 334.3 ps, mean 320.8 ps, target at most 200 ps
  FAIL skew           core_clk 121.1 ps, target at most 60 ps            (top)
  FAIL via_spacing    VDD longest end 8.61 um, limit 7.5 um              (top)

The insertion line judged the partition against the first plan's 200 ps;
the check now takes the target of the specification (section 9.2, 300 ps
within 25 ps) from the level's clock settings, and passes on the same PE
(mean 320.8 ps). The other three stand as misses: the cell count follows
from the synthesized sizes of both levels (the sign-off limits hold each
level under twice its planned count), the top's registers spread over
121.1 ps on the extracted routes, and one VDD M5 strap of the top ends
8.61 um beyond its last via stack, where the strap check's estimate still
gives 0.458% of drop against the top's share of 2.5%.

4 Sign-off, in part
===================

The whole sign-off of the top was started with ``signoff run
signoff/spgemm_tile.toml --out build/signoff/spgemm_tile -j 4 --record`` on
this layout and stopped after 65 minutes, once the odd row count of the die
had been found (run 39), to free its 15 GB for the sign-off of the even
die. The checks that had ended are listed below; slack, clocks,
electrical, IR drop, DRC, mutants, parasitics and the project checks had
not.

===========  ========  ===================================================
Check        Result    Lines of the report
===========  ========  ===================================================
lock         pass      2 of 2 items
design       pass      14 of 14 items
bench        pass      16 of 16 items
coverage     pass      3 of 3 items
gatesim      pass      24 of 24 items, 986 s
structure    pass      7 of 7 items
equiv        pass      6 of 6 items
crossings    pass      5 of 5 items
placement    pass      4 of 4 items
power        pass      4 of 4 items, 2,837 s
lvs          fails     7 of 8 items; the eighth is the stale pending row
                       of run 24 (``nothing fails under the pending row``)
size         fails     2 of 3 items; the same, for the size row
rtl          open      the ``tool:`` row: 208 registers of ``u_ahb_regs``
                       and ``u_cfg_sync`` pair with the wrong bits
===========  ========  ===================================================

5 The die's row count
=====================

CI's floorplan check failed on this die: ``FAIL bump_pitches 20 x 15
pitches of 25.6 um, each an even whole number``. With an odd row count the
tiles above and below see the opposite checkerboard of VDD and VSS bumps,
so the die moves to an even grid in run 39.

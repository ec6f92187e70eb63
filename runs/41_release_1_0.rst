=====================================================
Run 41: Release 1.0, sign-off with the release bars
=====================================================

1 Runs
======

Release 1.0 is commit 75e32b2, tagged ``v1.0``. Its layouts are those of
run 40, which the release commit's flow builds unchanged (every stage
found its inputs' content unchanged). Each level was judged with
``signoff run signoff/NAME.toml --release --out build/signoff/NAME``
(signoff 1.6d) from that commit, with ``-j 3`` for the PE and the ECO,
``-j 8`` for the tile and ``-j 6`` for the ECO tile. Under the release
bars an item on the pending list fails, so each verdict below is FAIL
wherever a pending row stands; the column "Failed" names every check that
failed and "Open" whether each of them is a pending row.

``--record`` can't be given with ``--release``, so the ``record`` check
compares with ``runs/signoff.csv`` as it stands.

The first run of the ECO was stopped by the machine's memory limit (the
kernel ended its main process at 11 GB while the PE's and the tile's runs
ran beside it) and was run again alone beside the tile's.

2 Verdicts
==========

===============  ============  ======  =======================================  ======
Level            Verdict       Passed  Failed                                   Open
===============  ============  ======  =======================================  ======
spgemm_pe        SIGNOFF FAIL  28      goals (die_area_um2 34,491 against       yes
                                       29,400)
spgemm_pe_eco    SIGNOFF FAIL  29      goals (die_area_um2 34,491 against       yes
                                       29,400; eco_cells_changed 0 passes)
===============  ============  ======  =======================================  ======

The PE's figures agree with its record of run 33 (``record``: 16 of 16
items), and the ECO's with run 36 (17 of 17): setup +127.5 ps, hold
+9.1 ps, 56.9 mW, 0.23% drop, 0 DRC markers judged, 100% of lines and
99.6% of branches, mutants 96.7% (100% in control).

The tile's release run ended after 3 h 50 min: SIGNOFF FAIL with 25
checks passed and rtl, clocks, levels, goals and record failed. Its
figures: setup +55.6 ps, hold +9.3 ps, 87.7 mW, 18,231 um2 of cells,
107,310 timed endpoints.

==============================  ==========================================================
Result                          Checks
==============================  ==========================================================
PASS                            lock, size, design, structure, bench, coverage, equiv,
                                crossings, gatesim, grid, mutants, placement, lvs, power,
                                drc (no judged marker in 468 of 2,337 windows), ir,
                                macros, electrical, parasitics, slack (36 of 36), corners,
                                exceptions, constrained, sdc, routing (6 of 6)
FAIL, pending ``tool:`` row     rtl: 292 registers of the configuration vectors paired
                                with the wrong bits, and 28 write data inputs of channel
                                3's upper reorder buffer macro undecided behind them
FAIL, pending goals             goals: die_area_um2 230,687 against 183,501 and
                                bench_products_per_cycle 4.9 against 5.6
FAIL, stale pending row         clocks: 16 of 17 items passed, and the seventeenth is the
                                pending row itself, under which nothing fails any more;
                                the row is removed after the release (the own check's
                                spread of 74.5 ps against its 60 ps target stands)
FAIL, follows the PE's goal     levels: "spgemm_pe: no run of its own has judged this
                                GDS"; the PE's run on the same GDS (the same SHA-256 in
                                its report) ends FAIL on its outline goal, and a block's
                                run must pass. A pending row now names it.
ERROR, not recorded             record: ``runs/signoff.csv`` has no row for spgemm_tile,
                                since no whole run of the top has been made with
                                ``--record``. It stays open.
==============================  ==========================================================

The top's static drop passes for the first time (the limit 2.5%), as do
electrical (the slew buffers of run 40), DRC on the kit's deck and the
routing check.

The ECO tile's release run was ended twice by the machine's memory limit:
first beside the PE's and the tile's runs, then at 20.8 GB once the
continuous integration run and the hand-off joined the tile's run. Its
checks had passed up to then: lock, size, structure, bench, design, equiv,
coverage, frozen (5 of 5: outline, pins, pin order, placement and clock
tree held against the frozen top) and gatesim. A whole run takes about
3 h 50 min here (the tile's), and it was not run a third time for this
record. A partial run with ``--only drc,lvs,slack,electrical,goals,
levels,ir,power`` and ``-j 14`` was started alone once the tile's run had
ended; section 4 gives its result where it has one.

3 Continuous integration and hand-off
=====================================

``.ci/run`` on a clean clone of ``v1.0`` with an empty ``HOME`` passed
all 8 steps in 831 s (the longest lane, the tile's function checks).
``make handoff`` at the release commit built and read back the views of
all four designs (0 of 4 failed); each manifest names commit 75e32b2 and
a clean tree.

4 The ECO tile's partial run
============================

``signoff run signoff/spgemm_tile_eco.toml --only drc,lvs,slack,
electrical,goals,levels,ir,power --out build/signoff/tile_eco_part2
-j 14``, alone on the machine from 19:04, on the release commit's ECO
tile. It is no sign-off. These checks had passed 70 minutes into it:

===========  =========================================================
Check        Result
===========  =========================================================
drc          PASS, 3 of 3 items (the kit's deck on 468 windows)
electrical   PASS, 13 of 13 items
slack        PASS, 36 of 36 items
power        PASS, 4 of 4 items
lvs          PASS, 7 of 7 items
===========  =========================================================

The run then ended SIGNOFF FAIL with ir failed and goals unjudged (the
``--only`` list left out the checks that measure the goals' figures):

::

  FAIL  ir  0 of 2 items passed
        fail drop/VDD: 6.7681 % (at most 2.5), 47.4 mV at u_pe3 (498.42, 258.391)
        fail drop/VSS: 5.5476 % (at most 2.5), 38.8 mV at u_pe3 (498.228, 258.38)
  figures: power_mw=315.36 period_ns=1.176 setup_slack_ns=0.05559 hold_slack_ns=0.009273

The ECO tile's configuration takes each PE's power from the ECO's own run
(56.9 mW an instance), and its total is 315.4 mW. The tile's release run
counted no power inside the PEs (its note: "the power of
fakeregfile_128x64, spgemm_pe is only what Liberty and power.macro_mw
state"), 87.7 mW in all, and its drop passed on that. The same layout and
grid with the PEs' power thus drops 6.77% on VDD and 5.55% on VSS at the
upper right of PE3, against the top's 2.5%: a real failure of the top's
grid where it feeds the partitions, which the tile's pass hid. The tile's
configuration now takes the PE's power from the PE's own run as well,
and both top levels list ``ir`` as pending with these figures; the cause
in the grid is not yet found.

With the checks of the release run that ended before the memory limit
(lock, size, structure, bench, design, equiv, coverage, frozen and
gatesim), the ECO tile has passed every check run on it except ir.
Crossings, grid, placement, mutants, macros, parasitics, corners, routing,
rtl and the timing audits (clocks, sdc, constrained, exceptions) have not
been run on it.

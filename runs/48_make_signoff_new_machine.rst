=====================================================================
Run 48: make signoff from an empty build folder on a new machine
=====================================================================

Run 47 ended the tile's whole sign-off run on run 45's build, but not the
ECO tile's. This run builds both levels again from an empty build folder
on a new machine, on commit 3b0db3b (no RTL, constraint, layout script or
design file changed since run 45's commit 4a016ea), makes the partition's
two sign-off runs beside the top layouts and the own checks, and then the
ECO tile's whole run alone, and the tile's beside it once the ECO tile's
run had reached its single-process clock audits. Every step of ``make
signoff`` ended in it, though not in one call of ``make``.

1 How it ran
============

A clean clone of commit 3b0db3b, with ``build`` linked to an empty
folder. Sign-off 1.6d; 15 cores, 47 GB of memory, a 48 GB swap file.

* 15:53 UTC: ``make signoff-partitions-and-top THREADS=4``, which is the
  first two steps of ``make signoff``: the partition and its ECO to their
  views, the two partition runs side by side at 4 jobs each, beside them
  the two top layouts and the layout own checks. Ended at 16:36 (43 min).
* 16:36: ``make signoff-tile-eco-run SIGNOFF_TOP_JOBS=14 THREADS=4``, the
  ECO tile's whole run alone at 14 jobs; nothing was rebuilt before it.
* 17:42, with the ECO tile's run down to one core in its clock audits: the
  tile's whole run by hand with the command line that ``make signoff``
  gives it, at 10 jobs (``signoff run signoff/spgemm_tile.toml --out
  build/signoff/spgemm_tile -j 10``).

2 The layouts
=============

The layouts give the figures of runs 40, 43 and 45 again (log of the
first two steps):

* PE: 60,362 cells synthesized; routed with setup +115.3 ps at SS and hold
  +9.3 ps, 69,711 placed cells, 57.4% of the core; own clock check 33.8 ps
  of skew.
* ECO partition: no cell changed of a limit of 2,208, 18 spares rewired,
  54 nets rerouted.
* Tile: 69,522 cells synthesized; after the repair stage on the routes
  (151 cells added, 3 slew buffers, 4 partition clock pins moved) setup
  +18.4 ps and hold +28.3 ps at SS, setup +313.6 ps and hold +8.5 ps at
  FF, no router violation; own clock check 52.3 ps of skew on ``core_clk``.
* ECO tile: the repair on the ECO partition's views added 9 cells and
  rerouted 18 nets, as in run 43.
* Flat timing of both tiles: SS func setup +18.4 ps, hold +28.3 ps; SS
  shift +462.5 ps; FF func setup +308.4 ps, hold +8.5 ps; FF shift +829.3
  ps. Scan shift through the PE's 4 and the top's 17 chains and the reset
  simulation pass.
* Own checks: 1 of 6 failed, the placed cell count alone (395,713, 3.80
  times the estimate), as before.

The SHA-256 of the outputs, to compare later builds (first 16 digits):

================================  ================
File                              SHA-256
================================  ================
``spgemm_pe/1_synth.v``           1948207fec44eb0f
``spgemm_pe/final.gds``           51c4640eb0b19f9c
``spgemm_pe_eco/final.gds``       0f2ce3109515bb7c
``spgemm_tile/final.gds``         1fb267c954a97212
``spgemm_tile_eco/final.gds``     a1fd6b24c36e2cbd
================================  ================

3 The partition's runs
======================

Both ended SIGNOFF OPEN on the outline goal alone, as in run 45:

::

    SIGNOFF OPEN spgemm_pe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spgemm_pe_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

PE: setup +127.5 ps, hold +9.1 ps, 56.92 mW, 13,549 um2, mutants with
the queue-turn survivor (``tb/README.rst``, section 4), record 16 of 16.
ECO partition: setup +127.6 ps, hold +9.1 ps, 56.93 mW, no cell changed,
the same survivor, record 17 of 17.

4 The ECO tile
==============

The ECO tile's whole run took 10,316 s (2 h 52 min; alone for its first
66 minutes, then beside the tile's; memory in use was seen at up to 42 GB,
with up to 13 GB of swap) and ended SIGNOFF OPEN, every failure
on a pending row:

::

    SIGNOFF OPEN spgemm_tile_eco (not signed off): 27 passed; open: rtl, ir, levels, goals; not applicable: antenna, rebuilt, faults

Passed: lock, size, structure, bench (16 items), design, equiv, coverage,
placement, gatesim, frozen (5 of 5), grid, crossings, mutants (the
survivors 6 and 24 of ``tb/README.rst``, section 4), drc, lvs,
parasitics, electrical, slack (36 of 36), corners, macros, exceptions,
constrained, clocks (16 of 16), sdc, power, routing (6 of 6) and record
(19 of 19 figures within the recorded row of run 43). Open: rtl and ir
(``tool:`` rows, section 6), levels (the ECO partition's own run is OPEN
on its outline goal), goals (4.9 against 5.6 products per cycle, 230,687
against 183,501 um2).

The clock audits at SS, one process each, took 41 minutes for the shift
mode (from 17:36) and about 45 minutes for the functional mode (from
18:17); exceptions, clocks, constrained and sdc ended after them.

===========================  ================  ================
Figure                       Run 43            Run 48
===========================  ================  ================
setup slack, SS              +30.6 ps          +30.6 ps
hold slack, FF               +7.5 ps           +7.5 ps
power                        315.1 mW          315.1 mW
cell area                    18,206 um2        18,206 um2
signal wire                  2.082 m           2.082 m
cells changed by the ECO     9                 9
===========================  ================  ================

This is the first whole run of the ECO tile on this layout whose verdict
was read; run 43's wrote the same figures without its verdict being seen,
and run 47's did not end.

5 The tile
==========

The tile's whole run took about 10,930 s (3 h 2 min, from 17:42, beside
the ECO tile's until 19:29) and ended SIGNOFF OPEN, every failure on a
pending row, as in run 47:

::

    SIGNOFF OPEN spgemm_tile (not signed off): 26 passed; open: rtl, ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, structure, bench (16 items), design, coverage, equiv,
gatesim, placement, mutants, crossings, grid, power, drc, lvs,
parasitics, electrical, slack (36 of 36), corners, macros, exceptions,
clocks (16 of 16), constrained, sdc, routing (6 of 6) and record (18 of
18 figures within the recorded row of run 43). Open: rtl and ir
(``tool:`` rows, section 6), levels (the PE's own run is OPEN on its
outline goal), goals (4.9 against 5.6 products per cycle, 230,687
against 183,501 um2). Setup +30.6 ps at SS, hold +7.5 ps at FF, 315.1
mW, 18,206 um2 and 2.082 m of signal wire: run 43's figures. In both top
runs the routing check subdivided windows 17 and 21 six times each, as
in run 47.

6 The tool: rows, tried again
=============================

Both ``tool:`` rows were tried again by the two top runs. The rtl check
reads 208 of 25,114 registers whose next states differ (the base vector
registers of ``u_ahb_regs`` and ``u_cfg_sync``, and bits 24 to 27 of
``u_ahb_regs.ahb_hrdata``, which read them back), 72 final registers
without a partner, and 28 undecided macro inputs, write data bits 56 to
62 of the upper reorder buffer macro of each of the four channels (the
ECO tile's list of points, read for this run), as in run 47. The ir check
reads 6.77% on VDD and 5.55% on VSS at the middle of PE 3's supply straps
at both top levels. Both stay ``tool:`` rows; ``make equiv-tile`` and
``make check-partition-ir`` stand in.

7 The drop checks
=================

``make signoff-checks OWN_CHECKS='check-partition-ir-eco'``, on the power
of the ECO tile's run, and then ``check-partition-ir``, on the tile's,
passed, each with the same figures::

    PASS partition_ir VDD         0.87 % (4.43 mV at the partitions' pins and 1.63 mV inside), limit 2.5 %
    PASS partition_ir VSS         0.88 % (4.52 mV at the partitions' pins and 1.63 mV inside), limit 2.5 %

8 Also run
==========

``.ci/run`` on a clean clone of commit e570bee with an empty HOME, beside
the tile's run: 9 passed, 0 failed, 845 s.

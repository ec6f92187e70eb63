=====================================================================
Run 47: the top sign-off runs of make signoff, after run 45
=====================================================================

Run 45 ended the first two steps of ``make signoff`` on commit 4a016ea:
the partition and its ECO to their views, their two whole sign-off runs
(both SIGNOFF OPEN on the outline goal alone), the top layouts and the
layout own checks. Its third step, the two top runs side by side, had run
nearly four hours without ending when the session closed. This run makes
the third step again on the same build folder, with the top runs one
after the other as far as the time allowed, and then the partition drop
checks.

1 How it ran
============

In the clean clone of run 45, brought to commit b34b4f4 (documents, run
records, pending reasons, the PE's unit testbench and the throughput
target since 4a016ea; no RTL, constraint, layout script or design file),
``make signoff-top-runs SIGNOFF_TOP_SIDE_GB=1000 SIGNOFF_TOP_JOBS=14
THREADS=4`` was started at 07:00 UTC, which makes the two top runs one at
a time at 14 jobs. Sign-off 1.6d; 15 cores, 47 GB of memory, a 48 GB swap
file.

The ECO stages of ``eco/eco.mk`` follow the dates of the files that they
copy, and the clone's update had given the testbench files new dates, so
the target first patched the tree again and rebuilt the ECO partition's
synthesis, layout stage and GDS (about a minute: no cell changed, 18
spares rewired, 54 nets rerouted, as in run 45). The rebuilt synthesized
netlist, final DEF and GDS have the same SHA-256 as the inputs that run
45's ECO partition run records in its report, so the partition that was
signed off is the one the top reads. Nothing else was rebuilt; the other
stages follow the content of their inputs.

The tile's run used up to about 21 GB by itself, and after its first 40 minutes
mostly one to three cores: its clock audits, which take about an hour for
each mode at SS, run one process each. At 09:25 UTC, with its remaining
checks running on two cores, ``make`` was stopped (the tile's sign-off
process kept running) and the ECO tile's whole run was started by hand
beside it with the same command line as ``make signoff`` gives it, at 12
jobs (``signoff run signoff/spgemm_tile_eco.toml --out
build/signoff/spgemm_tile_eco -j 12``). Memory in use then reached 47 GB,
and up to 7.9 GB of swap was used. The partition drop checks were run
after both with ``make signoff-checks OWN_CHECKS='check-partition-ir
check-partition-ir-eco'``.

2 The tile
==========

The tile's whole run took 18,298 s (5 h 5 min; the last two hours beside
the ECO tile's) and ended SIGNOFF OPEN, every failure on a pending row:

::

    SIGNOFF OPEN spgemm_tile (not signed off): 26 passed; open: rtl, ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, structure, bench (16 items), coverage, equiv,
gatesim, placement, mutants (28 of 30, control 20 of 20, the survivors 6
and 24 of ``tb/README.rst``, section 4), grid, drc, lvs, parasitics,
electrical, slack (36 of 36), corners, crossings, power, exceptions,
clocks (16 of 16), constrained, sdc, macros, routing (6 of 6, windows 17
and 21 subdivided six times each) and record (18 of 18 figures within the
recorded row of run 43). Open: rtl and ir (``tool:`` rows, section 4),
levels (the PE's own run is OPEN on its outline goal), goals (4.9 against
5.6 products per cycle, 230,687 against 183,501 um2).

===========================  ================  ================
Figure                       Run 43            Run 47
===========================  ================  ================
setup slack, SS              +30.6 ps          +30.6 ps
hold slack, FF               +7.5 ps           +7.5 ps
power                        315.1 mW          315.1 mW
cell area                    18,206 um2        18,206 um2
signal wire                  2.082 m           2.082 m
router violations            0                 0
===========================  ================  ================

3 The ECO tile
==============

The ECO tile's whole run had not ended when the session had to close, at
12:30 UTC (3 h 5 min in): its clock audits at SS, which took about an
hour for each mode in the tile's run, began at 11:17. Ended by then:
pass lock, size, design, structure, bench, coverage, equiv, crossings,
placement, gatesim, frozen (5 of 5), mutants, grid, power, macros,
electrical, parasitics, slack (36 of 36), corners, drc; open on their
pending ``tool:`` rows rtl (section 4) and ir (6.77% VDD, 5.55% VSS). Not
ended, and so not seen: lvs, routing, exceptions, clocks, constrained,
sdc, levels, goals, record, and the verdict line. With run 45's partial
run, every check of the ECO tile but routing, exceptions, clocks,
constrained, sdc, levels, goals and record has now ended on this layout;
its last whole run is run 42's on an older layout, and run 43's wrote its
figures without its verdict being read.

4 The tool: rows, tried again
=============================

Both ``tool:`` rows of the top were tried again by these runs.

The rtl check reads 208 of 25,114 registers whose next states differ
(the base vector registers of ``u_ahb_regs`` and ``u_cfg_sync``, and bits
24 to 27 of ``u_ahb_regs.ahb_hrdata``, which read those vectors back) and
72 final registers without a partner (bits 28 and up of the base vectors),
as before. Behind them 28 macro inputs are undecided: write data bits 56 to
62 of the upper reorder buffer macro of each of the four channels, where
the pending row had named 28 bits of channel 3's macro; 54 registers are
undecided, in the reorder buffers' head beats and the two crossbars. The
check's list of points was read for this run only. ``make equiv-tile``
still stands in.

The ir check reads the same drop as in runs 41 to 45 at both levels: 6.77%
on VDD and 5.55% on VSS at the middle of PE 3's supply straps (47.4 and
38.8 mV), where it sinks the PE's 56.92 mW; the row stays a ``tool:`` row,
and ``make check-partition-ir`` stands in (section 5).

5 The drop checks
=================

``make signoff-checks OWN_CHECKS='check-partition-ir
check-partition-ir-eco'`` passed, 0 of 2 failed, on the power of this
run's tile and ECO tile power checks::

    PASS partition_ir VDD         0.87 % (4.43 mV at the partitions' pins and 1.63 mV inside), limit 2.5 %
    PASS partition_ir VSS         0.88 % (4.52 mV at the partitions' pins and 1.63 mV inside), limit 2.5 %

Both tiles read the same figures, as in run 43.

6 The partition's timing views
==============================

The sign-off command's notes now say that a partition's timing view must
be written for each corner in a session of its own, since with several
corners loaded the fast view takes the slow delays. ``flow/gds.mk`` (final
view rules) writes each corner's Liberty view in its own layout session,
with only that corner's Liberty files, from the functional SDC without
driving cells; nothing changed.

=====================================================================
Run 42: The top's drop at the partitions, and the recording runs
=====================================================================

1 The drop at the middle of each PE
===================================

Run 41 found the top's static drop at 6.77% on VDD and 5.55% on VSS
against 2.5%, once the ECO tile counted each PE at its own run's 56.9 mW.
The files of that run's drop analysis (``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``) were read for this record. The worst pin is not
PE3's alone: every PE's supply pin reads the same, within 1.1 mV.

==========  ========================  ==============
Instance    Pin node (um)             VDD (V)
==========  ========================  ==============
u_pe0       65.988, 258.391           0.653059
u_pe1       190.404, 258.391          0.653424
u_pe2       374.004, 258.391          0.653748
u_pe3       498.420, 258.391          0.652623
==========  ========================  ==============

Each pin node lies at the middle of the PE's height, and the currents
show why. Every one of a PE's 40 VDD straps (M5, 0.12 um wide, over the
whole 286.47 um of the partition) carries about 1 mA from the via stack
below it and 0.93 mA from the one above it, toward 258.394 um, the
strap's own middle, and nowhere else:

::

  M5,502.8840,252.8000,M5,502.8840,258.3940,1.066e-03
  M5,502.8840,258.3940,M5,502.8840,265.6000,9.417e-04
  M5,505.8600,252.8000,M5,505.8600,258.3940,1.109e-03
  M5,505.8600,258.3940,M5,505.8600,265.6000,9.597e-04

The check thus sinks a partition's whole power at the middle of each of
its supply pin shapes. With 0.463 ohm a square, a strap is 3.86 ohm/um,
and 1 mA over the 5.6 um from the stack at 252.8 um to the middle drops
21.6 mV by itself. The stacks (two cuts a level, 11.8, 8.2 and 8.2 ohm a
cut) add about 11 mV and the M8 and M9 straps the rest of the 47.4 mV.
On VSS the M8 strap at 259.2 um lies 0.8 um from the middle, so the M5
run is short and the drop is lower (38.8 mV). The PE's rows draw their
current along the whole strap, through a via stack every 12.8 um of the
top's grid, so no such load exists in the layout.

To confirm the cause, sign-off's layout of the ECO tile was solved twice
by hand with the same solver, powers and bump sources: as it stands
(6.77%, as in run 41) and with each PE supply strap cut into pieces of
about 12.4 um (1.97% on VDD, at channel 3's lower reorder buffer macro,
with each PE's pin at 0.696 V). Only the place of the partitions' sink
moved the figure.

The drop item is therefore pending with a ``tool:`` reason at both top
levels, and an own check stands in (next section). No change was made to
the grid or to the PE's abstract for this.

2 Own check of the drop at the partitions
=========================================

``make check-partition-ir`` (and ``check-partition-ir-eco``) solves the
routed top's grid in the router's own solver. The PE's supply pins are cut
into pieces of at most 12.8 um (1,840 pieces a PE), which the solver joins
at the instance's pin; the bumps' landings are the sources; cell power is
sign-off's power check's for the same layout, each PE counts its own
run's power and each reorder buffer macro the specification's 2.0 mW
estimate, 315.3 mW in all. The partition's own drop in its own run
(1.63 mV) is added at its pins.

==================  ============  ============  ======================
Layout              VDD           VSS           Die's worst pin
==================  ============  ============  ======================
tile (run 40)       1.02% PASS    0.88% PASS    2.84% / 2.43%
ECO tile (run 40)   1.02% PASS    0.88% PASS    2.84% / 2.43%
==================  ============  ============  ======================

The partitions' pins read 5.50 mV on VDD and 4.54 mV on VSS. The die's
worst pin in this solver is a reorder buffer macro of channel 3 (19.86 mV
on VDD), where sign-off's own check read 1.97% in the tile's run 41. The
two solvers spread a macro's current differently: in this one about
8.3 mA runs along the M5 straps over the macro against 2.4 mA in
sign-off's. The check judges the partitions' pins only and prints the
die's worst, which sign-off judges; the difference at the macros is
listed as a weakness of the own check.

The check takes each layer's resistance from the database, where the flow
gives M8 and M9 the extraction rules' 0.336 and 0.356 ohm a square;
sign-off's analysis uses 0.401 for both. With 0.401 set on both layers by
hand, the same solve reads 1.08% on VDD and 0.93% on VSS at the
partitions' pins, and 3.03% and 2.60% at the reorder buffer macros.

``make check-partition-ir-fault`` runs the check on the routed top with
the 1,920 VDD stacks over the middle half of each partition removed. It
fails there, as it must:

::

  FAIL partition_ir VDD  16.21 % (111.82 mV at the partitions' pins and 1.63 mV inside), limit 2.5 %

The own checks' faults (``make check-targets-faults``) had stopped working
when the hand-off's make include defined a macro of the same name. The
macro is renamed, and the seven checks fail on their bad copies again
(0 of 7 missed).

3 Recording runs
================

Each top level was run whole with ``--record``, one at a time, since two
runs of the top side by side pass the machine's 47 GB: the first try ran
the tile at ``-j 6`` beside the ECO tile at ``-j 8``, and the kernel ended
the tile's run 12 minutes in, at 16.1 GB, as its routing check began.

The ECO tile's run (``signoff run signoff/spgemm_tile_eco.toml --record
-j 8``, signoff 1.6d, commit ff012ce, the layouts of run 40) is its first
whole run. It took 2 h 47 min and ended SIGNOFF OPEN: every failure is a
pending row.

==============================  ==========================================================
Result                          Checks
==============================  ==========================================================
PASS (26)                       lock, size, design, structure, bench, coverage, equiv,
                                crossings, frozen (5 of 5), gatesim, placement, mutants,
                                grid, electrical, parasitics, slack (36 of 36), corners,
                                lvs, drc, power, exceptions, constrained, clocks (16 of
                                16), sdc, macros, routing (6 of 6)
OPEN, ``tool:`` row             rtl: the same 292 registers of the configuration vectors
                                and 28 macro inputs as in run 40
OPEN, ``tool:`` row             ir: 6.77% on VDD and 5.55% on VSS at the middle of the
                                PEs (section 1)
OPEN, follows the PE's goal     levels: the ECO partition's own run fails on its outline
                                goal
OPEN, goals                     bench_products_per_cycle 4.9 against 5.6, die_area_um2
                                230,687 against 183,501 (eco_cells_changed 6 passes)
N/A                             record: 17 figures written to ``runs/signoff.csv``
==============================  ==========================================================

Its figures: setup +55.6 ps, hold +9.3 ps, 315.4 mW with each PE at its
own run's 56.9 mW, 18,232 um2 of cells, 107,308 timed endpoints, 2.116 m
of signal wire, 6 cells changed against the frozen top.

The tile was then judged with ``--record --only bench,size,placement,
power,slack,exceptions -j 4 --out build/signoff/tile_record`` beside the
ECO tile's run, which records the figures of those checks. All six passed
(setup +55.6 ps, hold +9.3 ps, 315.3 mW, 18,231 um2 of cells) and 14
figures were written to ``runs/signoff.csv``; the routed wire length and
the timed endpoints come from checks that it left out.

A whole run of the tile with ``--record -j 12`` was then made alone, from
00:00, after the ECO tile's had ended. It took 2 h 42 min and ended
SIGNOFF OPEN with 25 checks passed (the ECO tile's set but frozen, which
the tile's configuration does not use), rtl and ir open on their
``tool:`` rows, levels on the PE's outline goal and goals on throughput
and outline. Its 16 figures renewed the tile's row in
``runs/signoff.csv``: setup +55.6 ps, hold +9.3 ps, 315.3 mW, 18,231 um2
of cells, 107,308 timed endpoints, 2.116 m of signal wire. Both top
levels are thus OPEN, not signed off: every failure is a pending row.

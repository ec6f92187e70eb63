=====================================================================
Run 43: The partitions' clock pins and the south VDD strap
=====================================================================

Two own checks failed on the top of run 40: the core clock's spread at its
registers, the partitions' inside included (74.5 ps against the check's
60 ps), and the end of the partitions' VDD straps past their last via
stack (8.58 um against the strap check's 7.5 um). Both were fixed at their
cause in one run of the top from its floorplan (commit bbd5a71, layouts
built with ``THREADS=4``), and the top was then signed off whole with
``--record``.

1 The core clock at the partitions
==================================

The own clock check (``check-clock-tile``) counts each partition's
registers at the clock's arrival at its pin plus the partition's own
insertion, 300.5 to 334.3 ps (mean 320.8 ps) on the routed PE. On the
routed top of run 40, read on its extracted wires at SS without derates:

===========================  =====================  ======================
Sinks                        Run 40                 Run 43
===========================  =====================  ======================
top's registers (24,724)     518.0 to 565.2 ps      518.1 to 563.9 ps,
                                                    mean 542.3 ps
partitions' clock pins       250.0 to 258.2 ps      215.3 to 233.8 ps
partitions' registers        550.5 to 592.5 ps      515.8 to 568.1 ps
core clock spread            74.5 ps FAIL           52.3 ps PASS
===========================  =====================  ======================

The partitions' registers lay 29 to 39 ps after the mean of the top's. The
tree builder balances a partition's clock pin against the top's registers
as if the partition's registers lay the view's shortest clock tree path
behind it (``min_clock_tree_path``, 269.9 to 302.3 ps at SS in the view),
where their routed mean is 320.8 ps. Each pin was driven by a leaf buffer
of its own, one stage (about 26 ps) below a branch that the top's
registers share.

The fix stage (``9_fix``) now reads, on the extracted routes and before
its repairs, the mean arrival of the top's registers and each partition
pin's arrival plus the partition's mean insertion (``pe_insertion``, now
320.8 ps at SS from the own check on the routed PE, was 310.6 ps from run
33). Where a buffer drives a partition's clock pin alone, the pin moves to
the buffer's input net and the buffer goes, if the partition's mean then
lies nearer the top's; the moved nets are routed again with the stage's
other changes. Only plain buffers are taken out, never an inverter.
Its report (``reports/9_fix.partition_pins.txt``):

::

  top_mean_ss_ps 526.7
  partition    pin_ps    gap_ps bypass_ps action
  u_pe0        251.4      45.5      21.2 bypassed BUFx6f_ASAP7_75t_L
  u_pe1        244.9      39.0      16.2 bypassed BUFx6f_ASAP7_75t_L
  u_pe2        235.8      30.0       2.5 bypassed BUFx2_ASAP7_75t_L
  u_pe3        236.5      30.6       5.1 bypassed BUFx3_ASAP7_75t_L

(The stage's times are midway between early and late with the
constraints' derates; the check's are without derates, hence the
different top mean.) The spread is now bounded by the partition's own
33.8 ps and the 18.5 ps between the four pins. The ahb clock spreads over
13.2 ps.

2 The partitions' VDD strap ends
================================

The partition's supply straps run on M5 from 1.071 um above its south edge
to its north edge. Over the partitions the top's M8 straps alternate VDD
and VSS every 6.4 um, with each net's strap every 12.8 um, set by the bump
rows. The partitions' south edge (115.152 um) lies 3.2 um below a VSS
strap (117.6 to 119.2 um), so each VDD strap's first stack stood at 124.8
um, 8.58 um from its end, against the half span of 7.5 um that the strap
check allows an end (the architecture's 15 um between stacks).

The top's grid now has one more M8 VDD strap across the die, 0.5 um wide
at 116.2 um, 1.15 um below that VSS strap, whose wide-metal spacing rule
asks 1.0 um. Its stacks land on the partitions' 160 VDD straps where the
two cross (0.23 um of each strap). The grid generator left such a strap
out without a message at 0.6 um and wider, and at 1.0 um from the VSS
strap; the grid stage now stops if the strap is missing, which it did on a
trial with 0.8 um (exit 1).

==============================  ==================  ==================
``check-strap-ir``              Run 40              Run 43
==============================  ==================  ==================
longest VDD end                 8.58 um FAIL        6.96 um PASS (the
                                                    north end)
longest VSS end                 2.19 um             2.19 um
drop estimate, queue macro      0.455%              0.300%
==============================  ==================  ==================

``make check-partition-ir`` on the new layout, with the power of this run's
sign-off power check (315.1 mW, each PE at 56.9 mW): 0.87% on VDD (1.02%
in run 42) and 0.88% on VSS at the partitions' pins, the PE's own 0.23%
included; the die's worst in the own solver is still channel 3's lower
reorder buffer macro, 2.84% on VDD and 2.43% on VSS, where sign-off's
drop analysis of this run reads 1.98% (13.8 mV of 0.7 V at the same
macro, from its ``ir/VDD.voltage.csv``).

3 The layout
============

All top stages ran again from the floorplan, since the grid changed; the
placement therefore differs from run 40's throughout.

==========================  =================  =================
Figure                      Run 40             Run 43
==========================  =================  =================
global route overflow       2,299 tracks       2,449 tracks
router violations           0                  0
fix stage                   --                 151 cells added, 3 slew
                                               buffers, 4 clock pins
                                               moved, 244 nets routed
                                               again
ECO tile's repair           6 cells            9 cells added, 18 nets
                                               routed again
setup at SS (stage)         +42.6 ps           +18.4 ps
hold at FF (stage)          +9.2 ps            +8.5 ps
==========================  =================  =================

The worst setup path is inside channel 2's ``b_fetch``
(``a_remaining[7]`` to ``space[2][5]``, +18.4 ps), which the new placement
moved; it crosses no partition pin. Flat timing (``make flat-timing``,
``flat-timing-tile-eco``) passes for both tiles at SS and FF in both modes:

==========  =========  ========  ===========================================
Session     Setup      Hold      Result
==========  =========  ========  ===========================================
SS func     +18.4 ps   +28.3 ps  PASS (tile and ECO tile)
SS shift    +462.5 ps  +28.3 ps  PASS
FF func     +308.4 ps  +8.5 ps   PASS
FF shift    +829.3 ps  +8.5 ps   PASS
==========  =========  ========  ===========================================

Across the partition boundary the worst setup is +101.3 ps into a
partition and +132.1 ps out of one, the worst hold +77.7 ps and +30.9 ps
at FF.

The own target checks (``make check-targets CHECK_STAGE=9_fix
PE_CHECK_DB=build/spgemm_pe/8_drt.odb``): 6 of 7 pass; placed cells fail
as before (395,713, 3.80 times the requirements' estimate of 104,000,
against the check's 3.0). Scan shift through the top's 17 chains and the
reset check from X pass on the new netlist. CI on a clean clone of
c850618 with an empty HOME passed 8 of 8 in 885 s, beside the sign-off
run.

.. image:: images/spgemm_tile_route.png

4 Sign-off
==========

The tile's whole run (``signoff run signoff/spgemm_tile.toml --record -j
12``, signoff 1.6d, commit bbd5a71 and this run's layouts) took 2 h 39 min
and ended SIGNOFF OPEN: every failure is a pending row.

==============================  ==========================================================
Result                          Checks
==============================  ==========================================================
PASS (25)                       lock, size, structure, bench, design, coverage, equiv,
                                crossings, placement, gatesim, mutants, lvs, grid, drc
                                (3 of 3), power, parasitics, electrical, slack (36 of
                                36), corners, macros, exceptions, clocks (16 of 16),
                                constrained, sdc, routing (6 of 6)
OPEN, ``tool:`` row             rtl: the same 292 registers and 28 macro inputs as in
                                runs 40 and 42
OPEN, ``tool:`` row             ir: 6.77% on VDD and 5.55% on VSS at the middle of the
                                PEs, as in runs 41 and 42 (run 42, section 1)
OPEN, follows the PE's goal     levels: the PE's own run fails on its outline goal
OPEN, goals                     bench_products_per_cycle 4.9 against 5.6, die_area_um2
                                230,687 against 183,501
N/A                             record: 16 figures written to ``runs/signoff.csv``
==============================  ==========================================================

===========================  ================  ================
Figure                       Run 42            Run 43
===========================  ================  ================
setup slack, SS              +55.6 ps          +30.6 ps
hold slack, FF               +9.3 ps           +7.5 ps
clock skew (sign-off)        --                55.1 ps
clock slew                   --                37.7 ps
power                        315.3 mW          315.1 mW
cell area                    18,231 um2        18,206 um2
signal wire                  2.116 m           2.082 m
router violations            0                 0
===========================  ================  ================

The worst setup path is the same ``b_fetch`` path of channel 2 that the
fix stage reports (+18.4 ps there); the worst hold path is inside
``u_xbar_req`` at FF (+7.5 ps). Neither crosses a partition pin, and the
paths across the boundary keep over 100 ps of setup in the flat timing.

5 Side by side
==============

The ECO tile's whole run was started beside the tile's (``-j 3`` against
``-j 12``, the ECO tile's processes marked first for the kernel's
out-of-memory killer). Six minutes in, with the tile's run at 26.5 GB, the
kernel ended the ECO tile's main process at 16.5 GB; the tile's run went
on. The tile's run held up to 27.8 GB in all, its main process up to 23.6 GB
(sampled every 30 s). The top runs therefore stay
one at a time, and ``make signoff`` now runs the two partition runs side
by side and the two top runs after each other. The ECO tile's whole run
was started again alone once the tile's had ended (section 7).

6 The rtl item, tried again
===========================

``signoff run signoff/spgemm_tile.toml --only rtl`` with signoff 1.6d on
run 40's layout, at the start of this session, gave the same result as
runs 40 and 42: 292 registers of ``u_ahb_regs`` and ``u_cfg_sync`` that
hold the [39:12] base vectors paired with the wrong bits (the RTL's
vectors read from bit 0, the netlist's named from bit 12) and 28 write
data inputs of channel 3's upper reorder buffer macro undecided behind
them. The row stays a ``tool:`` row.

7 The ECO tile
==============

The ECO tile's layout (``make final-tile-eco``: the ECO partition's views
in the new top, 9 cells added by its repair, 18 nets routed again) passes
its flat timing at SS and FF in both modes with the tile's figures
(section 3). Its whole run (``signoff run signoff/spgemm_tile_eco.toml
--record -j 14``) was started alone at 06:01 UTC, after the tile's. It
wrote its figures to ``runs/signoff.csv`` (below), which happens as a run
ends; the machine was replaced before its report was read, so its verdict
line was not seen. Its checks that had ended and been read by then: lock,
size, structure, bench, design, coverage, equiv, frozen (5 of 5), lvs,
drc, power, placement, grid, macros, parasitics, electrical, slack and
corners passed; rtl stayed open on the same registers as the tile's (208
registers and 28 macro inputs) and ir on the PEs' middles, both on their
``tool:`` rows.

==========================  ================  ================
ECO tile figure             Run 42            Run 43
==========================  ================  ================
setup slack, SS             +55.6 ps          +30.6 ps
hold slack, FF              +9.3 ps           +7.5 ps
power                       315.4 mW          315.1 mW
cell area                   18,232 um2        18,206 um2
signal wire                 2.116 m           2.082 m
cells changed by the ECO    6                 9
==========================  ================  ================

8 The clock report's own procedure
==================================

The top's clock report, and with it the new balance of the partitions'
pins, read register arrivals through a procedure that only the layout
tool defines once the constraints' helper is loaded; the layout scripts
keep to OpenROAD's commands. ``views.tcl`` now reads them with
``report_arrival`` in a procedure of its own, which the port reference
shares (commit 0a38597). The top was rebuilt from its clock tree on in a
clean clone of that commit with ``THREADS=4`` and this run's placement:
the DEF of every stage from ``6_cts`` to ``9_fix``, the final netlist, the
partition's views and the clock and pin reports are byte for byte this
run's, so the signed-off layout stands for the new scripts too.

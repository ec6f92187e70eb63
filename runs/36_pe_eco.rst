=====================================================
Run 36: The zero-drop ECO on the frozen routed PE
=====================================================

1 Result
========

The zero-drop change of the Zero-Drop ECO of the PE document (SpGEMM Tile
Specification, section 11) was made on the frozen routed PE of run 33 as a
metal-only change. Both lanes' zero tests and gate terms were built from
18 placed spare cells. No cell of the start was added, removed, resized or
moved, against a limit of 2,208 (3% of the start's 73,616 cells without
fill). The ECO's netlist was proved equal to the patched RTL's own
synthesis. The whole sign-off, with the function checks on the patched
RTL and the ECO's cases, ended SIGNOFF OPEN with 28 checks passed, the
outline goal of the frozen PE being its only failure (section 4).

The layout ran with ``make eco-synth eco-layout eco-final eco-equiv``,
four threads. The patched tree synthesized to 60,362 cells with 23,025
registers, as the frozen RTL did (run 33). The ECO stage took 19 s, and
the router's first pass left 7 markers, which its third pass cleared.

The stage's change report (``reports/8_drt.eco.txt``) is given below.

::

   start_cells            73616
   cells_added            0
   cells_removed          0
   cells_resized          0
   cells_moved            0
   cells_changed          0
   cells_limit            2208
   spares_rewired         18
   nets_rerouted          54

2 Change
========

Each lane's ``out_valid`` register now takes the AND of its old D input
and the inverse of the zero-drop term. The term is the AND of the enable
of the output value registers' clock gate, which is high exactly when a
last-pass element is taken, and of the inverted outputs of the last
combine level's registers ``u_add.sum[30:23]`` and ``side_key[2][24]``.
The table below lists the gates of one lane, and lane 1 uses the same
masters on other spares.

==============  ========  ====================  ==============  ================
Gate            Master    Inputs                Spare, lane 0   Spare, lane 1
==============  ========  ====================  ==============  ================
eco_zero_L_0    NAND2x1   sum[23], sum[24]      spare_37_410    spare_39_432
eco_zero_L_1    NAND2x1   sum[25], sum[26]      spare_41_454    spare_42_465
eco_zero_L_2    NAND2x1   sum[27], sum[28]      spare_40_443    spare_38_421
eco_zero_L_3    NAND2x1   sum[29], sum[30]      spare_44_487    spare_36_399
eco_zero_L_4    NAND2x1   row-end bit, enable   spare_31_344    spare_35_388
eco_zero_L_5    NOR2x1    gates 0 and 1         spare_37_411    spare_39_433
eco_zero_L_6    NOR2x1    gates 2 and 3         spare_43_477    spare_35_389
eco_zero_L_7    NAND2x1   gates 5 and 6         spare_43_476    spare_32_355
eco_zero_L_8    OA21x2    gates 7 and 4, old D  spare_27_306    spare_28_317
==============  ========  ====================  ==============  ================

The spares lie 5 to 39 um from the mean of their drivers and sinks, as the
clusters are spread about 19 um apart over the core. The new paths keep
ample margin, which a separate session on the ECO database read at the
``out_valid`` D pins (extracted wires).

=======  ================  ================
Lane     SS setup (ps)     FF hold (ps)
=======  ================  ================
0        +263.6            +76.8
1        +274.0            +96.5
=======  ================  ================

3 Slack and checks
==================

Slack is given below before and after the change, in ps. The flow's
figures come from the detailed route stage of each database, and the
sign-off figures from run 33 and from the run
``signoff run signoff/spgemm_pe_eco.toml --only frozen,equiv,routing,slack``.

=====================  ========  ========  ========  ========
Figure                 SS setup  SS hold   FF setup  FF hold
=====================  ========  ========  ========  ========
Flow, frozen           +115.3    +29.8     +365.8    +9.3
Flow, ECO              +115.4    +29.8     +365.7    +9.3
Sign-off, frozen       +127.5    --        --        +9.1
Sign-off, ECO          +127.6    +29.6     +383.3    +9.1
=====================  ========  ========  ========  ========

No hold or setup repair was needed. The sign-off run (16 min) gave the
results below.

::

   PASS  frozen       6 of 6 items passed, 287 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  slack        36 of 36 items passed, 766 s
   PASS  routing      6 of 6 items passed, 956 s

The frozen check held the outline, pins, pin order, placement, base
layers (the same cells in the same places, fill included) and clock tree,
with 54 nets rerouted. Equivalence proved 23,025 registers and 285 outputs
equal to the patched synthesis. The flow's own check (``make eco-equiv``)
proved the same, and it failed, as it should, on the frozen final netlist
against the patched synthesis (``out_valid`` of lane 1 differs).

A run with ``--only frozen,goals`` passed the goal on the changed cells
(``eco_cells_changed: 0 (at most 2208)``). The goals check itself ended in
an error, since the outline goal of the included limits needs the
placement check, which that run left out. Each limit was seen to fail once
on a bad input, in scratch copies outside the project:

==================================  ==============================================
Bad input                           Result
==================================  ==============================================
the placed DEF as the frozen start  ``fail eco_cells_changed: 21529 (at most
                                    2208)``, with placement, base layers and
                                    clock tree failing too
a level script that deletes 2,300   ``FLOW FAULT: 4600 cells changed, over the
tap cells                           limit of 2208``, and the stage stopped
==================================  ==============================================

A second run, ``--only placement,antenna,electrical,clocks,lvs`` (26 min),
passed placement, electrical, clocks and LVS (the GDS's metal traced to the
cells' pins, as the kit has no LVS deck). Antenna was not applicable, since
the kit has no antenna rules.

Note that sign-off's counts leave fill out, while the stage's counts hold
it. The stage was run again after a comment change in its level script,
and wrote the same DEF and netlist, byte for byte.

4 Whole sign-off
================

The ECO's configuration names the design file
``designs/spgemm_pe_eco.json``, whose RTL, bench, cases and model are those
of the patched copy in ``build/eco/tree`` (Zero-Drop ECO of the PE,
section 4). The function checks and the rtl check therefore judge the ECO
design with the ``eco_`` cases. The patched PE list holds 13 runs, which
the design check failed (``fail bench/runs: 13 runs (at most 12)``), so run
``regs``, which tests the top's register file, is left out.

The whole sign-off ran from commit 9b70904 with four threads and took
53.5 min:

::

   signoff run signoff/spgemm_pe_eco.toml --out build/signoff-eco -j 4 --record

It ended SIGNOFF OPEN. The verdict lines of the function and logic checks,
and those that did not pass, are given below.

::

   PASS  design       14 of 14 items passed, 272 s
   PASS  bench        15 of 15 items passed, 1499 s
   PASS  coverage     3 of 3 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 3190 s
   PASS  gatesim      24 of 24 items passed, 2890 s
   PASS  rtl          7 of 7 items passed, 1664 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  frozen       6 of 6 items passed, 386 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 34491 (at most 29400) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN spgemm_pe_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Lock, size, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions passed as well. The goal on the changed cells
passed (``eco_cells_changed`` 0). A run just before, without
``--record`` (commit a1d7cbf, 58.2 min), gave the same verdicts and
figures, except that record failed, as ``runs/signoff.csv`` had no row for
``spgemm_pe_eco``. The recording run wrote that row.

The figures of the recording run are listed below beside those of the
frozen PE's sign-off of run 33.

=======================  ================  ================
Figure                   Frozen (run 33)   ECO
=======================  ================  ================
Setup slack, SS          +127.5 ps         +127.6 ps
Hold slack, FF           +9.1 ps           +9.1 ps
Power                    56.9 mW           56.9 mW
Static IR drop           0.23%             0.23% (VSS)
Lines covered            100%              100%
Branches covered         99.6%             99.6%
Mutants caught           96.7%             96.7%
Control mutants caught   100%              100%
Synthesized cells        60,354            60,370
``eco_cells_changed``    --                0
=======================  ================  ================

The bench passed its 12 runs on the patched RTL, ``eco`` and ``eco_rate``
among them, and the gate-level runs passed each on the patched synthesis
and on the ECO's final netlist, from three random starts and from all
ones. The branches left uncovered are an ``else`` arm at line 191 of
``c_write`` and one at line 863 of ``lane``. The mutant check caught 29 of
30 mutants (one more was proved equivalent and replaced) and 20 of 20 in
control logic. The survivor is the queue mutant that the Testbench of the
SpGEMM tile document lists among its known gaps (section 4), here
``read_turn`` stuck at 0 in the first queue of lane 1. The rtl check
passed against the patched RTL, with 11 of 69,960 compare points (bits of
a multiplier's significand) resting on 20,000 random cycles. The frozen
RTL differs from this netlist at ``out_valid`` (section 3), so the pass
also shows that the check read the patched sources.

The drop is 0.23% on VSS (1.63 mV) and 0.20% on VDD, against the
partition's 0.5%.

5 Not run
=========

Run ``regs`` is left out of the ECO's function checks, so it was not run
on the ECO's netlists nor against its mutants. ``make eco`` runs it on the
patched RTL, and was not run again for section 4. Antenna had
nothing to judge, since the kit has no antenna rules, and neither had
levels, faults and rebuilt, since the configuration lists no hardened
block, fault or committed view. DRC ran on 76 of the die's 377 windows, as
the check draws them, and LVS traced the GDS's metal to the cells' pins,
as the kit has no LVS deck. Power and the drop take the macro's power
from its stated estimate and the activity from a run without cell delays.
The outline goal stays on the pending list. The stage builds nothing from
new cells, and it stops if a master has no free spare left. The
partition's timing views and LEF were not rebuilt for the ECO.

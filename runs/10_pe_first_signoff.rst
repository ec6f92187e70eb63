==========================================
Run 10: First sign-off of the PE partition
==========================================

1 Result
========

The routed PE of run 09 was given its final files with ``make final-pe``
(``flow/gds.mk``): ``final.def`` and ``final.v`` are the DEF and netlist
that the detailed route stage wrote with ``8_drt.odb``, and ``final.gds``
is that DEF streamed by KLayout with the kit's RVT and LVT cell GDS merged
in as instances (``flow/scripts/gds.py``, 15 s). The kit ships no layout of
``fakeram_256x64``, so the eight queue macros stay empty cells, which the
sign-off command takes as black boxes drawn by their LEF pins. The whole
sign-off then ran once with four threads into ``build/signoff/pe_first``,
on the configuration as committed, and took 46 minutes.

The verdict is SIGNOFF FAIL: 22 checks passed, six failed (``gatesim``,
``structure``, ``parasitics``, ``power``, ``ir``, ``record``, the last three
as errors) and six had nothing to judge. Timing, layout and both decks pass
on the routed PE; what fails is naming, the bench's start, and a list of
unread inputs.

2 Checks
========

Slack is the worst over the func and shift modes; the setup figure is the
func mode's at SS.

===============  =======  ====================================================
Check            Verdict  Figure
===============  =======  ====================================================
lock             pass     2 of 2 files
size             pass     49,055 logic cells against at most 66,000
design           pass     14 of 14 items
bench            pass     14 of 14 runs, through the tile bench; 3.99 products
                          per cycle
coverage         pass     100% of lines, 99.6% of branches
mutants          pass     29 of 30 caught, 100% in control logic
gatesim          FAIL     0 of 22 runs
equiv            pass     18,104 of 18,104 registers, 284 outputs
rtl              pass     18,092 of 18,104 registers proved, 12 by 64 random
                          runs of 20,000 cycles
structure        FAIL     9 unread inputs
crossings        pass     0 crossings
placement        pass     57,172 cells, 10,671 um2, 51.4% of the core
macros           pass     8 macros inside, on grid, views agree
grid             pass     VDD and VSS fed and connected
routing          pass     0 violations, 0 opens, 381,350 um, 570,799 vias
parasitics       FAIL     16 of 57,797 nets without parasitics
power            ERROR    no figure
ir               ERROR    no figure
drc              pass     0 markers beyond the stock rules, on 73 of 364
                          windows (36,481 stock markers)
lvs              pass     0 opens, 0 shorts, 528 ports labelled
corners          pass     SS, TT, FF
slack            pass     setup +53.5 ps, hold +4.5 ps (FF, shift)
clocks           pass     277 ps mean arrival at SS, 34 ps skew, 35 ps slew
electrical       pass     0 slew or capacitance violations
sdc              pass     20 of 20 items
constrained      pass     19 of 19 items
exceptions       pass     4 exceptions, each with a reason
record           ERROR    no row in ``runs/signoff.csv``
===============  =======  ====================================================

The checks ``frozen``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and
``antenna`` had nothing to judge: nothing is frozen or rebuilt, the PE holds
no hardened block, no goal has a bound, no fault is listed, and the kit
states no antenna rules.

3 Failures
==========

``gatesim``: every run, on the synthesized and on the final netlist and
from each of the three random starts and from all ones, stops at 1 ns on
the assertion at ``rob.sv`` line 218, in the tile around the PE, that the
two copies of a head flag agree. ``core_rst_n`` in the tile is a register,
so from a random or all-ones start it can be high at the first edge and the
assertion compares copies that no reset has cleared. The RTL bench starts
from zeros and passes. The PE's netlists were thus not exercised.

``structure``: ``ret_data[127:120]`` and ``scan_mode`` drive nothing in the
final netlist. The return decode reads bits 119 to 0 only, and the PE
holds ``scan_mode`` for the interface but uses it nowhere. They need
``[[allow]]`` entries with that reason.

``parasitics``, ``power`` and ``ir``: the eight buffers that the scan
stage puts at the chain ports are named after the port with its index
(``scan_in[0]_scan_buffer``), and so are their nets (``scan_out[0]_port``).
The extracted SPEF writes these names in a form the timer does not match,
so the 16 nets at those buffers have no parasitics at any corner, and the
power run, which stops on a parasitic that does not fit the layout, gave
no figure; the drop check takes its currents from that run. Names without
brackets in the scan stage should clear all three.

``record``: the project keeps no ``runs/signoff.csv`` row for the PE yet;
one is written with ``--record`` once the other checks pass.

Each failure has a row in ``signoff/pending``.

4 Not checked
=============

The kit's DRC deck ran on 73 of the 364 windows of 10 um, as drawn for
this seed, and the 36,481 markers in the nine rules that stock blocks
break were not judged. The queue macros are black boxes: their insides
are not in the GDS, and paths through them are timed from a typical view
only. LVS traced metal and vias to the cells' pins; no device was
extracted. No power or IR drop figure exists. The gate-level bench did
not run past its first nanosecond, so the final netlist is checked only by
proof (``equiv`` and ``rtl``), not by simulation. The mutant that survived
(``read_turn`` stuck at 0 in ``queue.sv``) was not looked into. The PE's
clock arrival of 277 ps, which the sign-off command passes, still misses
the 200 ps target of the specification (section 9.2), as in run 09.

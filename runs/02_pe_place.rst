=======================================
Run 02: PE placement on the new outline
=======================================

1 Result
========

The PE was placed on the 120.4 x 272.0 um outline with ``make place-pe``,
first with clock gates from the RTL only and then with gates inferred by
synthesis for register groups with a common enable. Timing is at SS with
5% OCV on cells and nets, 35 ps of setup uncertainty and ideal clocks. The
two runs are compared below.

=========================  ===============  ================
Figure                     RTL gates only   Inferred gates
=========================  ===============  ================
Synthesized cells          64,500           48,939
Synthesized area (um2)     15,292           14,057
AO32 hold multiplexers     12,596           5,267
Placed cells               69,166           52,967
Placed cell area (um2)     11,542           10,243
Utilization                54.2%            50.1%
Setup WNS                  +48.9 ps         +65.9 ps
Setup TNS                  0                0
Hold WNS                   --               +19.8 ps
Shift mode setup WNS       --               +4,681 ps
Placement overflow         --               0.099
=========================  ===============  ================

The figures of the second column are from the RTL of commit 8301cf5's
parent, as the flow saw it at 15:59.

2 Paths
=======

The worst path runs in lane 1 from ``beat_element[1]`` through the 3:1
element multiplexer of the beat register into the 8 x 8 significand product
of ``bf16_mul``, ending at ``u_mul.p_significand[14]`` with 65.9 ps of
slack. The next runs from the lane's ``schedule_first`` through the run
table's length read to ``reserve_position``, with 82.7 ps.

3 Scan and equivalence
======================

The scan stage moved the test enable of all 879 inferred gates onto
``scan_en`` and checked a buffer tree of 13 levels that reaches all 18,964
enable pins with a largest fanout of 50. The synthesized netlist was proved
equal to the RTL, and the placed netlist to the synthesized one with
``scan_en`` held at 0.

4 Not checked
=============

No clock tree is built yet, so hold and the gated enables' timing are
estimates. The utilization of 50.1% is below the 54% start value, so the
outline will shrink when it is derived again at RTL freeze.

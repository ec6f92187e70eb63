=================================================
Run 17: Top global route without design repair
=================================================

1 Result
========

The global route stage ran on the clock tree of run 16, first with the
design repair that the stage had and then without it (commit bd8ab33).
The figures at the end of the stage are listed below.

=========================  ========================  ==========================
Figure                     With ``repair_design``    Without
=========================  ========================  ==========================
SS setup                   -159.3 ps, 414 endpoints  +2.1 ps
SS hold                    -30.3 ps                  +13.5 ps
FF hold                    -47.2 ps, 277 endpoints   +4.9 ps
Cells                      118,072                   99,294
core_clk skew, SS          216.2 ps                  162.3 ps
=========================  ========================  ==========================

On the routes the design repair found 2,942 long wires and 40 slew
violations, and buffered 19,406 nets with 21,187 buffers; the incremental
route then left 23,340 tracks of overflow and routed every net anew, and
setup lost 140 ps. Without it the repairs of the stage met setup and hold
at both corners.

2 Detailed route
================

Detailed routing of the second database started from 112,392 violations
and came down to 78,784, 55,434 and 37,648, then stalled: 36,258 and
35,727 after the eighth round, 10 minutes in, mostly shorts and spacing on
M2, M4 and M6 (6,554, 5,132 and 6,393 shorts). It was stopped. The global
router had ended without overflow, but counted every track as free: its
tightest area, at (206, 49) um in the south band, was 120% of what detailed
routing can fill, and 5.0% of the die lay above 100%. The flow now gives
the global router the kit's platform setting of a quarter of each layer's
tracks taken, and the placer makes room where the trial routes crowd
(run 18).

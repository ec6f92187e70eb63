===================================
Run 14: Sign-off of the PE: PASS
===================================

1 Result
========

The PE of run 12 (tree of commit 77be657, RTL of 21ba3a5, which synthesizes
to the same netlist as the frozen RTL) was signed off whole with
``make signoff-pe SIGNOFF_RECORD=--record`` into ``build/signoff/spgemm_pe``,
four threads, in 48 minutes. The verdict is ``SIGNOFF PASS spgemm_pe: 27
passed``; seven checks had nothing to judge. Its main figures were written
to ``runs/signoff.csv``, against which later runs are held. The result
lines of the run are listed below, in the order they ended.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 64 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  crossings    2 of 2 items passed, 364 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  grid         7 of 7 items passed, 643 s
    PASS  placement    4 of 4 items passed, 685 s
    PASS  coverage     3 of 3 items passed, 759 s
    PASS  macros       7 of 7 items passed, 850 s
    PASS  electrical   13 of 13 items passed, 1005 s
    PASS  parasitics   3 of 3 items passed, 1008 s
    PASS  corners      11 of 11 items passed, 1011 s
    PASS  slack        36 of 36 items passed, 1011 s
    PASS  bench        14 of 14 items passed, 1094 s
    PASS  rtl          7 of 7 items passed, 1179 s
    PASS  power        3 of 3 items passed, 1406 s
    PASS  routing      6 of 6 items passed, 1656 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  exceptions   3 of 3 items passed, 2294 s
    PASS  constrained  19 of 19 items passed, 2295 s
    PASS  clocks       10 of 10 items passed, 2296 s
    PASS  sdc          20 of 20 items passed, 2296 s
    PASS  gatesim      22 of 22 items passed, 2318 s
    PASS  drc          3 of 3 items passed, 2829 s
    PASS  mutants      2 of 2 items passed, 2885 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

2 Figures
=========

From ``report.json`` of the run:

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Setup slack, worst              +53.5 ps (func, SS)
Hold slack, worst               +7.8 ps (func and shift, FF)
Clock arrival at the registers  277.0 ps at SS, 207.3 at TT, 168.1 at FF
Clock skew                      34.2 ps
Power (workload)                53.1 mW, of which 43.4 mW the queue macros
Static IR drop                  0.18% (1.26 mV), limit 0.5%
Cells                           57,172 placed, 49,055 logic cells
Utilization                     51.4% of the core
Coverage                        100% of lines, 99.6% of branches
Mutants                         96.7%, 100% in control logic
DRC                             0 beyond the stock rules
==============================  ===========================================

What failed in run 10 was mended as follows: the scan port buffers and
nets have plain names (parasitics, power and IR now run), the unread
inputs are listed with their reasons, and the RTL assertions wait for
three reset edges (gate-level runs 22 of 22).

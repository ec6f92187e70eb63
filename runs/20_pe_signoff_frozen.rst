============================================
Run 20: Sign-off of the PE on the frozen RTL
============================================

The PE was signed off whole again with ``make signoff-pe`` on the tree of
commit 6aa3307: the frozen RTL (458c3d8) with the configuration assertions
of 76a7fa3, the same routed layout as run 14 (the netlist synthesizes
alike), and without ``--record``, so that the record check held its figures
against those that run 14 wrote. The top's sign-off reads this run for its
partition, on the same RTL and GDS. Four threads, 50 minutes.

The verdict is ``SIGNOFF PASS spgemm_pe: 28 passed``; six checks had
nothing to judge (frozen, antenna, rebuilt, levels, goals, faults). The
record check passed 16 of 16 figures within 2% of run 14. The main
figures equal run 14's:

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Setup slack, worst              +53.5 ps (func, SS)
Hold slack, worst               +7.8 ps (FF)
Clock arrival, skew             277.0 ps at SS, 34.2 ps
Power (workload), IR drop       53.1 mW; 0.18% against 0.5%
Coverage                        100% of lines, 99.6% of branches
Mutants                         96.7%, 100% in control logic
Cells, utilization              57,172 placed, 49,055 logic; 51.4%
==============================  ===========================================

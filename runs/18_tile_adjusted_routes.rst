==================================================
Run 18: Top with adjusted routes, routable placing
==================================================

The top was placed, given its clock tree and globally routed again with the
global router counting a quarter of each layer's tracks as taken and the
placer making room for wires (``-routability_driven``), on the tree of
commit 76a7fa3 less its last change. The figures are listed below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Placement: cells, SS setup      85,022; +3.6 ps, hold +19.6 ps
Clock tree stage: SS setup      -79.0 ps, 41 endpoints; hold met
Global route: SS setup          -80.9 ps, 51 endpoints; hold met
Global route: tightest area     (170, 64) um at 112%; 0.8% of the die
                                above what detailed routing can fill
==============================  ==========================================

The worst setup paths ran from the job configuration in ``cfg_sync``, in
the north strip, to its copies beside the channels and fetch stages in the
south band, over the partitions (-80.9 and -80.4 ps), and from the PEs'
scan outputs to the top's ``scan_out`` ports in the func mode (-67.6 ps).
The configuration changes only while no job runs and holds for three
cycles before a job starts; two assertions now check that, and the SDC
takes those paths as two cycles (76a7fa3). The run was stopped during the
stage's setup repair, once the constraints had changed.

====================================================
Run 15: Top placement with the job totals in steps
====================================================

1 Result
========

The top was synthesized and placed with ``make place-tile`` on the tree of
commit 458c3d8, the RTL at its freeze. The figures are listed below, from
``reports/5_place.summary.txt`` and the synthesis report.

==========================  ==================================
Figure                      Value
==========================  ==================================
Synthesized cells           53,044 (19,631 registers)
Placed cells                81,640
Utilization                 80.9% of the core, blocks included
SS setup, ideal clocks      +13.4 ps, TNS 0
SS hold, ideal clocks       +19.6 ps
==========================  ==================================

The placement's setup repair added 13,516 buffers (run 08 placed 69,912
cells in all); where they stand was not read. The job-total adders no
longer appear among the failing paths.

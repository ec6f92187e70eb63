===========================================
Run 05: PE placement after the lane changes
===========================================

1 Result
========

The PE was rebuilt from synthesis to placement and its abstract views with
``make place-pe abstract-pe`` on commit 1ba3de0, after the lane began to
free run slots at leaf load. The figures at SS (5% OCV, 35 ps setup
uncertainty, ideal clocks) are listed below, from
``reports/5_place.summary.txt`` and its shift-mode twin.

==================================  ==============
Figure                              Value
==================================  ==============
Synthesized cells                   49,125
Registers                           18,104
Placed cells                        53,080
Placed cell area (um2)              10,257
Utilization                         50.1%
Setup WNS, func                     +39.5 ps
Setup TNS, func                     0
Hold WNS                            +19.7 ps
Setup WNS, shift                    +4,753 ps
==================================  ==============

The synthesized netlist was proved equal to the RTL, and the placed
netlist to the synthesized one with ``scan_en`` held at 0 (``make
equiv-pe equiv-place-pe``). ``signoff run signoff/spgemm_pe.toml
--early build/spgemm_pe/5_place.def`` passed lock, placement (taps),
exceptions, constrained and sdc (20 of 20 items) on the placement of
commit 8301cf5.

2 Not checked
=============

The clock tree is not built, so hold and the gated enables are estimates.
The early check was not repeated on this placement.

=====================================================
Run 27: PE outline at 54% and the top on the new band
=====================================================

1 Result
========

The partition's outline is held to 29,400 um2 as a goal, which is 54% of
its placed area with the queue macros (specification, section 7.1). At the
die's 20 bump pitches the PE stays 120.4 um wide, so its height went from
272.0 um to 244.08 um (896 rows), and the south band of the top grew from
78.4 um to 106.32 um. The PE was built with ``make final-pe`` on commit
e038986 (four threads, 2 min 3 s from the floorplan to its routed views),
and the top with ``make final-tile`` on the same commit in 10 min 48 s from
synthesis. The PE's figures are listed below (slack in ps, estimated wires
up to ``7_grt``, extracted at ``8_drt``).

==========  ========  ========  ========  ========  =======  =================
Stage       SS setup  SS hold   FF setup  FF hold   Cells    Utilization
==========  ========  ========  ========  ========  =======  =================
5_place     +57.2     +17.8     --        --        53,046   55.8% of the core
6_cts       +30.9     +30.4     +397.2    +9.7      56,473   57.0%
7_grt       +19.5     +31.8     +405.8    +10.0     57,762   --
8_drt       +34.6     +29.3     +415.9    +9.3      57,762   0 router markers
==========  ========  ========  ========  ========  =======  =================

The placed cells take 10,253 um2, so the cells and macros fill 54.0% of the
29,387 um2 outline. The partition routed clean at 57.0% of its core, where
the 272 um outline of run 14 routed at 51.4%.

The top's figures on the new band are listed below, against run 21 on the
old one.

==========  ===================  ===================
Figure      Run 21 (78.4 um)     Run 27 (106.32 um)
==========  ===================  ===================
SS setup    -11.3 ps, 2 ends     -8.5 ps, 5 ends
FF hold     +3.2 ps              -0.8 ps, 3 ends
Cells       111,662              105,345
Router      112 markers          107 markers
==========  ===================  ===================

The router's 107 markers lie at the pin edge of channel 3's upper reorder
buffer macro (x from 455 to 465 um), as in run 21: 51 of metal spacing, 34
of end of line, 16 shorts. The global route ended with 2,019 tracks of
overflow on 1,931 gcell edges, none short of tracks. The clock tree spreads
the top's ``core_clk`` registers over 133.5 ps at SS on the trial routes.

2 Repeatability
===============

The top's placement stage was run a second time on the same database with
four threads (its fingerprint removed, ``make place-tile``): the placed DEF
and database came out byte for byte the same (MD5 5957373b... and
3d29f5d8...). A run with the thread count pinned repeats exactly, so the
moves of tens to 150 ps between runs 15, 18 and 19 came from the small
changes in their inputs, which the placer does not damp.

3 Sign-off of the partition
===========================

The partition's whole sign-off ran on the routed PE of this run with
``make signoff-pe`` (41 min with four threads). It ended SIGNOFF FAIL with
28 checks passed and one failed, ``record``, whose lines are below. The
outline and its wires were changed on purpose, and the row of run 14 in
``runs/signoff.csv`` still holds the old ones. The next sign-off of the
partition, on the changed RTL, writes a new row with ``--record``.

::

  PASS  goals        1 of 1 items passed, 0 s
  FAIL  record       13 of 16 items passed, 0 s
          fail core_area_um2: 28596, recorded as 31884 (within 638)
          fail die_area_um2: 29387, recorded as 32749 (within 655)
          fail wire_length_um: 3.7353e+05, recorded as 3.8135e+05 (within 7.63e+03)
  SIGNOFF FAIL spgemm_pe (not signed off): 28 passed; failed: record

Its figures: setup +43.5 ps at SS and hold +9.3 ps at FF, 53.3 mW, the
outline's goal (29,387 against 29,400 um2) met, and DRC, LVS, IR drop,
coverage and mutants passed as in run 20.

====================================
Run 24: First sign-off of the top
====================================

1 Run
=====

The routed top of run 21 was signed off whole with ``make signoff-tile``
into ``build/signoff/spgemm_tile``, four threads and ``patience = 3``, on
the tree of commit df9fe24 (section 3 lists what the configuration and the
GDS gained after two attempts that were stopped early).
The partition was taken from its own run 20 (SIGNOFF PASS, same RTL and
GDS). The run took 2 h 24 min, 1 h 53 min of it the kit's DRC deck on 375
sampled windows of the die. Its result lines are listed below, in the
order they ended. Main figures: setup -17.9 ps and hold +2.7 ps worst,
89.5 mW on the workload, 85,756 timed endpoints, 14 exceptions.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 103 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 157 s
    PASS  placement    4 of 4 items passed, 246 s
    PASS  crossings    5 of 5 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  grid         7 of 7 items passed, 947 s
    PASS  gatesim      22 of 22 items passed, 1032 s
    FAIL  rtl          4 of 6 items passed, 1578 s
    FAIL  lvs          6 of 7 items passed, 1724 s
    PASS  power        4 of 4 items passed, 2240 s
    PASS  macros       11 of 11 items passed, 2289 s
    PASS  parasitics   3 of 3 items passed, 2673 s
    FAIL  electrical   7 of 13 items passed, 2673 s
    FAIL  slack        35 of 36 items passed, 2678 s
    PASS  corners      11 of 11 items passed, 2678 s
    FAIL  ir           0 of 2 items passed, 2774 s
    PASS  exceptions   3 of 3 items passed, 5454 s
    FAIL  clocks       12 of 16 items passed, 5455 s
    PASS  constrained  19 of 19 items passed, 5455 s
    PASS  sdc          23 of 23 items passed, 5459 s
    FAIL  routing      4 of 12 items passed, 6911 s
    PASS  mutants      2 of 2 items passed, 7079 s
    FAIL  drc          3 of 5 items passed, 8613 s
    FAIL  levels       0 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL spgemm_tile (not signed off): 18 passed; failed: rtl, routing,
      ir, drc, lvs, slack, clocks, electrical, levels, record; open: size, goals;
      not applicable: frozen, antenna, rebuilt, faults

2 Failures
==========

``size``: 52,767 cells as the check counts them (53,044 synthesized)
against 48,000, 1.5 times the planned 32,000; on the pending list since
run 08.

``rtl``: 208 of 19,716 registers' next states differ from the RTL, all in
``u_ahb_regs`` and ``u_cfg_sync``, and 20 macro inputs stay undecided with
those differences. The check reads the RTL's ``base`` vectors, declared
``[39:12]`` inside an unpacked array, from bit 0, while the netlist names
their bits from 12 (``base[0][12]`` to ``base[0][39]``): bits 12 to 27 pair
with the wrong RTL bits, 28 to 39 have no partner, and the copies and read
data behind them follow. ``make equiv-tile`` proves the top's synthesized
netlist equal to its RTL (EQUIVALENT, scan_en held at 0) and sign-off's
``equiv`` check proves the final netlist equal to the synthesized one, so
the row on the pending list begins with ``tool:``, and CI now runs
``equiv-tile``.

``lvs``: 5 shorts, all at channel 3's upper reorder buffer macro, where
the router left 112 markers (run 21): VDD and VSS each to three signal nets
at the pin edge, two pairs of signal nets, and one pair of buffer nets.

``electrical``: 488 pins over the 320 ps slew limit at SS (254 at TT, 231
at FF), all ``SE`` pins of scan flops and clock gates behind ``scan_en``
(worst 688 ps in ``u_b_fetch``). ``scan_en`` is under case analysis in the
func mode, and the layout tool's design repair leaves the nets of such
ports unbuffered unless it is told to buffer them too.

``slack``: setup -17.9 ps at SS in the func mode, 4 of 41,310 endpoints,
from the ``mem1_wready`` input (530 ps budget) to channel 1's W slot read
pointer; hold and every other mode and corner are met.

``clocks``: the skew at the port registers reads 59.8 ps at SS against its
58.8 ps limit, for 9 of 4,249 port registers (channel 1's W slots behind
their clock gate, 633 ps against a mean of 573 ps), and the clock slew
80.6 ps at TT against 60 ps at 62 of 19,682 clock pins.

``routing``: the router's checker, run afresh, finds 98 rule markers (49 M4
spacing, 19 M4 end-of-line, 8 M4 end-of-line keep-out, 17 M4, 2 M5 and 2
M6 shorts, 1 V4 cut spacing) and the trace 21 shorts: all but two at the
pin edge of channel 3's upper reorder buffer macro (x = 457.4 um), the
others a V4 cut at channel 0's macro and an M6 short of two signal nets at
(200.6, 35.4) um, the same places as the detailed router's own markers.

``mutants`` passes at the top as in CI.

``drc``: 97 markers of ``M9.W.5`` (M9 at most 2 um wide) at the 10 um bump
pads, which the grid draws on M9, and the V4 cut at channel 0's macro, on
375 of the die's 1,872 windows; 246,946 markers in 15 rules that stock
blocks break too are not judged. The pads need another drawing.

``levels``: the partition's GDS had been written again after its own run
20, for the top's merge, and the new file carries new timestamps, so no
run of its own has judged it. GDS files are now written without
timestamps; the partition's sign-off is due again.

``record``: the run was made without ``--record``, so ``runs/signoff.csv``
has no row for the top.

``goals`` stays open on the workload's 3.99 products per cycle.

``exceptions`` passes; the two-cycle paths from the configuration are not
proved by the check, which leaves them to the project's assertions in
``cfg_sync`` (section 10 of the specification, 76a7fa3).

``ir``: 3.70% static drop on VDD (25.9 mV at channel 2's upper reorder
buffer macro) and 3.18% on VSS (at an ``ahb_clk`` leaf buffer in the
north-west corner), against the top's 2.5%, fed over the 140 bump pads of
each net on M9. The M5 span estimate of the design review gave 0.30%; the
drop lies in the M8 and M9 grid and its vias to the pads, not in the M5
spans.

3 Configuration
===============

Two attempts before this run stopped early and led to these changes: the
partition's library-cell instances were missing from the top's GDS (LVS
found it not drawn as its own GDS; fixed in ``gds.py``), the constant
outputs, unread inputs and lockup latches of the top were not listed
(structure), and the PE instances' scan inputs, rewired by the stitching,
differed in the functional comparison (equiv; now held at 0 with
``scan_en``).

=========================================================================
Run 45: c_write's order queue at three lanes, run slots in the PE's lists
=========================================================================

A PE built with ``LANES`` = 3 sent W beats from the wrong lane. The write
sequencer of ``c_write`` keeps the lane of each AW in an order queue whose
depth was ``LANES * QUEUE_DEPTH``, 6 at three lanes, while its 3-bit
pointers wrap at 8. The seventh and eighth AW of every eight wrote entries
that did not exist, and the sequencer took the lane of their W beats from
there: a wrong ``w_half``, another lane's beats, lost or misplaced C table
entries, W beats out of AW order, and no ``done``. At one and two lanes the
depth is a power of two, so the delivered design was not affected.

The partition's sign-off runs also left out run ``slots``, which fills
every lane's run slots and takes slot blocks past slot 63.

1 Change
========

Commit 9ca5cb5 sets the depth to ``1 << $clog2(LANES * QUEUE_DEPTH)``: 2,
4 and 8 entries at one, two and three lanes. The other queues of the RTL
were read for the same fault. They either wrap their pointers explicitly
at their depth (``a_fetch``: descriptors 3, rows 6, A buffer 12;
``b_unpack``: 9) or have a fixed power-of-two depth with pointers of its
width (``c_write`` rings and burst queues, the lane's pass list, ``rob``,
``chan_if``), so only the order queue's depth followed ``LANES``.

Commit 4a016ea adds ``slots`` to the PE's list (12 runs) and puts it in
place of ``ahb_reset`` in the ECO's list, which sign-off holds to 12 runs
with the ECO's two; ``ahb_reset`` tests the AHB reset of the top's register
file and its crossing, which the ECO, a change of ``rtl/lane.sv``, does not
touch. The ECO patch's hunk of the PE's design file follows the new list.

The PE's unit testbench now takes ``LANES`` and checks every W beat of
one-row jobs as it arrives, in every lane (commits 0098d18, 1f36e9b). At
three lanes it fails on the old ``c_write`` and passes on the new one.

::

    make unit-pe-lanes3          (old c_write)
    ERROR cycle 380: W beat with half xx last x
    ERROR cycle 380: C data beat 24 with half xx
    FAIL pe_tb: 20 errors

    make unit-pe-lanes3          (commit 9ca5cb5)
    burst job 7: lane 1, 49 products, 271 cycles, 8 AW, 26 W
    job 1: 48 rows, 3329 products, 7 overflows, 5812 cycles, 965 AW (76 short), 3389 W
    PASS pe_tb

``make unit-pe-faults`` keeps the failing case as a check, and CI runs all
three unit targets.

2 The two-lane netlists
=======================

The PE, the ECO partition and the top were synthesized from commit 0088826
(before the change) and from commit 4a016ea. Each pair of netlists is the
same byte for byte, so every later stage of the layout is the same, as the
flow repeats exactly at a fixed thread count.

=======================  ===========  ==============  ===========================
Netlist                  Lines        Old and new     Proved equal to the new RTL
=======================  ===========  ==============  ===========================
PE                       426,944      identical       ``make equiv-pe``; sign-off
                                                      equiv
ECO partition            426,923      identical       sign-off equiv of the ECO
Top                      470,412      identical       ``make equiv-tile``
=======================  ===========  ==============  ===========================

No layout changed, so no ECO or metal change was needed.

3 Sign-off
==========

``make signoff THREADS=4`` ran from an empty build folder in a clean clone
of commit 4a016ea (sign-off 1.6d), on 15 cores with 47 GB of memory and a
48 GB swap file. CI ran beside its second step, which took 5,938 s against
run 44's 3,269 s.

The partition's runs are listed below.

============================  ==============  ==============
Figure                        ``spgemm_pe``   ECO partition
============================  ==============  ==============
Verdict                       SIGNOFF OPEN    SIGNOFF OPEN
Checks passed                 28              29
Open                          goals (outline  goals (outline
                              34,491 um2)     34,491 um2)
Bench runs                    12 of 12        12 of 12
Lines, branches               100%, 99.59%    100%, 99.59%
Mutants, control              29 of 30,       29 of 30,
                              20 of 20        20 of 20
Setup, hold (ps)              +127.5, +9.1    +127.6, +9.1
Power (mW)                    56.92           56.93
Cells changed by the ECO      --              0
============================  ==============  ==============

::

    SIGNOFF OPEN spgemm_pe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spgemm_pe_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The surviving mutant is the same at both: ``read_turn`` stuck at 0 in the
write grant of lane 1's first queue (``rtl/queue.sv``), which changes only
which access takes a queue port first, an order the specification leaves
free. It survived before ``slots`` was added too (runs 10 and 36), and
stays listed. The two branches not covered are the same as before.

The project's own checks on the layouts passed except the cell count
(``check-targets``: 395,713 placed cells, 3.80 times the estimate, limit
3.0), as in runs 43 and 44. The flat timing repeated run 43 to the
picosecond: SS func setup +18.4 ps and hold +28.3 ps, FF func hold
+8.5 ps, shift +462.5 ps at SS and +829.3 ps at FF. The scan shift through
4 and 17 chains and the reset simulation passed.

The two top runs (the tile and the ECO tile) ran side by side in the third
step, at seven jobs each, with 95 GB of memory and swap; up to 9 GB of
swap was in use. The checks that had ended when this record was written,
after about 3 hours 15 minutes, are listed below.

===========================  ================================================
Top run                      Checks ended
===========================  ================================================
``spgemm_tile``              pass: lock, size, design, structure, bench (12
                             runs), coverage, equiv, gatesim, mutants, grid,
                             power, placement, lvs, macros, drc, electrical,
                             parasitics, slack, corners, crossings; open on
                             pending rows: rtl (208 registers, 28 macro
                             inputs, ``tool:``), ir (6.77% VDD, 5.55% VSS
                             at the middle of a PE, ``tool:``)
``spgemm_tile_eco``          pass: lock, size, design, structure, bench,
                             coverage, equiv, crossings, frozen, gatesim,
                             grid, mutants, placement, parasitics,
                             electrical, slack, corners, lvs, drc, macros;
                             open on its pending row: rtl (208 registers,
                             ``tool:``)
===========================  ================================================

Not ended after nearly 4 hours, when the session closed, and so not seen: routing, clocks,
exceptions, constrained and sdc at both, ir of the ECO tile, and levels,
goals and record, so neither verdict line was seen; the partition drop
checks after the top runs did not run. The top netlists and layouts are
those of runs 43 and 44 (section 2), whose whole runs ended SIGNOFF OPEN on
the pending rows.

4 Not checked
=============

The unit testbench's lane coverage at three lanes depends on timing that it
does not control; it repeats a job until every lane has merged the row, up
to 48 jobs, and fails if a lane is never reached. The long jobs of the unit
testbench check C data only at the end of a job. Burst shapes are not
checked, since the specification does not fix them.

=====================================================================
Run 44: make signoff from an empty build folder, first attempt
=====================================================================

``make signoff THREADS=4`` was started in a clean clone of commit 09c148c
with an empty build folder, on a machine of 15 cores and 47 GB of memory
with a 48 GB swap file added. It was stopped in its third step, so no
whole ``make signoff`` had ended with it. Its logs were lost with the
machine; the figures below were read from them while it ran.

1 Steps
=======

The steps that ended are listed below.

==============================  ========  ==================================
Step                            Time (s)  Result
==============================  ========  ==================================
``signoff-layouts-pe``          235       passed: PE and ECO to their views
``signoff-partitions-and-top``  3,269     failed on two own checks (below)
``signoff-top-runs``            --        stopped after about 16 minutes
==============================  ========  ==================================

In the second step, ``spgemm_pe`` ended SIGNOFF OPEN with 28 checks passed
and ``spgemm_pe_eco`` SIGNOFF OPEN with 29 passed, each with only its goals
open. Both top layouts were built. The flat timing repeated run 43 to the
picosecond (SS func setup +18.4 ps, hold +28.3 ps; FF func hold +8.5 ps;
shift +462.5 ps at SS and +829.3 ps at FF; references 72.0 ps for
``ahb_clk`` and 326.2 ps for ``core_clk``). The scan shift through the
PE's 4 and the tile's 17 chains and the reset simulation passed. The
target check failed on the placed cells (3.80 times the estimate), as
before.

2 Fault found
=============

Both partition drop checks failed with "no file for CHECK_POWER". They
read the power report of the top's sign-off runs, which in a clean build
did not yet exist, since the checks ran in the second step. Commit 0088826
moves them after the top runs, into the third step.

3 Not measured
==============

The two top runs side by side (the third step, with 95 GB of memory and
swap) were stopped when the session ended, so their time, the slowdown
from swap and their verdicts were not seen.

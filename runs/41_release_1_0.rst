=====================================================
Run 41: Release 1.0, sign-off with the release bars
=====================================================

1 Runs
======

Release 1.0 is commit 75e32b2, tagged ``v1.0``. Its layouts are those of
run 40, which the release commit's flow builds unchanged (every stage
found its inputs' content unchanged). Each level was judged with
``signoff run signoff/NAME.toml --release --out build/signoff/NAME``
(signoff 1.6d) from that commit, with ``-j 3`` for the PE and the ECO,
``-j 8`` for the tile and ``-j 6`` for the ECO tile. Under the release
bars an item on the pending list fails, so each verdict below is FAIL
wherever a pending row stands; the column "Failed" names every check that
failed and "Open" whether each of them is a pending row.

``--record`` can't be given with ``--release``, so the ``record`` check
compares with ``runs/signoff.csv`` as it stands.

The first run of the ECO was stopped by the machine's memory limit (the
kernel ended its main process at 11 GB while the PE's and the tile's runs
ran beside it) and was run again alone beside the tile's.

2 Verdicts
==========

===============  ============  ======  =======================================  ======
Level            Verdict       Passed  Failed                                   Open
===============  ============  ======  =======================================  ======
spgemm_pe        SIGNOFF FAIL  28      goals (die_area_um2 34,491 against       yes
                                       29,400)
spgemm_pe_eco    SIGNOFF FAIL  29      goals (die_area_um2 34,491 against       yes
                                       29,400; eco_cells_changed 0 passes)
===============  ============  ======  =======================================  ======

The PE's figures agree with its record of run 33 (``record``: 16 of 16
items), and the ECO's with run 36 (17 of 17): setup +127.5 ps, hold
+9.1 ps, 56.9 mW, 0.23% drop, 0 DRC markers judged, 100% of lines and
99.6% of branches, mutants 96.7% (100% in control).

The results of the tile and the ECO tile follow in section 3 when their
runs end.

3 Continuous integration and hand-off
=====================================

``.ci/run`` on a clean clone of ``v1.0`` with an empty ``HOME`` passed
all 8 steps in 831 s (the longest lane, the tile's function checks).
``make handoff`` at the release commit built and read back the views of
all four designs (0 of 4 failed); each manifest names commit 75e32b2 and
a clean tree.

=====================================
Zero-Drop ECO of the PE
=====================================

1 Change
========

The ECO drops every C element whose merged value is +0 or -0, and the row
length written to the C row table counts the kept elements only (SpGEMM
Tile Specification, section 11). The frozen RTL stays as it is, and the
change is kept as a patch against it, ``zero_drop.patch``, made with
``git diff`` from the project root.

The patch touches the files below.

==========================  ==================================================
File                        Change
==========================  ==================================================
``rtl/lane.sv``             zero test on the exponent of the last combine
                            level's output, which keeps a zero element from
                            setting the output valid to ``c_write``; an
                            assertion that an exponent of 0 comes with a
                            fraction of 0
``tb/spgemm_tile_tb.sv``    zero sums left out of the expected rows of the
                            jobs generated in the bench; runs ``empty``,
                            ``special`` and ``fill`` load the ``eco_`` twins
                            of their cases; new runs ``eco`` and
                            ``eco_rate``
``tb/README.rst``           the two new runs and the twins
``design.json``,            ``+test=eco`` and ``+test=eco_rate`` added to the
``designs/spgemm_pe.json``  bench runs
==========================  ==================================================

The RTL change is one gate term and an 8-bit zero test in each lane, so
two copies in each PE. No register is added or removed, and ``c_write``
is not changed, because it counts only the elements that it receives. The
row start tokens and row-end markers pass as before, so a row whose every
element drops writes its C table entry with length 0 and offset 0.

2 Use
=====

The patch applies to a copy of the tree, never to the checkout:

.. code-block:: sh

   cp -r rtl tb tests model design.json designs TREE/
   patch -d TREE -p1 < eco/zero_drop.patch

``make eco`` does this in ``build/eco/tree`` and runs both benches. It
builds the frozen bench from the checkout and runs the runs that the
frozen ``design.json`` lists, then builds the bench of the patched tree
and runs the runs that its ``design.json`` lists, four at a time
(``THREADS``). Each run passes only if it prints ``BENCH PASS`` and exits
with 0 within ``ECO_RUN_LIMIT`` seconds. The logs are in
``build/eco/frozen/runs/`` and ``build/eco/patched/runs/``, and the last
line counts the runs that passed and failed.

``make eco-frozen-bench`` and ``make eco-tree-bench`` run one side only.

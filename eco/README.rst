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

3 Layout
========

The ECO is made on the frozen routed PE (``build/spgemm_pe/8_drt.odb``),
which stays as it is. The targets below run in this order.

====================  ============================================================
Target                Result
====================  ============================================================
``make eco-synth``    the patched RTL synthesized with the frozen script and
                      settings, in ``build/eco/spgemm_pe/1_synth.v``
``make eco-layout``   the routed database with the change, in
                      ``build/spgemm_pe_eco/8_drt.odb``, with its DEF and netlist
``make eco-final``    ``final.def``, ``final.v`` and ``final.gds`` of the ECO
``make eco-equiv``    the ECO's final netlist proved equal to the patched
                      synthesis, with ``scan_en`` held at 0
====================  ============================================================

In each lane, the zero test and the gate term are built from the spare
cells that the placement stage leaves in clusters over the core: the
nearest free spare of each master to the mean of the gate's drivers and
sink is taken off its tie cell and wired in. The registers are found by
their RTL names. The exponent bits and the row-end marker are taken from
the inverted outputs of the last combine level's sum and key registers, and
the element is taken when the output value registers' clock gate is
enabled, since ``send_start`` never comes with it. The new term clears the
D input of the ``out_valid`` register.

The wires of every net whose pins changed are removed and routed again,
incrementally in both routers. No cell of the start is added, removed,
resized or moved, and the stage stops if more than 3% of the start's cells
without fill change. ``reports/8_drt.eco.txt`` lists the counts and the
spares used. No spare of the required master being left also stops the
stage, as new cells are not placed by it.

4 Sign-off
==========

``signoff/spgemm_pe_eco.toml`` judges the ECO against the frozen DEF, with
the design file ``designs/spgemm_pe_eco.json``. That file names the
sources, bench, cases and model of the patched copy in ``build/eco/tree``,
so the function checks and the rtl check read the ECO's RTL and its
``eco_`` cases. Each run passes ``+cases`` with the copy's case folder,
since sign-off starts the bench from the project root. The runs are those
of the patched ``designs/spgemm_pe.json`` without ``regs`` and
``ahb_reset``, because sign-off allows 12 runs and the ECO adds two to the
PE's 12. ``regs`` tests the top's register file and ``ahb_reset`` the AHB
reset of that file and its crossing to the core; the ECO changes
``rtl/lane.sv`` alone, and ``make eco`` still runs both on the patched RTL
(it takes the top's list). A run that the patch adds to the PE's design
file must be added to the ECO's by hand.

``make signoff-pe-eco`` brings the copy, the ECO's synthesis and its final
DEF, netlist and GDS up to date, then runs the whole sign-off into
``build/signoff/spgemm_pe_eco``. The frozen check reads the frozen PE's
``final.def``, which ``make final-pe`` writes. ``make signoff`` runs this
step after the PE's own sign-off.

5 Tile with the ECO partition
=============================

The ECO changes no pin, outline, placement or clock tree of the PE, so the
frozen top's routed layout stands in all four instances, and only the
partition's timing views and GDS change. The targets below run in this
order.

================================  ======================================================
Target                            Result
================================  ======================================================
``make eco-views``                the ECO's LEF, pin order and SS, TT and FF views in
                                  ``build/spgemm_pe_eco/final/``, one corner a session
``make fix-tile-eco``             the frozen top's routed database timed with the ECO's
                                  SS and FF views and mended by the top's own repair
                                  stage, in ``build/spgemm_tile_eco/9_fix.odb``
``make final-tile-eco``           ``final.def``, ``final.v`` and ``final.gds`` of the
                                  tile, with the ECO's GDS in the partition's cell
``make flat-timing-tile-eco``     the tile timed flat at SS and FF in both modes, the
                                  ECO's routed database under each instance, in
                                  ``build/flat_tile_eco/``
================================  ======================================================

The views read the ECO's routed database as it stands, and the tile's
stage reads the frozen top's routed database (``build/spgemm_tile/9_fix.odb``)
and the ECO's GDS in the same way. Each is redone when the content of what
it reads changes, and none of them starts a stage of the ECO or of the
frozen top. This is needed because the ECO's stages follow the dates of
the patched tree, which a new checkout renews, and the frozen top must
not be built again from here. A missing input stops the target with the
command that makes it.

The repair stage is the top's own (``9_fix``): every standing cell is
locked, hold is mended on the extracted routes with new cells beside their
endpoints, and the nets at new cells are routed again. Note that it also
pads a few endpoints that meet hold within the repair's own narrow band,
so it adds cells even to a layout that it has already repaired.
``reports/9_fix.changes.txt`` counts the cells added and resized and the
nets routed again.

``signoff/spgemm_tile_eco.toml`` judges the result against the frozen
top's final DEF, with the ECO partition as the PE's macro and the top's
locked limits.

=================================================================
Run 37: The frozen top on a 15-row die, and hold on scan links
=================================================================

1 Result
========

The top of the frozen RTL (commit 201c4a1) did not route on the 20 x 14
bump die, whose south band the taller PE had cut to 63.93 um (run 33). The
runs of this record found why the band and the top's hold repair were
full, tried the fixes that the partition and the RTL allowed, and moved the
die to 15 rows of bumps. On the new die the top's global route leaves a
fifth of run 33's overflow, the clock gates' flops now stand together in
the scan chains, which took the hold cells after the clock tree from
14,995 to 3,343, and the frozen top routed with no router marker for the
first time. A repair stage on the routed database and two fixes that the
flat timing called for then met setup and hold at both corners by the
flow's own extraction (section 7). Every stage ran with four threads on
the tree of commits 2834918 to c961e1f; the partition is the routed PE of
run 33 throughout.

The top's figures by stage are listed below, for run 33 on the 14-row die
and for the three builds of this record on the 15-row die (slack in ps at
SS, estimated wires up to ``7_grt``; overflow in tracks).

==========  =======================  ======================  ======================  =======================
Stage       Run 33, 14 rows          First build             Split hold margin       Gate-ordered chains
==========  =======================  ======================  ======================  =======================
5_place     -62.6, 92,648 cells      -3.6, 91,429 cells      as first                +14.8, 91,519 cells
6_cts       -91.4, 111,831 cells     -11.4, 110,512 cells    -14.7, 115,768 cells    -7.3, 99,011 cells
7_grt       -108.5, overflow 17,856  -5.6, overflow 3,493    +1.7, overflow 2,509    -49.8, overflow 3,844
Hold cells  13,349 in a last pass    14,995 at the tree      20,251 at the tree      3,343 at the tree
==========  =======================  ======================  ======================  =======================

The worst setup paths of the last build at ``7_grt`` run from the
``scan_in`` ports on the north edge to the first flops of their chains in
the south band (-49.8 ps) and from the partitions' chain ends to
``scan_out`` (-21.2 ps). The flow's constraints leave ``scan_en`` free, so
that shift paths get hold repair, and then time these port paths at the
core clock. The worst path of the function is -1.1 ps, inside ``b_fetch``.

2 The partition at its outline goal
===================================

The frozen PE was built once at the goal's outline, 120.4 x 244.08 um
(29,387 um2), with ``make final-pe`` and only the height changed. It placed
at 65.5% of its core, routed with no router marker, and met timing on the
extracted routes (setup +59.0 ps at SS, hold +7.8 ps at FF). It was not
kept: a partition starts at 54% utilization, and at that figure the frozen
netlist needs 34,491 um2 (specification, section 7.1). The goal stays
pending with that derivation.

3 The census's storage, measured
================================

Run 26 named storage without a measured need. Each candidate was measured
on the bench before any change, with the lifetime monitor's new counts of
B data IDs in use. None was removed, because the measurements show a need.

=====================================  ============================================
Candidate                              Measured
=====================================  ============================================
B data IDs 35 to 63 of each channel    the workload holds up to 32 IDs of a
                                       channel at once (29, 32, 32, 29), and 33
                                       to 34 in 4 of 20 seeds; ``ahb_reset``
                                       holds 34 to 36 and ``slots`` 45 to 49
Second table beat of ``row_dispatch``  with one beat the workload falls from
                                       4.90 to 4.36 products per cycle and
                                       ``empty`` reaches its watchdog, since the
                                       next beat is read only once both rows of
                                       the current one have left
=====================================  ============================================

A write register between the R input register and the reorder buffer,
which the six-cycle return allows, was built and measured too. It moved
the R path's worst synthesis estimate from 914.7 to 639.6 ps, and the
workload from 4.90 to 4.82 products per cycle (mean of seeds 1 to 20,
4.886 to 4.880). It was not kept: on the 15-row die the frozen top's R path
already meets timing at the global route, and the workload figure would
fall. The RTL stays frozen at 201c4a1.

4 The die
=========

On 14 rows the global route of run 33 overflowed by 17,856 tracks, most
of them on M6 and M4, in the band under PE1 and PE2 (x from 160 to 224
and 288 to 352 um), where the wires between the outer channels and the
crossbar pass over the reorder buffer macros, whose M1 to M4 are blocked
over 33.6 um of the band's height. The band under PE0 and PE3 held almost
none. The side strips overflowed as well, where the link's port buffers
stand.

With the PE at 54% the die takes a fifteenth row of bumps: 512.0 x 384.0
um and a band of 89.53 um (specification, section 7.1). The reorder buffer
macros stand at 22.4 um and the channel fences reach 60 um, as on the
106.32 um band of run 27, which leaves the crossbar strip 29 um under the
partitions' pins. The outline misses its goal of 183,501 um2 by 13,107
um2, which is pending. The remaining overflow sits in the crossbar strip
and over the reorder buffer macros of channels 1 and 2, at the return
crossbar's port fences of PE1 and PE2; 0.2% of the die is above what
detailed routing can fill, at 109% at most.

5 Hold on scan links
====================

After the tree, hold repair found 5,790 endpoints and inserted 14,995
buffers (first build). Of the endpoints that the repair cells fed in run
33, 4,501 were scan inputs (SI pins), 1,024 data inputs and 839 cell
inputs. With the hold cells taken out of the built tree, 4,791 SI pins had
under 10 ps of hold slack at FF and 1,519 under zero, down to -50 ps. A
typical one runs between two entries of ``b_fetch``'s pending table in
channel 2::

  launch  g_pending[31].entry[7]  clock 321.2 ps  (gate drives the flops)
  capture g_pending[23].entry[7]  clock 402.8 ps  (gate, then a leaf buffer)
  library hold 7.4 ps, uncertainty 8.0 ps         slack -47.7 ps

Placement puts equal bits of a register file's entries side by side, so a
chain in plain location order went from entry to entry, and almost every
link crossed between two gated branches of the tree. Two repairs of the
symptom were tried first. Delay cells in place of buffers (``HB*xp67``)
left the count at 14,995 in 5,790 endpoints. A margin of 3 ps on scan
links against 10 ps on the rest needed 8,626 cells in the first pass and
11,625 in the second, 20,251 in all, more than one pass, since a cell on a
shared output served both kinds of endpoint before; it was dropped.

The fix is at the cause: the top's chains now keep each clock gate's flops
together (``flow/spgemm_tile/scan.tcl``). A gate's group moves as one unit
at its centre in the chains' strip and band order, and is walked nearest
first inside. The chains hold 1,462 to 1,618 top flops each, and 336 on
``ahb_clk``. Hold repair after the tree then found 1,286 endpoints and
inserted 3,343 buffers, and the tree stage ended with 99,011 cells against
110,512.

6 Clock balance
===============

The flow stops when the top's registers lie further than its balance
margin from the partitions' internal registers. On the 15-row die the
tree as built put them 36.9 ps early and the trial routes 27.4 ps early.
The tree builder balances a partition by its timing view's shortest clock
tree path (270 to 285 ps at SS in the routed PE's view), while the routed
mean is 310.6 ps, so the top comes out early by about the difference. Run
34 had the same stop with the other sign (36.8 ps late) and widened the
margin for that run only. The margin is now 40 ps with that reason
(``flow/spgemm_tile/clock.tcl``): the paths across the boundary are timed
and repaired from the views, and the flat timing judges them.

7 Detailed route and repair on the routes
============================================

The last build was routed with ``make final-tile``: the router ended with
no marker after its 32 rounds (984 after the first, 13 after the fourth).
On the extracted routes setup failed only on scan ports, from the
partitions' chain ends to ``scan_out`` (-39.4 ps at SS), and hold failed
on the link inputs into ``link_pipe``'s first stages (-13.2 ps at SS,
-11.2 ps at FF), whose clock arrives 54 ps after the port reference, in the
middle channel at the partitions' mid-height.

The hold misses are mended in a stage of its own on the routed database,
``9_fix`` (``flow/spgemm_tile/fix.tcl``): every standing cell is locked,
the repair adds cells beside the endpoints, and the nets that reach a new
cell are routed again. On this layout it added 1,765 cells and routed 2,409
nets again with no marker left, and FF hold rose to +9.1 ps.

The flat timing of the tile (``make flat-timing`` on the routed PE of run
33 and this ``9_fix``) then failed at SS in functional mode, on 18
``mem1_wdata`` outputs and one AW address bit, worst -27.9 ps, where the
flow's own report gave +8.7 ps on the same path with the same arrival
(1,136.6 ps). The required times differed by 36.5 ps: the flat check, as
sign-off, counts the budget from the register nearest the mean arrival of
the corner that it times, while the flow's sessions hold both corners, so
``at_mean_arrival`` took one register for both, 36.5 ps after the SS mean.
The other sessions passed (SS shift +481.8 ps, FF functional +255.8 ps and
hold +0.9 ps, FF shift +813.7 ps).

=========  ========  =========  =======  ========  ========
Session    Setup     Setup TNS  Failing  Hold      Result
=========  ========  =========  =======  ========  ========
SS_func    -27.9     -179.2     18       +29.8     FAIL
SS_shift   +481.8    0          0        +29.8     PASS
FF_func    +255.8    0          0        +0.9      PASS
FF_shift   +813.7    0          0        +0.9      PASS
=========  ========  =========  =======  ========  ========

Two fixes followed, both in the committed flow. The repair on the routes
reads the constraints again with each corner's own reference register
before it repairs that corner: setup by adding and removing buffers at the
SS reference, hold at the FF one, and it reports each corner against its
own reference. And the core chains' scan ports, idle in functional
operation, keep 100 ps outside in place of half the period, since a chain
that ends in a partition climbs its whole height from the partition's
south-edge pin to the port on the north edge (360 ps of wire and buffers
on ``scan_out[9]``; specification, section 9.2). On the same routed
database (outside the flow, with the committed scripts) the repair then
added 458 setup buffers for 18 endpoints and 2,384 hold cells for 399, and
routed clean. Its corner report is listed below.

========  ======  ========  ========  =======
Corner    Check   Worst     TNS       Failing
========  ======  ========  ========  =======
SS        setup   +2.9      0         0
SS        hold    +30.3     0         0
FF        setup   +256.0    0         0
FF        hold    +5.5      0         0
========  ======  ========  ========  =======

8 Not run
=========

Sign-off had not judged these layouts when this record was written; the
top is built again from the committed files in run 38, which sign-off
judges. The flat timing was not run again on the second repair.

==========================
Run 01: PE trial synthesis
==========================

1 Result
========

The first synthesis of the complete PE at the SS corner gave three times
the cells of the first estimate. The cell counts for each value of
``LANES``, from ``make lanes-pe`` on the first complete RTL, are listed
below. Area includes the queue macros.

=======  =======  =========  ==========  ========
LANES    Cells    Registers  Area (um2)  Macros
=======  =======  =========  ==========  ========
1        42,579   11,006     9,069       4
2        79,084   19,882     17,114      8
3        114,926  28,766     25,177      12
=======  =======  =========  ==========  ========

``LANES`` = 1 is the value nearest 22,000 cells, but one lane peaks at 4
products per cycle, below the 5.6 that the sustained run needs, so
``LANES`` stays 2. Note that the RTL builds four queues per lane at every
value, so the counts for 1 and 3 lanes carry 4 and 12 macros.

2 Cause
=======

Most of the cells are stored bits and their hold multiplexers. The register
census of the two-lane netlist is listed below.

=================================  =========
Group                              Registers
=================================  =========
merge leaves (2 x 8)               3,168
combine levels (2 x 3)             3,150
run table B offsets (2 x 32)       2,048
return beat buffers (2 x 9 beats)  2,292
A fetch buffers                    1,571
C write buffers                    1,503
run table A values and lengths     1,728
merge nodes (2 x 7)                1,624
=================================  =========

The kit's flip-flops have an inverted output only and no enable, so an
enabled register bit costs a flip-flop, an inverter and an AO32 hold
multiplexer. The netlist held 15,793 AO32 cells.

3 Fixes
=======

The buffer entries of ``a_fetch``, ``b_unpack`` and ``c_write`` now load
through ``clock_gate`` cells, which halved those units. The lane lost a
stage of its FP32 adder, an issue register in each combine level and two
read ports of its run table. The PE then synthesized to 48,969 cells and
14,059 um2. The first outline (82 x 208 um) still cannot hold that at 54%,
and placement stopped with GPL-0301 at 115%. A scratch placement on an
82 x 360 um outline reached 61.9% with 27 ps of setup slack at SS, which
shows that the logic itself closes timing. The die was therefore grown to
512.0 x 358.4 um (20 x 14 bump pitches) with a PE outline of
120.4 x 272.0 um, as the specification's floorplan section now derives.

4 Not checked
=============

The counts come from synthesis estimates. No run was placed on the new
outline at the time of this record.

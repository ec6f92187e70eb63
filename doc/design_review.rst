=====================================
SpGEMM Tile Design Review
=====================================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work, by reviewers who had no part in the plan. Each finding below was shown
with a failing case, and the plan was changed before any RTL was written.
The runs named in the last column are runs of the tile testbench (``test=``
plusargs) or flow and sign-off runs of the project.

1.1 Ordinary operation
----------------------

The findings on ordinary operation are listed below.

====  ====================================  ========  ======================================  ==============================
No.   Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==============================
R1    Two rows per lane with B requests     high      Fetch decoupled from the lanes,         ``test=workload``, figure
      tied to the inserting row leave at              several rows per lane in phase 1,       ``products_per_cycle`` against
      most 8 B rows in flight, 2.0 to 3.5             latency term in the budget              5.6
      products per cycle
R2    In-order release holds a PE2 burst    high      One release queue per destination PE    ``test=fill`` (younger burst
      about 70 cycles behind an older PE0             in each reorder buffer, bypass,         first), the return latency
      burst                                           credits from the PE                     assertion, ``test=latency``
R3    Runs 0 and 4 in one queue interleave  high      Run table with one write pointer per    ``test=order``
      (columns 3, 40, 77, 5) and                      run, run length known before the data
      duplicates escape
R4    Arrival order sets the FP32 order: 1  medium    Run j always on leaf j, ties pop in     ``test=order``, both return
      + 1 + 2^24 gives 16,777,218 or                  run order, pairing rule fixed in the    orders
      16,777,216                                      specification
R5    Packed rows put bursts across 4 KB    medium    Every burst split at 4 KB and at 16     memory model assertion in
                                                      beats                                   every run, ``test=long``
R6    A response without reserved space     medium    An AR issues only with space reserved   ``rready`` assertion in every
      drops ``rready`` and deadlocks the R            for its whole response                  run, ``test=fill``
      channel
R7    ``LANES`` = 1 peaks at 4 products     medium    Any value other than 2 needs its own    trial synthesis of each value,
      per cycle, ``LANES`` = 3 fits no                queue map and floorplan                 ``test=workload``
      macro column
====  ====================================  ========  ======================================  ==============================

1.2 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are listed below.

====  ====================================  ========  ======================================  ==============================
No.   Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==============================
R8    Start and done toggles misfire        high      Four-phase handshakes idle at 0,        ``test=core_reset``,
      across a reset of one domain, and a             acting only after the request was seen  ``test=ahb_reset``,
      write after start is captured half              low, configuration held with ERROR      ``test=regs``
      old                                             responses until capture
R9    A core reset leaves AXI transactions  high      ``rst_n`` is ARESETn of the four        ``test=core_reset``
      open and the next job's W beats fill            ports, the memory model drops open
      an old burst                                    transactions
R10   The first AHB transfer after          medium    ``hresetn`` used directly as the        ``test=ahb_reset``
      ``hresetn`` is lost behind a                    synchronous reset
      synchronizer
R11   Long B rows and long products break   high      16-beat bursts, queue ring interleaved  ``test=long``
      the reorder buffer and the queues               over the four macros, one overflow
                                                      limit for every lane
R12   The row end rides on a data entry,    high      Row-end marker with no value, no burst  ``test=empty``
      so empty rows never complete                    for a row of length 0, length 0 in the
                                                      row table
====  ====================================  ========  ======================================  ==============================

1.3 Budgets
-----------

The findings on budgets are listed below.

====  ====================================  ========  ======================================  ==============================
No.   Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==============================
R13   At a 40 um bump pitch the top's       high      25.6 um checkerboard of 10 um pads,     sign-off ``ir`` of the top
      share of IR drop reaches 2.4%                   denser M8 and M9 over the macro
                                                      columns, 0.5% and 2.5% split
R14   The drop along the partition's M5     medium    Via stacks at most 15 um apart along    own estimate with the top's
      straps is counted at neither level              every M5 strap, span counted in the     ``ir`` run
                                                      top's share
R15   The outline does not repeat the bump  medium    A whole even number of 25.6 um pitches  floorplan check in CI
      pattern                                         in each direction (now 20 x 14, 512.0
                                                      x 358.4 um)
====  ====================================  ========  ======================================  ==============================

2 Second review
===============

A second reading of the plan found the cases below. Each was settled in the
specification before the RTL was written.

====  ====================================  ========  ======================================  ==============================
No.   Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==============================
S1    Partly received rows of four A rows   high      B row lengths return to the lane        ``test=fill``
      fill a lane's queues (ten runs of               first, and a row reserves its whole
      100 entries in 1,024) and no row can            space in row order before its data is
      merge                                           read
S2    A 16-beat B burst granted whole       high      Return crossbar granted and credited    ``test=long``
      cannot fit the nine-beat lane buffer            per beat, every beat tagged with lane
                                                      and run slot
S3    A job that finishes during an AHB     high      Reset indications held until the other  ``test=ahb_reset``,
      reset, or a one-cycle ``rst_n``,                side has seen them, requests withdrawn  ``test=core_reset``
      leaves a handshake stuck                        while the other side is seen in reset
S4    One C write pointer per PE            high      One packer and write pointer per lane,  ``test=workload``
      serializes the lanes, 4.0 products              C space reserved at merge start
      per cycle
S5    Gap-free burst release adds the       medium    Beats released as they arrive,          return latency assertion,
      whole burst time to the six-cycle               per-beat arbitration                    ``test=latency``
      return
====  ====================================  ========  ======================================  ==============================

3 Review of the throughput change
=================================

The change of 64 run slots a lane, eight W slots and AXI inputs registered
at the port (specification, section 10) was reviewed before its RTL by a
reviewer who had no part in it and read only the requirements and the
changed specification. The findings and what was done are listed below.
Findings T4 and T10 led to no change of the design.

====  ====================================  ========  ======================================  ==============================
No.   Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==============================
T1    An 8-beat A buffer holds two rows of  high      A buffer of 12 beats, four rows; A      ``test=workload``, figure
      three beats for about 107 cycles, so            buffers listed in the budget of         ``products_per_cycle``
      a PE admits two rows per 107                    section 9.1 (9.57)
      cycles: 4.8 products per cycle at
      most
T2    A row of 70 runs waits for 70 of 64   high      A row of more than 32 runs overflows    ``test=empty``, ``test=long``
      slots and hangs its PE; one of 40               from its descriptor, takes no slot and
      takes 40 slots for useless table                passes through a lane in row order
      reads
T3    An overflowing row never loads        medium    Slots freed in row order only; an       ``test=long``, ``test=fill``
      leaves, so its slots leak, or are               overflowing row frees its slots and
      freed out of order and given to a               place when it is the oldest row
      row whose slots overlap a fetching              holding slots
      row's
T4    Reorder buffer partitions of 32       medium    None: the partitions are listed in the  ``test=workload``, figure
      beats reach 74% mean use at 5.6 and             budget (7.53, 74% at 5.6); a shared     ``products_per_cycle``
      turn reads away when whole bursts               pool with a floor per PE is the next
      do not fit                                      step if the workload run misses
T5    The budget's 60-cycle queueing is     medium    Queueing computed at the load that 5.6  ``test=workload``
      for 80% load while the job is                   asks (77%), the job-level figures
      budgeted at 90%; rates not marked               marked, the bench's assumptions and
      as steady or whole-job; busiest                 the busiest port stated
      port and bench assumptions missing
T6    The W credit loop is said to be five  medium    Credits counted per beat with bursts    ``test=workload``,
      cycles while the capacity table                 kept whole; the loop listed register    ``test=random``
      gives 0.90; counted register by                 by register (seven cycles, eight
      register it is six or seven, and                credits)
      whole-burst credits then allow 0.80
T7    About 3,900 more flops do not fit     medium    Outline derived again from the new      run of the new freeze,
      the 54% outline                                 netlist (section 7.1); a miss stays     ``die_area_um2`` goal
                                                      listed against the goal
T8    "Leaves of its first pass loaded"     low       Slots freed after the last leaf group   ``test=long``
      lets a 20-run row free its slots                of the first pass is loaded
      after the first group, and a new
      row overwrites slots 4 to 15
T9    A port select moved on the ready      low       Select moves on when both the valid     AXI rule assertions in
      alone skips an AR granted into an               shown last cycle and the registered     ``chan_if`` and the memory
      empty stage under a high ready                  ready are 1 (interface specification,   model
                                                      section 1.2)
T10   Valids stay high in the cycle in      low       None: the reset is synchronous; stated  ``test=core_reset``
      which ``rst_n`` first falls, while              in section 5.2, with the reset
      AXI asks them low in ARESETn                    controller's remedy
====  ====================================  ========  ======================================  ==============================

3.1 Issue stage for each PE
---------------------------

The second throughput attempt, which stays (specification, section 10),
gave ``b_fetch`` an issue stage for each destination PE. It was reviewed
in the same way, and the review found no case that breaks the function.
Its findings, all gaps of the specification, and what was done are listed
below.

====  ====================================  ========  ======================================  ==============================
No.   Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==============================
U1    B data readiness through the          medium    Stated: a request is taken only while   queue depth assertion in
      crossbar is undefined; a request                its PE's queue has a free place,        ``b_fetch``, ``test=pressure``
      granted on a stale ready overfills              counting the one taken the cycle        jobs of ``test=slots``
      a queue of two                                  before
U2    When a stage is ready is not said;    medium    Stated: room for the whole piece, the   ID and partition assertions in
      a table read could take the space               earlier piece's last beat, a free ID;   ``b_fetch``, ``test=latency``
      between check and grant                         taken at the grant, one AR a cycle
U3    B table reads share one queue and     low       Stated, with the ordering table row;    ``test=workload`` figure
      a full partition holds back                     the measured figure includes it
      another PE's
U4    Which requests of a PE may pass a     low       Ordering table: in order for one        ``test=fill``, ``test=slots``
      held B data request is not said                 channel and kind, free across them
U5    A long row's pieces go one at a       low       Stated with its cost; not changed       ``test=long``
      time, holding the stage for about
      nine round trips
U6    "Lowest free ID" cannot be checked    low       The checks at the port are the          memory model ID checks in
      at the port                                     interface specification's               every run
====  ====================================  ========  ======================================  ==============================

4 Changes made with the specification
=====================================

The specification departs from the plan in the points below. Each was
worked through the cases above on paper, and the risk column says what
that left open.

==================================  ========================================  ====================================
Change                              Reason                                    Risk
==================================  ========================================  ====================================
Reorder buffer in four fixed        Per-PE release without linked lists       A PE's partition may fill under a
partitions of 32 beats                                                        long latency tail, which costs
                                                                              throughput but cannot deadlock
A data held in the PE's 8-beat      The 8 free bits of a beat carry the B     none found
buffer under credits, not in the    tag, so A data needs no tag
reorder buffer
Queue ring interleaved over the     A run of any length fits without          none found
four macros in place of split runs  splitting, and reads spread evenly
Run table of 32 slots per lane      Area                                      Rows of 8 runs allow four rows in a
                                                                              lane at once, which now limits the
                                                                              sustained rate
C bursts of at most four beats      Each lane buffers whole bursts            none found
Die of 512.0 x 358.4 um (20 x 14    The trial synthesis gave 65,155 cells     Twice the planned die area; the link
pitches) in place of 358.4 x 256.0  per PE against 22,000, which the 82 x     crosses about 250 um each way to the
                                    208 um outline cannot hold at 54%         middle channel
==================================  ========================================  ====================================

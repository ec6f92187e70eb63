=====================================================
Run 35: Flat timing from the top's own port reference
=====================================================

1 Run
=====

The flat timing (``make flat-timing``) was run with the scripts of commits
57df6e1 and 8234ab4 (the latter moves only the table of sessions) on a
routed tile built in another worktree at commit 41bb4b8 (the
RTL of the previous freeze, the new grid and clock tree, and a local change
to the top's clock stage script). Both levels were extracted from that
build's ``8_drt`` databases, and the top's constraints there are those of
8db1b1f, which differ from the ones timed here only by the reference hook
below. Two sessions of two threads ran at a time, 71 s in all with the
top's extraction. Slack is in ps.

2 Cause
=======

The top's SDCs count every port budget from ``at_mean_arrival``, which takes
the register nearest the mean clock arrival over all registers of the
session. Sign-off times the top with each partition as a macro, so its mean
covers the top's 19,330 rising-edge registers of ``core_clk``. The flat
session also sees the partitions' 72,640 registers, which are clocked
later, so its reference arrived later than sign-off's. On the routes of
run 21 the flat mean at SS was 591.9 ps against 563.5 ps for the top's own
registers. Counting from the old reference again gives the -51.4 ps on 18
input port paths that run 21 recorded, and counting from the top's own
reference gives -19.8 ps on 4 endpoints, all in channel 1's ``chan_if``.

3 Fix
=====

The specification, section 9.2, now states that the top's budgets count
from the mean over the top's own registers, and how the flat timing finds
that register. The SDCs take the reference pin from the Tcl variable
``port_reference`` when it is set, and call ``at_mean_arrival`` otherwise.
Sign-off never sets it (a2d1327). The flat timing reads the SDC once before
the tree is marked as built, which gives port delays without a reference.
It then takes each clock's arrival at the top's rising-edge registers,
midway between early and late with macros and clock gates left out, picks
the register nearest their mean and reads the SDC again with it. It writes
the constraints as read and fails on any port delay that counts from
another pin (57df6e1).

An early sign-off run of the top's placed database from the same build
(``signoff run signoff/spgemm_tile.toml --early build/spgemm_tile/5_place.def``)
passed ``sdc`` (23 items), ``constrained`` (19) and ``exceptions`` (3)
with the new SDCs, in 3 min 32 s.

4 Reference
===========

Sign-off's pick was taken from an OpenROAD session outside the repository.
It read the top's routed DEF with the partition's LEF and Liberty views, one
corner at a time, and the SPEF of the flat run, read the func SDC with the
tree marked as built, and printed ``at_mean_arrival`` from sign-off's own
procedures. Both picks are listed below, with arrivals in ps.

======  ========  ===============  =============================================  =======  =====
Corner  Clock     Picked by        Reference register                             Arrival  Mean
======  ========  ===============  =============================================  =======  =====
SS      core_clk  flat timing      ``u_xbar_req.g_queue[0].g_entry[4].word[30]``  500.8    500.8
SS      core_clk  sign-off's rule  ``u_xbar_req.g_queue[1].g_entry[4].word[0]``   501.0    501.0
FF      core_clk  flat timing      ``u_xbar_req.g_queue[0].g_entry[5].word[45]``  317.7    317.7
FF      core_clk  sign-off's rule  ``u_cfg_sync.cfg_c_data[21]``                  317.6    317.6
SS      ahb_clk   both             ``u_ahb_regs.job_cycles[29]``                  161.8    163.9
FF      ahb_clk   both             ``u_ahb_regs.start_request``                   99.2     100.9
======  ========  ===============  =============================================  =======  =====

The ``core_clk`` registers differ, but their arrivals agree within 0.2 ps.
Many registers lie that close to the mean. Sign-off's procedures count
19,338 sinks against the 19,330 rising-edge flops of the flat timing, and
the eight more were not traced (the top has 16 lockup latches). The old rule
took ``core_clk`` from 512.3 ps at SS and 322.8 ps at FF, the mean over all
91,970 registers. ``ahb_clk`` has no register in the partitions and keeps
its reference. The shift sessions pick the same registers as func.

5 Figures
=========

The table lists each session's worst slack, total negative slack and
failing endpoints, with the old reference (the fault case
``all_registers`` and its shift twin, run as a scratch copy) and with the
new one.

=========  ======================  ========================  ======================  ========================
Session    Setup, old reference    Hold, old reference       Setup, new reference    Hold, new reference
=========  ======================  ========================  ======================  ========================
SS func    -27.4, -169.8, 11       -15.3, -51.8, 9           -33.3, -219.1, 12       -27.0, -926.4, 129
SS shift   +310.5, 0, 0            -15.3, -51.8, 9           +310.5, 0, 0            -27.0, -926.4, 129
FF func    +242.1, 0, 0            -23.1, -1,293.0, 178      +241.1, 0, 0            -28.3, -2,417.6, 250
FF shift   +704.9, 0, 0            -23.1, -1,293.0, 178      +704.9, 0, 0            -28.3, -2,417.6, 250
=========  ======================  ========================  ======================  ========================

No net lacks parasitics. The register paths across the partition boundary
do not depend on the reference and are unchanged: top to partition setup
+81.6 (SS) and hold +58.5 (FF), partition to top setup +112.0 (SS) and
hold +54.6 (FF).

The earlier reference moves input paths later and output paths earlier
against it. At SS it helps the input setup paths and costs the output
ones. The worst SS setup path now runs from ``u_pe1/ret_data_q[77]``, the
last flop of a partition chain, through the partition's scan output buffer
and five repair buffers to ``scan_out[6]`` (588 ps budget, -33.3 ps). The
other misses are register paths inside channel 1 (``araddr``,
``data_remaining``) and ``scan_out[7]``, ``[13]``, ``[14]`` and ``[15]``.

Of the 250 FF hold misses, 246 are input ports into the registers at the
ports: ``mem*_rdata`` into ``chan_if.r_data`` (128), ``link_*_in`` into the
link pipe (100), and 18 others from the AXI handshake inputs. The worst is
shown below, from a scratch copy of the session with more reports. The
reference's early arrival is 294.2 ps, and the capture register's clock
comes through channel 0's R gate at 341.9 ps::

    Startpoint: mem0_rdata[28] (input port clocked by core_clk)
    Endpoint: g_channel[0].u_chan_if.r_data[28]$_DFF_P_
       0.9  294.2 ^ u_xbar_req.g_queue[0].g_entry[5].word[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       7.6  301.8 v mem0_rdata[28] (in)
            327.0   data arrival time
       1.9  341.9 ^ g_channel[0].u_chan_if.r_data[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            355.3   data required time
            -28.3   slack (VIOLATED)

The other four are scan paths into ``SI`` of channel 1's ``b_fetch``
entries (-12.6 to -6.3 ps), which the flow's own ``8_drt`` report also
lists. The output path from ``mem1_wdata[83]``, which missed hold by
3.7 ps at FF in run 21, now has +103.0 ps: it passes a repair buffer and
two hold buffers at the port. The worst output hold at FF is +20.3 ps
(``mem2_araddr[25]``).

Timed with sign-off's rule in the OpenROAD session of section 4, the top
alone (partitions as macros) shows the same endpoints: SS setup -27.2 and
hold -27.9, FF setup +270.7 and hold -26.6. The flow's own ``8_drt`` report
of that build reads FF hold -13.7 on 61 endpoints. Its two-corner session
counted ``mem0_rdata[28]`` from
``g_channel[3].u_rob.g_head[3].beat_inverted[103]``, whose early arrival
at FF is 308.8 ps, 14.6 ps after sign-off's register. ``at_mean_arrival``
takes the register nearest the mean at both corners at once when both are
loaded, which is presumably why, but that was not traced.

6 Faults
========

``make flat-timing-faults`` runs the SS func session with two cases from
``tests/cases/flat_faults``. In one the reference is dropped, so that the
port delays count from the mean over every register. In the other
``core_clk`` counts from the latest register of the top. Both failed on
the reference line on the routes of section 1::

    fault caught: all_registers: FAIL reference core_clk  5634 port delays from g_channel[2].u_chan_if.g_w_slot[3].slot[38]$_DFF_P_/CLK (512.3 ps), not from u_xbar_req.g_queue[0].g_entry[4].word[30]$_DFF_P_/CLK at 500.8 ps (mean 500.8 ps)
    fault caught: late_reference: FAIL reference core_clk  5634 port delays from u_xbar_req.g_offer[2].target[0]$_DFF_P_/CLK (531.4 ps), not from u_xbar_req.g_queue[0].g_entry[4].word[30]$_DFF_P_/CLK at 500.8 ps (mean 500.8 ps)
    flat faults: 0 of 2 missed

On the routes of run 21 the same cases failed the same way, with setup at
-51.4 and -82.7 ps.

7 Not checked
=============

No sign-off timing run was made on this layout. Sign-off's pick and slack
above come from sign-off's procedures in a session of our own, with our
extraction rather than sign-off's, and in func mode only. The flat timing
still covers SS and FF only. Its check of the reference shows that the
port delays use the register it measured. Only the comparison of section 4
shows that this register is the one sign-off picks. The port hold misses
at both corners and the SS setup misses are open. They are the layout's,
and this run changed no layout.

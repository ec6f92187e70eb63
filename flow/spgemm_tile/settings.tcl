# ----------------------------------------------------------------------------
# settings.tcl  Tile top layout settings
# ----------------------------------------------------------------------------

# Lengths in um, measured from the die's lower left corner.

# ---- Outline ----
# 22 by 16 bump pitches, so that every tile of the chip sees one bump pattern.
set bump_pitch      25.6
set bump_columns    22
set bump_rows       16
set die_width       [expr {$bump_columns * $bump_pitch}]
set die_height      [expr {$bump_rows * $bump_pitch}]
set core_margin     1.08
set site            asap7sc7p5t
set tracks_script   $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---- Regions ----
# The south band sets the partitions' height above the die's edge; the
# north strip and the side strips take what the partitions leave.
set south_band      115.13
set channels        {4.0 63.2 4.0}

# ---- Partitions ----
# One row, PE0 to PE3 from west to east, pins down towards the south band.
# Origins snap to the M5 and M4 track pitch, so that the partition's pins
# fall on the top's tracks.
set pe_master       spgemm_pe
set pe_instances    {u_pe0 u_pe1 u_pe2 u_pe3}
set pe_orientation  R0
set pe_snap         0.048

# Queue macro columns inside the partition, from its west edge; the grid
# is denser over them.
set pe_macro_columns {{0.0 18.0} {102.4 120.4}}

# ---- Reorder buffer macros ----
# Two per channel in the south band under their PE, pins facing the buffer
# logic between them: the low half mirrored on the west, the high half on
# the east. They stand low in the band, on the way of the read data
# from the R input registers at the south edge to the return crossbar
# under the partition's pins.
set rob_master      fakeregfile_128x64
set rob_pattern     {g_channel\\?\[(\d)\\?\][./]u_rob[./]u_sram_(low|high)[./]u_macro$}
set rob_gap         21.6
set rob_bottom      22.4
set rob_pin_track   0.006

# ---- Rows and taps ----
# One keep-out for every macro, since rows are cut around all of them alike.
set macro_halo_x    0.54
set macro_halo_y    0.54
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ---- Pins ----
# Memory ports under their own PE, alternating M5 and M7, in AXI channel
# order from west to east.
set memory_layers   {M5 M7}
set memory_margin   2.0
set memory_order    {
  awid awaddr awlen awvalid awready
  wdata wstrb wlast wvalid wready
  bid bresp bvalid bready
  arid araddr arlen arvalid arready
  rid rdata rresp rlast rvalid rready
}

# Link bit n eastbound and westbound on neighbouring M6 tracks, the same
# track on both edges, centred on the partitions' height.
set link_layer      M6
set link_width      288
set link_step       5

# North edge: AHB-Lite west of the middle channel, clocks and resets over
# it, scan chains over the partitions that end them.
set north_layers    {M5 M7}
set north_step      0.384
set ahb_ports       {
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata irq
}
set clock_ports     {hclk hresetn clk rst_n scan_en scan_mode}
set pin_depth       0.5

# ---- Power grid ----
# M1 and M2 rails and M5 straps in the top's rows, M8 and M9 over the whole
# die. The M8 pair pitch keeps via stacks to every M5 strap of the
# partitions within 15 um. Stacks of four rows and M5 straps of 0.216 um
# took the drop from 1.95% to 1.78% and left the south band's placement
# with 4,673 gcell edges over the router's capacity (run 28).
set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        2.976
set m5_offset       1.5
set m8_width        1.6
set m8_pitch        12.8
set m8_offset       9.6
set m8_wide_spacing 1.15
set m8_south_width  0.5
set m9_width        1.6
set m9_spacing      1.0
set pad_size        10.0
set pad_fingers     4
set pad_clearance   1.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set stack_rows      2
set partition_stack_rows 2

# Reorder buffer macros: M5 strap pairs over the macro, 1 um clear of both
# side edges, since the pin edge is east on the mirrored ones; the offset
# gives the first strap's centre from the macro's west edge.
set rob_m5_width    0.12
set rob_m5_spacing  0.36
set rob_m5_pitch    0.96
set rob_m5_pairs    7
set rob_m5_offset   1.06
set rob_halo_y      0.1
set rob_stack_rows  4

# The kit's estimates give M8 and M9 no resistance, which stops the drop
# analysis; these are the extraction rules' values, in the units of the
# kit's other layers.
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# ---- Routing ----
# The global router counts a quarter of each layer's tracks as taken, the
# kit's platform setting: at its full count the routes of run 17 filled 5%
# of the die beyond what detailed routing can use, in the south band, and
# the detailed router stalled at 36,000 violations.
set route_bottom     M2
set route_top        M7
set route_adjustment 0.25

# ---- Placement ----
set place_density   0.40

# Channel fences reach from the south edge to this height; above it, up to
# the partitions, a strip is left to the crossbars and to what serves
# several channels. A channel's memory interface and reorder buffer join
# its fence by name; other cells join by their neighbours, over nets of up
# to label_fanout other pins. Fencing the fetch stages, the dispatch slices
# and the crossbar ports by name as well crowded the fences' top edges:
# the trial global route was then short of tracks on 9,800 gcell edges,
# against none with these two.
set channel_fence_top 60.0
set channel_patterns {{^g_channel\[(\d)\]\.u_(?:chan_if|rob)\.}}
set north_pattern   {^u_(ahb_regs|cfg_sync)\.}
set label_fanout    16
set label_rounds    12

# The request crossbar's arbiter of each channel, and the request register,
# readies and copies of the base addresses of the channel's fetch stage,
# join the fence by name as well, and so does the logic that feeds these
# registers (cone_depth). A copy of a base left free stands halfway along
# the wire from the configuration registers, away from its adders.
set request_patterns {
  {^u_xbar_req\.g_arbiter\[(\d)\]\.}
  {^g_channel\[(\d)\]\.u_b_fetch\.(?:in|ready)_[a-z]+(?:\[\d+\])?\$}
  {^g_channel\[(\d)\]\.u_b_fetch\.g_base\[\d\]\.}
}

# Each return port of the crossbar stands in a fence of its own over the
# channel fences, between these offsets from its PE's west edge, under the
# PE's return pins.
set port_pattern    {^u_xbar_ret\.g_port\[(\d)\]\.}
set port_span       {50.0 84.0}

# The logic that feeds a register named above joins its fence when it
# feeds no other fence, traced back through at most cone_depth cells.
set cone_depth      12

set buffer_cell     BUFx2_ASAP7_75t_R
set link_driver     BUFx6f_ASAP7_75t_R
set constant_driver BUFx12f_ASAP7_75t_R
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# ---- Scan control trees ----
# Ports under case analysis in every mode that still switch between modes
# get a tree of their own after the clock tree: constant_driver cells in
# the trunk and branches, none weaker than control_leaf_driver below them.
set control_ports       {scan_en scan_mode}
set control_leaf_driver BUFx6f_ASAP7_75t_R

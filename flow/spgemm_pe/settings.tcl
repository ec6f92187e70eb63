# ----------------------------------------------------------------------------
# settings.tcl  PE partition layout settings
# ----------------------------------------------------------------------------

# Lengths in um. The outline and margins are derived in the flow's README.

# ---- Outline ----
set die_width     120.4
set die_height    286.47
set core_margin   1.08
set site          asap7sc7p5t
set tracks_script $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---- Queue macros ----
set macro_master  fakeram_256x64
set macro_pattern {g_lane\\?\[(\d+)\\?\][./]u_lane[./]g_queue\\?\[(\d+)\\?\][./]u_queue[./]u_sram[./]u_macro$}
set macro_lanes   2
set macro_queues  4
set macro_gap     1.2
set macro_pitch   0.048
set macro_halo_x  2.16
set macro_halo_y  1.08

# ---- Rows and taps ----
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25

# ---- Pins ----
# All ports on the south edge on M5, west to east in this order.
set pin_layer     M5
set pin_track     0.048
set pin_offset    0.012
set pin_min_step  2
set pin_group_gap 6
set pin_groups {
  {job_start done product_count overflow_count}
  {row_valid row_index row_length row_offset row_last row_credit}
  {req_valid req_kind req_channel req_lane req_run req_index req_length req_credit}
  {clk rst_n scan_en scan_mode scan_in scan_out}
  {ret_valid ret_kind ret_lane ret_run ret_data ret_credit_a ret_credit_lane}
  {aw_valid aw_kind aw_offset aw_len aw_credit w_valid w_data w_half w_last w_credit}
}

# ---- Power grid ----
set rail_width    0.018
set rail_pitch    0.54
set strap_layer   M5
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   2.976
set strap_offset  1.5

# ---- Routing ----
set route_bottom  M2
set route_top     M5

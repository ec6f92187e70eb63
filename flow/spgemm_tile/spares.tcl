# ----------------------------------------------------------------------------
# spares.tcl  Tile top spare cells for later metal changes
# ----------------------------------------------------------------------------

# Half a percent of the top's instances, in clusters spread over its rows,
# for late fixes of the channel and crossbar logic.
set spare_share 0.005
set spare_cells {
  INVx2_ASAP7_75t_R  BUFx2_ASAP7_75t_R  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R  XOR2x1_ASAP7_75t_R  AO21x1_ASAP7_75t_R
  OA21x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

spares::place $spare_cells $spare_tie $spare_share $scan_core_clock $macro_halo_x $macro_halo_y

# ----------------------------------------------------------------------------
# spares.tcl  PE spare cells for the late change
# ----------------------------------------------------------------------------

# About 1% of the instances, in clusters spread over the logic area. The mix
# covers a zero compare, a count adjust and a flop with an enable.
set spare_share 0.01
set spare_cells {
  INVx2_ASAP7_75t_R  BUFx2_ASAP7_75t_R  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R  XOR2x1_ASAP7_75t_R  AO21x1_ASAP7_75t_R
  OA21x2_ASAP7_75t_R MAJx2_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

spares::place $spare_cells $spare_tie $spare_share clk $macro_halo_x $macro_halo_y

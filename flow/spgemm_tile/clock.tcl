# ----------------------------------------------------------------------------
# clock.tcl  Tile top clock tree targets, limits and partition delays
# ----------------------------------------------------------------------------

# Times in ps, at the SS corner. The top's core_clk registers are balanced
# to the partitions' internal registers, whose arrival is the clock at a
# partition's pin plus the partition's insertion delay: 275 ps from the port
# to the pins, down the middle channel and along the crossbar strip, and
# the partition's own insertion inside (run 32).
set clock_insertion_target  552
set clock_insertion_margin  25
set clock_skew_limit        50

# The tree builder places a partition's internal registers at its clock
# pin plus the view's shortest clock tree path (271 ps at SS), not the
# routed mean (310.6 ps), so the top's registers come out up to 40 ps early
# against the mean (runs 34 and 37). The paths across the boundary are timed
# and repaired from the views, and the flat timing judges them.
set clock_balance_margin    40
set clock_measured          core_clk

# ---- Cells ----
set clock_root_buffer       BUFx24_ASAP7_75t_L
set clock_tree_buffer       BUFx16f_ASAP7_75t_L

# ---- Partition clock ----
# Mean insertion delay of the routed partition, which the clock report and
# the balance of the partitions' pins add to the arrival at a partition's
# clock pin: at SS the own clock check's mean on the routed partition of
# run 40 (320.8 ps; 310.6 ps in run 33). At FF it is the SS figure scaled
# by the ratio that run 32 read from the fast view's clock tree paths
# (180.1 to 297.8 ps).
set pe_clock                core_clk
set pe_clock_pin            clk
set pe_insertion            {SS 320.8 FF 194.0}

# Buffers of the tree that the balance may take out ahead of a partition's
# clock pin (views.tcl): plain buffers only, never an inverter.
set clock_bypass_cells      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                             BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                             BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ---- Layers ----
# Over the partitions the top owns M6 and M7 only. Clock nets may use M2 to
# M7: held to M4 and up, the nets at the registers climbed via stacks and
# crowded the south band's upper layers, and the trial routes put the
# latest registers 200 ps behind the estimate. The nets at the registers
# are estimated as M2 and M3 wire.
set clock_trunk_layers      M2-M7
set clock_leaf_layers       {M2 M3}

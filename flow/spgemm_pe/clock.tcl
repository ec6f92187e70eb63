# ----------------------------------------------------------------------------
# clock.tcl  PE clock tree targets and limits
# ----------------------------------------------------------------------------

# Times in ps, at the SS corner. The top balances its own flops to the
# partition's registers, so the mean insertion delay is held to the target
# within the margin, either way. The target is derived in the
# specification, section 9.2.
set clock_insertion_target  300
set clock_insertion_margin  25
set clock_skew_limit        50
set clock_measured          core_clk

# ---- Layers ----
# Trunks are routed on M4 and M5; the nets at the registers are estimated
# as M2 and M3 wire.
set clock_trunk_layers      M4-M5
set clock_leaf_layers       {M2 M3}

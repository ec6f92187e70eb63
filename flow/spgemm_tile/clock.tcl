# ----------------------------------------------------------------------------
# clock.tcl  Tile top clock tree targets, limits and partition delays
# ----------------------------------------------------------------------------

# Times in ps, at the SS corner. The top's core_clk registers are balanced
# to the partitions' internal registers, whose arrival is the clock at a
# partition's pin plus the partition's insertion delay: 579 ps on the tree
# as built, which sets the target.
set clock_insertion_target  580
set clock_insertion_margin  25
set clock_skew_limit        50
set clock_balance_margin    25

# ---- Partition clock ----
# Mean insertion delay of the routed partition on extracted wires, at each
# corner (clock-pe on 8_drt). After its tree the partition's clock pin
# drives one BUFx6f beside the pin, 1.2 fF.
set pe_clock                core_clk
set pe_clock_pin            clk
set pe_insertion            {SS 276.8 FF 166.6}
set pe_clock_capacitance    1.2

# ---- Layers ----
# Over the partitions the top owns M6 and M7 only, so trunks run on M4 to
# M7; the nets at the registers are estimated as M2 and M3 wire.
set clock_trunk_layers      M4-M7
set clock_leaf_layers       {M2 M3}

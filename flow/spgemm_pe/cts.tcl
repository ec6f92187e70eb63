# ----------------------------------------------------------------------------
# cts.tcl  PE clock tree, port budgets on the tree, repairs
# ----------------------------------------------------------------------------

# Repairs use the cells of placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFH* DFFL*}
set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
set_wire_rc -clock -layers $clock_leaf_layers

# ---- Clock cells ----
# The tree and the inferred clock gates are LVT: with RVT the tree came out at 400 to
# 430 ps, twice the insertion target, and LVT takes a quarter off. The RVT
# buffers and inverters are barred while the tree is built, which left the
# tree 60 ps faster than a list of LVT buffers did.
set clock_barred  {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}
set clock_gate    ICGx4_ASAP7_75t_R
set clock_gate_lvt ICGx4_ASAP7_75t_L

set fast [[ord::get_db] findMaster $clock_gate_lvt]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate} {
    $inst swapMaster $fast
  }
}

# ---- Tree ----
# The tree builder spends skew on timing unless a limit bounds it.
estimate_parasitics -placement
set_dont_use $clock_barred
clock_tree_synthesis -max_skew $clock_skew_limit
unset_dont_use $clock_barred

# ---- Port budgets on the tree ----
flow::read_built_tree $::env(FLOW_SDC)
estimate_parasitics -placement

# ---- Repairs ----
# Hold gets 10 ps in hand for what a flat timing of the tile reads worse.
set cts_hold_margin 10
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
estimate_parasitics -placement

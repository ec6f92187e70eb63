# ----------------------------------------------------------------------------
# cts.tcl  Tile top clock trees, balance to the partitions, repairs
# ----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/views.tcl
source $::env(FLOW_LEVEL_DIR)/controls.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
source $::env(FLOW_LEVEL_DIR)/scan.tcl
tile::read_clocked_views

set_dont_use $dont_use
set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
set_wire_rc -clock -layers $clock_leaf_layers

# ---- Clock cells ----
# As in the partition, the tree and the clock gates are LVT, and the RVT
# buffers and inverters are barred while the tree is built.
set clock_barred {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}
set clock_gates  {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L}

foreach {slow fast} $clock_gates {
  set master [[ord::get_db] findMaster $fast]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slow} {
      $inst swapMaster $master
    }
  }
}

# ---- Trees ----
# The partitions' clock pins carry their insertion delay in the views, so
# the tree reaches them that much ahead of the top's registers.
# The trunks cross the die from the port to the partitions and the south
# band: they get the strongest buffers, which left the first tree's trunks
# at 80 to 115 ps of slew from BUFx5 to BUFx10 cells. Non-default rules stay
# on the upper half of the tree: on every level, the builder's default with
# blocks over a quarter of the core, the wide wires took detours in the
# south band, and the trial routes spread the registers by 220 ps.
estimate_parasitics -placement
set_dont_use $clock_barred
set fences [tile::lift_fences]
clock_tree_synthesis -max_skew $clock_skew_limit -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -apply_ndr half
tile::set_fences $fences
unset_dont_use $clock_barred

# ---- Port budgets on the tree ----
flow::read_built_tree $::env(FLOW_SDC)
estimate_parasitics -placement
tile::report_clocks $::flow::build/reports/6_cts.clock_built.txt

# ---- Scan control trees ----
# scan_en and scan_mode are held by case analysis in both modes, so the port
# buffers leave them and the repairs never see them switch: after placement
# the scan_en tree was what setup repair had made of it, and in run 24 the
# repairs behind the tree had shrunk it until 488 pins broke the slew limit.
# Each port gets a tree of its own from its pin, with a trunk down the
# middle channel and a branch for each channel, the middle channel and each
# half of the north strip. The repair buffers each branch down to its pins,
# and the trees are then held as they stand.
set control_cell [get_lib_cells */$constant_driver]
foreach port $control_ports {
  tile::control_tree $port $control_cell
}

# ---- Repairs ----
# Setup repair works from a trial global route, as at placement, since the
# wires over the partitions run on M6 and M7 alone. Hold gets 10 ps in hand.
# The clock gates stay as the tree left them.
set cts_hold_margin 10
set_dont_use ICG*
set held [tile::lift_cases $control_ports]
repair_design
tile::restore_cases $held
foreach port $control_ports {
  tile::split_control_nets $port $scan_enable_fanout
  tile::hold_control_tree $port $control_leaf_driver
}
global_route -allow_congestion
estimate_parasitics -global_routing

# The tree was balanced on estimated wires, which put its latest registers
# 100 ps later on the trial routes; it is evened out on them before repair.
set fences [tile::lift_fences]
repair_clock_tree -max_skew $clock_skew_limit
tile::set_fences $fences
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
set_opt_config -effort high
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
tile::join_regions
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set gap [tile::report_clocks $::flow::build/reports/6_cts.clock_tree.txt]
if {abs($gap) > $clock_balance_margin} {
  flow::fault [format "the top's registers lie %.1f ps from the partitions' at SS, over %s ps" $gap $clock_balance_margin]
}

# ---- Scan control check ----
scan::check_enable $scan_enable_port [list $scan_flop_pattern $scan_gate_pattern] $scan_enable_exempt \
  $scan_enable_fanout $::flow::build/reports/6_cts.scan_enable.txt
tile::check_control_trees $control_ports $::flow::build/reports/6_cts.controls.txt

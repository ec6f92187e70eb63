# ----------------------------------------------------------------------------
# grt.tcl  Tile top global route and repair on the routes
# ----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/views.tcl
source $::env(FLOW_LEVEL_DIR)/controls.tcl
tile::read_clocked_views

set_dont_use [concat $dont_use ICG*]
set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
set_wire_rc -clock -layers $clock_leaf_layers

# Timing on the routes that detailed routing may start from, in ps. The
# first pass to GDS takes routes that miss setup by up to 100 ps, so that
# every sign-off check gets a figure; the misses stand on the pending list.
set grt_setup_floor -100
set grt_hold_floor  0
set grt_hold_margin 10

# ---- Global route ----
# An overflow stops the stage with the crowded places in the report.
set congestion $::flow::build/reports/7_grt.congestion.rpt
if {[catch {global_route -verbose -congestion_report_file $congestion} message]} {
  flow::fault "global route overflows: $message"
  flow::save 7_grt
  flow::finish
}
estimate_parasitics -global_routing

# ---- Antennas ----
# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing; a finding stops the stage.
set antennas [check_antennas -report_file $::flow::build/reports/7_grt.antenna.txt]
if {$antennas} {
  flow::fault "$antennas antenna violations on the global routes"
}

# ---- Repair on the routes ----
# Only where setup or hold misses, with the changed nets routed again and
# new cells in their fences. The design rules were repaired at placement
# and after the tree: run again on the routes, the repair buffered 19,406
# nets for their length, the incremental route then overflowed, and the
# routes made anew lost 140 ps of setup.
set setup_slack [flow::number {report_worst_slack -max -digits 1}]
set hold_slack  [flow::number {report_worst_slack -min -digits 1}]
if {$setup_slack < 0 || $hold_slack < $grt_hold_margin} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $grt_hold_margin
  tile::join_regions
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
}
tile::report_clocks $::flow::build/reports/7_grt.clock_tree.txt
with_output_to_variable lengths { report_wire_length -summary -global_route }
set file [open $::flow::build/reports/7_grt.wire_length.txt w]
puts $file $lengths
close $file

# ---- Scan control check ----
tile::check_control_trees $control_ports $::flow::build/reports/7_grt.controls.txt

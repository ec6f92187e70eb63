# ----------------------------------------------------------------------------
# drt.tcl  Tile top detailed route and fillers
# ----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/views.tcl
tile::read_clocked_views

set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ---- Detailed route ----
set drt_rounds          32
set drt_violations_left 100000

# The router's rounds are bounded, so that a route that does not converge
# still ends. On the first pass to GDS the violations that remain are
# reported and left to sign-off's routing check, which fails on them, so
# that every other check gets its figure.
set markers $::flow::build/reports/8_drt.drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -droute_end_iter $drt_rounds
set violations [detailed_route_num_drvs]
set file [open $::flow::build/reports/8_drt.violations.txt w]
puts $file "router_violations $violations"
close $file
if {$violations > $drt_violations_left} {
  flow::fault "$violations router violations left, over $drt_violations_left, listed in $markers"
} elseif {$violations} {
  puts "drt: $violations router violations left, listed in $markers"
}

# ---- Antennas ----
set antennas [check_antennas -report_file $::flow::build/reports/8_drt.antenna.txt]
if {$antennas} {
  flow::fault "$antennas antenna violations on the routed nets"
}

# ---- Fillers ----
# Decap cells are left out: placed after routing they can break the spacing
# to wires.
filler_placement $fill_cells
global_connect

# ---- Wiring ----
set opens [check_wiring]
if {$opens && !$violations} {
  flow::fault "$opens wiring faults by metal alone"
} elseif {$opens} {
  puts "drt: $opens wiring faults by metal alone, beside the router's violations"
}
with_output_to_variable lengths { report_wire_length -summary -detailed_route }
set file [open $::flow::build/reports/8_drt.wire_length.txt w]
puts $file $lengths
close $file

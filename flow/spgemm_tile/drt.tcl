# ----------------------------------------------------------------------------
# drt.tcl  Tile top detailed route and fillers
# ----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/views.tcl
tile::read_clocked_views

set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ---- Detailed route ----
set markers $::flow::build/reports/8_drt.drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer $route_bottom -top_routing_layer $route_top
set violations [detailed_route_num_drvs]
if {$violations} {
  flow::fault "$violations router violations left, listed in $markers"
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
if {$opens} {
  flow::fault "$opens wiring faults by metal alone"
}
with_output_to_variable lengths { report_wire_length -summary -detailed_route }
set file [open $::flow::build/reports/8_drt.wire_length.txt w]
puts $file $lengths
close $file

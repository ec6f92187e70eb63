# ----------------------------------------------------------------------------
# place.tcl  PE placement: ports, global, scan chains, spares, legal
# ----------------------------------------------------------------------------

# Fractional-drive cells crowd the pin tracks, and clock gates stay as the
# RTL and synthesis placed them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFH* DFFL*}
set_routing_layers -signal $route_bottom-$route_top
set buffer_cell BUFx2_ASAP7_75t_R

# ---- Ports ----
buffer_ports -buffer_cell $buffer_cell

# ---- Global placement ----
set place_density 0.60
global_placement -timing_driven -density $place_density

# ---- Scan chains ----
scan::stitch $scan_flop_pattern $scan_chains $scan_band $scan_in_port $scan_out_port \
  $buffer_cell $::flow::build/reports/scan_chains.txt

# ---- Spares ----
source $::env(FLOW_LEVEL_DIR)/spares.tcl
global_connect

# ---- Repair and legalization ----
estimate_parasitics -placement
repair_design
detailed_placement

# ---- Scan enable tree ----
scan::check_enable $scan_enable_port [list $scan_flop_pattern $scan_gate_pattern] $scan_enable_exempt \
  $scan_enable_fanout $::flow::build/reports/$::flow::stage.scan_enable.txt

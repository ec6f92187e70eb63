# ----------------------------------------------------------------------------
# place.tcl  Placement stage and its timing at the slow corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_LEVEL_DIR)/scan.tcl

flow::read_stage $::env(FLOW_INPUT)
flow::read_constraints $::env(FLOW_SDC)
flow::set_wire_values

source $::env(FLOW_LEVEL_DIR)/place.tcl

# ---- Checks and reports ----
flow::check_macros
flow::check_legal
flow::check_supplies
flow::check_constraints
flow::report_timing
flow::save 5_place
write_verilog $::flow::build/5_place.v
flow::finish

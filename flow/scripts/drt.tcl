# ----------------------------------------------------------------------------
# drt.tcl  Detailed route stage, fillers, final DEF and netlist
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_LEVEL_DIR)/clock.tcl

flow::read_corners $::env(FLOW_INPUT)
flow::read_built_tree $::env(FLOW_SDC)
flow::set_wire_values

source $::env(FLOW_LEVEL_DIR)/drt.tcl

# ---- Checks and saving ----
# The database and the DEF are written before extraction, which drops the
# router's patches.
flow::check_legal
flow::check_supplies
flow::check_constraints
flow::save 8_drt
write_verilog $::flow::build/8_drt.v

# ---- Timing on extracted wires ----
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
flow::report_timing
flow::report_corners
flow::finish

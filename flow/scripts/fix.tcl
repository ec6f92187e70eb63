# ----------------------------------------------------------------------------
# fix.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_LEVEL_DIR)/clock.tcl

flow::read_corners $::env(FLOW_INPUT)
flow::read_built_tree $::env(FLOW_SDC)
flow::set_wire_values

source $::env(FLOW_LEVEL_DIR)/fix.tcl

# ---- Checks and saving ----
flow::check_legal
flow::check_supplies
flow::check_constraints
flow::save 9_fix
write_verilog $::flow::build/9_fix.v

# ---- Timing on extracted wires ----
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
flow::report_timing
flow::report_corners
flow::finish

# ----------------------------------------------------------------------------
# cts.tcl  Clock tree stage and its repairs at SS and FF
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_LEVEL_DIR)/clock.tcl

flow::read_corners $::env(FLOW_INPUT)
flow::read_constraints $::env(FLOW_SDC)
flow::set_wire_values

source $::env(FLOW_LEVEL_DIR)/cts.tcl

# ---- Checks and reports ----
flow::check_macros
flow::check_legal
flow::check_supplies
flow::check_constraints
flow::report_timing
flow::report_corners
flow::save 6_cts
flow::finish

# ----------------------------------------------------------------------------
# modes.tcl  Another mode's constraints on a saved stage
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl

flow::read_stage $::env(FLOW_INPUT)
flow::read_constraints $::env(FLOW_SDC)
flow::set_wire_values
estimate_parasitics -placement

flow::check_constraints
flow::report_timing
flow::finish

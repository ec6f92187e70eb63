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

# The level's script repairs, routes, saves the stage and reports it.
source $::env(FLOW_LEVEL_DIR)/fix.tcl
flow::finish

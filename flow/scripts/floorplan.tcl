# ----------------------------------------------------------------------------
# floorplan.tcl  Floorplan stage: outline, macros, taps, pins
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl

flow::read_kit
flow::read_netlist $::env(FLOW_INPUT) $::env(FLOW_TOP)
flow::read_constraints $::env(FLOW_SDC)

source $::env(FLOW_LEVEL_DIR)/floorplan.tcl

# ---- Checks ----
flow::check_macros
flow::check_constraints
flow::save 2_floorplan
flow::finish

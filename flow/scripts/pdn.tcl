# ----------------------------------------------------------------------------
# pdn.tcl  Power grid stage
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl

flow::read_stage $::env(FLOW_INPUT)

source $::env(FLOW_LEVEL_DIR)/pdn.tcl

# ---- Checks ----
flow::check_supplies -floorplanning
flow::save 3_pdn
flow::finish

# ----------------------------------------------------------------------------
# grt.tcl  Global route stage: routes, antennas, repair on the routes
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_LEVEL_DIR)/clock.tcl

flow::read_corners $::env(FLOW_INPUT)
flow::read_built_tree $::env(FLOW_SDC)
flow::set_wire_values

source $::env(FLOW_LEVEL_DIR)/grt.tcl

# ---- Checks and reports ----
flow::check_legal
flow::check_supplies
flow::check_constraints
flow::report_timing
flow::report_corners
flow::save 7_grt

# Detailed routing starts only from routes without overflow and from timing
# that is nearly met; the limits are the level's.
foreach corner $::flow::corners {
  if {$::flow::slack($corner,setup) < $grt_setup_floor} {
    flow::fault "setup slack at $corner is $::flow::slack($corner,setup) ps, under $grt_setup_floor ps"
  }
  if {$::flow::slack($corner,hold) < $grt_hold_floor} {
    flow::fault "hold slack at $corner is $::flow::slack($corner,hold) ps, under $grt_hold_floor ps"
  }
}
flow::finish

# ----------------------------------------------------------------------------
# abstract.tcl  Partition LEF or one corner's timing view
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl

set level $::flow::level
set view  $::env(FLOW_VIEW)

# Each corner is written in a session of its own: with several corners
# loaded, the fast view would take the slow clock-to-output times.
flow::read_stage $::env(FLOW_INPUT)
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::flow::build/$level.lef
} else {
  read_sdc $::env(FLOW_SDC)
  flow::set_wire_values
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_[string tolower $view] -cell_name $::env(FLOW_TOP) \
    $::flow::build/${level}_$view.lib
}

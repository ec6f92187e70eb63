# ----------------------------------------------------------------------------
# mode_sdc.tcl  One mode's constraints on the routed design
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# The constraints are read as the routed stages read them, with the tree
# built and the clocks propagated, and written back by the timer. The port
# budgets then name their reference register, and the file reads without
# the sign-off helpers that the source SDC calls.
flow::read_stage $::env(FLOW_INPUT)
flow::read_built_tree $::env(FLOW_SDC)
flow::check_constraints
flow::finish

write_sdc -digits 3 $::env(FLOW_OUTPUT)
if {![file exists $::env(FLOW_OUTPUT)] || [file size $::env(FLOW_OUTPUT)] == 0} {
  error "$::env(FLOW_OUTPUT) was not written"
}

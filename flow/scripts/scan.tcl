# ----------------------------------------------------------------------------
# scan.tcl  Scan stage: flops for their scan twins
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_LEVEL_DIR)/scan.tcl

flow::read_stage $::env(FLOW_INPUT)

scan::swap_flops $scan_twins $scan_exempt $scan_enable_port $scan_inverter
scan::tie_gates $scan_gate_pattern $scan_enable_port

# ---- Checks ----
foreach name [scan::plain_flops $scan_twins] {
  set exempt 0
  foreach pattern $scan_exempt {
    set exempt [expr {$exempt || [string match $pattern $name]}]
  }
  if {!$exempt} {
    flow::fault "flop $name has no scan twin"
  }
}
flow::save 4_scan
flow::finish

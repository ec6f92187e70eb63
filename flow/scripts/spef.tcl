# ----------------------------------------------------------------------------
# spef.tcl  Extracted parasitics and timing netlist of a level
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl

set spef     $::env(FLOW_SPEF)
set netlist  $::env(FLOW_NETLIST)
set estimate [expr {[info exists ::env(FLOW_ESTIMATE)] ? $::env(FLOW_ESTIMATE) : ""}]

if {![file exists $::env(FLOW_INPUT)]} {
  error "no database $::env(FLOW_INPUT)"
}
flow::read_stage $::env(FLOW_INPUT)
file mkdir [file dirname $spef] [file dirname $netlist]
file delete -force $spef $netlist

# ---- Net names ----
# The SPEF writer leaves the brackets of a net name unescaped where the name
# is not a bus bit (scan_in[0]_buffered), and the reader then finds no such
# net. Such nets are renamed in this session, before either file is
# written, with underscores for the brackets.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {(^|[^\\])[][]} $name] || [regexp {^[^][\\]+\[[0-9]+\]$} $name]} continue
  set plain [string map {[ _ ] _} $name]
  while {[$block findNet $plain] ne "NULL"} {
    append plain _
  }
  $net rename $plain
  puts "FLOW NOTE: net $name renamed $plain"
}

# ---- Parasitics ----
# Without -for_timing the extraction reaches the timer only through the
# SPEF that it writes. An unrouted database has no wires to extract: only
# the development option FLOW_ESTIMATE writes estimates instead. Placement
# estimates leave out the nets of constants, which the global route covers.
if {[design_is_routed]} {
  # Shorts and opens that the router left are kept in the extraction, which
  # names them; the routing check of sign-off judges them, not this one.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
} elseif {$estimate in {placement global_route}} {
  puts "FLOW NOTE: [file tail $::env(FLOW_INPUT)] is not routed, parasitics estimated by $estimate"
  source $::env(FLOW_LEVEL_DIR)/settings.tcl
  source $::env(FLOW_LEVEL_DIR)/clock.tcl
  flow::set_wire_values
  set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
  set_wire_rc -clock -layers $clock_leaf_layers
  if {$estimate eq "placement"} {
    estimate_parasitics -placement -spef_file $spef
  } else {
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file $spef
  }
} else {
  error "[file tail $::env(FLOW_INPUT)] is not routed"
}

# ---- Netlist ----
# Fillers, taps and end caps have no timing view and stay out, so that the
# timing session links every cell that remains.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $netlist

foreach file [list $spef $netlist] {
  if {![file exists $file] || [file size $file] == 0} {
    flow::fault "$file was not written"
  }
}
flow::finish

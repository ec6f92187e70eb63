# ----------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay and skew at the registers
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_LEVEL_DIR)/clock.tcl

flow::read_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
flow::read_constraints $::env(FLOW_SDC)
flow::set_wire_values
set_wire_rc -clock -layers $clock_leaf_layers
set_propagated_clock [all_clocks]
if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ---- Latency of each register ----
# Rising arrival at the clock pin of every flop, midway between its early and
# late values so that the derates drop out; macros and clock gates are no
# sinks of the tree.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set latencies {}
# The level's main clock alone: other clocks have trees of their own, with
# other latencies, which a mean over all registers would mix in.
set measured [get_clocks $clock_measured]
foreach pin [all_registers -clock_pins -edge_triggered -clock $measured] {
  if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    flow::fault "register clock pin [get_full_name $pin] has no clock arrival"
    continue
  }
  lappend latencies [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
set count [llength $latencies]
if {!$count} {
  error "no register clock pin found"
}
set sum 0.0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / $count}]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]

# ---- Report and verdict ----
set lines [list \
  [format "%-22s %s"   clock               $clock_measured] \
  [format "%-22s %d"   registers           $count] \
  [format "%-22s %.1f" insertion_mean_ps   $mean] \
  [format "%-22s %.1f" insertion_min_ps    $earliest] \
  [format "%-22s %.1f" insertion_max_ps    $latest] \
  [format "%-22s %.1f" skew_ps             $skew] \
  [format "%-22s %.1f" target_ps           $clock_insertion_target] \
  [format "%-22s %.1f" target_margin_ps    $clock_insertion_margin] \
  [format "%-22s %.1f" skew_limit_ps       $clock_skew_limit] \
  [format "%-22s %s"   earliest_pin        $earliest_pin] \
  [format "%-22s %s"   latest_pin          $latest_pin]]
set file [open $::flow::build/reports/$::flow::stage.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

if {abs($mean - $clock_insertion_target) > $clock_insertion_margin} {
  flow::fault [format "insertion delay %.1f ps misses the target of %.1f ps by more than %.1f ps" \
    $mean $clock_insertion_target $clock_insertion_margin]
}
if {$skew > $clock_skew_limit} {
  flow::fault [format "skew %.1f ps is over the limit of %.1f ps" $skew $clock_skew_limit]
}
flow::finish

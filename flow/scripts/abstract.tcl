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
} elseif {$view eq "pins"} {
  # ---- Pin order ----
  # Each pin with its edge, layer and centre, along each edge from its
  # lower or left end, for the top's floorplan and its integrator.
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set unit  [expr {double([$block getDefUnits])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list [expr {$y - [$die yMin]}] S [expr {[$die yMax] - $y}] N \
                     [expr {$x - [$die xMin]}] W [expr {[$die xMax] - $x}] E]
      set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      set along [expr {$edge in {S N} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {$x / $unit}] [expr {$y / $unit}]]
    }
  }
  set file [open $::flow::build/${level}_pins.txt w]
  puts $file [format "%-4s %-6s %-24s %-6s %-5s %9s %9s" order edge pin dir layer x_um y_um]
  set order 0
  foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row edge along name direction layer x y
    puts $file [format "%-4d %-6s %-24s %-6s %-5s %9.3f %9.3f" [incr order] $edge $name $direction $layer $x $y]
  }
  close $file
  puts "abstract: $order pins in ${level}_pins.txt"
} else {
  flow::set_wire_values
  if {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)} {
    # A routed partition is written with its built tree and extracted wires,
    # so that its arcs carry the insertion delay and its clock tree paths.
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
  }

  # ---- Port drive ----
  # The timing model counts a driving cell or input slew on the clock port
  # into every arc, so a view is written only from constraints that set
  # none. They are checked as the timer holds them, whatever file set them.
  close [file tempfile constraints]
  write_sdc $constraints
  set handle [open $constraints]
  set driven [regexp -all -line {^set_(driving_cell|drive|input_transition) } [read $handle]]
  close $handle
  file delete $constraints
  if {$driven} {
    flow::fault "view constraints $::env(FLOW_SDC) drive inputs in $driven lines"
  }
  flow::finish

  set library ${level}_[string tolower $view]
  if {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)} {
    append library _routed
  }
  write_timing_model -library_name $library -cell_name $::env(FLOW_TOP) $::flow::build/${level}_$view.lib
}

# ----------------------------------------------------------------------------
# fix.tcl  Tile top hold repair on the extracted routes
# ----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/views.tcl
tile::read_clocked_views

set_dont_use [concat $dont_use ICG*]
set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# The routes' own wires, as the final report reads them. Hold misses that
# the estimates left are mended here with new cells beside their
# endpoints; every cell that stands already keeps its place and master.
set fix_hold_margin 5
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The pins over their slew limit in the current corner, from the timer's
# own report. A report that counts violations whose lines can't be read
# stops the stage.
proc tile::slew_violators {} {
  set count [sta::max_slew_violation_count]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != $count} {
    flow::fault "slew repair: $count slew violations counted, [llength $pins] read from the report"
  }
  return $pins
}

# ---- Start ----
set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# ---- Repair ----
# Setup is repaired against the SS corner's port reference and hold against
# the FF corner's, as sign-off times them. Setup repair only adds and
# removes buffers, which the locked rows leave room for.
global_route -start_incremental -allow_congestion
tile::read_for_corner $::env(FLOW_SDC) SS

# ---- Partition clock pins ----
# On the extracted routes, ahead of the repairs, which then time the
# clock as it will stand (views.tcl). A net whose pins changed keeps its
# old wires until it is routed again below.
set balanced [tile::balance_partition_pins $::flow::build/reports/9_fix.partition_pins.txt]
repair_timing -setup -sequence {buffer unbuffer}
tile::read_for_corner $::env(FLOW_SDC) FF
repair_timing -hold -hold_margin $fix_hold_margin

# ---- Slew on the routes ----
# A few long nets of the south band, whose drivers the setup repairs of the
# tree stage chose on estimated wires, break the slew limit at SS once
# routed (seven pins in run 39, up to 561.9 ps against 320 on 324 um). A
# design repair of the whole routed top buffered 1,763 nets and lost
# 137.5 ps of setup, so only the pins that miss get a buffer, halfway
# along the straight line from their driver, which halves the wire that
# each stage drives.
set slew_repair_buffer BUFx4f_ASAP7_75t_R
tile::read_for_corner $::env(FLOW_SDC) SS
set slew_cell [get_lib_cells */$slew_repair_buffer]
set slew_buffers 0
foreach pin [tile::slew_violators] {
  set load [$block findITerm $pin]
  if {$load eq "NULL" || ![$load isInputSignal]} {
    puts "fix: slew at $pin is left as it stands: it is no input pin of a cell"
    continue
  }
  set driver [[$load getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    flow::fault "slew repair: no driving cell on the net of $pin"
    continue
  }
  set unit [expr {double([$block getDefUnits])}]
  set from [[$driver getInst] getBBox]
  set to   [[$load getInst] getBBox]
  set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4 / $unit}]
  set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4 / $unit}]
  insert_buffer -buffer_cell $slew_cell -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name slew_repair -net_name slew_repair
  incr slew_buffers
}
tile::join_regions
detailed_placement
# By name, since the balance of the partitions' clock pins may have taken
# out a locked buffer.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net that reaches a new or resized cell is routed again.
set added 0
set resized 0
set rerouted {}
foreach net $balanced {
  dict set rerouted [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    if {[dict get $start $name] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -allow_congestion

# ---- Detailed route ----
set markers $::flow::build/reports/9_fix.drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer $route_bottom -top_routing_layer $route_top
set violations [detailed_route_num_drvs]
if {$violations} {
  flow::fault "$violations router violations left, listed in $markers"
}
set antennas [check_antennas -report_file $::flow::build/reports/9_fix.antenna.txt]
if {$antennas} {
  flow::fault "$antennas antenna violations on the routed nets"
}

# ---- Fillers ----
filler_placement $fill_cells
global_connect
set opens [check_wiring]
if {$opens} {
  flow::fault "$opens wiring faults by metal alone"
}

set file [open $::flow::build/reports/9_fix.changes.txt w]
puts $file [format "%-22s %s" cells_added   $added]
puts $file [format "%-22s %s" cells_resized $resized]
puts $file [format "%-22s %s" slew_buffers  $slew_buffers]
puts $file [format "%-22s %s" clock_pins_moved [llength $balanced]]
puts $file [format "%-22s %s" nets_rerouted [dict size $rerouted]]
close $file
puts "fix: $added cells added, $resized resized, [dict size $rerouted] nets routed again"

# ---- Checks and saving ----
flow::check_legal
flow::check_supplies
flow::check_constraints
flow::save 9_fix
write_verilog $::flow::build/9_fix.v

# ---- Timing on extracted wires ----
# Each corner is reported against its own port reference.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix $::flow::build/reports/9_fix
set file [open $prefix.corner_slack.txt w]
puts $file [format "%-8s %-6s %9s %11s %8s" corner check worst_ps total_ps failing]
foreach corner $::flow::corners {
  tile::read_for_corner $::env(FLOW_SDC) $corner
  foreach {side check} {max setup min hold} {
    lassign [flow::corner_slack $corner $side] worst total failing
    puts $file [format "%-8s %-6s %9s %11s %8s" $corner $check $worst $total $failing]
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $prefix.$corner.$check.txt
  }
}
close $file
tile::read_for_corner $::env(FLOW_SDC) SS
flow::report_timing

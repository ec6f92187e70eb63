# ----------------------------------------------------------------------------
# eco.tcl  Functional change on the routed database from spare cells
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_LEVEL_DIR)/clock.tcl

namespace eval eco {
  variable gates   {}
  variable touched {}
  variable free    {}
}

flow::read_corners $::env(FLOW_INPUT)
flow::read_built_tree $::env(FLOW_SDC)
flow::set_wire_values

# ---- Start state ----
proc eco::snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set eco_start [eco::snapshot]

# ---- Spare cells ----
# A spare is free while each of its inputs is on its cluster's tie net.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend eco::free [[$inst getMaster] getName] $inst
  }
}

# Nearest free spare of a master to a point.
proc eco::take {master x y} {
  variable free
  set best ""
  if {[dict exists $free $master]} {
    foreach inst [dict get $free $master] {
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master is left"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# One gate of the change on the spare nearest the mean of its drivers and
# its sink. Each input is a net or the name of an earlier gate, whose output
# net has the gate's name. With a sink pin, the gate drives that pin and the
# pin's old net is left to the gate's inputs.
proc eco::gate {name master inputs {sink NULL}} {
  variable gates
  variable touched
  set block [ord::get_db_block]

  set pins {}
  set points {}
  foreach {pin source} $inputs {
    if {[dict exists $gates $source]} {
      lassign [dict get $gates $source] driver net
    } else {
      set net $source
      set output [$net getFirstOutput]
      set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
    }
    if {$driver ne "NULL"} {
      lappend points [$driver getLocation]
    }
    lappend pins $pin $net
  }
  if {$sink ne "NULL"} {
    lappend points [[$sink getInst] getLocation]
  }
  set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set spare [take $master $x $y]

  # free the spare from its tie net
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      lappend touched $tie
      $iterm disconnect
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }

  foreach {pin net} $pins {
    [$spare findITerm $pin] connect $net
    lappend touched $net
  }
  set net [odb::dbNet_create $block $name]
  $output connect $net
  lappend touched $net
  if {$sink ne "NULL"} {
    lappend touched [$sink getNet]
    $sink disconnect
    $sink connect $net
  }
  dict set gates $name [list $spare $net]

  set dbu [$block getDbUnitsPerMicron]
  lassign [$spare getLocation] sx sy
  puts [format "eco: %-12s %-20s on %-12s at %7.2f %7.2f, %5.1f um from its pins" $name $master [$spare getName] \
    [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]]
}

# ---- Edit ----
# The global router follows the edits; wires of every net whose pins
# changed are removed, so that both routers route those nets again.
set_routing_layers -signal $route_bottom-$route_top -clock $clock_trunk_layers
global_route -start_incremental

source $::env(FLOW_LEVEL_DIR)/eco.tcl

set eco_rerouted {}
foreach net $eco::touched {
  if {[dict exists $eco_rerouted [$net getName]]} continue
  dict set eco_rerouted [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ---- Detailed route ----
set markers $::flow::build/reports/8_drt.drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer $route_bottom -top_routing_layer $route_top
set violations [detailed_route_num_drvs]
if {$violations} {
  flow::fault "$violations router violations left, listed in $markers"
}

set antennas [check_antennas -report_file $::flow::build/reports/8_drt.antenna.txt]
if {$antennas} {
  flow::fault "$antennas antenna violations on the routed nets"
}

# ---- Fillers ----
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

set opens [check_wiring]
if {$opens} {
  flow::fault "$opens wiring faults by metal alone"
}

# ---- Changes against the start ----
# Spares that were rewired keep their master and place, so they are listed
# but not counted. The limit is a share of the start's cells without fill.
set eco_limit_pct 3.0
set eco_end [eco::snapshot]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set logic 0
dict for {name cell} $eco_start {
  if {![string match FILLER* [lindex $cell 0]]} {
    incr logic
  }
  if {![dict exists $eco_end $name]} {
    dict incr counts removed
    continue
  }
  set now [dict get $eco_end $name]
  if {[lindex $now 0] ne [lindex $cell 0]} {
    dict incr counts resized
  }
  if {[lrange $now 1 end] ne [lrange $cell 1 end]} {
    dict incr counts moved
  }
}
dict for {name cell} $eco_end {
  if {![dict exists $eco_start $name]} {
    dict incr counts added
  }
}
set changed [::tcl::mathop::+ {*}[dict values $counts]]
set limit [expr {int(floor($eco_limit_pct / 100.0 * $logic))}]

set file [open $::flow::build/reports/8_drt.eco.txt w]
puts $file [format "%-22s %s" start_cells $logic]
dict for {kind count} $counts {
  puts $file [format "%-22s %s" cells_$kind $count]
}
puts $file [format "%-22s %s" cells_changed $changed]
puts $file [format "%-22s %s" cells_limit $limit]
puts $file [format "%-22s %s" spares_rewired [dict size $eco::gates]]
puts $file [format "%-22s %s" nets_rerouted [dict size $eco_rerouted]]
dict for {name gate} $eco::gates {
  lassign $gate inst net
  puts $file [format "%-22s %-12s %s" gate $name [$inst getName]]
}
close $file
if {$changed > $limit} {
  flow::fault "$changed cells changed, over the limit of $limit"
}

# ---- Checks and saving ----
flow::check_legal
flow::check_supplies
flow::check_constraints
flow::save 8_drt
write_verilog $::flow::build/8_drt.v

# ---- Timing on extracted wires ----
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
flow::report_timing
flow::report_corners
foreach corner $::flow::corners {
  foreach check {setup hold} {
    if {$::flow::slack($corner,$check) < 0} {
      flow::fault "$corner $check slack $::flow::slack($corner,$check) ps after the change"
    }
  }
}
flow::finish

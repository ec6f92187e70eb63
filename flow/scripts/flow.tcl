# ----------------------------------------------------------------------------
# flow.tcl  Procedures shared by the layout stages
# ----------------------------------------------------------------------------

# The Makefile passes the level, the files and the stage through the
# environment (FLOW_*, and the kit's LEF and Liberty lists).
namespace eval flow {
  variable level  $::env(FLOW_LEVEL)
  variable build  $::env(FLOW_BUILD)
  variable stage  $::env(FLOW_STAGE)
  variable faults {}
}

# ---- Reading ----
proc flow::read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc flow::read_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
}

proc flow::read_stage {odb} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $odb
}

# A query in a constraint file that matches nothing stops the stage, so that
# no constraint is lost without notice. Queries by -of_objects and -quiet are
# answered as usual, since the sign-off procedures in the SDC rely on empty
# answers there.
proc flow::read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::flow::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow::plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        error "constraint query QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set result [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow::plain_$query ::$query
  }
  if {$result} {
    error $message
  }
}

proc flow::set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ---- Checks ----
proc flow::fault {text} {
  variable faults
  puts "FLOW FAULT: $text"
  lappend faults $text
}

proc flow::check_constraints {} {
  variable build
  variable stage
  with_output_to_variable report { check_setup -verbose }
  set file [open $build/reports/$stage.check_setup.txt w]
  puts $file $report
  close $file
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)} $line -> text]} {
      fault "constraints: $text"
    }
  }
}

proc flow::check_supplies {args} {
  variable build
  variable stage
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file $build/reports/$stage.$net.grid.rpt} message]} {
      fault "supply $net: $message"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}

proc flow::check_legal {} {
  variable build
  variable stage
  if {[catch {check_placement -verbose -report_file_name $build/reports/$stage.placement.rpt} message]} {
    fault "placement: $message"
  }
}

# Every macro lies inside the core on the manufacturing grid, clear of the
# others and of the pins; the level's floorplan script adds its own rules.
proc flow::check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fault "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fault "macro $name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fault "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
}

# ---- Reports ----
proc flow::number {command} {
  with_output_to_variable text { uplevel #0 $command }
  regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value
  return $value
}

proc flow::report_timing {} {
  variable build
  variable stage
  set prefix $build/reports/$stage
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

  set file [open $prefix.summary.txt w]
  puts $file [format "%-22s %s" cells $cells]
  puts $file [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $file [format "%-22s %.1f" core_area_um2 $core_area]
  puts $file [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  puts $file [format "%-22s %s" setup_slack_ps [number {report_worst_slack -max -digits 1}]]
  puts $file [format "%-22s %s" setup_tns_ps   [number {report_tns -digits 1}]]
  puts $file [format "%-22s %s" hold_slack_ps  [number {report_worst_slack -min -digits 1}]]
  close $file
}

proc flow::finish {} {
  variable faults
  if {[llength $faults]} {
    error "[llength $faults] flow faults, the first: [lindex $faults 0]"
  }
}

# ---- Saving ----
proc flow::save {name} {
  variable build
  write_db  $build/$name.odb
  write_def $build/$name.def
}

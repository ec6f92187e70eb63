# ----------------------------------------------------------------------------
# corners.tcl  Slow and fast corners of the stages behind placement
# ----------------------------------------------------------------------------

namespace eval flow {
  variable corners {SS FF}
}

# ---- Reading ----
# The slow libraries come in LIB_FILES and the fast ones in FAST_LIB_FILES;
# the macros' single view is in both lists.
proc flow::read_corners {odb} {
  variable corners
  define_corners {*}$corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
  }
  read_db $odb
}

# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read with the tree marked as built.
proc flow::read_built_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# ---- Slack by corner ----
# {worst total failing} of the setup (max) or hold (min) checks of a corner.
proc flow::corner_slack {corner side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1000000 -digits 1
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text \n] {
    if {![regexp {\s-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)( \((MET|VIOLATED)\))?\s*$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst [format %.1f $total] $failing]
}

# Cells and their area without fillers, taps and macros, against the core.
proc flow::cell_count {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return [list $cells [format %.1f $area]]
}

proc flow::report_corners {} {
  variable build
  variable stage
  variable corners
  set file [open $build/reports/$stage.corners.txt w]
  lassign [cell_count] cells area
  puts $file [format "%-22s %s" cells_without_fill $cells]
  puts $file [format "%-22s %s" cell_area_um2 $area]
  puts $file [format "%-8s %-6s %10s %12s %8s" corner check worst_ps total_ps failing]
  foreach corner $corners {
    foreach {side check} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total failing
      puts $file [format "%-8s %-6s %10s %12s %8s" $corner $check $worst $total $failing]
      set ::flow::slack($corner,$check) $worst
    }
  }
  close $file
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $build/reports/$stage.$corner.setup.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $build/reports/$stage.$corner.hold.txt
  }
}

# ----------------------------------------------------------------------------
# views.tcl  Routed partition views, fences, clock report
# ----------------------------------------------------------------------------

namespace eval tile {}

# ---- Partition views ----
# The stages behind placement read the views of the routed partition, which
# carry its clock tree: arcs from the clock pin include the insertion delay,
# and the clock tree paths give the tree builder the partition's latency to
# balance the top's registers against. The slow view goes to SS and the
# fast one to FF, in place of the placement's view that the session has
# read for both.
proc tile::read_clocked_views {} {
  foreach corner {SS FF} variable {SLOW_BLOCK_LIBS FAST_BLOCK_LIBS} {
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

# ---- Fences ----
# Clock and repair buffers join no region; those that stand in a fence join
# it ahead of legalization, which would else carry them out of it.
proc tile::join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] ||
        [$inst getPlacementStatus] eq "FIRM"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {region fence} $fences {
      lassign $fence x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "tile: $joined new cells joined their fence"
}

# The tree builder keeps its cells out of every region, so that a fenced
# register was clocked from a leaf buffer outside its fence: in the north
# strip from the side strips, 124 um away. The fences are lifted while the
# tree is built and set again after it, each with its own cells; the new
# clock cells that stand in one then join it.
proc tile::lift_fences {} {
  set fences {}
  foreach region [[ord::get_db_block] getRegions] {
    set boxes [lmap box [$region getBoundaries] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set members [lmap inst [$region getRegionInsts] { $inst getName }]
    lappend fences [list [$region getName] $boxes $members]
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc tile::set_fences {fences} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    foreach member $members {
      $region addInst [$block findInst $member]
    }
  }
  join_regions
}

# ---- Clock report ----
# Rising clock arrival midway between early and late, in ps.
proc tile::arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set values {}
  foreach {- early late} [regexp -all -inline {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend values [expr {($early + $late) / 2}]
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::max {*}$values
}

# Each rising-edge register of a clock with its clock arrival at a corner,
# midway between early and late, in ps; macros and cells that drive a
# clock (the clock gates) are left out. A dict by pin name, in the order
# of all_registers.
proc tile::register_arrivals {clock corner} {
  set head "([get_full_name $clock] ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
    dict set times [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $times
}

# For each clock and corner: the top's registers (macros and clock gates
# aside) with their mean, earliest and latest arrival, and for core_clk the
# partitions' internal registers, their pin arrival plus their insertion.
# Returns the gap between the top's mean and the partitions' at SS.
proc tile::report_clocks {file_name} {
  set file [open $file_name w]
  puts $file [format "%-9s %-7s %-7s %8s %9s %9s %9s %8s" clock corner sinks count mean_ps min_ps max_ps skew_ps]
  set gap ""
  foreach clock {core_clk ahb_clk} {
    foreach corner $::flow::corners {
      set times [dict values [register_arrivals [get_clocks $clock] $corner]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $file [format "%-9s %-7s %-7s %8d %9.1f %9.1f %9.1f %8.1f" $clock $corner top \
        [llength $times] $mean $low $high [expr {$high - $low}]]
      if {$clock ne $::pe_clock} continue
      set inside {}
      foreach name $::pe_instances {
        lappend inside [expr {[arrival $name/$::pe_clock_pin $corner] + [dict get $::pe_insertion $corner]}]
      }
      set pe_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
      set pe_low  [tcl::mathfunc::min {*}$inside]
      set pe_high [tcl::mathfunc::max {*}$inside]
      puts $file [format "%-9s %-7s %-7s %8d %9.1f %9.1f %9.1f %8.1f" $clock $corner partition \
        [llength $inside] $pe_mean $pe_low $pe_high [expr {$pe_high - $pe_low}]]
      if {$corner eq "SS"} {
        set gap [expr {$mean - $pe_mean}]
      }
    }
  }
  puts $file [format "top_minus_partition_ss_ps %.1f" $gap]
  close $file
  return $gap
}

# ---- Partition clock pins ----
# The tree builder reaches a partition's clock pin as if its registers lay
# the view's shortest clock tree path behind it (271 ps at SS), where their
# routed mean is the partition's own insertion (pe_insertion, 320.8 ps). On
# the routed top of run 40 the partitions' registers therefore lay 29 to 39
# ps after the mean of the top's, and the core clock spread over 74.5 ps at
# its registers, the partitions' inside included, against the own check's
# 60 ps. Where a buffer drives a partition's clock pin alone, the pin moves
# to the buffer's input net and the buffer goes, if the partition's mean
# then lies nearer the top's by the arrival at the buffer's input. Times
# are the timer's at SS on the wires as they stand, midway between early
# and late. Returns the nets whose pins changed, to be routed again.
proc tile::balance_partition_pins {report} {
  set block [ord::get_db_block]
  set sinks [register_arrivals [get_clocks $::pe_clock] SS]
  set top_mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
  set inside [dict get $::pe_insertion SS]
  set changed {}
  set file [open $report w]
  puts $file [format "top_mean_ss_ps %.1f" $top_mean]
  puts $file [format "%-8s %9s %9s %9s %s" partition pin_ps gap_ps bypass_ps action]
  foreach name $::pe_instances {
    set pin   [$block findITerm $name/$::pe_clock_pin]
    set net   [$pin getNet]
    set at    [arrival $name/$::pe_clock_pin SS]
    set gap   [expr {$at + $inside - $top_mean}]
    set drive [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set action "kept"
    set before ""
    if {$drive ne "NULL" && $loads == 1} {
      set buffer [$drive getInst]
      set input ""
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend input $term }
      }
      set cell [[$buffer getMaster] getName]
      if {$cell in $::clock_bypass_cells && [llength $input] == 1} {
        set input  [lindex $input 0]
        set before [arrival [$buffer getName]/[[$input getMTerm] getName] SS]
        if {abs($before + $inside - $top_mean) < abs($gap)} {
          set upstream [$input getNet]
          $pin disconnect
          $input disconnect
          odb::dbInst_destroy $buffer
          $pin connect $upstream
          odb::dbNet_destroy $net
          lappend changed $upstream
          set action "bypassed $cell"
        }
      }
    }
    puts $file [format "%-8s %9.1f %9.1f %9s %s" $name $at $gap \
      [expr {$before eq "" ? "-" : [format %.1f [expr {$before + $inside - $top_mean}]]}] $action]
  }
  close $file
  return $changed
}

# ---- Port reference ----
# Sign-off times each corner in a session of its own, and counts a port
# budget from the top register whose clock arrives nearest the mean at that
# corner, midway between early and late (specification, section 9.2). With
# both corners loaded, at_mean_arrival takes one register for both, which
# on the routed top of run 37 stood 36.5 ps after the SS mean. The repairs
# behind the tree therefore read the constraints again with the register of
# the corner that they repair.
proc tile::reference_at {corner} {
  set reference {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set times {}
    dict for {pin time} [register_arrivals $clock $corner] {
      lappend times [list $pin $time]
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 1 }]] / double([llength $times])}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $times {
      list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]
    }]]]
    dict set reference $name [lindex $ranked 0 1]
  }
  return $reference
}

proc tile::read_for_corner {sdc corner} {
  set ::port_reference [tile::reference_at $corner]
  flow::read_constraints $sdc
  set_propagated_clock [all_clocks]
  unset ::port_reference
}

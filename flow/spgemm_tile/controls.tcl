# ----------------------------------------------------------------------------
# controls.tcl  Tile top scan control trees and their check
# ----------------------------------------------------------------------------

namespace eval tile {}

# ---- Branches ----
# Branch name, the box whose pins it takes and the place of its buffer, in
# um. The north strip splits at the pin, the middle channel has one branch,
# and each channel of the south band one at the crossbar strip under its
# PE, which takes the PE's own pin too. The trunk runs down the middle
# channel from the pin to the crossbar strip.
proc tile::control_branches {pin_x} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set boxes [lmap name $::pe_instances {
    set box [[$block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
  }]
  lassign [lindex $boxes 0] - pe_bottom - pe_top
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set north_y  [expr {($pe_top + $y1) / 2}]
  set strip_y  [expr {($::channel_fence_top + $pe_bottom) / 2}]
  set middle_x [expr {([lindex $boxes 1 2] + [lindex $boxes 2 0]) / 2}]

  set branches [list \
    north_west [list $x0 $pe_top $pin_x $y1] [list [expr {($x0 + $pin_x) / 2}] $north_y] \
    north_east [list $pin_x $pe_top $x1 $y1] [list [expr {($pin_x + $x1) / 2}] $north_y] \
    middle     [list [lindex $boxes 1 2] $pe_bottom [lindex $boxes 2 0] $pe_top] \
               [list $middle_x [expr {($pe_bottom + $pe_top) / 2}]]]
  for {set c 0} {$c < 4} {incr c} {
    set west [expr {$c ? ([lindex $boxes [expr {$c - 1}] 2] + [lindex $boxes $c 0]) / 2 : $x0}]
    set east [expr {$c < 3 ? ([lindex $boxes $c 2] + [lindex $boxes [expr {$c + 1}] 0]) / 2 : $x1}]
    if {$c == 1} { set east $middle_x }
    if {$c == 2} { set west $middle_x }
    lassign [lindex $boxes $c] pe_x0 - pe_x1
    lappend branches channel_$c [list $west $y0 $east [expr {$pe_bottom + 0.5}]] \
      [list [expr {($pe_x0 + $pe_x1) / 2}] $strip_y]
  }
  return [list $branches [list $pin_x [expr {$y1 - 1.0}]] [list $pin_x [expr {($pe_bottom + $pe_top) / 2}]] \
    [list $pin_x $strip_y]]
}

# ---- Tree ----
# insert_buffer returns a database or a timer instance.
proc tile::name_of {inst} {
  if {[catch {$inst getName} name]} {
    set name [get_full_name $inst]
  }
  return $name
}

# A port's pins are dealt to the branches by place, and each branch gets a
# buffer of its own. The channels' branches hang in pairs on a buffer
# between them, both pairs on a fanout buffer at the crossbar strip, which
# the trunk buffer halfway down the middle channel drives with the middle
# branch; the port buffer under the pin drives the trunk and the north
# branches. The repair then buffers each branch down to its pins.
proc tile::control_tree {port cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  lassign [control_branches $pin_x] branches port_xy trunk_xy fanout_xy

  # The buffers that placement and its repairs left on the net go, and
  # their loads return to the port net.
  lassign [control_walk $port] nets cells
  set port_net [lindex $nets 0]
  set buffers [dict create {*}[concat {*}[lmap inst $cells { list $inst 1 }]]]
  foreach net [lrange $nets 1 end] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $buffers [$iterm getInst]]} continue
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  foreach inst $cells {
    if {[string match INV* [[$inst getMaster] getName]]} {
      flow::fault "$port tree holds an inverter, [$inst getName]"
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }

  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    # A pin over a partition, before legalization, goes to the nearest box.
    set found ""
    set nearest ""
    foreach {name box -} $branches {
      lassign $box bx0 by0 bx1 by1
      set distance [expr {max($bx0 - $x, 0, $x - $bx1) + max($by0 - $y, 0, $y - $by1)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set found $name
      }
    }
    dict lappend pins $found [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }

  set inputs {}
  set places {}
  foreach {name box xy} $branches {
    dict set places $name $xy
    if {![dict exists $pins $name]} continue
    set buffer [insert_buffer -load_pins [dict get $pins $name] -buffer_cell $cell -location $xy \
      -buffer_name ${port}_$name -net_name ${port}_$name]
    dict set inputs $name [get_pins [name_of $buffer]/A]
    puts "tile: $port branch $name, [llength [dict get $pins $name]] pins"
  }

  # channel pairs and the fanout buffer
  set halves {}
  foreach pair {{channel_0 channel_1} {channel_2 channel_3}} half {west east} {
    set loads {}
    set xs {}
    foreach name $pair {
      if {![dict exists $inputs $name]} continue
      lappend loads [dict get $inputs $name]
      lappend xs [lindex [dict get $places $name] 0]
    }
    if {![llength $loads]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location [list $x [lindex $fanout_xy 1]] \
      -buffer_name ${port}_$half -net_name ${port}_$half]
    lappend halves [get_pins [name_of $buffer]/A]
  }
  set trunk_loads {}
  if {[llength $halves]} {
    set fanout [insert_buffer -load_pins $halves -buffer_cell $cell -location $fanout_xy \
      -buffer_name ${port}_fanout -net_name ${port}_fanout]
    lappend trunk_loads [get_pins [name_of $fanout]/A]
  }
  if {[dict exists $inputs middle]} {
    lappend trunk_loads [dict get $inputs middle]
  }
  set port_loads [lmap name {north_west north_east} {
    expr {[dict exists $inputs $name] ? [dict get $inputs $name] : [continue]}
  }]
  if {[llength $trunk_loads]} {
    set trunk [insert_buffer -load_pins $trunk_loads -buffer_cell $cell -location $trunk_xy \
      -buffer_name ${port}_trunk -net_name ${port}_trunk]
    lappend port_loads [get_pins [name_of $trunk]/A]
  }
  insert_buffer -load_pins $port_loads -buffer_cell $cell -location $port_xy \
    -buffer_name ${port}_port -net_name ${port}_port
}

# ---- Walk ----
# Nets and cells of a port's tree, through buffers and inverters.
proc tile::control_walk {port} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  list $nets $cells
}

# The repair leaves a few nets a pin or two over the tree's fanout limit:
# their loads are split from west to east into groups of at most the
# limit, and each group but the first gets a buffer of the net's driver
# cell at its centre.
proc tile::split_control_nets {port limit} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [control_walk $port] nets
  set split 0
  foreach net [lrange $nets 1 end] {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {([llength $loads] + $limit - 2) / ($limit - 1)}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads  [lsort -integer -index 1 $loads]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      insert_buffer -load_pins [lmap load $group { lindex $load 0 }] \
        -buffer_cell [get_lib_cells */[$driver getName]] -location [list $x $y] \
        -buffer_name ${port}_split -net_name ${port}_split
      incr split
    }
  }
  puts "tile: $port nets over $limit pins split by $split buffers"
}

# Later repairs do not time a net under case analysis, and in run 24 they
# shrank and rebuffered the scan_en tree until it broke the slew limit. The
# repair sizes the leaf buffers for placement estimates, and in a trial of
# run 32 110 scan enable pins were then over the limit on the trial routes,
# so no tree cell stays weaker than the leaf cell.
proc tile::hold_control_tree {port leaf_cell} {
  lassign [control_walk $port] nets cells
  set leaf [[ord::get_db] findMaster $leaf_cell]
  set sized 0
  foreach inst $cells {
    if {[[$inst getMaster] getWidth] < [$leaf getWidth]} {
      $inst swapMaster $leaf
      incr sized
    }
    set_dont_touch [sta::find_instance [$inst getName]]
  }
  puts "tile: $port tree, $sized cells made $leaf_cell"
  foreach net [lrange $nets 1 end] {
    set_dont_touch [sta::find_net [$net getName]]
  }
  puts "tile: $port tree held, [llength $nets] nets and [llength $cells] cells"
}

# ---- Case analysis ----
# The ports switch when a test starts and ends, so their trees are repaired
# and checked with the case analysis lifted; the ports then take their
# case values again.
proc tile::lift_cases {ports} {
  set held {}
  foreach port $ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
      dict set held $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  return $held
}

proc tile::restore_cases {held} {
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

# ---- Check ----
# Slew, load and fanout along each tree: the largest figures go to the
# report, and each pin of a tree that the timer finds over a limit is a
# fault.
proc tile::check_control_trees {ports file_name} {
  set held [lift_cases $ports]
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set over {}
  foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      dict set over $pin 1
    }
  }

  set file [open $file_name w]
  puts $file [format "%-10s %6s %6s %8s %10s %10s %6s" port nets cells fanout slew_ps load_ff over]
  foreach port $ports {
    lassign [control_walk $port] nets cells
    set fanout 0
    set worst_slew 0.0
    set worst_load 0.0
    set failing 0
    foreach net $nets {
      set sta_net [sta::find_net [$net getName]]
      set loads 0
      foreach pin [get_pins -of_objects $sta_net] {
        set name [get_full_name $pin]
        if {[dict exists $over $name]} {
          incr failing
          flow::fault "$port tree pin $name is over a limit"
        }
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        incr loads
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
      set fanout [expr {max($fanout, $loads)}]
      set worst_load [expr {max($worst_load, [get_property $sta_net capacitance])}]
    }
    puts $file [format "%-10s %6d %6d %8d %10.1f %10.1f %6d" $port [llength $nets] [llength $cells] $fanout \
      $worst_slew $worst_load $failing]
  }
  close $file
  restore_cases $held
}

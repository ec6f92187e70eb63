# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters for later metal changes
# ----------------------------------------------------------------------------

namespace eval spares {}

# Points of a square grid over the core, outside the macros and their halos,
# thinned to an even spread of the number asked for.
proc spares::points {count halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
                          [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
  }
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set step [expr {sqrt(($x1 - $x0) * ($y1 - $y0) / $count)}]
  while 1 {
    set free {}
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1 - 1.0} {set y [expr {$y + $step}]} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1 - 4.0} {set x [expr {$x + $step}]} {
        set inside 0
        foreach box $blocked {
          lassign $box bx0 by0 bx1 by1
          if {$x > $bx0 - 4.0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend free [list $x $y]
        }
      }
    }
    if {[llength $free] >= $count} break
    set step [expr {$step * 0.9}]
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $free [expr {$i * [llength $free] / $count}]]
  }
  return $chosen
}

# Each cluster holds one cell of every master, side by side, with all
# inputs on one tie cell. Gates are dont_touch; flops stay free, since a
# dont_touch flop stops the clock tree builder, and take the clock.
proc spares::place {masters tie share clock_port halo_x halo_y} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      incr logic
    }
  }
  set wanted   [expr {int(ceil($share * $logic))}]
  set clusters [expr {int(ceil(double($wanted) / [llength $masters]))}]
  set clock    [[$block findBTerm $clock_port] getNet]
  set made 0
  set index 0
  foreach point [points $clusters $halo_x $halo_y] {
    lassign $point x y
    set tie_inst [odb::dbInst_create $block [$db findMaster $tie] spare_${index}_tie]
    set tie_net  [odb::dbNet_create $block spare_${index}_low]
    foreach mterm [[$tie_inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie_inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $tie_inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $tie_inst setPlacementStatus PLACED
    $tie_inst setDoNotTouch 1
    set left [expr {int($x * $dbu) + [[$tie_inst getMaster] getWidth]}]
    foreach name $masters {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${index}_[incr made]]
      set flop [$master isSequential]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [expr {$flop && [$mterm getSigType] eq "CLOCK" ? $clock : $tie_net}]
        [$inst findITerm [$mterm getName]] connect $net
      }
      $inst setLocation $left [expr {int($y * $dbu)}]
      $inst setPlacementStatus PLACED
      if {!$flop} {
        $inst setDoNotTouch 1
      }
      set left [expr {$left + [$master getWidth]}]
    }
    $tie_net setDoNotTouch 1
    incr index
  }
  puts "spares: $made cells in $index clusters for $logic cells"
  return $made
}

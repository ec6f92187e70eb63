# ----------------------------------------------------------------------------
# pdn.tcl  Tile top power grid and bump landings
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# ---- Supplies ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ---- Top grid ----
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset

# The strips beside the partitions that hold rows (the side strips and the
# middle channel) carry the clock trunk and its buffers, and the pattern
# gives each of them one or a few M5 pairs. More pairs are added there at
# a third of the pitch, wherever one fits clear of the partitions' halos;
# the offset gives the VDD strap's centre.
set core_x1 [expr {[$core xMax] / double($dbu)}]
set edges [list $core_x0]
foreach name $pe_instances {
  set box [[$block findInst $name] getBBox]
  lappend edges [expr {[$box xMin] / double($dbu) - $macro_halo_x}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo_x}]
}
lappend edges $core_x1
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set strip_pairs 0
foreach {west east} $edges {
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west * $dbu - 1 && [$box xMax] <= $east * $dbu + 1} { incr rows }
  }
  if {!$rows} continue
  set first [expr {int(ceil(($west - $core_x0 - $m5_offset) * 3 / $m5_pitch))}]
  for {set third $first} {1} {incr third} {
    set centre [expr {$m5_offset + $third * $m5_pitch / 3}]
    if {$core_x0 + $centre - $m5_width / 2 < $west} continue
    if {$core_x0 + $centre + $pair_width > $east} break
    if {$third % 3 == 0} continue
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
      -number_of_straps 1 -pitch $die_width -offset $centre
    incr strip_pairs
  }
}

# M8 pairs sit 3.2 um either side of each bump row, so that every bump
# lands over one strap of each net; the offset gives the first strap's
# centre.
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [expr {$m8_offset - $core_y0}]

# Over the north strip the pattern has a VDD strap only, and the strip's VSS
# reached M8 through the side strips alone. A VSS strap is added halfway
# between the partitions' top edge and that VDD strap. The grid generator
# draws it 0.8 um wide at 352.2 um whatever the offset, and leaves it out
# over the middle channel (run 28).
set pe_top [expr {[[[$block findInst [lindex $pe_instances 0]] getBBox] yMax] / double($dbu)}]
set north_vdd [expr {$m8_offset + ceil(($pe_top - $m8_offset) / $m8_pitch) * $m8_pitch}]
set north_vss [expr {($pe_top + $north_vdd - $m8_width / 2) / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -nets VSS -number_of_straps 1 \
  -starts_with GROUND -pitch $die_height -offset [expr {$north_vss - $core_y0}]

# The partitions' supply straps start 1.07 um above their south edge, 3.2
# um below a VSS strap of the pattern, so that the partition's VDD straps
# ran 8.58 um past their last stack, beyond the half span of 7.5 um that
# the own strap check allows an end (run 40). A narrow VDD strap runs
# across the die over the partitions' first micron, as far from that VSS
# strap as the spacing rule of a wide M8 strap asks (1.0 um) with a margin;
# the offset gives its centre. The grid generator left out, without a
# message, such a strap 0.6 um wide or wider, and one 1.0 um from the VSS
# strap; 0.5 um at 1.15 um was drawn. The stacks to the partitions' VDD
# straps land where the two cross, over 0.23 um of their length.
set pe_bottom [expr {[[[$block findInst [lindex $pe_instances 0]] getBBox] yMin] / double($dbu)}]
set south_vss [expr {$m8_offset + $m8_pitch / 2 + \
  ceil(($pe_bottom - $m8_offset - $m8_pitch / 2) / $m8_pitch) * $m8_pitch}]
set south_vdd [expr {$south_vss - $m8_width / 2 - $m8_wide_spacing - $m8_south_width / 2}]
if {$south_vdd - $m8_south_width / 2 < $pe_bottom} {
  flow::fault [format "the partitions' south VDD strap at %.3f um leaves their edge at %.3f um" \
    $south_vdd $pe_bottom]
}
add_pdn_stripe -grid top -layer M8 -width $m8_south_width -nets VDD -number_of_straps 1 \
  -starts_with POWER -pitch $die_height -offset [expr {$south_vdd - $core_y0}]

# M9 fills each gap between the bump columns with straps of alternating
# nets, clear of the landings under the bumps; the edge gaps take what fits
# between the first column and the core edge, kept off that edge by the
# same clearance.
set m9_straps {}
for {set column 0} {$column <= $bump_columns} {incr column} {
  set west [expr {($column - 0.5) * $bump_pitch + $pad_size / 2 + $pad_clearance}]
  set east [expr {($column + 0.5) * $bump_pitch - $pad_size / 2 - $pad_clearance}]
  set west [expr {max($west, $core_x0 + $pad_clearance)}]
  set east [expr {min($east, $core_x1 - $pad_clearance)}]
  set count [expr {int(($east - $west + $m9_spacing) / ($m9_width + $m9_spacing))}]
  if {$count < 1} continue
  set step [expr {$count > 1 ? ($east - $west - $m9_width) / ($count - 1) : 0}]
  for {set strap 0} {$strap < $count} {incr strap} {
    set net [lindex {VDD VSS} [expr {($column + $strap) % 2}]]
    lappend m9_straps [list [expr {$west + $m9_width / 2 + $strap * $step}] $net]
  }
}

# One strap at a time, each set starting with the strap's own net; the
# offset gives the strap's centre.
foreach strap $m9_straps {
  lassign $strap centre net
  add_pdn_stripe -grid top -layer M9 -width $m9_width -nets $net -number_of_straps 1 \
    -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] \
    -pitch $die_width -offset [expr {$centre - $core_x0}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Each M5 to M8 stack is held to a few rows of cuts: at the full width of
# the M8 strap it would close a quarter of the M6 tracks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---- Partitions ----
# The partition's own grid ends in M5 supply pins; via stacks join them to
# every M8 strap above.
define_pdn_grid -name partition -macro -cells $pe_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $partition_stack_rows

# ---- Reorder buffer macros ----
# The macros draw most of the top's power through their M4 supply pins.
# Their own M5 straps, dense and clear of the pin edges, carry it to every
# M8 strap above; the top's three straps over a macro, each with a 14 ohm
# stack of two cuts a level, dropped 15 mV (run 24). Stacks of full height
# here closed the M6 tracks over the macros and crowded the routes around
# them. The halo keeps the top's M5 straps off the pin edges; above and
# below, the straps run on up to the macro, since the rails of the rows
# there need their vias.
define_pdn_grid -name rob -macro -cells $rob_master -voltage_domains CORE \
  -halo [list $macro_halo_x $rob_halo_y $macro_halo_x $rob_halo_y]
add_pdn_stripe -grid rob -layer M5 -width $rob_m5_width -spacing $rob_m5_spacing \
  -pitch $rob_m5_pitch -offset $rob_m5_offset -number_of_straps $rob_m5_pairs
add_pdn_connect -grid rob -layers {M4 M5}
add_pdn_connect -grid rob -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $rob_stack_rows

pdngen

# The south VDD strap must stand, since the generator drops a strap that
# it cannot draw without a word.
set south_shapes 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" &&
        abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $south_vdd) < 0.01} {
      incr south_shapes
    }
  }
}
if {!$south_shapes} {
  flow::fault [format "no M8 VDD strap at %.3f um over the partitions' south edge" $south_vdd]
}

# ---- Bump landings ----
# A checkerboard of 10 um bumps, VDD where column and row add up to an even
# number. M9 may be at most 2 um wide, so each bump lands on narrow M9
# fingers of its net, which together are the supply's pin there. Each finger
# reaches every M8 strap of its net beneath it through a copy of the grid's
# own M8 to M9 via.
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set terminal($name) [$block findBTerm $name]
  if {$terminal($name) eq "NULL"} {
    set terminal($name) [odb::dbBTerm_create $net $name]
  }
  $terminal($name) setIoType INOUT
  $terminal($name) setSigType $type
}

set pad_via ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
        [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
      set pad_via [$box getBlockVia]
      break
    }
  }
  if {$pad_via ne ""} break
}
if {$pad_via eq ""} {
  flow::fault "no M8 to M9 via in the grid to copy onto the landings"
}

set m9 [$tech findLayer M9]
set half      [expr {round($pad_size / 2 * $dbu)}]
set finger    [expr {round($m9_width * $dbu)}]
set finger_step [expr {($pad_size - $m9_width) / ($pad_fingers - 1)}]
set landings 0
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net  [$block findNet [lindex {VDD VSS} [expr {($column + $row) % 2}]]]
    set wire [lindex [$net getSWires] 0]
    set x [expr {round(($column + 0.5) * $bump_pitch * $dbu)}]
    set y [expr {round(($row + 0.5) * $bump_pitch * $dbu)}]
    set pin [odb::dbBPin_create $terminal([$net getName])]
    for {set index 0} {$index < $pad_fingers} {incr index} {
      set x0 [expr {$x - $half + round($index * $finger_step * $dbu)}]
      set x1 [expr {$x0 + $finger}]
      odb::dbSBox_create $wire $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
      odb::dbBox_create $pin $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
      if {$pad_via eq ""} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
          if {[$box yMax] < $y - $half || [$box yMin] > $y + $half} continue
          if {[$box xMax] < $x1 || [$box xMin] > $x0} continue
          set strap_y [expr {([$box yMin] + [$box yMax]) / 2}]
          set strap_half [expr {([$box yMax] - [$box yMin]) / 2}]
          if {$strap_y - $strap_half < $y - $half || $strap_y + $strap_half > $y + $half} continue
          odb::dbSBox_create $wire $pad_via [expr {($x0 + $x1) / 2}] $strap_y STRIPE
        }
      }
    }
    $pin setPlacementStatus FIRM
    incr landings
  }
}
puts "pdn: $landings bump landings of $pad_fingers fingers, [llength $m9_straps] M9 straps, $strip_pairs M5 pairs added beside the partitions"

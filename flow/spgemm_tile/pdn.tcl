# ----------------------------------------------------------------------------
# pdn.tcl  Tile top power grid and bump pads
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

# M8 pairs sit 3.2 um either side of each bump row, so that every pad lies
# over one strap of its own net; the offset gives the first strap's centre.
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [expr {$m8_offset - $core_y0}]

# M9 runs in the gaps between the bump columns, never under a pad: a VDD
# and VSS pair in each gap, twice as wide where the gap lies over a macro
# column. The narrow gaps at the die's edges take none.
set macro_spans {}
foreach name $pe_instances {
  set x0 [expr {[[[$block findInst $name] getBBox] xMin] / double($dbu)}]
  foreach column $pe_macro_columns {
    lappend macro_spans [list [expr {$x0 + [lindex $column 0]}] [expr {$x0 + [lindex $column 1]}]]
  }
}

set m9_straps {}
for {set column 1} {$column < $bump_columns} {incr column} {
  set west [expr {($column - 0.5) * $bump_pitch + $pad_size / 2 + $pad_clearance}]
  set east [expr {($column + 0.5) * $bump_pitch - $pad_size / 2 - $pad_clearance}]
  set width $m9_width
  foreach span $macro_spans {
    if {[lindex $span 0] < $east && $west < [lindex $span 1]} { set width $m9_dense_width }
  }
  set centre [expr {$column * $bump_pitch}]
  set half_pair [expr {($width + $m9_spacing) / 2}]
  lappend m9_straps [list [expr {$centre - $half_pair}] $width VDD] [list [expr {$centre + $half_pair}] $width VSS]
}

# One strap at a time, each set starting with the strap's own net; the
# offset gives the strap's centre.
foreach strap $m9_straps {
  lassign $strap centre width net
  add_pdn_stripe -grid top -layer M9 -width $width -nets $net -number_of_straps 1 \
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
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_rows

# ---- Reorder buffer macros ----
define_pdn_grid -name rob -macro -cells $rob_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid rob -layers {M4 M5}

pdngen

# ---- Bump pads ----
# A checkerboard of 10 um pads on M9, VDD where column and row add up to an
# even number. Each pad is a pin of its supply, and reaches the M8 strap of
# its net beneath it through three copies of the grid's own M8 to M9 via,
# spaced along the pad. Five copies at 2.1 um broke the V8 cut spacing
# between neighbouring arrays, 298,000 times over the die (run 19).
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
  flow::fault "no M8 to M9 via in the grid to copy onto the pads"
}

set m9 [$tech findLayer M9]
set half [expr {round($pad_size / 2 * $dbu)}]
set via_step [expr {round(($pad_size - $m8_width) / 2 * $dbu)}]
set m8_half  [expr {round($m8_width / 2 * $dbu)}]
set pads 0
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net  [$block findNet [lindex {VDD VSS} [expr {($column + $row) % 2}]]]
    set wire [lindex [$net getSWires] 0]
    set x [expr {round(($column + 0.5) * $bump_pitch * $dbu)}]
    set y [expr {round(($row + 0.5) * $bump_pitch * $dbu)}]
    odb::dbSBox_create $wire $m9 [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}] STRIPE
    set pin [odb::dbBPin_create $terminal([$net getName])]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    incr pads
    if {$pad_via eq ""} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        if {[$box yMax] < $y - $half || [$box yMin] > $y + $half} continue
        set strap_y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set copy -1} {$copy <= 1} {incr copy} {
          set via_x [expr {$x + $copy * $via_step}]
          if {$via_x - $m8_half < [$box xMin] || $via_x + $m8_half > [$box xMax]} continue
          odb::dbSBox_create $wire $pad_via $via_x $strap_y STRIPE
        }
      }
    }
  }
}
puts "pdn: $pads bump pads, [llength $m9_straps] M9 straps"

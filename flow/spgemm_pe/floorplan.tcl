# ----------------------------------------------------------------------------
# floorplan.tcl  PE outline, queue macros, taps and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value pitch {direction down}} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}

# ---- Outline and rows ----
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ---- Queue macros ----
# Lane 0 takes the west column and lane 1 the east column, queue 0 at the
# foot of each column next to the logic below. The macros have their pins on
# the west edge, so the west column is mirrored to face the logic between
# the columns.
set master [[ord::get_db] findMaster $macro_master]
if {$master eq "NULL"} {
  error "no master $macro_master"
}
set macro_width  [expr {[$master getWidth]  / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set west_x [snap $core_left $macro_pitch up]
set east_x [snap [expr {$core_right - $macro_width}] $macro_pitch]
set column_top [expr {$core_top - $macro_height}]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {![regexp $macro_pattern $name -> lane queue]} {
    error "macro $name is not a queue of a lane"
  }
  if {$lane >= $macro_lanes || $queue >= $macro_queues} {
    error "macro $name lies outside the $macro_lanes x $macro_queues queue map"
  }
  set x [expr {$lane == 0 ? $west_x : $east_x}]
  set y [snap [expr {$column_top - ($macro_queues - 1 - $queue) * ($macro_height + $macro_gap)}] $macro_pitch]
  set orientation [expr {$lane == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  dict set placed $lane,$queue $name
}
if {[dict size $placed] != $macro_lanes * $macro_queues} {
  error "found [dict size $placed] queue macros, the map has [expr {$macro_lanes * $macro_queues}]"
}

# ---- Rows and taps ----
# The row cut around each macro is its keep-out; the gaps between macros of
# one column are narrower than two halos and keep no rows.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---- Pins ----
# Free M5 tracks along the south edge, a track clear of the supply strap
# pairs that the power grid centres on its offset from the core's west edge.
set pair_start [expr {$core_left + $strap_offset - $strap_width / 2}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set slots {}
set x [expr {$pin_offset + ceil(($core_left - $pin_offset) / $pin_track) * $pin_track}]
while {$x < $core_right} {
  set into_pitch [expr {fmod($x - $pair_start + $pin_track, $strap_pitch)}]
  if {$into_pitch < 0} {
    set into_pitch [expr {$into_pitch + $strap_pitch}]
  }
  if {$into_pitch > $pair_width + 2 * $pin_track} {
    lappend slots $x
  }
  set x [expr {$x + $pin_track}]
}

proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $pattern} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^$pattern\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pin group names $pattern, which is no port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

[$block findBTerm clk] setSigType CLOCK

set ordered {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    lappend names {*}[port_bits $pattern]
  }
  lappend ordered $names
}
set pin_count [llength [concat {*}$ordered]]
if {$pin_count != [llength [$block getBTerms]]} {
  error "the pin groups hold $pin_count of [llength [$block getBTerms]] ports"
}

# Pins spread evenly over the free tracks, with a gap between interfaces.
set places [expr {$pin_count + $pin_group_gap * ([llength $ordered] - 1)}]
set step [expr {double([llength $slots]) / $places}]
if {$step < $pin_min_step} {
  error "$pin_count pins do not fit on the south edge at $pin_min_step tracks"
}
set place 0
foreach names $ordered {
  foreach name $names {
    set x [lindex $slots [expr {int($place * $step)}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    incr place
  }
  incr place $pin_group_gap
}

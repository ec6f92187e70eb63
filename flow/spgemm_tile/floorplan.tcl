# ----------------------------------------------------------------------------
# floorplan.tcl  Tile top outline, partitions, macros, rows and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([$::tech getDbUnitsPerMicron])}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Instance names from the flat netlist carry escaped brackets.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# ---- Outline ----
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# ---- Partitions ----
# The channels between the partitions are fixed; the side strips take what
# is left, so that the row stays centred on the die.
set pe_master_cell [[$block findInst [lindex $pe_instances 0]] getMaster]
set pe_width  [microns [$pe_master_cell getWidth]]
set pe_height [microns [$pe_master_cell getHeight]]
set row_width [expr {4 * $pe_width + [tcl::mathop::+ {*}$channels]}]
set pe_x      [snap [expr {($die_width - $row_width) / 2}] $pe_snap]
set pe_y      [snap $south_band $pe_snap]

set pe_boxes {}
foreach name $pe_instances gap [concat $channels 0] {
  place_macro -macro_name $name -location [list $pe_x $pe_y] -orientation $pe_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend pe_boxes [list $pe_x $pe_y [expr {$pe_x + $pe_width}] [expr {$pe_y + $pe_height}]]
  set pe_x [snap [expr {$pe_x + $pe_width + $gap}] $pe_snap]
}

# ---- Reorder buffer macros ----
# On the site grid across and on the M4 track pitch of their pins upwards.
# The signal pins are 24 nm squares on the pin edge, and some stand 24 nm
# from the line ends of the M4 supply pins. A macro is moved along the site
# grid until an M5 track runs on its pin edge or just outside it, so that
# the M4 pad of the router's via onto a pin stays on the pin. With the track
# at the pins' inner end, the pads reached the supply pins (run 24).
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set m5_grid    [$block findTrackGrid [$tech findLayer M5]]
set m5_first   [microns [lindex [$m5_grid getGridX] 0]]
set m5_pitch_x [microns [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]]

# distance from a pin edge out to the next M5 track beyond it
proc track_outside {edge outward} {
  set phase [expr {($edge - $::m5_first) / $::m5_pitch_x}]
  set track [expr {$outward < 0 ? floor($phase + 1e-6) : ceil($phase - 1e-6)}]
  expr {abs($::m5_first + $track * $::m5_pitch_x - $edge)}
}

foreach inst [$block getInsts] {
  if {![regexp $rob_pattern [plain_name $inst] -> channel half]} continue
  set width  [microns [[$inst getMaster] getWidth]]
  lassign [lindex $pe_boxes $channel] x0 - x1
  set centre [expr {($x0 + $x1) / 2}]
  if {$half eq "low"} {
    set x [snap [expr {$centre - $rob_gap / 2 - $width}] $site_width]
    set orientation MY
    set outward 1
  } else {
    set x [snap [expr {$centre + $rob_gap / 2}] $site_width]
    set orientation R0
    set outward -1
  }
  set steps 0
  while {[track_outside [expr {$outward > 0 ? $x + $width : $x}] $outward] > $rob_pin_track + 1e-6} {
    set x [expr {$x - $outward * $site_width}]
    if {[incr steps] > 8} {
      flow::fault "no site puts an M5 track on the pin edge of [plain_name $inst]"
      break
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x [snap $rob_bottom $pe_snap]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---- Rows and taps ----
# Rows are cut around the macros; the narrow channels beside the middle one
# carry routing only, so their row pieces are removed.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

set routing_channels {}
foreach index {0 2} {
  set west [lindex $pe_boxes $index 2]
  set east [lindex $pe_boxes [expr {$index + 1}] 0]
  lappend routing_channels [list $west [lindex $pe_boxes $index 1] $east [lindex $pe_boxes $index 3]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $routing_channels {
    lassign $channel x0 y0 x1 y1
    if {[microns [$box xMin]] >= $x0 - $macro_halo_x - 0.01 && [microns [$box xMax]] <= $x1 + $macro_halo_x + 0.01 &&
        [microns [$box yMin]] >= $y0 - $macro_halo_y - 0.01 && [microns [$box yMax]] <= $y1 + $macro_halo_y + 0.01} {
      odb::dbRow_destroy $row
      break
    }
  }
}
foreach channel $routing_channels {
  create_blockage -region $channel
}

# The tap cell also serves as end cap, so that the short row pieces of the
# side strips and the middle channel have a tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---- Middle channel ----
set middle_x0 [expr {[lindex $pe_boxes 1 2] + $macro_halo_x}]
set middle_x1 [expr {[lindex $pe_boxes 2 0] - $macro_halo_x}]

# ---- Pins ----
proc port_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
      if {[string match $pattern $bus]} { lappend bits [list $bus $index $name] }
    } elseif {[string match $pattern $name]} {
      lappend bits [list $name 0 $name]
    }
  }
  lmap bit [lsort -integer -index 1 $bits] { lindex $bit 2 }
}

proc layer_track {layer x} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set origins [$grid getGridX]
  set first [lindex $origins 0]
  set step  [expr {[lindex $origins 1] - $first}]
  microns [expr {$first + round(($x * $::dbu - $first) / double($step)) * $step}]
}

proc place_edge_pins {ports layers x0 x1 y} {
  set count [llength $ports]
  if {!$count} return
  set step [expr {($x1 - $x0) / $count}]
  foreach port $ports {
    set layer [lindex $layers [expr {[incr index] % [llength $layers]}]]
    set x [layer_track $layer [expr {$x0 + ($index - 0.5) * $step}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list [microns [[$::tech findLayer $layer] getWidth]] $::pin_depth]
  }
}

# memory ports, south edge under their PE
set south_y [expr {$pin_depth / 2}]
foreach channel {0 1 2 3} {
  set ports {}
  foreach signal $memory_order {
    lappend ports {*}[port_bits mem${channel}_$signal]
  }
  lassign [lindex $pe_boxes $channel] x0 - x1
  place_edge_pins $ports $memory_layers [expr {$x0 + $memory_margin}] [expr {$x1 - $memory_margin}] $south_y
}

# pass-through link, west and east edges, bit n level with bit n
set link_grid  [$block findTrackGrid [$tech findLayer $link_layer]]
set link_pitch [expr {[lindex [$link_grid getGridY] 1] - [lindex [$link_grid getGridY] 0]}]
set link_span  [expr {2 * $link_width * $link_step * $link_pitch}]
set link_y0    [expr {([lindex $pe_boxes 0 1] + [lindex $pe_boxes 0 3]) / 2 - [microns $link_span] / 2}]
set link_grid_y [lindex [$link_grid getGridY] 0]
set link_track0 [expr {round(($link_y0 * $dbu - $link_grid_y) / double($link_pitch))}]
set link_size  [list $pin_depth [microns [[$tech findLayer $link_layer] getWidth]]]
for {set bit 0} {$bit < $link_width} {incr bit} {
  set eastbound [microns [expr {$link_grid_y + ($link_track0 + 2 * $bit * $link_step) * $link_pitch}]]
  set westbound [microns [expr {$link_grid_y + ($link_track0 + (2 * $bit + 1) * $link_step) * $link_pitch}]]
  set west_x [expr {$pin_depth / 2}]
  set east_x [expr {$die_width - $pin_depth / 2}]
  place_pin -pin_name "link_w_in\[$bit\]"  -layer $link_layer -location [list $west_x $eastbound] -pin_size $link_size
  place_pin -pin_name "link_e_out\[$bit\]" -layer $link_layer -location [list $east_x $eastbound] -pin_size $link_size
  place_pin -pin_name "link_e_in\[$bit\]"  -layer $link_layer -location [list $east_x $westbound] -pin_size $link_size
  place_pin -pin_name "link_w_out\[$bit\]" -layer $link_layer -location [list $west_x $westbound] -pin_size $link_size
}

# north edge: AHB-Lite, then clocks and resets over the middle channel
set north_y [expr {$die_height - $pin_depth / 2}]
set middle  [expr {($middle_x0 + $middle_x1) / 2}]
set ports {}
foreach signal $ahb_ports {
  lappend ports {*}[port_bits $signal]
}
set ahb_x1 [expr {$middle - [llength $clock_ports] * $north_step}]
set ahb_x0 [expr {$ahb_x1 - [llength $ports] * $north_step}]
place_edge_pins $ports $north_layers $ahb_x0 $ahb_x1 $north_y
place_edge_pins $clock_ports $north_layers $ahb_x1 [expr {$middle + [llength $clock_ports] * $north_step}] $north_y

# scan chain i ends in PE i/4; chain 16 holds the AHB-Lite flops
foreach pe {0 1 2 3} {
  set ports {}
  for {set chain [expr {4 * $pe}]} {$chain < 4 * $pe + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lassign [lindex $pe_boxes $pe] x0 - x1
  set centre [expr {($x0 + $x1) / 2}]
  place_edge_pins $ports $north_layers [expr {$centre - 4 * $north_step}] [expr {$centre + 4 * $north_step}] $north_y
}
place_edge_pins {scan_in[16] scan_out[16]} $north_layers [expr {$ahb_x0 - 3 * $north_step}] [expr {$ahb_x0 - $north_step}] $north_y

# ---- Routing layers ----
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top

# ---- Checks ----
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    flow::fault "port [$bterm getName] has no pin"
  }
}

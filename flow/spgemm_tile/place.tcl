# ----------------------------------------------------------------------------
# place.tcl  Tile top global and detailed placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set_dont_use $dont_use
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment

# ---- Port buffers ----
# Every switching port gets a buffer of its own beside the pin.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# ---- Link ----
# Each bit runs straight on M6 from its input pin to its two register
# stages in the middle channel and on to its output pin, over two
# partitions where no repeater can stand. The input buffer stands in the
# side strip by its pin and the output buffer in the channel beside the
# second stage, both sized to drive the run, which is kept whole. The
# cells are found by tracing each bit from port to port, and placed in the
# row at the height of the bit's pins: eastbound bits from the west end of
# a row, westbound bits from the east end.
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The input buffer, then the cells from the first register to the output
# buffer.
proc trace_link_bit {port} {
  set net [[$::block findBTerm $port] getNet]
  set head {}
  set chain {}
  set registers 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
    if {[is_register $inst]} { incr registers }
    if {$registers} { lappend chain $inst } else { lappend head $inst }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
  }
  if {$registers != 2 || [llength $head] != 1} {
    flow::fault "link bit $port passes $registers registers and [llength $head] cells before them"
    return {}
  }
  list [lindex $head 0] $chain
}

# {row bottom {row west east}} of the rows between x0 and x1, with the
# free span inside their end caps.
proc free_rows {x0 x1} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
    }
  }
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]] || ![$inst isPlaced]} continue
    lassign [dict get $rows [$box yMin]] row west east
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
    if {[$box xMax] - $west < $east - [$box xMin]} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    dict set rows [$box yMin] [list $row $west $east]
  }
  return $rows
}

proc nearest_row {rows y} {
  set best ""
  foreach row_y [dict keys $rows] {
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} { set best $row_y }
  }
  return $best
}

# Puts the cell at the west or east end of the row's free span.
proc place_in_row {rows_name y inst end} {
  upvar $rows_name rows
  lassign [dict get $rows $y] row west east
  set width [[$inst getMaster] getWidth]
  if {$east - $west < $width} {
    flow::fault "no room for link cell [$inst getName] in the row at [expr {$y / double($::dbu)}] um"
    return
  }
  set site [[$row getSite] getWidth]
  if {$end eq "west"} {
    set x $west
    set west [expr {$x + $width}]
  } else {
    set x [expr {$east - $width}]
    set x [expr {$x - ($x - [[$row getBBox] xMin]) % $site}]
    set east $x
  }
  dict set rows $y [list $row $west $east]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set pe_west   [[[$block findInst [lindex $pe_instances 0]] getBBox] xMin]
set pe_east   [[[$block findInst [lindex $pe_instances 3]] getBBox] xMax]
set middle_x0 [[[$block findInst [lindex $pe_instances 1]] getBBox] xMax]
set middle_x1 [[[$block findInst [lindex $pe_instances 2]] getBBox] xMin]
set channel_rows [free_rows $middle_x0 $middle_x1]
set west_rows    [free_rows 0 $pe_west]
set east_rows    [free_rows $pe_east [[$block getDieArea] xMax]]
set row_height   [[[lindex [dict get $channel_rows [lindex [dict keys $channel_rows] 0]] 0] getSite] getHeight]

set link_driver_master [[ord::get_db] findMaster $link_driver]
set link_cells 0
for {set bit 0} {$bit < $link_width} {incr bit} {
  foreach from {link_w_in link_e_in} to {link_e_out link_w_out} \
          strip {west_rows east_rows} start {west east} {
    set traced [trace_link_bit "$from\[$bit\]"]
    if {![llength $traced]} continue
    lassign $traced input_buffer chain
    set output_buffer [lindex $chain end]
    foreach buffer [list $input_buffer $output_buffer] {
      $buffer swapMaster $link_driver_master
      set_dont_touch [sta::find_instance [$buffer getName]]
    }
    set_dont_touch [sta::find_net [[output_net $input_buffer] getName]]
    set_dont_touch [sta::find_net [[output_net $output_buffer] getName]]

    set pin_box [[lindex [[$block findBTerm "$from\[$bit\]"] getBPins] 0] getBBox]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax] - $row_height) / 2}]

    place_in_row $strip [nearest_row [set $strip] $pin_y] $input_buffer $start
    set channel_y [nearest_row $channel_rows $pin_y]
    foreach inst $chain {
      place_in_row channel_rows $channel_y $inst $start
    }
    incr link_cells [expr {[llength $chain] + 1}]
  }
}
puts "place: $link_cells link cells placed"

# ---- Regions ----
# Each channel's logic stands in a fence under its own PE, from the south
# edge up to the crossbar strip; each return port of the crossbar stands in
# a fence of the strip under its PE's return pins; the AHB-Lite registers
# and their synchronizers stand in a fence over the north strip. A cell
# joins a fence by its name (settings), by the cones of logic that feed the
# registers so named, or else by its neighbours: once most of its nets
# reach labelled cells or the channel's memory ports and PE pins, and all
# these lie in one channel. What serves several channels stays free, over
# the crossbar strip and the band under the middle channel.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set core     [$block getCoreArea]
set pe_boxes [lmap name $pe_instances { box_of [$block findInst $name] }]
set band_top [expr {round(($south_band - $macro_halo_y) * $dbu)}]
set fence_y1 [expr {round($channel_fence_top * $dbu)}]

# channel fences meet halfway across the narrow channels and stop at the
# middle one
set fences {}
for {set c 0} {$c < 4} {incr c} {
  lassign [lindex $pe_boxes $c] x0 - x1
  if {$c == 0} {
    set west [$core xMin]
  } elseif {$c == 2} {
    set west $x0
  } else {
    set west [expr {($x0 + [lindex $pe_boxes [expr {$c - 1}] 2]) / 2}]
  }
  if {$c == 3} {
    set east [$core xMax]
  } elseif {$c == 1} {
    set east $x1
  } else {
    set east [expr {($x1 + [lindex $pe_boxes [expr {$c + 1}] 0]) / 2}]
  }
  lappend fences channel_$c [list $west [$core yMin] $east $fence_y1]
}
foreach c {0 1 2 3} {
  lassign [lindex $pe_boxes $c] x0
  lassign $port_span west east
  lappend fences port_$c [list [expr {$x0 + round($west * $dbu)}] $fence_y1 \
                               [expr {$x0 + round($east * $dbu)}] $band_top]
}
lappend fences north [list [$core xMin] [expr {[lindex $pe_boxes 0 3] + round($macro_halo_y * $dbu)}] \
                           [$core xMax] [$core yMax]]

set regions {}
foreach {name box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set regions $name [list $region $box]
}

# The cells that feed a register, back to the next register, port or
# partition, through at most depth cells.
proc cone_of {inst depth} {
  set cone {}
  set front [list $inst]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        foreach driver_term [$net getITerms] {
          if {![$driver_term isOutputSignal]} continue
          set driver [$driver_term getInst]
          set master [$driver getMaster]
          if {[dict exists $cone $driver] || [$master isBlock] || [is_register $driver] ||
              [$driver getPlacementStatus] eq "FIRM"} continue
          dict set cone $driver 1
          lappend next $driver
        }
      }
    }
    set front $next
  }
  dict keys $cone
}

set label {}
set port_label {}
set seeds {}
set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [$inst getPlacementStatus] eq "FIRM"} continue
  set name [plain_name $inst]
  if {[regexp $north_pattern $name]} {
    [lindex [dict get $regions north] 0] addInst $inst
    continue
  }
  if {[regexp $port_pattern $name -> p]} {
    dict set port_label $inst $p
    lappend seeds $inst port_$p
    continue
  }
  lappend movable $inst
  foreach pattern [concat $channel_patterns $request_patterns] {
    if {[regexp $pattern $name -> c]} {
      dict set label $inst $c
      break
    }
  }
  foreach pattern $request_patterns {
    if {[regexp $pattern $name -> c] && [is_register $inst]} {
      lappend seeds $inst channel_$c
    }
  }
}

# A cell in the cones of the registers named above joins their fence if it
# feeds no other fence.
set owners {}
foreach {inst fence} $seeds {
  foreach cell [cone_of $inst $cone_depth] { dict lappend owners $cell $fence }
}
set cone_cells {0 0}
dict for {cell fences} $owners {
  set fences [lsort -unique $fences]
  if {[llength $fences] != 1 || [dict exists $port_label $cell] || [dict exists $label $cell] ||
      [regexp $north_pattern [plain_name $cell]]} continue
  regexp {^(channel|port)_(\d)$} [lindex $fences 0] -> kind index
  if {$kind eq "port"} {
    dict set port_label $cell $index
    lset cone_cells 1 [expr {[lindex $cone_cells 1] + 1}]
  } else {
    dict set label $cell $index
    lset cone_cells 0 [expr {[lindex $cone_cells 0] + 1}]
  }
}
set movable [lmap inst $movable { expr {[dict exists $port_label $inst] ? [continue] : $inst} }]
dict for {inst p} $port_label {
  [lindex [dict get $regions port_$p] 0] addInst $inst
}
puts "place: cones add [lindex $cone_cells 0] cells to the channel fences, [lindex $cone_cells 1] to the port fences, which hold [dict size $port_label]"

# pins that tell a channel: memory ports and partition pins
set pin_label {}
foreach bterm [$block getBTerms] {
  if {[regexp {^mem(\d)_} [$bterm getName] -> c] && [$bterm getNet] ne "NULL"} {
    dict set pin_label [$bterm getNet] $c
  }
}
foreach name $pe_instances c {0 1 2 3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set pin_label [$iterm getNet] $c
    }
  }
}

# nets of each free cell, high-fanout nets aside
set neighbours {}
foreach inst $movable {
  if {[dict exists $label $inst]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set others [lmap other [$net getITerms] {
      expr {[$other getInst] eq $inst ? [continue] : [$other getInst]}
    }]
    if {[llength $others] > $label_fanout} continue
    set pins [expr {[dict exists $pin_label $net] ? [dict get $pin_label $net] : {}}]
    lappend nets [list $others $pins]
  }
  if {[llength $nets]} { dict set neighbours $inst $nets }
}

for {set round 0} {$round < $label_rounds} {incr round} {
  set found {}
  dict for {inst nets} $neighbours {
    set seen {}
    set reached 0
    foreach net $nets {
      lassign $net others pins
      set here $pins
      foreach other $others {
        if {[dict exists $label $other]} { lappend here [dict get $label $other] }
      }
      if {[llength $here]} { incr reached }
      lappend seen {*}$here
    }
    set seen [lsort -unique $seen]
    if {[llength $seen] == 1 && 2 * $reached >= [llength $nets]} {
      dict set found $inst [lindex $seen 0]
    }
  }
  if {![dict size $found]} break
  dict for {inst c} $found {
    dict set label $inst $c
    dict unset neighbours $inst
  }
}

set counts {0 0 0 0}
dict for {inst c} $label {
  [lindex [dict get $regions channel_$c] 0] addInst $inst
  lset counts $c [expr {[lindex $counts $c] + 1}]
}
puts "place: channel fences hold $counts cells, [expr {[llength $movable] - [dict size $label]}] cells free"

# Repairs put their buffers into no region; those that stand in a fence
# join it ahead of legalization, which would else carry them out of it.
proc join_regions {} {
  set joined 0
  foreach inst [$::block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] ||
        [$inst getPlacementStatus] eq "FIRM"} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict for {name entry} $::regions {
      lassign $entry region box
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "place: $joined new cells joined their fence"
}

# ---- Global placement ----
# Cells swell where the trial routes crowd, so that the south band leaves
# detailed routing the tracks it needs.
global_placement -timing_driven -routability_driven -density $place_density

# ---- Scan chains ----
# Top core flops are dealt to the 16 chains from west to east, so that
# chain i runs under or beside PE i/4; a lockup latch on the segment's last
# clock then feeds the PE's chain. The ahb_clk flops form chain 16. Each
# flop's domain is the clock port that its clock pin traces back to,
# through buffers and clock gates. Repairs leave the lockup latches at
# their size, since the floorplan check knows them by their cell.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set through [lindex $inputs 0]
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set through $iterm }
    }
    set net [$through getNet]
  }
  return ""
}

# The net that a port feeds, behind its port buffer if it has one.
proc port_feed {name} {
  set net [scan::net_of_port $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[[$buffer getMaster] getName] eq $::buffer_cell} {
      return [scan::output_net $buffer Y]
    }
  }
  return $net
}

set core_flops {}
set ahb_flops  {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  switch -- [clock_port $inst] \
    $scan_core_clock { lappend core_flops $inst } \
    $scan_ahb_clock  { lappend ahb_flops $inst } \
    default          { flow::fault "scan flop [$inst getName] traces to no clock port" }
}

set lockup_master [[ord::get_db] findMaster $scan_lockup]
set report [open $::flow::build/reports/scan_chains.txt w]
set chain 0
foreach segment [tile::gate_order $core_flops $scan_core_chains $scan_band] {
  set pe [$block findInst [lindex $pe_instances [expr {$chain / $scan_pe_chains}]]]
  set pe_pin [$pe findITerm "$scan_in_port\[[expr {$chain % $scan_pe_chains}]\]"]
  set previous [$pe_pin getNet]
  $pe_pin disconnect
  foreach inst $segment {
    [$inst findITerm SI] connect $previous
    set previous [scan::output_net $inst QN]
  }
  set last [lindex $segment end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$lockup findITerm D] connect $previous
  set to_pe [scan::new_net "scan_lockup_${chain}_q"]
  [$lockup findITerm Q] connect $to_pe
  $pe_pin connect $to_pe
  lassign [$last getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  set_dont_touch [sta::find_instance [$lockup getName]]
  puts $report "chain $chain $scan_in_port\[$chain\] -> [$pe getName] flops [llength $segment] inverting [expr {[llength $segment] % 2}]"
  incr chain
}

set previous [port_feed "$scan_in_port\[$chain\]"]
foreach inst [lindex [tile::gate_order $ahb_flops 1 $scan_band] 0] {
  [$inst findITerm SI] connect $previous
  set previous [scan::output_net $inst QN]
}
set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
set tied  [$bterm getNet]
$bterm disconnect
set port_net [scan::new_net "$scan_out_port\[$chain\]_port"]
$bterm connect $port_net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${scan_out_port}_${chain}_buffer"]
[$buffer findITerm A] connect $previous
[$buffer findITerm Y] connect $port_net
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
$buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
$buffer setPlacementStatus PLACED
if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[llength [$driver getITerms]] <= 3} { odb::dbInst_destroy $driver }
  }
  odb::dbNet_destroy $tied
}
puts $report "chain $chain $scan_in_port\[$chain\] -> $scan_out_port\[$chain\] flops [llength $ahb_flops] inverting [expr {[llength $ahb_flops] % 2}]"
close $report
puts "place: [llength $core_flops] core and [llength $ahb_flops] ahb_clk flops stitched into [expr {$chain + 1}] chains"

# ---- Spares ----
source $::env(FLOW_LEVEL_DIR)/spares.tcl
global_connect

# ---- Constant port ----
# scan_mode is held by case analysis in both modes, so neither the port
# buffers nor the repairs touch its net, which runs from the north edge over
# the middle channel to the pins of all four partitions. It gets a buffer
# beside its pin, one halfway down the middle channel, one under the channel
# that fans out along the crossbar strip, and one beside each partition pin.
proc input_pin {buffer} {
  if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
  get_pins $name/A
}

set constant_cell [get_lib_cells */$constant_driver]
set scan_mode_x   [expr {[[[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox] xMin] / double($dbu)}]
set core_top      [expr {[$core yMax] / double($dbu) - 2 * $row_height / double($dbu)}]
set strip_y       [expr {($fence_y1 + $band_top) / 2.0 / $dbu}]
set pe_buffers    {}
insert_buffer -net scan_mode -buffer_cell $constant_cell -location [list $scan_mode_x $core_top] \
  -buffer_name scan_mode_port
foreach name $pe_instances {
  lassign [[[$block findInst $name] findITerm scan_mode] getAvgXY] - x y
  set buffer [insert_buffer -load_pins [get_pins $name/scan_mode] -buffer_cell $constant_cell \
    -location [list [expr {$x / double($dbu)}] $strip_y] -buffer_name scan_mode_$name]
  lappend pe_buffers [input_pin $buffer]
}
set fanout [insert_buffer -load_pins $pe_buffers -buffer_cell $constant_cell \
  -location [list $scan_mode_x $strip_y] -buffer_name scan_mode_fanout]
insert_buffer -load_pins [input_pin $fanout] \
  -buffer_cell $constant_cell -location [list $scan_mode_x [expr {($core_top + $strip_y) / 2}]] \
  -buffer_name scan_mode_channel

# ---- Repair and legalization ----
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
improve_placement

# ---- Long wires ----
# Wires over the partitions can only run on M6 and M7, so setup repair
# works from a trial global route, whose parasitics follow the layers that
# each net takes, rather than from the placement estimate of one mean
# layer. The route is then brought up to date for the reports. At normal
# effort the repair judged the target out of reach in several trials,
# sized almost nothing and ended up to 400 ps worse; at high effort it
# sized in each of three trials.
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
set_opt_config -effort high
repair_timing -setup
join_regions
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::flow::build/reports/5_place.congestion.rpt
estimate_parasitics -global_routing

# ---- Regions ----
# Cells over the row area of each region, taps and macros aside: the
# channel fences, the crossbar strip over them, the band under the middle
# channel, the return port fences in the strip, the north strip and the
# middle channel beside the partitions.
set tap    [[ord::get_db] findMaster $tap_master]
set pe_top [lindex $pe_boxes 0 3]
set areas {}
foreach c {0 1 2 3} {
  lappend areas channel_$c [lindex [dict get $regions channel_$c] 1]
}
lappend areas \
  crossbar_strip [list [$core xMin] $fence_y1 [$core xMax] $band_top] \
  band_middle    [list [lindex $pe_boxes 1 2] [$core yMin] [lindex $pe_boxes 2 0] $fence_y1] \
  south_band     [list [$core xMin] [$core yMin] [$core xMax] $band_top] \
  port_0         [lindex [dict get $regions port_0] 1] \
  port_1         [lindex [dict get $regions port_1] 1] \
  port_2         [lindex [dict get $regions port_2] 1] \
  port_3         [lindex [dict get $regions port_3] 1] \
  north_strip    [lindex [dict get $regions north] 1] \
  middle_channel [list [lindex $pe_boxes 1 2] [lindex $pe_boxes 1 1] [lindex $pe_boxes 2 0] $pe_top]
set file [open $::flow::build/reports/5_place.regions.txt w]
puts $file [format "%-16s %10s %10s %7s" region rows_um2 used_um2 util_pct]
foreach {name box} $areas {
  lassign $box x0 y0 x1 y1
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set dx [expr {min([$r xMax], $x1) - max([$r xMin], $x0)}]
    set dy [expr {min([$r yMax], $y1) - max([$r yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $tap || [$master isBlock]} continue
    lassign [box_of $inst] ix0 iy0 ix1 iy1
    set dx [expr {min($ix1, $x1) - max($ix0, $x0)}]
    set dy [expr {min($iy1, $y1) - max($iy0, $y0)}]
    if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
  }
  set scale [expr {double($dbu) * $dbu}]
  puts $file [format "%-16s %10.1f %10.1f %7.1f" $name [expr {$rows / $scale}] [expr {$used / $scale}] \
    [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]]
}
close $file

# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed level against floorplan and scan targets
# ----------------------------------------------------------------------------

# The level's settings are read as well, to see that the flow asks for the
# targets. A miss ends the run with exit status 1.

set level     $::env(CHECK_LEVEL)
set level_dir $::env(CHECK_LEVEL_DIR)
source $level_dir/settings.tcl
if {[file exists $level_dir/scan.tcl]} {
  source $level_dir/scan.tcl
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set tolerance 0.1

# ---- Targets ----
set targets {
  spgemm_tile {
    die {563.2 409.6} bump_pitch 25.6 route_top M7 supply_layers {M8 M9} chains 17
    pe_y 115.13 channels {4.0 63.2 4.0} north_strip 8.0 side_strip 5.2 pe_count 4
  }
  spgemm_pe {
    die {120.4 286.47} route_top M5 chains 4 utilization 54.0 utilization_band 6.0
    side_pin_height 30.0
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# ---- Results ----
set results {}
set misses 0
proc result {ok name detail} {
  global results misses
  lappend results [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr misses }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc near {a b} {
  expr {abs($a - $b) <= $::tolerance}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}}
}

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

proc layer_level {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# ---- Die ----
set die [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
lassign [dict get $target die] want_width want_height
result [expr {[near $width $want_width] && [near $height $want_height]}] die \
  "$width x $height um, target $want_width x $want_height"

if {[dict exists $target bump_pitch]} {
  set pitch [dict get $target bump_pitch]
  set ok 1
  set counts {}
  foreach length [list $width $height] {
    set count [expr {round($length / $pitch)}]
    lappend counts $count
    if {![near $length [expr {$count * $pitch}]] || $count % 2} { set ok 0 }
  }
  result $ok bump_pitches "[join $counts { x }] pitches of $pitch um, each an even whole number"
}

# ---- Routing layers ----
set route_top_target [dict get $target route_top]
result [expr {$route_top eq $route_top_target}] route_layers_setting \
  "flow routes to $route_top, target $route_top_target"

set highest ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$highest eq "" || [layer_level $name] > [layer_level $highest]} { set highest $name }
    }
  }
}
result [expr {$highest ne "" && [layer_level $highest] <= [layer_level $route_top_target]}] route_layers_pins \
  "highest signal pin on $highest, limit $route_top_target"

if {[dict exists $target supply_layers]} {
  set supply_layers {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  set missing {}
  foreach layer [dict get $target supply_layers] {
    if {![dict exists $supply_layers $layer]} { lappend missing $layer }
  }
  result [expr {![llength $missing]}] supply_layers \
    "grid on [lsort [dict keys $supply_layers]], missing [expr {[llength $missing] ? $missing : {none}}]"
}

# ---- Macros, keep-outs ----
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
    [expr {[microns [$box xMax]] + $macro_halo_x}] [expr {[microns [$box yMax]] + $macro_halo_y}]]
}

set intruders 0
set first ""
foreach inst [$block getInsts] {
  if {![is_cell $inst] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $kx0 + 0.001 < $x1 && $y0 < $ky1 - 0.001 && $ky0 + 0.001 < $y1} {
      incr intruders
      if {$first eq ""} { set first "[$inst getName] in the keep-out of $name" }
      break
    }
  }
}
result [expr {!$intruders}] macro_keepouts \
  "$intruders cells within $macro_halo_x x $macro_halo_y um of a macro[expr {$intruders ? ", first $first" : ""}]"

# ---- Scan chains ----
# Each chain is followed from scan_in[k] through scan inputs, buffers and
# lockup latches, and through a partition from its scan_in[j] to its
# scan_out[j], until it reaches scan_out[k].
proc signal_terms {inst direction} {
  lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction ? $iterm : [continue]}
  }
}

# The next net of the chain and whether a flop was passed: the nearest scan
# input, partition chain, lockup latch or scan output port, searched through
# buffers and inverters that repair may have put on the way, one every few
# microns where a chain crosses a partition. A flop of the chain may also
# drive a data output port through its port buffer, which is not the chain.
proc next_net {start} {
  set queue [list $start]
  for {set depth 0} {$depth < 64 && [llength $queue]} {incr depth} {
    set following {}
    foreach net $queue {
      if {$net ne $start && [llength [lsearch -all -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] {scan_out*}]]} {
        return [list $net 0]
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set outputs [signal_terms $inst OUTPUT]
        if {$pin eq "SI"} {
          return [list [[lindex $outputs 0] getNet] 1]
        }
        if {[[$inst getMaster] isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            return [list [[$inst findITerm "scan_out\[$index\]"] getNet] 0]
          }
          continue
        }
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
        if {[info exists ::scan_lockup] && [[$inst getMaster] getName] eq $::scan_lockup} {
          return [list [[lindex $outputs 0] getNet] 0]
        }
        if {[llength [signal_terms $inst INPUT]] == 1} {
          lappend following [[lindex $outputs 0] getNet]
        }
      }
    }
    set queue $following
  }
  return {NULL 0}
}

set chains 0
set chain_notes {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net  [[$block findBTerm "scan_in\[$k\]"] getNet]
  set end  "scan_out\[$k\]"
  set flops 0
  set reached 0
  for {set step 0} {$net ne "NULL" && $step < 200000} {incr step} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $end] >= 0} {
      set reached 1
      break
    }
    lassign [next_net $net] net flop
    incr flops $flop
  }
  if {$reached && $flops} { incr chains }
  lappend chain_notes "$k:[expr {$reached ? $flops : {open}}]"
}
set chain_target [dict get $target chains]
result [expr {$chains == $chain_target && $scan_chains == $chain_target}] scan_chains \
  "$chains chains traced, settings ask $scan_chains, target $chain_target (flops [join $chain_notes { }])"

# ---- Partition ----
if {$level eq "spgemm_pe"} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  set want [dict get $target utilization]
  set band [dict get $target utilization_band]
  result [expr {abs($utilization - $want) <= $band}] utilization \
    [format "%.1f %% of the core, target %.0f +- %.0f" $utilization $want $band]

  # queue macros: lane 0 in the mirrored west column, lane 1 in the east
  set wrong {}
  set found 0
  foreach inst $macros {
    if {![regexp $macro_pattern [$inst getName] -> lane queue]} continue
    incr found
    set want_orient [expr {$lane == 0 ? "MY" : "R0"}]
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
    set west [expr {$centre < [$die dx] / 2.0}]
    if {[$inst getOrient] ne $want_orient || $west != ($lane == 0)} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {$found && ![llength $wrong]}] macro_orientation \
    "$found queue macros, west column MY and east R0[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

  # pins: south edge on M5, or M4 on the lowest part of a side edge
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $bterm] x0 y0 x1 y1
    set layer [pin_layer $bterm]
    set south [expr {$y0 <= $tolerance && $layer eq "M5"}]
    set side  [expr {($x0 <= $tolerance || $x1 >= $width - $tolerance) && $layer eq "M4" &&
                     $y1 <= [dict get $target side_pin_height]}]
    if {!$south && !$side} { lappend wrong [$bterm getName] }
  }
  result [expr {![llength $wrong]}] pin_sides \
    "[llength $wrong] pins off the south edge[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"
}

# ---- Top ----
if {$level eq "spgemm_tile"} {
  # partition row
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $pe_master} {
      lappend partitions [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set partitions [lmap entry [lsort -real -index 0 $partitions] { lindex $entry 1 }]
  set names [lmap inst $partitions { $inst getName }]
  result [expr {$names eq $pe_instances}] partition_order "west to east: $names"

  set ok [expr {[llength $partitions] == [dict get $target pe_count]}]
  set gaps {}
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if {![near [microns [$box yMin]] [dict get $target pe_y]] || [$inst getOrient] ne "R0"} { set ok 0 }
    if {$previous ne ""} { lappend gaps [format %.3f [microns [expr {[$box xMin] - [$previous xMax]}]]] }
    set previous $box
  }
  foreach gap $gaps want [dict get $target channels] {
    if {$gap eq "" || $want eq "" || ![near $gap $want]} { set ok 0 }
  }
  set north [microns [expr {[$die yMax] - [[[lindex $partitions 0] getBBox] yMax]}]]
  set west  [microns [[[lindex $partitions 0] getBBox] xMin]]
  set east  [microns [expr {[$die xMax] - [[[lindex $partitions end] getBBox] xMax]}]]
  if {![near $north [dict get $target north_strip]] || ![near $west [dict get $target side_strip]] ||
      ![near $east [dict get $target side_strip]]} { set ok 0 }
  result $ok partition_row [format "R0 at y %.3f, channels %s, north strip %.3f, side strips %.3f and %.3f" \
    [microns [[[lindex $partitions 0] getBBox] yMin]] $gaps $north $west $east]

  # partition pins face the south band
  set off 0
  foreach inst $partitions {
    set bottom [[$inst getBBox] yMin]
    foreach iterm [signal_terms $inst INPUT] {
      if {[microns [expr {[[$iterm getBBox] yMin] - $bottom}]] > 1.0} { incr off }
    }
    foreach iterm [signal_terms $inst OUTPUT] {
      if {[microns [expr {[[$iterm getBBox] yMin] - $bottom}]] > 1.0} { incr off }
    }
  }
  result [expr {!$off}] partition_pins "$off partition pins away from the south edge"

  # reorder buffer macros under their PE, facing the logic between them
  set wrong {}
  set found 0
  foreach inst $macros {
    if {![regexp $rob_pattern [plain_name $inst] -> channel half]} continue
    incr found
    set box [$inst getBBox]
    set pe_box [[lindex $partitions $channel] getBBox]
    set want_orient [expr {$half eq "low" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want_orient || [$box xMin] < [$pe_box xMin] || [$box xMax] > [$pe_box xMax] ||
        [microns [$box yMax]] > [dict get $target pe_y]} {
      lappend wrong "[plain_name $inst] [$inst getOrient]"
    }
  }
  result [expr {$found == 8 && ![llength $wrong]}] macro_orientation \
    "$found buffer macros, low half MY and high half R0 under their PE[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

  # memory interface and reorder buffer logic under its own PE, within half
  # a narrow channel of its edges, or out to the die's edge for the outer two
  set stray 0
  set first ""
  set reach [expr {round(2.1 * $dbu)}]
  set last [expr {[llength $partitions] - 1}]
  foreach inst [$block getInsts] {
    if {![regexp {^g_channel\[(\d)\]\.u_(chan_if|rob)\.} [plain_name $inst] -> channel] ||
        [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pe_box [[lindex $partitions $channel] getBBox]
    set west [expr {$channel == 0 ? [$die xMin] : [$pe_box xMin] - $reach}]
    set east [expr {$channel == $last ? [$die xMax] : [$pe_box xMax] + $reach}]
    if {[$box xMin] < $west || [$box xMax] > $east || [$box yMax] > [$pe_box yMin]} {
      incr stray
      if {$first eq ""} { set first [plain_name $inst] }
    }
  }
  result [expr {!$stray}] channel_regions \
    "$stray channel cells outside the band under their PE[expr {$stray ? ", first $first" : ""}]"

  # narrow channels carry routing only
  set inside 0
  for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
    if {[lindex [dict get $target channels] $index] > 4.0} continue
    set x0 [[[lindex $partitions $index] getBBox] xMax]
    set x1 [[[lindex $partitions [expr {$index + 1}]] getBBox] xMin]
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMax] > [[[lindex $partitions 0] getBBox] yMin] &&
          [$box yMin] < [[[lindex $partitions 0] getBBox] yMax]} { incr inside }
    }
  }
  result [expr {!$inside}] routing_channels "$inside cells in the 4 um channels"

  # link registers in the middle channel, AHB-Lite registers in the north strip
  set middle_x0 [[[lindex $partitions 1] getBBox] xMax]
  set middle_x1 [[[lindex $partitions 2] getBBox] xMin]
  set north_y   [[[lindex $partitions 0] getBBox] yMax]
  set stray_link 0
  set stray_ahb  0
  foreach inst [$block getInsts] {
    set module [lindex [split [plain_name $inst] ./] 0]
    set box [$inst getBBox]
    if {$module eq "u_link_pipe" && ([$box xMin] < $middle_x0 || [$box xMax] > $middle_x1)} { incr stray_link }
    if {$module eq "u_ahb_regs" && [$box yMin] < $north_y} { incr stray_ahb }
  }
  result [expr {!$stray_link}] link_registers "$stray_link link cells outside the middle channel"
  result [expr {!$stray_ahb}] ahb_registers "$stray_ahb AHB-Lite cells outside the north strip"

  # pin sides
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_box $bterm] x0 y0 x1 y1
    set layer [pin_layer $bterm]
    if {[regexp {^mem(\d)_} $name -> channel]} {
      set pe_box [[lindex $partitions $channel] getBBox]
      set ok [expr {$y0 <= $tolerance && $layer in {M5 M7} &&
                    $x0 >= [microns [$pe_box xMin]] && $x1 <= [microns [$pe_box xMax]]}]
    } elseif {[string match link_w_* $name]} {
      set ok [expr {$x0 <= $tolerance && $layer in {M6 M4}}]
    } elseif {[string match link_e_* $name]} {
      set ok [expr {$x1 >= $width - $tolerance && $layer in {M6 M4}}]
    } else {
      set ok [expr {$y1 >= $height - $tolerance}]
    }
    if {!$ok} { lappend wrong "$name ($layer at [format %.2f,%.2f $x0 $y0])" }
  }
  result [expr {![llength $wrong]}] pin_sides \
    "[llength $wrong] pins off their edge[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"

  # link bit n level on both edges
  set uneven {}
  for {set bit 0} {[$block findBTerm "link_w_in\[$bit\]"] ne "NULL"} {incr bit} {
    foreach {a b} {link_w_in link_e_out link_e_in link_w_out} {
      set ya [lindex [pin_box [$block findBTerm "$a\[$bit\]"]] 1]
      set yb [lindex [pin_box [$block findBTerm "$b\[$bit\]"]] 1]
      if {abs($ya - $yb) > 0.0005} { lappend uneven "$a\[$bit\]" }
    }
  }
  result [expr {$bit && ![llength $uneven]}] link_alignment \
    "$bit bits, [llength $uneven] pairs at different heights[expr {[llength $uneven] ? ", first [lindex $uneven 0]" : ""}]"

  # south band use of its rows
  set band [expr {round(([dict get $target pe_y] - $macro_halo_y) * $dbu)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [[$inst getBBox] yMax] > $band} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set rows [expr {[$core dx] * double($band - [$core yMin])}]
  lappend results [format "%-4s %-24s %.1f %% of the south band" INFO south_band_util [expr {100 * $used / $rows}]]
}

# ---- Report ----
set text [join $results \n]
puts $text
if {[info exists ::env(CHECK_REPORT)]} {
  set file [open $::env(CHECK_REPORT) w]
  puts $file $text
  close $file
}
if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all targets met"

# ----------------------------------------------------------------------------
# check_handoff.tcl  Hand-off views read back by the timer
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl

set folder $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set top    $::env(HANDOFF_TOP)
set part   $::env(HANDOFF_PART)
set out    $::env(HANDOFF_OUT)
set names  $out/netlist_names.txt

# ---- Results ----
set misses 0
proc result {ok name detail} {
  global misses
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr misses }
}

proc finish {} {
  global misses part
  puts [format "%-4s %-16s %s" [expr {$misses ? "FAIL" : "PASS"}] "check $part" "$misses failed"]
  exit [expr {$misses > 0}]
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

# Ports of the netlist as the netlist session wrote them: {name direction}.
proc netlist_ports {} {
  global names
  set ports {}
  set handle [open $names]
  foreach line [split [read $handle] \n] {
    lassign [split $line " "] kind name direction
    if {$kind eq "port"} {
      dict set ports $name $direction
    }
  }
  close $handle
  return $ports
}

# Differences between two dicts of name and direction, at most five named.
proc compare_ports {expected found} {
  set faults {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend faults "$name is [dict get $found $name], not $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend faults "$name is no netlist port"
    }
  }
  return $faults
}

file mkdir $out
foreach file [glob -nocomplain -directory $folder *] {
  if {[file size $file] == 0} {
    result 0 input "[file tail $file] is empty"
  }
}

# ---- Netlist, parasitics and constraints ----
# The netlist is linked with the kit's cells and the macros' and
# partitions' hand-off views, every instance needs a timing view unless it
# is a filler or tap, and its names go to a file for the parasitics check.
if {$part eq "netlist"} {
  read_lefs
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {[catch {read_verilog $folder/$design.v; link_design $top} message]} {
    result 0 netlist "$design.v does not link: $message"
    finish
  }
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set untimed {}
  foreach master [dict keys $masters] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type ni {CORE_SPACER CORE_WELLTAP ENDCAP} && ![llength [get_lib_cells -quiet */$master]]} {
      lappend untimed $master
    }
  }
  result [expr {![llength $untimed]}] netlist \
    "[llength [$block getInsts]] instances of [dict size $masters] masters, [llength $untimed] without a timing view [lrange $untimed 0 4]"

  set handle [open $names w]
  foreach bterm [$block getBTerms] {
    puts $handle "port [$bterm getName] [string tolower [$bterm getIoType]]"
  }
  foreach net [$block getNets] {
    puts $handle "net [$net getName] [$net getSigType] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
  }
  foreach inst [$block getInsts] {
    puts $handle "inst [$inst getName] [[$inst getMaster] getName]"
  }
  foreach master [dict keys $masters] {
    puts $handle "pins $master [join [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] { $mterm getName }]]"
  }
  close $handle

  foreach corner $::env(HANDOFF_CORNERS) {
    set file ${design}_$corner.spef
    set ok [expr {![catch {read_spef $folder/$file} message]}]
    result $ok "spef $corner" [expr {$ok ? "$file read" : $message}]
  }
  foreach mode $::env(HANDOFF_MODES) {
    set file ${design}_$mode.sdc
    set ok [expr {![catch {flow::read_constraints $folder/$file} message]}]
    result $ok "sdc $mode" [expr {$ok ? "$file read, every query matched" : $message}]
  }
  finish
}

# ---- Liberty ----
# One corner's view alone in the session, holding the one cell, whose pins
# are the netlist's ports.
if {$part eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  set file ${design}_$corner.lib
  if {[catch {read_liberty $folder/$file} message]} {
    result 0 "liberty $corner" "$file does not read: $message"
    finish
  }
  set cells [get_lib_cells -quiet */*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $top} {
    result 0 "liberty $corner" "$file holds [llength $cells] cells, not $top alone"
    finish
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  set faults [compare_ports [netlist_ports] $pins]
  result [expr {![llength $faults]}] "liberty $corner" \
    "[dict size $pins] pins in [get_full_name [lindex $cells 0]], [llength $faults] differ from the netlist [lrange $faults 0 4]"
  finish
}

# ---- LEF and pin order ----
# The abstract's signal pins are the netlist's ports. Each line of the pin
# file names a pin of the abstract, on a layer of its shapes, with its
# centre inside one of them and on the edge nearest to it, in ascending
# order along each edge.
if {$part eq "lef"} {
  read_lefs
  if {[catch {read_lef $folder/$design.lef} message]} {
    result 0 lef "$design.lef does not read: $message"
    finish
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || ![$master isBlock]} {
    result 0 lef "$design.lef holds no block $top"
    finish
  }
  set unit  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $unit}]
  set height [expr {[$master getHeight] / $unit}]
  set pins {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        dict lappend shapes $name [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
      }
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins $name [string tolower [$mterm getIoType]]
    }
  }
  set faults [compare_ports [netlist_ports] $pins]
  result [expr {![llength $faults]}] lef \
    "$top $width x $height um, [dict size $pins] signal pins, [llength $faults] differ from the netlist [lrange $faults 0 4]"

  set faults {}
  set listed {}
  set last {}
  set count 0
  set handle [open $folder/${design}_pins.txt]
  gets $handle header
  if {[lrange $header 0 6] ne {order edge pin dir layer x_um y_um}} {
    lappend faults "no header line"
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 7} {
      lappend faults "unread line: $line"
      continue
    }
    lassign $line order edge name direction layer x y
    incr count
    dict set listed $name 1
    if {$order != $count} {
      lappend faults "line $count is numbered $order"
    }
    if {![dict exists $shapes $name]} {
      lappend faults "$name is no pin of the abstract"
      continue
    }
    set inside 0
    foreach shape [dict get $shapes $name] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && $x >= $x0 - 0.001 && $x <= $x1 + 0.001 && $y >= $y0 - 0.001 && $y <= $y1 + 0.001} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend faults "$name at ($x, $y) on $layer lies on no shape of its pin"
    }
    set nearest [lindex [lsort -real -stride 2 -index 0 [list $y S [expr {$height - $y}] N $x W [expr {$width - $x}] E]] 1]
    if {$nearest ne $edge} {
      lappend faults "$name is listed on edge $edge but lies nearest $nearest"
    }
    set along [expr {$edge in {S N} ? $x : $y}]
    if {[dict exists $last $edge] && $along < [dict get $last $edge] - 0.0005} {
      lappend faults "$name at $along um comes after [dict get $last $edge] um on edge $edge"
    }
    dict set last $edge $along
  }
  close $handle
  foreach name [dict keys $shapes] {
    if {![dict exists $listed $name]} {
      lappend faults "$name is not listed"
    }
  }
  result [expr {![llength $faults]}] "pin order" \
    "$count pins on [join [lsort [dict keys $last]] {, }], [llength $faults] faults [lrange $faults 0 4]"
  finish
}

error "unknown part $part"

# ----------------------------------------------------------------------------
# check_strap_ir.tcl  Drop along the partition's M5 straps between via stacks
# ----------------------------------------------------------------------------

# Read on the top's database: the straps are the partition's M5 supply
# pins, and the via stacks are the top's M5 to M6 cuts on them. A span
# between two stacks is fed from both ends and drops r i L^2 / 8 at its
# middle; the span past the last stack is fed from one end and drops
# r i L^2 / 2 at its tip. Each strap carries the current of the cells in
# its own pitch, as if the M1 and M2 rails shared none of it, which is
# pessimistic. The via stacks themselves are not counted. An end is held to
# half the spacing, which gives it the drop of a whole span.
set strap_layer  M5
set span_limit   15.0
set drop_share   2.5
set supply       0.63

# Power densities, both estimates: the highest density foreseen for the
# tile, over macro columns that stand back to back, and a queue macro's
# 3 mW at full activity over its own 16.72 x 42.0 um.
set densities [list \
  "tile peak"   3.8 \
  "queue macro" [expr {3.0e-3 / (16.72 * 42.0) * 1e6}]]

set db $::env(CHECK_DB)
if {![file exists $db]} {
  puts "FAIL strap_ir                 no database $db"
  exit 1
}
read_db $db
source $::env(CHECK_LEVEL_DIR)/settings.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set misses 0
proc result {ok name detail} {
  global misses
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr misses }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# ---- Sheet resistance ----
# The kit's technology LEF, where it gives RESISTANCE RPERSQ for the layer.
# The ASAP7 LEF gives none, so the layer's value in the database is taken
# instead: the kit's per-length estimate for a wire of minimum width, which
# the flow sets on the technology before it saves.
set sheet 0.0
set sheet_source ""
set file [open $::env(TECH_LEF)]
set lef [read $file]
close $file
if {[regexp "LAYER $strap_layer\\s.*?END $strap_layer\\s" $lef body] &&
    [regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $body -> value]} {
  set sheet $value
  set sheet_source "technology LEF"
} else {
  set sheet [[$tech findLayer $strap_layer] getResistance]
  set sheet_source "kit's wire estimate in the database, none in the technology LEF"
}
if {![string is double -strict $sheet] || $sheet <= 0} {
  result 0 strap_ir "no sheet resistance for $strap_layer"
  exit 1
}

# ---- Straps ----
# The partition's supply pins on the strap layer, in the partition's own
# coordinates; every partition stands in R0.
set master [[ord::get_db] findMaster $pe_master]
if {$master eq "NULL"} {
  result 0 strap_ir "no partition master $pe_master in [$block getName]"
  exit 1
}
set worst_drop 0.0
set worst_note ""
set worst_span 0.0
set worst_end  0.0
foreach net_name {VDD VSS} {
  set straps {}
  set mterm [$master findMTerm $net_name]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $strap_layer} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] < 2} {
    result 0 strap_ir "$pe_master has [llength $straps] $net_name straps on $strap_layer"
    exit 1
  }
  set straps [lsort -integer -index 0 $straps]
  set width  [microns [tcl::mathfunc::min {*}[lmap strap $straps { expr {[lindex $strap 2] - [lindex $strap 0]} }]]]
  set pitch  [microns [expr {([lindex $straps end 0] - [lindex $straps 0 0]) / ([llength $straps] - 1)}]]

  # via stacks of the net that land on the strap layer
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $strap_layer} continue
      lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # spans along each strap of each partition
  set longest_span 0.0
  set longest_end  0.0
  set bare 0
  foreach inst_name $pe_instances {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
      result 0 strap_ir "partition $inst_name missing or not in R0"
      exit 1
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set ys {}
      foreach stack $stacks {
        lassign $stack x y
        if {$x >= $origin_x + $x0 && $x <= $origin_x + $x1 && $y >= $origin_y + $y0 && $y <= $origin_y + $y1} {
          lappend ys [expr {$y - $origin_y}]
        }
      }
      if {![llength $ys]} {
        incr bare
        continue
      }
      set ys [lsort -integer -unique $ys]
      set longest_end [tcl::mathfunc::max $longest_end [microns [expr {[lindex $ys 0] - $y0}]] \
        [microns [expr {$y1 - [lindex $ys end]}]]]
      foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
        set longest_span [tcl::mathfunc::max $longest_span [microns [expr {$upper - $lower}]]]
      }
    }
  }
  if {$bare} {
    result 0 "strap_ir $net_name" "$bare straps of the partitions without a via stack"
    continue
  }
  result [expr {$longest_span <= $span_limit && $longest_end <= $span_limit / 2}] "via_spacing $net_name" \
    [format "longest span %.2f um between stacks, limit %.1f um; longest end %.2f um, limit %.1f um" \
      $longest_span $span_limit $longest_end [expr {$span_limit / 2}]]

  # ---- Drop ----
  set ohms_per_um [expr {$sheet / $width}]
  foreach {density_name density} $densities {
    set amps_per_um [expr {$density * 1e-6 * $pitch / $supply}]
    set span_drop   [expr {$ohms_per_um * $amps_per_um * $longest_span ** 2 / 8}]
    set end_drop    [expr {$ohms_per_um * $amps_per_um * $longest_end ** 2 / 2}]
    set drop        [tcl::mathfunc::max $span_drop $end_drop]
    puts [format "%-4s %-24s %s %.2f W/mm2: %.2f mV in a span, %.2f mV at an end, %.3f %% of %.2f V" \
      INFO "strap_ir $net_name" $density_name $density [expr {1e3 * $span_drop}] [expr {1e3 * $end_drop}] \
      [expr {100 * $drop / $supply}] $supply]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_note "$net_name, $density_name"
    }
  }
  puts [format "%-4s %-24s strap %.3f um wide at a pitch of %.3f um, %.3f ohm/sq (%s), %.2f ohm/um" \
    INFO "strap_ir $net_name" $width $pitch $sheet $sheet_source $ohms_per_um]
}

# ---- Result ----
if {$worst_note ne ""} {
  set percent [expr {100 * $worst_drop / $supply}]
  set left [expr {$percent < $drop_share ? [format "%.3f %%" [expr {$drop_share - $percent}]] : "nothing"}]
  result [expr {$percent <= $drop_share}] strap_ir \
    [format "%.3f %% (%s), estimate against the top's share of %.1f %%, %s left to the top's grid" \
      $percent $worst_note $drop_share $left]
}
exit [expr {$misses > 0}]

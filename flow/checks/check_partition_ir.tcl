# ----------------------------------------------------------------------------
# check_partition_ir.tcl  Top drop with partition current along its pins
# ----------------------------------------------------------------------------

# The partitions' supply pins are M5 straps over their whole height, and
# their rows draw current all along them. Each strap is cut into pieces no
# longer than the top's M8 pitch of one net, so that each holds about one
# of the top's via stacks. The solver joins the pieces at the instance's pin,
# so the partition's current divides among them by the grid's resistance
# to each. The drop along a strap between stacks is the strap check's.
# Each bump landing is a source.
set drop_limit   2.5
set supply       0.7
set rob_macro_mw 2.0

set misses 0
proc result {ok name detail} {
  global misses
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr misses }
}

foreach name {CHECK_DB CHECK_POWER CHECK_PARTITION_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result 0 partition_ir "no file for $name"
    exit 1
  }
}
if {![info exists ::env(CHECK_CUT_LEF)]} {
  result 0 partition_ir "no CHECK_CUT_LEF to write the cut master to"
  exit 1
}
source $::env(CHECK_LEVEL_DIR)/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- Cut master ----
# The cut copy of the partition's master is written as LEF and read in, so
# that it is a library cell like the original. It holds the supply pins
# only, which is all that the drop analysis reads.
set whole [[ord::get_db] findMaster $pe_master]
if {$whole eq "NULL"} {
  result 0 partition_ir "no partition master $pe_master"
  exit 1
}
set cut_name ${pe_master}_cut
set lef_path $::env(CHECK_CUT_LEF)
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO $cut_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.4f BY %.4f ;" [expr {[$whole getWidth] / double($dbu)}] \
  [expr {[$whole getHeight] / double($dbu)}]]
set piece [expr {round($m8_pitch * $dbu)}]
set pieces 0
foreach net_name {VDD VSS} use {POWER GROUND} {
  set mterm [$whole findMTerm $net_name]
  if {$mterm eq "NULL"} {
    result 0 partition_ir "$pe_master has no $net_name pin"
    exit 1
  }
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      set y0 [$box yMin]
      set height [expr {[$box yMax] - $y0}]
      set count [expr {max(1, int(ceil(double($height) / $piece)))}]
      for {set index 0} {$index < $count} {incr index} {
        puts $lef [format "        RECT %.4f %.4f %.4f %.4f ;" [expr {[$box xMin] / double($dbu)}] \
          [expr {($y0 + $index * $height / $count) / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {($y0 + ($index + 1) * $height / $count) / double($dbu)}]]
        incr pieces
      }
    }
  }
  puts $lef "    END\n  END $net_name"
}
puts $lef "END $cut_name\nEND LIBRARY"
close $lef
read_lef $lef_path
set cut [[ord::get_db] findMaster $cut_name]
if {$cut eq "NULL"} {
  result 0 partition_ir "no master $cut_name after reading $lef_path"
  exit 1
}

# ---- Swap ----
# Nothing is written back, so the ports' nets may lose their hold.
foreach inst_name $pe_instances {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    result 0 partition_ir "no partition $inst_name"
    exit 1
  }
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $cut $inst_name]
  $inst setOrient $orient
  $inst setLocation {*}$origin
  $inst setPlacementStatus FIRM
  foreach net_name {VDD VSS} {
    odb::dbITerm_connect [$inst findITerm $net_name] [$block findNet $net_name]
  }
}
puts [format "INFO %-24s %d supply pin pieces of at most %.1f um in each of %d partitions" \
  partition_ir $pieces $m8_pitch [llength $pe_instances]]

# ---- Power ----
# Cell power as the power check of sign-off wrote it, each partition at its
# own run's figure, and each reorder buffer macro at the specification's
# full-activity estimate, which that figure leaves out.
set file [open $::env(CHECK_PARTITION_REPORT)]
set report [read $file]
close $file
foreach {figure variable} {power_mw partition_mw ir_drop_mv partition_drop_mv} {
  if {![regexp "\"$figure\":\\s*(\[0-9.eE+-\]+)" $report -> $variable]} {
    result 0 partition_ir "no $figure in $::env(CHECK_PARTITION_REPORT)"
    exit 1
  }
}
set extra_mw [dict create $pe_master $partition_mw $rob_master $rob_macro_mw]

set file [open $::env(CHECK_POWER)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  result 0 partition_ir "unexpected header in $::env(CHECK_POWER): $header"
  exit 1
}
set listed 0
set total 0.0
while {[gets $file line] >= 0} {
  lassign [split $line \t] inst_name master_name - - - watts
  if {![string is double -strict $watts]} {
    result 0 partition_ir "unparsed line in $::env(CHECK_POWER): $line"
    exit 1
  }
  if {[dict exists $extra_mw $master_name]} {
    set watts [expr {$watts + 1e-3 * [dict get $extra_mw $master_name]}]
  }
  if {$watts <= 0} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    result 0 partition_ir "instance $inst_name of the power figures is not in the layout"
    exit 1
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr listed
}
close $file
puts [format "INFO %-24s %d instances, %.1f mW, each partition at %.1f mW" \
  partition_ir $listed [expr {1e3 * $total}] $partition_mw]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net_name {VDD VSS} volts [list $supply 0] {
  # one source for each bump, the square of its landing
  set sources [file rootname $::env(CHECK_CUT_LEF)].$net_name.vsrc
  set file [open $sources w]
  set bumps 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $file [format "%.3f, %.3f, %.3f, %s" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {max([$box dx], [$box dy]) / double($dbu)}] $volts]
      incr bumps
    }
  }
  close $file
  if {!$bumps} {
    result 0 "partition_ir $net_name" "no bump landings on $net_name"
    continue
  }
  puts [format "INFO %-24s %d bump landings as sources" "partition_ir $net_name" $bumps]

  set voltages [file rootname $::env(CHECK_CUT_LEF)].$net_name.csv
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # worst pin of the net, and the worst pin of each partition
  if {![file exists $voltages]} {
    result 0 "partition_ir $net_name" "no voltage file"
    continue
  }
  set file [open $voltages]
  gets $file header
  set worst 0.0
  set worst_pin ""
  set partition_worst 0.0
  set partition_pins 0
  set pins 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      result 0 "partition_ir $net_name" "unparsed line in $voltages: $line"
      exit 1
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin [lrange $fields 0 end-1]
    }
    if {[lsearch -exact $pe_instances [lindex $fields 0]] >= 0} {
      set partition_worst [expr {max($partition_worst, $drop)}]
      incr partition_pins
    }
    incr pins
  }
  close $file
  if {!$pins} {
    result 0 "partition_ir $net_name" "no pins in $voltages"
    continue
  }
  if {!$partition_pins} {
    result 0 "partition_ir $net_name" "no partition pin in $voltages"
    continue
  }

  # The partition's own drop, from its own run, adds to the top's at its
  # pins. The worst pin of the whole die is shown, and judged by sign-off.
  puts [format "INFO %-24s die's worst %.2f %% (%.2f mV at %s)" "partition_ir $net_name" \
    [expr {100 * $worst / $supply}] [expr {1e3 * $worst}] [join $worst_pin " "]]
  set total [expr {$partition_worst + 1e-3 * $partition_drop_mv}]
  set percent [expr {100 * $total / $supply}]
  result [expr {$percent <= $drop_limit}] "partition_ir $net_name" \
    [format "%.2f %% (%.2f mV at the partitions' pins and %.2f mV inside), limit %.1f %%" \
      $percent [expr {1e3 * $partition_worst}] $partition_drop_mv $drop_limit]
}
exit [expr {$misses > 0}]

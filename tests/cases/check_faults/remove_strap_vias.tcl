# ----------------------------------------------------------------------------
# remove_strap_vias.tcl  Copy of the top with VDD strap vias removed
# ----------------------------------------------------------------------------

# The top's VDD vias from M5 up are deleted over the middle half of each
# partition's height. Each M5 strap then keeps its stacks near the
# partition's ends only, and the span between them, over 100 um against
# the 12.8 um of the grid, puts the drop estimate of the strap check far
# over its limit. VSS is left whole.
set net_name    VDD
set strap_layer M5

set input  $::env(FAULT_INPUT)
set output $::env(FAULT_OUTPUT)
if {![file exists $input]} {
  puts "FAULT strap_ir no database $input"
  exit 1
}
read_db $input
source $::env(FAULT_LEVEL_DIR)/settings.tcl
set block [ord::get_db_block]

# ---- Middle bands ----
set bands {}
foreach inst_name $pe_instances {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "FAULT strap_ir no partition $inst_name in [$block getName]"
    exit 1
  }
  set box [$inst getBBox]
  set quarter [expr {([$box yMax] - [$box yMin]) / 4}]
  lappend bands [list [$box xMin] [expr {[$box yMin] + $quarter}] [$box xMax] [expr {[$box yMax] - $quarter}]]
}

# ---- Remove ----
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "FAULT strap_ir no net $net_name in [$block getName]"
  exit 1
}
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $strap_layer} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}

if {!$removed} {
  puts "FAULT strap_ir no $net_name via on $strap_layer over the partitions of [$block getName]"
  exit 1
}
puts [format "FAULT strap_ir %d %s vias from %s up removed over %d partitions of %s" \
  $removed $net_name $strap_layer [llength $bands] [$block getName]]
write_db $output

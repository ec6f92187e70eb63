# ----------------------------------------------------------------------------
# check_utilization.tcl  PE partition utilization against its start value
# ----------------------------------------------------------------------------

# Partitions start at 54% of their core, cells and macros alike.
# The band of 6 points either way is the one that the floorplan check holds
# in CI: below it the outline is larger than the design needs and is
# derived again, and above it the clock tree, hold repair and ECO have
# no room left.
set start 54.0
set band  6.0

set db $::env(CHECK_DB)
if {![file exists $db]} {
  puts "FAIL utilization              no database $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Areas ----
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

if {!$cells || $core_area <= 0} {
  puts "FAIL utilization              no cells or no core in [$block getName]"
  exit 1
}

# ---- Result ----
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set ok [expr {abs($utilization - $start) <= $band}]
puts [format "%-4s %-24s %.1f %% of %.0f um2 of core, start value %.0f %%, band %.0f to %.0f %%" \
  [expr {$ok ? "PASS" : "FAIL"}] utilization $utilization $core_area $start [expr {$start - $band}] [expr {$start + $band}]]
puts [format "%-4s %-24s %.0f um2 in %d cells, %.0f um2 of macros, %.0f um2 of taps and end caps" \
  INFO areas $cell_area $cells $macro_area $tap_area]
exit [expr {!$ok}]

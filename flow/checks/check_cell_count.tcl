# ----------------------------------------------------------------------------
# check_cell_count.tcl  Placed cells of the whole tile against the estimate
# ----------------------------------------------------------------------------

# A run on the partition writes its count to CHECK_FIGURES. A run on the
# top reads that count from CHECK_PARTITION_FIGURES and adds one copy for
# each placed partition.
#
# The estimate of 104,000 cells (22,000 for each PE, 16,000 for the top)
# came before synthesis. The sign-off limits allow each level 1.5 times its
# ceiling of twice that estimate, so 3 times the estimate in all, and the
# tile is held to the same factor. Only a count beyond it fails.
set estimate 104000
set factor   3.0

set db $::env(CHECK_DB)
if {![file exists $db]} {
  puts "FAIL placed_cells             no database $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]

# ---- Count ----
# Standard cells other than taps, end caps and fillers; macros and
# partitions apart.
set cells    0
set unplaced 0
set blocks   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend blocks [$master getName] [$inst getName]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {![$inst isPlaced]} { incr unplaced }
}
set level [$block getName]
if {!$cells || $unplaced} {
  puts "FAIL placed_cells             $level: $cells cells, $unplaced of them unplaced"
  exit 1
}

# ---- Partition ----
if {![info exists ::env(CHECK_PARTITION_FIGURES)]} {
  set file [open $::env(CHECK_FIGURES) w]
  puts $file "$level $cells"
  close $file
  puts [format "%-4s %-24s %s: %d placed cells" INFO placed_cells $level $cells]
  exit 0
}

# ---- Top ----
set figures $::env(CHECK_PARTITION_FIGURES)
set text ""
if {[file exists $figures]} {
  set file [open $figures]
  set text [string trim [read $file]]
  close $file
}
if {![regexp {^(\S+) (\d+)$} $text -> partition partition_cells]} {
  puts "FAIL placed_cells             no partition count in $figures"
  exit 1
}
if {![dict exists $blocks $partition]} {
  puts "FAIL placed_cells             $level holds no instance of $partition"
  exit 1
}
set copies [llength [dict get $blocks $partition]]
set total  [expr {$copies * $partition_cells + $cells}]
set ratio  [expr {double($total) / $estimate}]
set ok     [expr {$ratio <= $factor}]
puts [format "%-4s %-24s %d = %d x %d (%s) + %d (%s), %.2f times the estimate of %d, limit %.1f times" \
  [expr {$ok ? "PASS" : "FAIL"}] placed_cells $total $copies $partition_cells $partition $cells $level \
  $ratio $estimate $factor]
exit [expr {!$ok}]

# ----------------------------------------------------------------------------
# remove_cells.tcl  Copy of a placed partition with half its cells
# ----------------------------------------------------------------------------

# Every second standard cell is deleted, nets and all, while the macros and
# taps stay. Half the cell area puts the partition far below the band of
# the utilization check.
set input  $::env(FAULT_INPUT)
set output $::env(FAULT_OUTPUT)
if {![file exists $input]} {
  puts "FAULT utilization no database $input"
  exit 1
}
read_db $input
set block [ord::get_db_block]

# ---- Remove ----
set cells   0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[incr cells] % 2} continue
  if {[$inst isDoNotTouch] || [catch {odb::dbInst_destroy $inst}]} continue
  incr removed
}

if {!$removed} {
  puts "FAULT utilization no cell of $cells removed from [$block getName]"
  exit 1
}
puts [format "FAULT utilization %d of %d cells removed from %s" $removed $cells [$block getName]]
write_db $output

# ----------------------------------------------------------------------------
# add_buffers.tcl  Copy of a placed partition with extra buffers
# ----------------------------------------------------------------------------

# 80,000 buffers in each of the four PE copies are 320,000 cells, more than
# the tile's limit of three times its estimate of 104,000 on their own, so
# the copy fails the cell count check whatever the design's own count. They
# are left unconnected and stacked at the core's corner, since the check
# counts placed cells and looks at no location.
set extra_buffers 80000
set buffer_master BUFx2_ASAP7_75t_R

set input  $::env(FAULT_INPUT)
set output $::env(FAULT_OUTPUT)
if {![file exists $input]} {
  puts "FAULT cell_count no database $input"
  exit 1
}
read_db $input
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $buffer_master]
if {$master eq "NULL"} {
  puts "FAULT cell_count no master $buffer_master in [$block getName]"
  exit 1
}

# ---- Add ----
set core [$block getCoreArea]
for {set i 0} {$i < $extra_buffers} {incr i} {
  set inst [odb::dbInst_create $block $master fault_buffer_$i]
  if {$inst eq "NULL"} {
    puts "FAULT cell_count buffer $i not created in [$block getName]"
    exit 1
  }
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

puts [format "FAULT cell_count %d placed %s added to %s" $extra_buffers $buffer_master [$block getName]]
write_db $output

# ----------------------------------------------------------------------------
# swap_to_slvt.tcl  Copy of a placed level with most cells SLVT
# ----------------------------------------------------------------------------

# Three cells in five go to their SLVT twin, which puts the share near 60%,
# well over the limit of the SLVT check. The twins have the same footprint,
# so placement stays legal.
set swap_of_five 3

set input  $::env(FAULT_INPUT)
set output $::env(FAULT_OUTPUT)
if {![file exists $input]} {
  puts "FAULT slvt no database $input"
  exit 1
}
read_db $input
read_lef $::env(FAULT_LEF)

set db    [ord::get_db]
set block [ord::get_db_block]

# ---- Swap ----
set cells   0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {$cells % 5 >= $swap_of_five} continue
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [catch {$inst swapMaster $twin}]} continue
  incr swapped
}

if {!$swapped} {
  puts "FAULT slvt no cell of $cells swapped in [$block getName]"
  exit 1
}
puts [format "FAULT slvt %d of %d cells swapped to SLVT in %s" $swapped $cells [$block getName]]
write_db $output

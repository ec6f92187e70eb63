# ----------------------------------------------------------------------------
# check_slvt.tcl  Share of SLVT cells in a placed level
# ----------------------------------------------------------------------------

set limit 35.0

set db $::env(CHECK_DB)
if {![file exists $db]} {
  puts "FAIL slvt_share               no database $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]

# ---- Count by threshold voltage ----
# Taps, end caps, fillers and macros are left out; the suffix of the
# kit's cell names gives the threshold voltage (_R, _L, _SL, _SRAM).
set cells    0
set unplaced 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {![$inst isPlaced]} { incr unplaced }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { set flavour other }
  dict incr flavours $flavour
}

if {!$cells} {
  puts "FAIL slvt_share               no standard cells in [$block getName]"
  exit 1
}
if {$unplaced} {
  puts "FAIL slvt_share               $unplaced of $cells cells unplaced, not a placed database"
  exit 1
}

# ---- Result ----
set slvt  [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set split [join [lmap {flavour count} [lsort -stride 2 $flavours] { list $flavour $count }] {, }]
set ok    [expr {$share <= $limit}]
puts [format "%-4s %-24s %.1f %% SLVT (%d of %d cells), limit %.0f %%; by suffix %s" \
  [expr {$ok ? "PASS" : "FAIL"}] slvt_share $share $slvt $cells $limit $split]
exit [expr {!$ok}]

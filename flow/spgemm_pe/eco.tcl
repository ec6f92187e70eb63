# ----------------------------------------------------------------------------
# eco.tcl  PE zero-drop change built from spare cells
# ----------------------------------------------------------------------------

# In each lane the output valid register no longer sets on a last-pass
# element of +0 or -0. Such an element is taken when the enable of the
# output value registers is high, never with send_start and only while the
# output is free, so the old D input is then 1 and the new one 0:
#   out_valid.D = D & !(enable & !combined_entry[56] & combined_entry[30:23] == 0)
# The entry bits come from registers with only an inverted output (QN),
# so the zero test is an AND of their QN nets.
set eco_lanes     2
set eco_exponent  {23 24 25 26 27 28 29 30}
set eco_marker    56
set eco_valid     out_valid
set eco_value     {out_value[30]}

# ---- Registers ----
# Names are compared without the escapes that the netlist writer adds. The
# last combine level and the last stage of its key pipeline are the
# highest indices found.
set eco_flops {}
set eco_level -1
set eco_stage -1
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.(.*)\$} $name -> lane rest]} continue
  if {[regexp {^g_level\[(\d+)\]\.u_level\.u_add\.sum\[(\d+)\]$} $rest -> level bit]} {
    dict set eco_flops $lane $level sum $bit $inst
    set eco_level [expr {max($eco_level, $level)}]
  } elseif {[regexp {^g_level\[(\d+)\]\.u_level\.side_key\[(\d+)\]\[(\d+)\]$} $rest -> level stage bit]} {
    dict set eco_flops $lane $level key $stage $bit $inst
    set eco_stage [expr {max($eco_stage, $stage)}]
  } elseif {$rest eq $eco_valid || $rest eq $eco_value} {
    dict set eco_flops $lane $rest $inst
  }
}
puts "eco: last combine level $eco_level, key stage $eco_stage"

proc eco::qn_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$inst findITerm Q] ne "NULL"} {
    error "eco: [$inst getName] has no single QN output"
  }
  return [$iterm getNet]
}

# ---- Build per lane ----
# Leaves first. An input names a net or an earlier gate, and the last gate
# takes over the register's D pin.
for {set lane 0} {$lane < $eco_lanes} {incr lane} {
  set flops [dict get $eco_flops $lane]
  set valid [dict get $flops $eco_valid]
  set value [dict get $flops $eco_value]
  set last  [dict get $flops $eco_level]

  # enable of the output value registers
  set gate [[[$value findITerm CLK] getNet] getFirstOutput]
  if {$gate eq "NULL" || [[$gate getInst] findITerm ENA] eq "NULL"} {
    error "eco: lane $lane output value clock has no clock gate"
  }
  set enable [[[$gate getInst] findITerm ENA] getNet]

  set bits {}
  foreach bit $eco_exponent {
    lappend bits [eco::qn_net [dict get $last sum $bit]]
  }
  set marker [eco::qn_net [dict get $last key $eco_stage [expr {$eco_marker - 32}]]]
  set old_d  [[$valid findITerm D] getNet]
  puts "eco: lane $lane valid [$valid getName] D [$old_d getName] enable [$enable getName]"

  set prefix eco_zero_${lane}
  eco::gate ${prefix}_0 NAND2x1_ASAP7_75t_R [list A [lindex $bits 0] B [lindex $bits 1]]
  eco::gate ${prefix}_1 NAND2x1_ASAP7_75t_R [list A [lindex $bits 2] B [lindex $bits 3]]
  eco::gate ${prefix}_2 NAND2x1_ASAP7_75t_R [list A [lindex $bits 4] B [lindex $bits 5]]
  eco::gate ${prefix}_3 NAND2x1_ASAP7_75t_R [list A [lindex $bits 6] B [lindex $bits 7]]
  eco::gate ${prefix}_4 NAND2x1_ASAP7_75t_R [list A $marker B $enable]
  eco::gate ${prefix}_5 NOR2x1_ASAP7_75t_R  [list A ${prefix}_0 B ${prefix}_1]
  eco::gate ${prefix}_6 NOR2x1_ASAP7_75t_R  [list A ${prefix}_2 B ${prefix}_3]
  eco::gate ${prefix}_7 NAND2x1_ASAP7_75t_R [list A ${prefix}_5 B ${prefix}_6]
  eco::gate ${prefix}_8 OA21x2_ASAP7_75t_R  [list A1 ${prefix}_7 A2 ${prefix}_4 B $old_d] [$valid findITerm D]
}

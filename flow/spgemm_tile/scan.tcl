# ----------------------------------------------------------------------------
# scan.tcl  Tile top scan flops, chains and lockup latches
# ----------------------------------------------------------------------------

# ---- Twins ----
# Plain flop, then its scan twin and the output pin that the twin's QN takes
# over.
set scan_twins {}
foreach vt {R L} {
  foreach size {1 2 3} {
    dict set scan_twins DFFHQNx${size}_ASAP7_75t_$vt [list SDFHx${size}_ASAP7_75t_$vt QN]
    dict set scan_twins DFFLQNx${size}_ASAP7_75t_$vt [list SDFLx${size}_ASAP7_75t_$vt QN]
  }
  dict set scan_twins DFFHQx4_ASAP7_75t_$vt [list SDFHx4_ASAP7_75t_$vt Q]
  dict set scan_twins DFFLQx4_ASAP7_75t_$vt [list SDFLx4_ASAP7_75t_$vt Q]
}

# ---- Ports and cells ----
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_flop_pattern SDF*
set scan_gate_pattern ICG*
set scan_inverter     INVx2_ASAP7_75t_R
set scan_lockup       DLLx1_ASAP7_75t_R

# ---- Enable tree ----
# Spare flops hang on their cluster's tie cell. Nets of the scan_en tree
# drive at most this many pins, half the partition's figure: with 64, pins
# at the ends of the widest leaf nets broke the slew limit on the trial
# routes (run 32).
set scan_enable_exempt {spare_*}
set scan_enable_fanout 32

# ---- Chains ----
# Chain i, for i below 16, runs through a segment of top core flops, a
# lockup latch and then chain i mod 4 of PE i/4; chain 16 holds the
# ahb_clk flops. The synchronizer stages stay plain flops.
set scan_chains       17
set scan_core_chains  16
set scan_pe_chains    4
set scan_core_clock   clk
set scan_ahb_clock    hclk
set scan_exempt       {*u_sync_*stage1* *u_sync_*stage2*}
set scan_band         5.4

# ---- Chain order ----
# The flops behind one clock gate follow each other in a chain. Placement
# puts equal bits of a register file's entries side by side, so a chain in
# plain location order went from entry to entry, across a gated branch at
# almost every link, and the branches' skew then needed hold cells on
# 5,800 links (run 37). The gate's group moves as one unit at its centre;
# inside it, each flop goes to the nearest one left.
namespace eval tile {}

proc tile::gated_units {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  set units {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$net getName]
      }
    }
    if {$gate eq ""} {
      lappend units [list [list [list $inst $x $y]] $x $y]
    } else {
      dict lappend groups $gate [list $inst $x $y]
    }
  }
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend units [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $units
}

proc tile::nearest_walk {members x y} {
  set walk {}
  while {[llength $members]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $members $best] inst x y
    lappend walk $inst
    set members [lreplace $members $best $best]
  }
  return [list $walk $x $y]
}

# Same strips and bands as scan::order, dealt by flop count.
proc tile::gate_order {flops chains band} {
  set units [lsort -real -index 1 [tile::gated_units $flops]]
  set total [llength $flops]
  set strips [lrepeat $chains {}]
  set dealt 0
  foreach unit $units {
    set k [expr {min($chains - 1, $dealt * $chains / $total)}]
    lset strips $k [concat [lindex $strips $k] [list $unit]]
    incr dealt [llength [lindex $unit 0]]
  }
  set result {}
  foreach strip $strips {
    set count 0
    foreach unit $strip { incr count [llength [lindex $unit 0]] }
    set north {}
    set south {}
    set seen 0
    foreach unit $strip {
      lassign $unit members x y
      set row [expr {int($y / $band)}]
      if {$seen < $count / 2} {
        lappend north [list $members [expr {$row % 2 ? -$x : $x}] $row]
      } else {
        lappend south [list $members [expr {$row % 2 ? $x : -$x}] $row]
      }
      incr seen [llength $members]
    }
    set north [lsort -integer -index 2 [lsort -real -index 1 $north]]
    set south [lsort -integer -decreasing -index 2 [lsort -real -index 1 $south]]
    set chain {}
    set x 0.0
    set y 0.0
    foreach unit [concat $north $south] {
      set members [lindex $unit 0]
      if {![llength $chain]} {
        lassign [lindex $members 0] - x y
      }
      lassign [tile::nearest_walk $members $x $y] walk x y
      lappend chain {*}$walk
    }
    lappend result $chain
  }
  return $result
}

# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan flop swap and chain stitching by odb
# ----------------------------------------------------------------------------

namespace eval scan {}

proc scan::net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# New nets and cells take plain names: a bracket in a name that is not a
# bus bit is written escaped in Verilog, and the extracted parasitics and the
# power run then fail to match it.
proc scan::plain {name} {
  return [string map {[ _ ] {}} $name]
}

proc scan::new_net {name} {
  set block [ord::get_db_block]
  set name [plain $name]
  set net [$block findNet $name]
  set count 0
  while {$net ne "NULL"} {
    set net [$block findNet $name.[incr count]]
  }
  return [odb::dbNet_create $block [expr {$count ? "$name.$count" : $name}]]
}

proc scan::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# ---- Swap ----
# twins: {plain_master {scan_master output_pin}}. A plain flop with a Q
# output gets an inverter ahead of D, since every scan twin of the kit has
# only QN: QN of the twin then equals Q of the flop it replaces.
proc scan::swap_flops {twins exempt enable_port inverter} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable [net_of_port $enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $exempt {
      set skip [expr {$skip || [string match $pattern $name]}]
    }
    if {$skip} {
      lappend kept $name
      continue
    }
    lassign [dict get $twins $plain] twin output
    set data  [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$output eq "Q"} {
      set buffer [odb::dbInst_create $block [$db findMaster $inverter] [plain ${name}_d_inverter]]
      set inverted [new_net ${name}_d_inverted]
      [$buffer findITerm A] connect $data
      [$buffer findITerm Y] connect $inverted
      set data $inverted
    }
    [$flop findITerm D]   connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE]  connect $enable
    if {$out ne "NULL"} {
      [$flop findITerm QN] connect $out
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins, [llength $kept] exempt"
  return $swapped
}

proc scan::plain_flops {twins} {
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
      lappend left [$inst getName]
    }
  }
  return $left
}

# ---- Clock gates ----
# Every clock gate opens in shift, so its test enable is scan_en. Synthesis
# ties the test enable of the gates that it infers low; a tie cell left
# with no load goes with its net.
proc scan::tie_gates {pattern enable_port} {
  set enable [net_of_port $enable_port]
  set moved 0
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set old [$iterm getNet]
    if {$old ne $enable} {
      $iterm disconnect
      $iterm connect $enable
      if {$old ne "NULL"} {
        dict set left $old 1
      }
      incr moved
    }
  }
  set removed 0
  foreach net [dict keys $left] {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbNet_destroy $net
        odb::dbInst_destroy $driver
        incr removed
      }
    }
  }
  puts "scan: $moved clock gates moved onto $enable_port, $removed tie cells left without load removed"
}

# ---- Scan enable ----
# Every scan flop and clock gate but the exempt ones takes scan_en through
# buffers and inverter pairs alone, and no net of that tree drives more
# than max_fanout pins. Logic that reads scan_en is counted, not judged.
proc scan::check_enable {enable_port patterns exempt max_fanout report} {
  set block [ord::get_db_block]
  set reached {}
  set nets 0
  set largest 0
  set deepest 0
  set logic 0
  set queue [list [list [[$block findBTerm $enable_port] getNet] 0 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth inverted
    set queue [lrange $queue 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        if {$inverted} {
          flow::fault "scan enable of [$inst getName] is inverted"
        }
        dict set reached [$inst getName] 1
        continue
      }
      set inputs  [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
      if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        incr logic
        continue
      }
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend queue [list [[lindex $outputs 0] getNet] [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
    }
    set largest [expr {max($largest, $loads)}]
    set deepest [expr {max($deepest, $depth)}]
    if {$loads > $max_fanout} {
      flow::fault "scan enable net [$net getName] drives $loads pins, more than $max_fanout"
    }
  }
  set missed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set cell 0
    foreach pattern $patterns {
      set cell [expr {$cell || [string match $pattern $master]}]
    }
    foreach pattern $exempt {
      set cell [expr {$cell && ![string match $pattern $name]}]
    }
    if {$cell && ![dict exists $reached $name]} {
      incr missed
      flow::fault "scan enable of $name is not on the scan_en tree"
    }
  }
  set file [open $report w]
  puts $file [format "%-22s %s" enable_pins    [dict size $reached]]
  puts $file [format "%-22s %s" missed_pins    $missed]
  puts $file [format "%-22s %s" tree_nets      $nets]
  puts $file [format "%-22s %s" tree_levels    $deepest]
  puts $file [format "%-22s %s" largest_fanout $largest]
  puts $file [format "%-22s %s" logic_loads    $logic]
  close $file
}

# ---- Stitching ----
# Chains take equal shares of the flops from west to east. Within its strip
# a chain runs north in bands through the west half and back south through
# the east half, so that it starts and ends next to the south-edge pins.
proc scan::order {flops chains band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set placed [lsort -real -index 1 $placed]
  set total [llength $placed]
  set result {}
  for {set k 0} {$k < $chains} {incr k} {
    set strip [lrange $placed [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north {}
    foreach entry [lrange $strip 0 [expr {$half - 1}]] {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      lappend north [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set south {}
    foreach entry [lrange $strip $half end] {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      lappend south [list $inst [expr {$row % 2 ? $x : -$x}] $row]
    }
    set north [lsort -integer -index 2 [lsort -real -index 1 $north]]
    set south [lsort -integer -decreasing -index 2 [lsort -real -index 1 $south]]
    lappend result [lmap entry [concat $north $south] { lindex $entry 0 }]
  }
  return $result
}

# The chain's ports get buffers of their own, placed at their pins.
proc scan::port_buffer {port buffer_master net_in net_out} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] [plain ${port}_scan_buffer]]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net_out
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan::stitch {flop_pattern chains band in_port out_port buffer_master report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  set file [open $report w]
  set k 0
  foreach chain [order $flops $chains $band] {
    set in_name  "$in_port\[$k\]"
    set out_name "$out_port\[$k\]"

    set first [new_net ${in_name}_buffered]
    port_buffer $in_name $buffer_master [net_of_port $in_name] $first
    set previous $first
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    set bterm [$block findBTerm $out_name]
    set old [$bterm getNet]
    $bterm disconnect
    set port_net [new_net ${out_name}_port]
    $bterm connect $port_net
    port_buffer $out_name $buffer_master $previous $port_net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set driver [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
      odb::dbInst_destroy $driver
    }

    # Every twin holds QN, so a chain with an odd number of flops inverts.
    puts $file "chain $k $in_name -> $out_name flops [llength $chain] inverting [expr {[llength $chain] % 2}]"
    foreach inst $chain {
      puts $file "  [$inst getName]"
    }
    incr k
  }
  close $file
  puts "scan: [llength $flops] flops stitched into $chains chains"
}

# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the tile through its partitions
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/flow.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set top        $::env(FLAT_TOP)
set partition  $::env(FLAT_PARTITION)
set instances  $::env(FLAT_PARTITIONS)
set reports    $::env(FLAT_REPORTS)
set session    ${corner}_$mode

# ---- Results ----
set misses 0
proc result {ok name detail} {
  global misses
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr misses }
}

proc inform {name detail} {
  puts [format "%-4s %-26s %s" INFO $name $detail]
}

proc finish {} {
  global misses session
  if {$misses} {
    puts [format "%-4s %-26s %d failed" FAIL "flat_timing $session" $misses]
  } else {
    puts [format "%-4s %-26s" PASS "flat_timing $session"]
  }
  exit [expr {$misses > 0}]
}

# ---- Inputs ----
set inputs [list \
  "top netlist"       $::env(FLAT_TOP_NETLIST) \
  "top SPEF"          $::env(FLAT_TOP_SPEF) \
  "partition netlist" $::env(FLAT_PARTITION_NETLIST) \
  "partition SPEF"    $::env(FLAT_PARTITION_SPEF)]
foreach file $::env(FLAT_SDC) {
  lappend inputs constraints $file
}
foreach file $::env(LIB_FILES) {
  lappend inputs library $file
}
foreach {kind file} $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    result 0 input "no $kind $file"
  }
}
if {$misses} { finish }
file mkdir $reports

# ---- Link ----
# The partition's netlist defines its module, so that each instance links to
# the partition's own cells. Linking stops on a cell that no library and no
# module defines; the design is then linked again with such cells as empty
# boxes only to name them.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $top]} {
  link_design $top
  set unknown {}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set reference [get_property $cell ref_name]
    if {![dict exists $unknown $reference] && ![llength [get_lib_cells -quiet */$reference]]} {
      dict set unknown $reference [get_full_name $cell]
    }
  }
  result 0 link "cells in no library: [join [lmap {reference cell} $unknown { list $reference $cell }] {, }]"
  finish
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

set placed {}
foreach cell [get_cells -filter "ref_name == $partition" *] {
  lappend placed [get_full_name $cell]
}
inform link "$leaf_cells cells, [llength $placed] instances of $partition: [join $placed { }]"
foreach name $instances {
  if {$name ni $placed} {
    result 0 "partition $name" "no instance $name of $partition in $top"
  }
}
foreach name $placed {
  if {$name ni $instances} {
    result 0 "partition $name" "instance of $partition reads no SPEF"
  }
}

# ---- Parasitics ----
# The top's SPEF ends its boundary nets at the partition's pins, and each
# instance reads the partition's SPEF below its own path.
read_spef $::env(FLAT_TOP_SPEF)
foreach name $instances {
  if {$name in $placed} {
    read_spef -path $name $::env(FLAT_PARTITION_SPEF)
  }
}

# A driver without parasitics fails where its net has a load; drivers of
# unused outputs and inputs have no wire to extract.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set partial 0
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set missing {}
set idle 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net ""
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  }
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend missing [list [get_full_name $net] $name $loads]
  } else {
    incr idle
  }
}
set file [open $reports/unannotated.txt w]
puts $file "# nets with loads and without parasitics: net, driver, loads"
foreach entry $missing {
  puts $file [join $entry { }]
}
puts $file "# drivers without loads: $idle"
puts $file "# partially annotated drivers: $partial"
close $file
set unannotated [expr {[llength $missing] + $partial}]
result [expr {!$unannotated}] parasitics \
  "[llength $missing] nets without parasitics, $partial partly annotated ($idle drivers without loads)"

# ---- Port reference ----
# Sign-off times the top with the partitions as macros, so its port budgets
# count from the mean clock arrival at the top's own registers. Here the
# partitions' registers are visible and would move that mean, so the
# constraints are read once with the tree not yet marked as built, which
# gives port delays without a reference, and each clock's reference is then
# picked by sign-off's rule among the top's registers alone.
set ::clock_tree_built 0
flow::read_constraints $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# {owner {pin arrival}} of a clock's rising-edge registers, the owner being
# the top or a partition instance, and the arrival midway between early and
# late. Macros and clock gates are no sinks of the tree.
proc arrivals {clock} {
  global top placed
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
    set name [get_full_name $pin]
    set owner $top
    foreach instance $placed {
      if {[string first $instance/ $name] == 0} {
        set owner partitions
        break
      }
    }
    dict set found $owner $name [expr {($early + $late) / 2}]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set ::port_reference {}
set reference_arrival {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set found [arrivals $name]
  if {![dict exists $found $top]} {
    result 0 "reference $name" "no register of $top on $name"
    continue
  }
  set own [dict get $found $top]
  set centre [mean [dict values $own]]
  set ranked [lsort -real -index 0 [lsort -index 1 \
    [lmap {pin time} $own { list [expr {abs($time - $centre)}] $pin $time }]]]
  lassign [lindex $ranked 0] gap pin time
  dict set ::port_reference $name $pin
  set inner {}
  if {[dict exists $found partitions]} {
    set inner [dict get $found partitions]
  }
  dict set reference_arrival $name [list $pin $time $centre [dict merge $own $inner]]
  set all [concat [dict values $own] [dict values $inner]]
  inform "reference $name" [format "%s at %.1f ps, mean %.1f ps over %d registers of %s, %.1f ps over all %d" \
    $pin $time $centre [dict size $own] $top [mean $all] [llength $all]]
}

# ---- Constraints ----
# As the stages behind the clock tree read them, the tree marked as built
# and clocks propagated, with the references above.
flow::read_built_tree $::env(FLAT_SDC)

# Every port delay must count from its clock's reference, since a delay
# without one counts from the clock's source and one with another pin from
# another arrival.
write_sdc -digits 3 $reports/constraints.sdc
set handle [open $reports/constraints.sdc]
set counted [dict create]
set unread 0
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-clock \[get_clocks \{(.*?)\}\]} $line -> clock]} {
    incr unread
    continue
  }
  set pin -
  regexp {\-reference_pin \[get_pins \{(.*?)\}\]} $line -> pin
  dict incr counted [list $clock $pin]
}
close $handle
if {$unread || ![dict size $counted]} {
  set read [tcl::mathop::+ 0 {*}[dict values $counted]]
  result 0 reference "$read port delays read, $unread without a clock in $reports/constraints.sdc"
}
dict for {key count} $counted {
  lassign $key clock pin
  if {![dict exists $reference_arrival $clock]} {
    result 0 "reference $clock" "$count port delays on a clock without a reference"
    continue
  }
  lassign [dict get $reference_arrival $clock] wanted time centre known
  if {$pin ne "-"} {
    set pin [get_full_name [get_pins $pin]]
  }
  if {$pin eq $wanted} {
    result 1 "reference $clock" [format "%d port delays from %s, %.1f ps against the mean of %.1f ps" \
      $count $pin $time $centre]
  } elseif {$pin eq "-"} {
    result 0 "reference $clock" "$count port delays without a reference pin, not from $wanted"
  } else {
    set at "not a register"
    if {[dict exists $known $pin]} {
      set at [format "%.1f ps" [dict get $known $pin]]
    }
    result 0 "reference $clock" [format "%d port delays from %s (%s), not from %s at %.1f ps (mean %.1f ps)" \
      $count $pin $at $wanted $time $centre]
  }
}

# The macros have a typical view only. The partition's constraints derate
# its queue macros by 10% each way, but the top's do not name them, so
# every such macro of either level takes these derates here.
foreach macro $::env(FLAT_TYPICAL_MACROS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# Unclocked and unconstrained points
with_output_to_variable text { check_setup -verbose }
set file [open $reports/check_setup.txt w]
puts $file $text
close $file
set warnings [regexp -all -line {^Warning: } $text]
inform constraints "[join [lmap file $::env(FLAT_SDC) { file tail $file }] { }], $warnings check_setup warnings"

# ---- Slack ----
# Failing endpoints are those with negative slack, one path each.
proc failing {side file} {
  report_checks -path_delay $side -slack_max 0 -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 3 > $file
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {\s(-[0-9.]+)( \((MET|VIOLATED)\))?\s*$} $line -> slack] && $slack < 0} {
      incr count
    }
  }
  close $handle
  return $count
}

set figures [dict create session $session]
foreach {side check} {max setup min hold} {
  set worst   [flow::number "report_worst_slack -$side -digits 1"]
  set total   [flow::number "report_tns -$side -digits 1"]
  set count   [failing $side $reports/failing_$check.txt]
  dict set figures ${check}_worst $worst
  dict set figures ${check}_total $total
  dict set figures ${check}_failing $count
  result [expr {$worst >= 0 && !$count}] $check \
    "worst $worst ps, total $total ps, $count failing endpoints"
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$check.txt
}

# ---- Boundary paths ----
# Registers, macros among them, split by the instance that holds them.
set owned [dict create $top {}]
foreach name $placed {
  dict set owned $name {}
}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  set owner $top
  foreach instance $placed {
    if {[string first $instance/ $name] == 0} {
      set owner $instance
      break
    }
  }
  dict lappend owned $owner $cell
}
set inside {}
foreach name $placed {
  lappend inside {*}[dict get $owned $name]
}

# {slack startpoint endpoint} of the worst path in a report, or empty.
proc worst_path {text} {
  set worst {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end] ||
        ![regexp {(-?[0-9.]+)\s+slack \(} $path -> slack]} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  return $worst
}

set file [open $reports/boundary.txt w]
set crossings [list \
  top_to_partition [list [list [dict get $owned $top] $inside]] \
  partition_to_top [list [list $inside [dict get $owned $top]]]]
set pairs {}
foreach name $placed {
  set others {}
  foreach other $placed {
    if {$other ne $name} { lappend others {*}[dict get $owned $other] }
  }
  lappend pairs [list [dict get $owned $name] $others]
}
lappend crossings partition_to_partition $pairs

foreach {crossing groups} $crossings {
  foreach {side check} {max setup min hold} {
    set ends ""
    set paths ""
    foreach group $groups {
      lassign $group from to
      if {![llength $from] || ![llength $to]} continue
      with_output_to_variable text {
        report_checks -from $from -to $to -path_delay $side -format full_clock_expanded \
          -fields {slew cap input_pins fanout} -digits 1
      }
      if {[string first Startpoint: $text] < 0} continue
      append paths $text
      with_output_to_variable text {
        report_checks -from $from -to $to -path_delay $side -format end -group_path_count 10 -digits 1
      }
      append ends $text
    }
    set worst [worst_path $paths]
    puts $file "# ---- $crossing $check ----"
    if {[llength $worst]} {
      lassign $worst slack start end
      puts $file "# worst $slack ps from $start to $end"
      dict set figures ${crossing}_$check [list $slack $start $end]
      inform "$crossing $check" "$slack ps from $start to $end"
    } else {
      puts $file "# no path"
      dict set figures ${crossing}_$check {}
      if {$crossing eq "partition_to_partition"} {
        inform "$crossing $check" "no path"
      } else {
        result 0 "$crossing $check" "no path crosses the boundary"
      }
    }
    puts $file $ends
    puts $file $paths
  }
}
close $file

# ---- Memory ----
set peak ""
if {![catch {open /proc/self/status} handle]} {
  regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak
  close $handle
}
if {$peak ne ""} {
  inform memory [format "%.1f GB peak" [expr {$peak / 1048576.0}]]
}

# ---- Report sections ----
set sections {
  setup.txt         {Startpoint:}
  hold.txt          {Startpoint:}
  unannotated.txt   {# nets with loads}
  check_setup.txt   {}
  boundary.txt      {{# ---- top_to_partition setup} {# ---- top_to_partition hold}
                     {# ---- partition_to_top setup} {# ---- partition_to_top hold}
                     {# ---- partition_to_partition setup} {# ---- partition_to_partition hold}}
}
foreach {name headings} $sections {
  if {![file isfile $reports/$name]} {
    result 0 reports "no $reports/$name"
    continue
  }
  set handle [open $reports/$name]
  set text [read $handle]
  close $handle
  foreach heading $headings {
    if {[string first $heading $text] < 0} {
      result 0 reports "$name lacks its section '$heading'"
    }
  }
}

# ---- Summary ----
# One row of the table of sessions, and every figure by name.
proc slack_of {figures key} {
  set path [dict get $figures $key]
  if {![llength $path]} {
    return -
  }
  return [lindex $path 0]
}
set row [format "%-9s %9s %11s %7s %9s %11s %7s %11s %9s %9s %9s %9s %9s %9s %s" $session \
  [dict get $figures setup_worst] [dict get $figures setup_total] [dict get $figures setup_failing] \
  [dict get $figures hold_worst]  [dict get $figures hold_total]  [dict get $figures hold_failing] \
  $unannotated \
  [slack_of $figures top_to_partition_setup] [slack_of $figures partition_to_top_setup] \
  [slack_of $figures partition_to_partition_setup] \
  [slack_of $figures top_to_partition_hold] [slack_of $figures partition_to_top_hold] \
  [slack_of $figures partition_to_partition_hold] \
  [expr {$misses ? "FAIL" : "PASS"}]]
set file [open $reports/summary.txt w]
puts $file $row
dict set figures unannotated $unannotated
dict set figures peak_kb $peak
dict for {key value} $figures {
  puts $file [format "%-30s %s" $key $value]
}
close $file

finish

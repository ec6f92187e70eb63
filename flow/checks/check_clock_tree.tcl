# ----------------------------------------------------------------------------
# check_clock_tree.tcl  Clock insertion delay and skew at a level's registers
# ----------------------------------------------------------------------------

# Insertion delay is the propagated arrival of the rising clock edge at a
# register's clock pin, at the slow corner without the derates, so that skew
# is the spread of the tree alone; wires are extracted on a routed database
# and estimated on a placed one. The partition's mean insertion must lie
# within the margin of its target (specification, section 9.2), which the
# level's clock settings hold. No skew target is set for either level, so
# 60 ps, about 5% of the core clock period, is used.
set insertion_target 300.0
set insertion_margin 25.0
set skew_target      60.0

set db $::env(CHECK_DB)
if {![file exists $db]} {
  puts "FAIL clock_tree               no database $db"
  exit 1
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $db
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
unset_timing_derate
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set level [$block getName]
set partition_master ""
if {[file exists $::env(CHECK_LEVEL_DIR)/settings.tcl]} {
  source $::env(CHECK_LEVEL_DIR)/settings.tcl
  if {[info exists pe_master]} { set partition_master $pe_master }
}
if {$partition_master eq "" && [file exists $::env(CHECK_LEVEL_DIR)/clock.tcl]} {
  source $::env(CHECK_LEVEL_DIR)/clock.tcl
  set insertion_target $clock_insertion_target
  set insertion_margin $clock_insertion_margin
}

# ---- Results ----
set misses 0
proc result {ok name detail} {
  global misses
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr misses }
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# ---- Partition insertion delay ----
# At the top a partition's clock pin stands for its registers, which the
# clock reaches later by the partition's own insertion delay: the figures of
# the partition's run of this check, or else its target.
set partition_delays [list $insertion_target $insertion_target]
set partition_source "the partition's target, not measured"
if {$partition_master ne "" && [info exists ::env(CHECK_PARTITION_FIGURES)] &&
    [file exists $::env(CHECK_PARTITION_FIGURES)]} {
  set file [open $::env(CHECK_PARTITION_FIGURES)]
  set text [string trim [read $file]]
  close $file
  if {![regexp {^(\S+) (\S+) ([0-9.]+) ([0-9.]+)$} $text -> name clock earliest latest] || $name ne $partition_master} {
    result 0 clock_tree "unreadable partition figures in $::env(CHECK_PARTITION_FIGURES)"
    exit 1
  }
  set partition_delays [list $earliest $latest]
  set partition_source "measured on $name"
}

# ---- Clock networks ----
# Each clock is followed from its source port through buffers, inverters
# and clock gates to register clock pins and partition clock pins. A
# network that holds no buffer or inverter has no tree yet.
set figures {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} continue

  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    dict set registers [plain_name [get_full_name $pin]] $pin
  }

  set queue {}
  foreach source $sources {
    set bterm [$block findBTerm [plain_name [get_full_name $source]]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
  }
  set visited {}
  set tree_cells 0
  set widest_net ""
  set widest 0
  set sink_pins {}
  set partition_pins {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set fanout 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      incr fanout
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [plain_name "[$inst getName]/[$mterm getName]"]
      if {[$master getName] eq $partition_master} {
        lappend partition_pins [get_pins $name]
      } elseif {[dict exists $registers $name]} {
        lappend sink_pins [dict get $registers $name]
      } elseif {![$master isBlock]} {
        set inputs  0
        set outputs {}
        foreach term [$inst getITerms] {
          set type [$term getMTerm]
          if {[$type getSigType] in {POWER GROUND}} continue
          if {[$type getIoType] eq "INPUT"} { incr inputs }
          if {[$type getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} { lappend outputs [$term getNet] }
        }
        if {$inputs == 1 && [llength $outputs] == 1} { incr tree_cells }
        lappend queue {*}$outputs
      }
    }
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net [plain_name [$net getName]]
    }
  }

  set reached [expr {[llength $sink_pins] + [llength $partition_pins]}]
  if {!$reached} {
    result 0 "clock_tree $clock_name" "no register clock pin reached from [get_full_name [lindex $sources 0]]"
    continue
  }
  if {!$tree_cells} {
    result 0 "clock_tree $clock_name" "no clock tree in $level: $reached sinks through no buffer or\
      inverter, net $widest_net drives $widest pins; this check needs a database after clock tree synthesis"
    continue
  }

  # ---- Arrivals ----
  set arrivals {}
  set unknown 0
  foreach pin $sink_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { incr unknown; continue }
    lappend arrivals $arrival
  }
  foreach pin $partition_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { incr unknown; continue }
    foreach delay $partition_delays { lappend arrivals [expr {$arrival + $delay}] }
  }
  if {$unknown || ![llength $arrivals]} {
    result 0 "clock_tree $clock_name" "$unknown of $reached clock pins without a clock arrival"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew     [expr {$latest - $earliest}]
  puts [format "%-4s %-24s %d register pins, %d partition pins, %d tree cells, widest net %d pins" \
    INFO "clock_tree $clock_name" [llength $sink_pins] [llength $partition_pins] $tree_cells $widest]
  if {[llength $partition_pins]} {
    puts [format "%-4s %-24s partition insertion %.1f to %.1f ps, %s" \
      INFO "clock_tree $clock_name" {*}$partition_delays $partition_source]
  }

  if {$partition_master eq ""} {
    result [expr {abs($mean - $insertion_target) <= $insertion_margin}] "insertion $clock_name" \
      [format "%.1f to %.1f ps, mean %.1f ps, target %.0f ps within %.0f ps" $earliest $latest $mean \
        $insertion_target $insertion_margin]
  } else {
    puts [format "%-4s %-24s %.1f to %.1f ps, mean %.1f ps" INFO "insertion $clock_name" $earliest $latest $mean]
  }
  result [expr {$skew <= $skew_target}] "skew $clock_name" \
    [format "%.1f ps, target at most %.0f ps" $skew $skew_target]
  lappend figures "$level $clock_name [format %.1f $earliest] [format %.1f $latest]"
}

# ---- Figures ----
# The partition's figures of its first clock, for the top's run.
if {[info exists ::env(CHECK_FIGURES)] && [llength $figures]} {
  set file [open $::env(CHECK_FIGURES) w]
  puts $file [lindex $figures 0]
  close $file
}

if {![llength $figures] && !$misses} {
  result 0 clock_tree "no clock with a source in $level"
}
exit [expr {$misses > 0}]

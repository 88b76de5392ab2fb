# setup and hold across the hierarchy at one corner: every level's netlist, the top linked
# over them, each level's parasitics on its own instances
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
  error "flat timing: FLAT_CLOCKS is $::env(FLAT_CLOCKS), neither ideal nor propagated"
}

# partitions are the top's hierarchical instances; each takes the parasitics of its module's layout
set given [dict create {*}$::env(FLAT_SPEF_BLOCKS)]
set partitions {}
read_spef $::env(FLAT_SPEF_TOP)
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    continue
  }
  set partition [get_full_name $cell]
  set module [get_property $cell ref_name]
  if {![dict exists $given $module]} {
    error "flat timing: no parasitics given for $partition, an instance of $module"
  }
  read_spef -path $partition [dict get $given $module]
  lappend partitions $partition
}
if {[llength $partitions] == 0} {
  error "flat timing: $::env(FLAT_TOP) has no partition instance"
}

# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where the partitions are blocks. Flat, the partitions' registers would join that mean
# and move it about 150 ps later, so the constraints are read again with the reference register
# picked among the top's registers alone.
proc top_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string first "/" [get_full_name $cell]] >= 0 || [get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first "($clock ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
      error "flat timing: no arrival of $clock read at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {($early + $late) / 2}] $pin]
  }
  if {[llength $arrivals] == 0} {
    error "flat timing: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap item $arrivals {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0]
  puts [format "reference of %s: %s at %.1f ps, the mean of %d top registers %.1f ps" $clock \
    [get_full_name [lindex $best 1]] [expr {[lindex $best 0] + $mean}] [llength $arrivals] $mean]
  return [lindex $best 1]
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
  set sdc [read [set channel [open $::env(FLAT_SDC)]]]
  close $channel
  set uses 0
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set ::flat_reference($clock) [top_reference $clock]
    set call "\[at_mean_arrival $clock\]"
    set uses [expr {$uses + [llength [regexp -all -inline -indices -- [string map {[ {\[} ] {\]}} $call] $sdc]]}]
    set sdc [string map [list $call "\[list -clock $clock -reference_pin \$::flat_reference($clock)\]"] $sdc]
  }
  if {$uses == 0} {
    error "flat timing: the constraints take no port budget from a clock's mean arrival"
  }
  set copy $out/constraints_$corner.sdc
  set channel [open $copy w]
  puts -nonewline $channel $sdc
  close $channel
  read_sdc $copy
  set_propagated_clock [all_clocks]
}

# worst path into and out of each partition
proc worst_through {pins kind} {
  set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set report [open $out/crossing_$corner.txt w]
set worst_setup {}
set worst_hold {}
set unconstrained 0
puts $report "corner $corner, clocks $::env(FLAT_CLOCKS), parasitics $::env(FLAT_PARASITICS)"
puts $report "netlists [join $::env(FLAT_NETLISTS) {, }]"
puts $report [format "%-10s %-4s %10s %10s  %s" partition way setup_ps hold_ps "worst setup path"]
foreach partition $partitions {
  foreach way {in out} {
    set direction [expr {$way eq "in" ? "input" : "output"}]
    set pins [get_pins -of_objects [get_cells $partition] -filter "direction == $direction"]
    set setup [worst_through $pins max]
    set hold [worst_through $pins min]
    if {$setup eq "" || $hold eq ""} {
      incr unconstrained
      puts $report [format "%-10s %-4s %10s %10s  %s" $partition $way - - "no constrained path"]
      continue
    }
    puts $report [format "%-10s %-4s %10.1f %10.1f  %s -> %s" $partition $way [lindex $setup 0] [lindex $hold 0] \
      [lindex $setup 1] [lindex $setup 2]]
    if {$worst_setup eq "" || [lindex $setup 0] < [lindex $worst_setup 0]} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 0]} {
      set worst_hold $hold
    }
    report_checks -through $pins -path_delay max -group_path_count 3 -format full_clock_expanded \
      > $out/paths_${corner}_${partition}_${way}_setup.rpt
    report_checks -through $pins -path_delay min -group_path_count 3 -format full_clock_expanded \
      > $out/paths_${corner}_${partition}_${way}_hold.rpt
  }
}
close $report

# whole-design figures, for reference only
set all_setup [worst_slack -max]
set all_hold [worst_slack -min]

puts [read [set channel [open $out/crossing_$corner.txt]]]
close $channel
if {$worst_setup eq "" || $worst_hold eq ""} {
  error "flat timing: no constrained path crosses a partition boundary"
}
puts [format "FIGURE flat_%s_crossing_wns_ps %.1f" $corner [lindex $worst_setup 0]]
puts [format "FIGURE flat_%s_crossing_whs_ps %.1f" $corner [lindex $worst_hold 0]]
puts [format "whole design at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $all_setup $all_hold]
puts "worst crossing setup path: [lindex $worst_setup 1] -> [lindex $worst_setup 2]"
puts "worst crossing hold path: [lindex $worst_hold 1] -> [lindex $worst_hold 2]"
if {$unconstrained > 0} {
  puts "flat timing: $unconstrained partition sides have no constrained crossing path"
}
# setup is judged at the slow corner, hold at both
if {$corner eq "slow"} {
  set judged [list setup [lindex $worst_setup 0] hold [lindex $worst_hold 0]]
} elseif {$corner eq "fast"} {
  set judged [list hold [lindex $worst_hold 0]]
} else {
  error "flat timing: corner $corner is neither slow nor fast"
}
puts "judged at $corner: $judged"
set missed [dict keys [dict filter $judged value -*]]
if {[llength $missed] > 0} {
  puts "FLAT TIMING FAIL at $corner on [join $missed { and }], [file tail $out]"
  flush stdout
  exit 1
}
puts "FLAT TIMING PASS at $corner, [file tail $out]"

# clock-gating setup and hold of every local clock gate, and the forwarding loop's worst path,
# on the routed layout in the functional mode; a gate whose check is missing or missed fails the run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set out $::env(REPORT_OUT)
file mkdir $out

proc worst_to {pins delay corner} {
  set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# every gate's enable: setup at both corners, hold at both
set table [open $out/clock_gates.tsv w]
puts $table "gate\tfanout\tsetup_slow_ps\tsetup_fast_ps\thold_slow_ps\thold_fast_ps"
set failures {}
set worst_setup ""
set worst_hold ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gate [get_full_name $cell]
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set figures {}
  foreach {delay corner} {max slow max fast min slow min fast} {
    set slack [worst_to $enable $delay $corner]
    if {$slack eq ""} {
      lappend failures "$gate: no $delay check at $corner"
      set slack none
    } elseif {$slack < 0} {
      lappend failures "$gate: $delay slack $slack ps at $corner"
    }
    lappend figures $slack
  }
  puts $table [join [concat [list $gate $fanout] $figures] "\t"]
  lassign $figures setup_slow setup_fast hold_slow hold_fast
  foreach {name value} [list worst_setup $setup_slow worst_hold $hold_fast] {
    if {[string is double -strict $value] && ([set $name] eq "" || $value < [set $name])} {
      set $name $value
    }
  }
}
close $table

# the worst gate paths in full
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
report_checks -to $enables -path_delay max -corner slow \
  -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out/clock_gates_setup.rpt
report_checks -to $enables -path_delay min -corner fast \
  -group_path_count 5 -format full_clock_expanded > $out/clock_gates_hold.rpt

# the forwarding loop: every path into the result register's D pins at the slow corner
if {[info exists ::env(LOOP_REGISTERS)] && $::env(LOOP_REGISTERS) ne ""} {
  set loop [get_pins -of_objects [get_cells $::env(LOOP_REGISTERS)] -filter "name == D"]
  utl::report "forwarding loop: setup [worst_to $loop max slow] ps at the slow corner"
  report_checks -to $loop -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    > $out/loop_setup.rpt
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 > $out/worst_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 > $out/worst_hold.rpt

utl::report "clock gates: [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]], worst enable setup $worst_setup ps (slow), worst enable hold $worst_hold ps (fast)"
if {[llength $failures] > 0} {
  foreach failure $failures {
    utl::report "FAULT $failure"
  }
  error "clock gates: [llength $failures] checks missing or missed"
}

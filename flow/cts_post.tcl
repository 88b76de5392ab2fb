# SRAM clock pins back on their gated clocks, whose gates the register tree clocks
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry inst pin net
  [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}
utl::report "SRAM clock pins hung on the register tree: [llength $::sram_clock_pins]"

# Each SRAM port's gate, at a leaf of the register tree, clocked the SRAM about 50 ps after the
# registers that feed it, and the SRAM wants 50 ps of hold on top: thousands of hold buffers
# crowded its pins. The gate is hung SRAM_CLOCK_LEVELS buffers nearer the root instead, and the
# long wire to it is buffered again.
proc clock_net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

set raised 0
foreach entry $::sram_clock_pins {
  lassign $entry inst pin net
  set gate [[[$block findNet $net] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set tap [$clock_pin getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set above [clock_net_above $tap]
    if {$above eq "NULL" || [llength [$above getBTerms]] > 0} {
      break
    }
    set tap $above
  }
  if {$tap ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $tap
    incr raised
  }
}
utl::report "SRAM clock gates hung nearer the clock root: $raised"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# port budgets follow the built tree, so the constraints are read again before repair
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(POST_CTS_BALANCE_TCL)]} {
  source $::env(POST_CTS_BALANCE_TCL)
}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper
detailed_placement

# hold repair can stop a few ps short on direct scan hops (RSZ-0064); one more round
# on the legal placement mends those
estimate_parasitics -placement
if {[worst_slack -min] < 0} {
  repair_timing_helper -hold
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# power of a netlist over one window of switching activity; macros are reported apart
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(POWER_TOP)
set ::env(SIGNOFF_MODE) $::env(POWER_MODE)
read_sdc $::env(POWER_SDC)

# parasitics of the top, and of each partition instance from its module's layout
if {$::env(POWER_SPEF_TOP) ne ""} {
  read_spef $::env(POWER_SPEF_TOP)
}
set given [dict create {*}$::env(POWER_SPEF_BLOCKS)]
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    continue
  }
  set module [get_property $cell ref_name]
  if {![dict exists $given $module]} {
    error "power: no parasitics given for [get_full_name $cell], an instance of $module"
  }
  read_spef -path [get_full_name $cell] [dict get $given $module]
}

if {[string match *.saif $::env(POWER_ACTIVITY)]} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
} else {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
}
report_activity_annotation > $::env(POWER_OUT).annotation
report_power -format json > $::env(POWER_OUT).json
report_power

# Leaf cells by kind: a cell that is not sequential and drives a pin that the timing engine
# places in a clock's network (from the SDC's clock sources) is a clock tree cell. Cells without
# a Liberty view (tap cells) draw no power in the session and are left out.
set kinds [dict create]
set leaves {}
set physical 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set master [get_lib_cells -of_objects $cell]
  if {$master eq ""} {
    incr physical
    continue
  }
  lappend leaves $cell
  if {[get_property $master is_macro] || [get_property $master is_memory]} {
    set kind macro
  } elseif {[get_property $master is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $master is_sequential]} {
    set kind register
  } else {
    set kind logic
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set kind clock
        break
      }
    }
  }
  dict set kinds [get_full_name $cell] $kind
}

# The registers below each clock gate are found by following its output through buffers and
# inverters only, so a nested gate ends the walk and keeps its own registers. The net's connected
# pins are taken across the hierarchy, so a root gate reaches the registers inside a partition.
set gated_by [dict create]
foreach gate $leaves {
  if {[dict get $kinds [get_full_name $gate]] ne "clock_gate"} {
    continue
  }
  set front [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set loads [[get_nets -of_objects $driver] connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {[get_property $load direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {![dict exists $kinds $name]} {
          continue
        }
        set master [get_lib_cells -of_objects $cell]
        if {[dict get $kinds $name] eq "register"} {
          dict set gated_by $name [get_full_name $gate]
        } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
      $loads finish
    }
    set front $next
  }
}

# power of every leaf cell, in W
set scene [sta::cmd_scene]
set table [open $::env(POWER_OUT).tsv w]
puts $table "instance\tcell\tinternal\tswitching\tleakage\ttotal\tkind\tgated_by"
foreach cell $leaves {
  set name [get_full_name $cell]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set gate "-"
  if {[dict exists $gated_by $name]} {
    set gate [dict get $gated_by $name]
  }
  puts $table [join [list $name [get_property $cell ref_name] $internal $switching $leakage $total \
    [dict get $kinds $name] $gate] "\t"]
}
close $table
puts "cell table: [llength $leaves] cells in $::env(POWER_OUT).tsv, $physical without a Liberty view left out"

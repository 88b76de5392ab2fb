# netlist, DEF, parasitics and areas of one saved stage, so that every check reads one consistent set
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# cell, macro and core area, counted as the stage report counts them
set dbu [$block getDbUnitsPerMicron]
set stdcell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isFiller]} {
    dict set fillers [$master getName] 1
  } else {
    set stdcell_area [expr {$stdcell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set channel [open $::env(STAGE_OUT).area w]
puts $channel "stage [file rootname [file tail $::env(STAGE_DB)]]"
puts $channel "cells $cells"
puts $channel "macros $macros"
puts $channel "stdcell_area_um2 [format %.4f $stdcell_area]"
puts $channel "macro_area_um2 [format %.4f $macro_area]"
puts $channel "core_area_um2 [format %.4f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]"
close $channel

# fill and decap cells of a routed stage have no simulation or timing model, so the netlist leaves them out
if {[dict size $fillers] > 0} {
  write_verilog -remove_cells [dict keys $fillers] $::env(STAGE_OUT).v
} else {
  write_verilog $::env(STAGE_OUT).v
}
write_def $::env(STAGE_OUT).def

# a placed stage has its wires estimated; a routed one brings its extracted SPEF
switch $::env(STAGE_PARASITICS) {
  estimate {
    # the cell libraries set the units in which the wire resistance and capacitance are given
    foreach lib $::env(STAGE_LIBS) {
      read_liberty $lib
    }
    source $::env(STAGE_RC)
    estimate_parasitics -placement -spef_file $::env(STAGE_OUT).spef
  }
  extracted {
    # copied by content, since the layout's file is rewritten by its next run
    set source [open $::env(STAGE_SPEF) r]
    set target [open $::env(STAGE_OUT).spef w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    fcopy $source $target
    close $source
    close $target
  }
  default {
    error "stage views: STAGE_PARASITICS is $::env(STAGE_PARASITICS), neither estimate nor extracted"
  }
}

foreach suffix {v def spef area} {
  if {![file exists $::env(STAGE_OUT).$suffix] || [file size $::env(STAGE_OUT).$suffix] == 0} {
    error "stage views: $::env(STAGE_OUT).$suffix was not written"
  }
}
